# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Placed layout](doc/images/placed.png)

## Status

The design is **not signed off**. This is the trial netlist taken through
placement. Routing, GDS and the full sign-off run are open.

The following table gives the targets against the measured figures. The
placement figures come from run 6 of [runs/](runs/README.rst) (RTL of commit
4d152d8 with the flow scripts of commit f691b7b), the latency figures from the
testbench on the RTL of commit 717f223.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | +0.115 ns slack, ideal clocks | trial placement |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +0.192 ns slack, ideal clocks | trial placement |
| hold at ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.135 ns (clk), +0.051 ns (pix_clk) | trial placement |
| core clock skew | 0.7 ns | not measured, no tree yet | |
| insertion delay | 3.5 ns | not measured, no tree yet | |
| static IR drop per rail | 3% | not measured | |
| result latency at 3840x2160 | 8,000 cycles | 7,026 cycles | bench `test=uhd` |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,256 cycles | bench `test=workload` |
| planned cells | 37,000 | 49,451 at P = 3 | `make sizing` |
| starting utilization | 48% | 48.0% | floorplan |
| outline | 1.6:1 | core 2,488.14 x 1,555.84 um, die 2,508.38 x 1,577.60 um | floorplan |
| placed utilization by the plan's rule | | 58.9% | trial placement |
| rule check on the routed design | zero misses | not run, no routing yet | |
| mutants | 85% of 30, 70% of 20 in control | passed, survivors 2, 6, 11, 17 and 95 | `signoff --only mutants`, commit a14f6a1 |
| constraints and taps, early run | pass | sdc, constrained, exceptions and taps passed | `signoff --early`, commit d643c94 |

### Closed

- Specification, interface, unit design, floorplan and review documents.
- Reference model and the self-checking testbench: seven runs, all passing.
- Full RTL at P = 3, chosen by synthesis at P = 3, 4 and 5.
- SDC for modes `func` and `shift`, the run-time kit rules, ORFS synthesis.
- Floorplan, power grid, scan chains and placement, with the floorplan check.

### Open

- The cell count is 34% over the plan. The statistics unit holds 21,200
  cells against an estimate of 13,100.
- The first global route of the trial placement ended with an overflow of
  33,632, two thirds of it over the SRAMs, because the units are spread across
  the macro columns ([runs/first_global_route.rst](runs/first_global_route.rst)).
  The layout is not routable as placed: each unit must be held in its region.
  The central channel is crossed by up to 695 nets against 418 tracks by the
  floorplan check's count (review case R9), which stands in `signoff/pending`.
- The bench runs take about 200 s of CPU against a target of 40 s, because
  the design simulates at about 35,000 core cycles a second with about 300
  gated clocks.
- Five mutants survive the bench and still need better tests: two in the
  statistics window banks and the evaluator, the level-2 stall, one in the
  averager's beat sum and one in the pair aligner's issue enable.
- CI takes about 60 minutes against an aim of 20: the mutant check alone
  takes about 17 minutes and global placement about 19.
- Clock tree, routing, GDS, the rule check, coverage, four-state simulation,
  IR drop and the full sign-off run.
- The locked `cells` limit is twice the plan, and sign-off reads it as the
  plan itself. It is listed in `signoff/pending`.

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

The project needs the tools of the machine's EDA set: Verilator 5, Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout, the
sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the
machine's sign-off command `signoff`, which is the project's sign-off and is
not part of this repository. `make` and `jq` come from Debian.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off run and the floorplan check |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make check-floorplan` | floorplan and scan targets on the placed database |

All outputs go to `build/`.
