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

Placed layout of run 20: front ends dark blue, bank ports orange, lanes 0 to
4 red, amber, olive, blue and black, statistics purple, selector and aligner
brown, sequencer green, message unit pink, other cells cyan.

## Status

The design is **not signed off**. With the statistics unit restructured for
the slow corner, the long selects registered in the lanes and G1 and G3
widened, the block meets setup and hold after the tree, and skew at both
corners (run 22). Global routing without layer adjustment ends at 2,093
units of overflow, but at 43,517 with the adjustments of the earlier
trials, and the detailed router's first pass on run 20 met 178,805
violations, so the layout is not yet routable. The routed GDS, the full
sign-off run and the RTL freeze are open.

The following table gives the targets against the measured figures. Flow
figures come from run 22 of [runs/](runs/README.rst), the RTL of commit
24ec9de through the flow of commit 0c82811 on 4 threads, with placement
estimates after the tree unless marked. Function figures come from the
testbench on the same RTL, in the CI run of commit 0c82811 on a clean clone
with an empty HOME, which passed in 22 minutes. Later commits change
documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | +0.128 ns placed, +0.052 ns after the tree; -0.704 ns (9 endpoints) with global-route parasitics | run 22 |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +5.205 ns placed, +4.619 ns after the tree | run 22 |
| hold at ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.053 ns (clk), +0.038 ns (pix_clk) after the tree; -0.059 ns (6) and -0.026 ns (7) with global-route parasitics | run 22 |
| core clock skew | 0.7 ns | 0.417 ns (ss), 0.168 ns (ff) | run 22 |
| core clock insertion delay | 3.5 ns | 3.107 to 3.524 ns (ss), 1.187 to 1.355 ns (ff) | run 22 |
| global-route overflow | 0 | 2,093 after 10 congestion iterations without layer adjustment, 43,517 at 0.45, 0.35, 0.10, 0.10 | run 22 |
| detailed-route violations | 0 | 178,805 after the first pass | run 20 |
| static IR drop per rail | 3% | not measured, no routed layout yet | |
| result latency at 3840x2160 | 8,000 cycles | 7,030 cycles | bench `test=uhd` |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,271 cycles | bench `test=workload` |
| planned cells | 37,000 | 48,518 at P = 3 (RTL of commit c0f1bcb) | `make cells`, run 19 |
| starting utilization | 48% | 48.0% | floorplan, run 22 |
| outline | 1.6:1 | core 2,458.24 x 1,523.20 um, die 2,478.48 x 1,544.96 um (1.614) | floorplan, run 22 |
| placed utilization by the plan's rule | | 62.2% placed, 66.2% after the tree | run 22 |
| line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | CI run of commit 0c82811 |
| bench time | 40 s | 279 s under load (about 200 s alone) | CI run of commit 0c82811 |
| equivalence, final to synthesized netlist | pass | pass on the earlier netlist | run 15, unrouted |
| netlist against the RTL | pass | pass on the earlier netlist (8 of 46,141 points by 20,000 random cycles) | run 15, unrouted |
| constraints and taps, early run | pass | sdc, constrained, exceptions and taps passed | CI |
| scan shift through every chain | pass | 8 of 8 chains on the clock-tree netlist | run 20, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles on the synthesized netlist | CI, `make xsim` |

### Closed

- Specification, interface, unit design, floorplan and review documents.
- Reference model and the self-checking testbench: seven runs, all passing,
  with 100% line and branch coverage. Mutants pass; the one survivor is
  argued equivalent in the review (W7).
- Full RTL at P = 3, chosen by synthesis at P = 3, 4 and 5, with the
  statistics unit and sequencer restructured so that no carry chain behind
  a slot multiplexer exceeds 8 bits.
- SDC for modes `func` and `shift`, the run-time kit rules, ORFS synthesis
  with only the units kept, so constants reach the gates inside them.
- Floorplan, power grid, scan chains, and placement with each unit held in
  its region by script, with the floorplan check.
- The clock-tree stage, with a hand-built trunk for the core clock; skew
  met at both corners on run 22 with placement estimates (insertion met on
  run 20, 24 ps over on run 22).
- Setup and hold after the tree at both corners (runs 20 and 22, placement
  estimates).
- Global and detailed routing stages that reach the end on a congested
  block, with the SRAM tie pins held out of antenna repair; CI on a clean
  checkout in about 15 minutes.
- Scripts for fill, GDS, hand-off views and the layout picture; the scan
  shift simulation, the four-state simulation, the clock-tree report and
  the routed-layout rule check, each seen to fail on a spoiled input.

### Open

- Routing does not close. Run 22's global route overflows by 2,093 without
  layer adjustment and by 43,517 with the earlier trials' adjustments (met2
  at 95%), and detailed routing of run 20 met 178,805 violations in its
  first pass, mostly met1 and met2 shorts. The SRAMs leave vertical tracks only over the strips and the data
  channels, so the plan's floorplan or the cell area must change
  ([runs/routing_trials.rst](runs/routing_trials.rst), review case W4).
- The routed GDS, antenna check, the full sign-off run in both modes with
  `--record`, static IR drop and power have not run on the present netlist.
- With global-route parasitics, setup misses by 0.704 ns on 9 endpoints and
  hold by 0.059 ns on 6 (run 22); clock insertion at ss_100C_1v60 is 24 ps
  over 3.5 ns.
- The present RTL's outline gives a 157.0 um channel, and 383 nets cross it
  at column 3 against 346 in the global placement (pending list); after
  repair run 20 had 414 against 376, because repair buffers split the
  crossing nets.
- Gate-level simulation of the workload run does not end within its 20
  minutes, because the bench takes about 200 s on the RTL against 40 s,
  with about 300 gated clocks. One gate per unit took it to 58 s for 9.4%
  more cell area and was not taken (review case W5).
- The cell count is 31% over the plan. The locked `cells` limit is twice the
  plan, and sign-off reads it as the plan itself; it is listed in
  `signoff/pending`.
- The RTL is not frozen.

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
