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

Placed layout of run 15: front ends dark blue, bank ports orange, lanes 0 to
4 red, amber, olive, blue and black, statistics purple, selector and aligner
brown, sequencer green, message unit pink, other cells cyan.

## Status

The design is **not signed off**. It is built at full size and taken through
placement and the clock tree, but global routing overflows, and the channel
trials show that no placement within the plan's outline and macro rows
routes this netlist ([runs/channel_capacity.rst](runs/channel_capacity.rst)).
Detailed routing, the routed GDS and the full sign-off run are open, and the
RTL is not frozen, because the fix changes the plan.

The following table gives the targets against the measured figures. Flow
figures come from runs 15 and 16 of [runs/](runs/README.rst): run 15 is
the RTL and flow of commit 98df12d (8 threads, with `and2_0` padded where
that commit swaps it) through global routing, and run 16 the flow of
commit 902a5b2 through the clock tree. The
sign-off verdicts from runs 13 and 15 on the unrouted block, and the latency
and function figures from the testbench on the RTL of commit 98df12d, whose
CI run on a clean clone passed in 15 minutes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | -0.691 ns placed (658 endpoints), -0.726 ns after the tree (280); run 16: -0.627 ns placed, -0.871 ns after the trunk (260) | runs 15, 16 |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +5.203 ns placed, +4.587 ns after the tree | run 15 |
| hold at ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.046 ns (clk), +0.044 ns (pix_clk) after the tree | run 16 |
| core clock skew | 0.7 ns | 0.444 ns (ss), 0.178 ns (ff), placement estimates | run 16, `make clock-report` |
| core clock insertion delay | 3.5 ns | 3.234 to 3.678 ns (ss), 1.244 to 1.421 ns (ff); 4.050 ns with the H-tree of run 15 | run 16, `make clock-report` |
| global-route overflow | 0 | 47,771 after 50 congestion iterations | run 15 |
| static IR drop per rail | 3% | not measured, no routed layout | |
| result latency at 3840x2160 | 8,000 cycles | 7,026 cycles | bench `test=uhd` |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,256 cycles | bench `test=workload` |
| planned cells | 37,000 | 47,873 at P = 3 | `make cells`, run 15 |
| starting utilization | 48% | 48.0% | floorplan, run 15 |
| outline | 1.6:1 | core 2,451.34 x 1,523.20 um, die 2,471.58 x 1,544.96 um (1.609) | floorplan, run 15 |
| placed utilization by the plan's rule | | 62.3% placed, 66.7% after the tree | run 15 |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | CI run of commit df67b5c |
| bench time | 40 s | 261 s | `signoff --only bench` |
| equivalence, final to synthesized netlist | pass | pass | run 15, unrouted |
| netlist against the RTL | pass | pass (8 of 46,141 points by 20,000 random cycles) | run 15, unrouted |
| constraints and taps, early run | pass | sdc, constrained, exceptions and taps passed | CI |
| scan shift through every chain | pass | 8 of 8 chains on the clock-tree netlist | runs 15 and 16, `make scan-sim` |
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
- The clock-tree stage, with a hand-built trunk for the core clock and skew
  met at both corners (insertion is open).
- The score stage's digit register keeps its RTL name and encoding through
  synthesis (review case W10), and `and2_0` cells get the tie cell's
  padding against npc.2.
- Scripts for global and detailed routing, fill, GDS and
  hand-off views; the scan shift simulation, the four-state simulation, the
  clock-tree report and the routed-layout rule check, each seen to fail on a
  spoiled input.

### Open

- Global routing overflows (run 15: 47,771 after 50 iterations). Over the SRAMs no layer
  is free, so every east-west net crosses the columns in the central
  channel, and the channel's gcells carry about 27 horizontal guides against
  about 20 tracks over its whole length: about 240 nets of through traffic,
  twice the plan's 120, and the wiring of the lanes and strip cells placed
  there. Lanes in bands and in their netlist's spectral order, and votes by
  net for top-level cells, took the overflow of a five-iteration trial from
  69,994 to 39,635. No variant within the outline and the macro rows of the
  plan routes ([runs/channel_capacity.rst](runs/channel_capacity.rst),
  review case W4), so the plan's floorplan must change before RTL freeze.
- Detailed routing, antenna repair, the routed GDS, the full sign-off run in
  both modes with `--record`, static IR drop and power have not run.
- The core clock's hand-built trunk misses the 3.5 ns insertion target at
  ss_100C_1v60 by 0.18 ns on run 16's placement (it met it on run 15's), and
  setup after the tree misses by 0.871 ns on 260 endpoints of `clk`, mostly
  in the statistics unit's window bank and evaluator
  ([runs/clock_trunk.rst](runs/clock_trunk.rst)).
- Gate-level simulation of the workload run does not end within its 20
  minutes (run 13), because the bench takes 261 s on the RTL against 40 s,
  with about 300 gated clocks (review case W5).
- After the tree, 154 pins exceed the 1.0 ns slew limit by up to 0.19 ns
  (run 15, placement estimates), in the statistics unit and the backup front
  end.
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
is not part of this repository. `make`, `jq` and Python 3 with NumPy (for
the placement's spectral ordering) come from Debian.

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
