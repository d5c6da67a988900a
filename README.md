# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Placed layout, cells coloured by unit](doc/images/placed.png)

## Status

The design is **not signed off**. It is built at full size and taken through
placement and the clock tree, but global routing still overflows, so
detailed routing, the routed GDS and the full sign-off run are open.

The following table gives the targets against the measured figures. Placement
figures come from run 11 of [runs/](runs/README.rst) (flow of commit 78073f7,
RTL of commit 5393c1d), clock-tree figures from run 12 (commit 4b71d2b, the
same placement rebuilt), the sign-off verdicts from run 13 on the unrouted
block, and the latency and function figures from the testbench on the RTL of
commit 5393c1d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | -0.434 ns placed (185 endpoints), -0.373 ns after the tree (72) | runs 11, 12 |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +2.439 ns placed, +4.569 ns after the tree | runs 11, 12 |
| hold at ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.052 ns (clk), +0.048 ns (pix_clk) after the tree | run 12 |
| core clock skew | 0.7 ns | 0.454 ns (ss), 0.201 ns (ff), placement estimates | run 12, `make clock-report` |
| core clock insertion delay | 3.5 ns | 3.573 to 4.027 ns (ss), 1.396 to 1.597 ns (ff) | run 12, `make clock-report` |
| global-route overflow | 0 | 42,905 after five congestion iterations | run 11 |
| static IR drop per rail | 3% | not measured, no routed layout | |
| result latency at 3840x2160 | 8,000 cycles | 7,026 cycles | bench `test=uhd` |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,256 cycles | bench `test=workload` |
| planned cells | 37,000 | 47,840 at P = 3 | `make cells` |
| starting utilization | 48% | 48.0% | floorplan |
| outline | 1.6:1 | core 2,451.80 x 1,523.20 um, die 2,472.04 x 1,544.96 um | floorplan |
| placed utilization by the plan's rule | | 63.0% | run 11 |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | CI run of commit df67b5c |
| bench time | 40 s | 175 to 215 s | `signoff --only bench` |
| equivalence, final to synthesized netlist | pass | pass | run 13 |
| netlist against the RTL | pass | 27 of 15,265 registers differ | run 13 |
| constraints and taps, early run | pass | sdc, constrained, exceptions and taps passed | CI run of commit df67b5c |
| scan shift through every chain | pass | 8 of 8 chains on the clock-tree netlist | run 12, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles on the synthesized netlist | CI, `make xsim` |

### Closed

- Specification, interface, unit design, floorplan and review documents.
- Reference model and the self-checking testbench: seven runs, all passing,
  with 100% line and branch coverage. Mutants pass; the three survivors are
  argued equivalent in the review (W7).
- Full RTL at P = 3, chosen by synthesis at P = 3, 4 and 5.
- SDC for modes `func` and `shift`, the run-time kit rules, ORFS synthesis
  with only the units kept, so constants reach the gates inside them.
- Floorplan, power grid, scan chains, and placement with each unit held in
  its region by script, with the floorplan check.
- CI on a clean checkout in about 15 minutes, with the function checks and
  the flow side by side.
- The clock-tree stage, with skew met at both corners (insertion is open).
- Scripts for global and detailed routing, fill, GDS and
  hand-off views; the scan shift simulation, the four-state simulation, the
  clock-tree report and the routed-layout rule check, each seen to fail on a
  spoiled input.

### Open

- Global routing overflows (run 11: 42,905 after five iterations, no better
  after thirty). Most of it lies over the SRAMs, on nets of lanes 3 and 4 and
  of the bank ports in G3, which carries the data pins of four SRAMs and lane
  3's bank words from both of its ends. G3 must be wider than its data nets
  alone need, and the statistics unit, 42% of the cell area, sets the strips'
  density ([runs/region_placement.rst](runs/region_placement.rst)).
- Detailed routing, antenna repair, the routed GDS, the full sign-off run in
  both modes with `--record`, static IR drop and power have not run.
- The clock tree misses the 3.5 ns insertion target at ss_100C_1v60 (4.03 ns),
  and setup after the tree misses by 0.373 ns on 72 endpoints of `clk`.
- Sign-off on the unrouted block ([runs/unrouted_signoff.rst](runs/unrouted_signoff.rst)):
  the netlist differs from the RTL in 27 registers of the statistics unit's
  score stage (a re-encoding by synthesis that the check cannot judge),
  gate-level simulation of the workload run does not end within its 20
  minutes, and four npc.2 spacings stand where an `and2_0` abuts another
  cell, which no padding rule covers yet.
- About 100 slew violations up to 3.1 ns remain on dead gates of the
  statistics unit's multiplier trees, whose inputs are tied.
- The bench takes 175 s against 40 s, because the design simulates at about
  30,000 core cycles a second with about 300 gated clocks.
- The cell count is 29% over the plan. The locked `cells` limit is twice the
  plan, and sign-off reads it as the plan itself; it is listed in
  `signoff/pending`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: arithmetic, behaviour, clocks, resets, test |
| [doc/interface.rst](doc/interface.rst) | ports, packets, messages, requests that meet |
| [doc/units.rst](doc/units.rst) | module tree and the signals between units |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, power grid, pins |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the machine's EDA set: Verilator 5, Icarus
Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts, OpenSTA,
KLayout, the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and
the machine's sign-off command `signoff`, which is the project's sign-off and
is not part of this repository. `make` and `jq` come from Debian.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan check and the four-state simulation |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make cts grt route final gds views` | clock tree, global and detailed routing, fill, GDS and hand-off views |
| `make signoff` | every stage and the full sign-off run |
| `make signoff-unrouted` | the sign-off run on the clock-tree database without signal wires |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-sim xsim clock-report check-rules` | the project's own checks, each with a `-bad` twin that must fail |
| `make placed-image` | the picture above |

All outputs go to `build/`.
