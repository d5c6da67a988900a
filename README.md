# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Routed layout of run 85](doc/images/layout.png)

Routed layout of run 85 (the RTL of commit 4d7ff9a), streamed from its GDS
by `make layout-image`. The eight SRAMs sit in two rows; the front ends
fill the west strip, bank ports and lanes the data channels and the central
channel, and the statistics, selector, aligner, message unit and sequencer
the east strip. Its placement, coloured by unit, is in
[doc/images/placed.png](doc/images/placed.png).

## Status

The design is **not signed off**. Commits 62a5648 and 4d7ff9a changed the
RTL: the front ends deliver a frame's start, bad-frame and completion
events in the order of their beats, beats after line `H` of a complete
frame count one bad frame, a lone `pix_rst_n` reaches the core half of the
reset bridge through a synchroniser on `clk` (review case S2), and the
abort of a raster change drops only the backup frame open at the program
start ([runs/frame_order.rst](runs/frame_order.rst)). The bench (eight
runs, with `test=frames` for the frame events, the beats after line `H`
and the abort), coverage and mutants pass on it, and `make reset-edges`
checks the reset.

Run 83 took that RTL from synthesis through the flow of commit dbd5edd,
which buffers every input at its port and repairs setup at global route
with 0.8 ns of margin (+0.673 ns there). Its route reached 157 router
violations; the router's later rows (run 84) did not clear them, since they
stand in G3 between B2 and B3, where the cells fill up to 0.94 of a
20 by 50 um window. Run 85 finished those wires as they stand, without the
repair stage or the antenna round, and sign-off's full run judged its GDS:
21 checks pass, among them the bench and the gate-level simulation of
both netlists (16 of 16 items), equivalence, the netlist against the RTL,
structure, placement, grid, power (98.80 mW) and IR drop (0.045%); the
routing, LVS and DRC checks find the router's markers in G3 (151 rule
violations and 57 shorts, 32 LVS shorts, 30 DRC violations); 625 nets
break an antenna rule; setup misses by 0.084 ns on 3 endpoints at ss while
hold passes; the clock slew at tt is 156.86 ps on 5 pins against 150; 186
pins miss the slew limit, 2 SRAM outputs their capacitance, and 35 output
ports have no buffer; and the crossings check fails on the reset
synchroniser ([runs/frame_order.rst](runs/frame_order.rst)).

Sign-off's crossings check failed on run 85 because `reset_sync` took its
second stage from `stage1 & request_n`. Commit 293c35e makes the second
stage a plain copy of the first; the function checks and `make
reset-edges` pass on it, but no layout of it has been made, so the
crossings failure stands for run 85. Run 86, a repair round that only
resizes cells (`ECO_SIZE_ONLY=1`) on run 85's route, met setup at ss by
+0.008 ns and hold at ff by +0.039 ns on the flow's own extraction, took
the pins over their slew or capacitance limit from 188 to 86 lines of the
timer's report and left 166 router violations; sign-off's timing checks on it pass every slack item (setup +0.006
ns, hold +0.067 ns) and leave 83 pins over the slew limit at ss and the
same clock slew at tt. Its route and antennas were not finished.

The next layout has to start again from placement with G3's space between
the SRAMs kept freer (the cells there, not the router, cause the
markers), and take the antenna round, the views and the whole sign-off
run; it will also carry commit 293c35e.

The outline was frozen with the RTL at commit 24ec9de: test-ready synthesis
(every flop as its scan twin) gave 733,977.7 um2 of standard cells, and the
starting-utilization rule a die of 2,524.02 x 1,599.36 um (4,036,899 um2)
around a core of 2,503.78 x 1,577.60 um, which the flow's settings now
hold. The RTL changes since then keep the synthesized area at 697,677 um2
(run 83), within that outline.

The SRAM has typical-only timing views and no power model beyond the
specification's 6 mW, so timing through the SRAMs, power and IR drop are
estimates.

The following table gives the targets against the measured figures. Run 85
is the RTL of commit 4d7ff9a, synthesized and placed in run 83 by the flow
of commit dbd5edd, routed as in runs 83 and 84, finished by the flow of
commit 861d3be and judged by sign-off's full run; run 86 is its sizing-only
repair round. Figures of the RTL of commit 293c35e and later name that
commit. The runs are listed in [runs/](runs/README.rst). CI on a clean clone with an empty HOME passed on commit 1859b9c (11 minutes); later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | -0.084 ns on 3 of 35,702 endpoints (TNS -0.130 ns), no repair after routing; +0.006 ns after the sizing-only repair round | run 85, sign-off; run 86, sign-off timing checks |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +4.652 ns on the flow's extraction of run 85's route; the 3 endpoints that miss in sign-off's setup item are all on clk | run 85, repair stage's first extraction (run 86) and sign-off |
| hold, both modes, ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.067 ns, both modes | runs 85 and 86, sign-off |
| core clock skew | 0.7 ns | 0.579 ns | run 85, sign-off |
| core clock insertion delay | 3.5 ns | 2.855 ns (latency at ss) | run 85, sign-off |
| clock slew at tt_025C_1v80 | 150 ps | 156.86 ps on 5 of 16,024 clock pins | runs 85 and 86, sign-off |
| global-route overflow | 0 | 18 in the first global route | run 83 |
| detailed-route violations | 0 | 159 after the route stage (155 in G3 between B2 and B3); sign-off's routing check: 151 rule violations and 57 shorts; 166 after the repair round's reroute | runs 85 and 86 |
| DRC | clean | 30 (20 m1.2, 7 m2.2, 3 ct.2), all in G3 between B2 and B3 | run 85, sign-off |
| LVS | clean | 32 shorts, no open | run 85, sign-off |
| antenna | clean | 625 nets, no antenna round | run 85, sign-off |
| electrical: slew, capacitance, port buffers | clean | 186 pins over 1.0 ns at ss (6.724 ns worst), 9 at tt and ff; 2 SRAM `dout0` over 27.56 fF; 35 output ports with no buffer. After the repair round: 83 pins at ss (1.461 ns worst), none at tt and ff, 3 `dout0` | run 85, sign-off; run 86, sign-off timing checks |
| clock-domain crossings | every one with its scheme | fails on `rst_n` to `u_bridge_core_reset.stage2` (the second stage took `stage1 & request_n`); commit 293c35e mends the RTL, not laid out | run 85, sign-off |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.045% (0.801 mV), with every met5 pin shape an ideal source | run 85, sign-off |
| power of the sustained workload | | 98.80 mW at tt_025C_1v80 (SRAMs 66.37 mW, clock network 23.57 mW) | run 85, sign-off |
| result latency at 3840x2160 | 8,000 cycles | 7,560 cycles with the backup past the deadline, 7,034 with the backup one line behind | bench `test=uhd`, commits 4d7ff9a and 293c35e |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,286 cycles | bench `test=workload`, commits 4d7ff9a and 293c35e |
| planned cells | 50,800, at most 1.5 times | 49,024 logic cells synthesized at P = 3; sign-off's size check counts 51,724 cells in the synthesized netlist and passes | run 83, `make cells`; run 85, sign-off size |
| die area | 4,032,800 to 4,036,900 um2 | 4,036,899 um2 (2,524.02 x 1,599.36 um) | run 85 |
| die aspect ratio | 1.55 to 1.65 | 1.578 | run 85 |
| utilization by region, no region above 0.65 | | global placement west 0.600, G1 0.141, channel 0.304, G3 0.437, east 0.586; global route west 0.702 and east 0.672 over 0.65, G1 0.231, channel 0.367, G3 0.524 (listed open) | run 83, floorplan check; the same on run 85's final database |
| nets across the central channel, 80% of the 466 it holds | 373 | 314, 340, 378 and 420 across columns 0 to 3 at global placement, 383, 369, 405 and 436 at global route, listed open | run 83, floorplan check |
| line and branch coverage | 90% | 100% and 100% | commits 4d7ff9a and 293c35e, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 caught (the survivor is review case W7), 20 of 20 in control | commits 4d7ff9a and 293c35e, sign-off mutants |
| bench time | 40 s | 192 s for the eight runs on the RTL (204 s on commit 293c35e) | run 85, sign-off bench |
| equivalence and netlist against the RTL | pass | pass | run 85, sign-off equiv and rtl |
| gate-level simulation | pass | 16 of 16 items, the synthesized and the final netlist, 4,202 s at 8 cores | run 85, sign-off gatesim |
| scan shift through every chain | pass | 8 of 8 chains on the final netlist; the bad twin fails on chain 3 | run 85, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles, test-ready synthesized netlist | `make xsim`, CI on commit 1859b9c |
| lone pixel reset reaches the core only at a clk edge | pass | 48 trials, 521 changes at clk edges and none between; the bad twin fails | `make reset-edges`, commit 293c35e and CI on commit 1859b9c |
| rule check: reserved met4, clock trunks, padding | 0, 0, all | 35 shapes, 3,316 segments, all 3,974 padded | run 85, `make check-rules` |
| hand-off abstract | pins in order, reserved tracks open, nothing above met4 | not written for run 85; 14 items pass, 24 stretches of met4 in reserved corridors in run 28 | run 28, `make check-abstract` |
| timing model against the flat block | 20 ps | not written for run 85; 2.2 ps (ss) worst in run 28 | run 28's views, `make compare-timing` ([runs/handoff_views.rst](runs/handoff_views.rst)) |

### Closed

- Specification, interface, unit design, floorplan, integration notes and
  review documents.
- Reference model and the self-checking testbench: eight runs, all
  passing. Mutants pass; the one survivor is argued equivalent in the
  review (W7).
- Full RTL at P = 3; the backup word chain is registered in every lane, so
  no single-cycle path spans the lanes (review cases W12 and W13).
- Frame events in beat order, beats after line H counted as one bad frame
  with the bank kept valid, a lone pixel reset into the core at a `clk`
  edge (commit 62a5648), and the raster-change abort limited to the backup
  frame open at the program start (commit 4d7ff9a). The `frames` run's
  cases for frame events and beats after line H fail on the RTL before
  commit 62a5648, its same-cycle raster change fails before commit
  4d7ff9a, and `make reset-edges` fails before commit 62a5648; all pass
  now ([runs/frame_order.rst](runs/frame_order.rst)).
- SDC for modes `func` and `shift`, the run-time kit rules, ORFS synthesis
  with only the units kept and every flop mapped to its scan twin.
- Floorplan with the frozen outline, power grid, scan chains, placement with
  each unit held in its region by script, and the floorplan check.
- Clock tree with a hand-built trunk for the core clock.
- The flow from synthesis to GDS and hand-off views (early and late
  Liberty models and SPEF per corner, SDC per mode, LEF abstract,
  netlists), and the full sign-off run with the project's checks, all from
  `make`.
- The project's scan shift simulation, four-state simulation, reset-edge
  simulation, clock-tree report, routed-layout rule check, abstract check,
  floorplan check and timing-model comparison, each seen to fail on a
  spoiled input.
- A full sign-off run on a routed layout of the RTL of commit 4d7ff9a (run
  85): 21 checks pass, the gate-level simulation of both netlists, the
  netlist against the RTL, power and IR drop among them.
- The repair stage's sizing-only round (`ECO_SIZE_ONLY=1`, commit
  861d3be), which adds no net: on run 85's route it met setup and hold in
  sign-off's timing checks (run 86).
- The reset synchroniser's second stage as a plain copy of the first
  (commit 293c35e), for sign-off's crossings check.
- The SRAM abstract: the run-time LEF takes its met3 and met4 obstructions
  within 2 um of the macro's edges from the macro's layout, and `make
  sram-abstract` shows that it still covers every met1 to met4 shape (and
  fails on a copy missing one obstruction).

### Open

- A layout that routes clean. The router's markers of runs 83 to 86 (145
  to 166) stand in G3 between B2 and B3, where the cells fill 0.51 to 0.94
  of 20 by 50 um windows beside the SRAMs' pin rows; the router's later
  rows, clearing the marker nets (run 84) and hot-spot rounds (runs 67 to
  72) have not cleared such markers. They give sign-off's routing, LVS
  (32 shorts) and DRC (30) failures. North of the central crossing the
  cells there cover 63,500 um2 against 40,500 south of it, because lane 3
  sits whole in the north box; 131 of the 155 markers name its nets, the
  bank words or the backup chain. The next layout starts again from
  placement with lane 3's cells or that box's density changed, and carries
  commit 293c35e.
- Antennas: run 85 has 625 nets over the rule and no antenna round. On the
  RTL before commit 62a5648 the round (`make antennas`) took 691 nets to
  217 (run 81), 58 of them SRAM port-1 tie pins at up to 21.9 times the
  limit, and left `clk_input` open at a diode.
- Timing: run 85 misses setup by 0.084 ns on 3 endpoints with no repair
  after routing. The sizing-only repair round meets it (run 86), but its
  reroute is not finished and its antennas not repaired.
- Electrical: 186 pins over the slew limit at ss in run 85, 83 after the
  sizing-only round, on long nets behind `buf_16` repeaters (among them
  the select of the top level's program-word multiplexers) that need a
  repeater of their own; 2 to 3 SRAM `dout0` pins over their 27.56 fF;
  and 35 output ports with no buffer, since the flow buffered inputs only;
  it now buffers outputs too (trial t87p at placement), not yet in a
  layout.
- The clock slew at tt_025C_1v80 is 156.86 ps against 150 ps on 5 of
  16,024 clock pins (runs 85 and 86).
- The crossings check fails on run 85's reset synchroniser; commit 293c35e
  mends the RTL, and no layout of it has been judged.
- The west and east strips fill 0.702 and 0.672 of their area at run 83's
  global route against 0.65 (0.600 and 0.586 at its global placement), and
  column 3's centre line carries 436 nets there against the 373 that the
  floorplan check holds it to (420 at placement). The clock stage's gate
  copies and repair make most of the difference
  ([runs/channel_crossings.rst](runs/channel_crossings.rst)).
- The rule check finds 35 routed shapes on reserved met4 tracks at B0's
  pin edge and 3,316 clock-trunk segments below met3 in run 85; the global
  router takes the trunk rule off the input net and the arms under
  congestion (GRT-0273)
  ([runs/clock_and_test_trees.rst](runs/clock_and_test_trees.rst)).
- The hand-off views, the SRAM path report and the abstract and
  timing-model checks were not run on run 85 or 86.
- The timing models agree with the flat block within 2.2 ps at the SDC's
  boundary (run 28), but a top's own drivers on the long east-edge inputs
  see each input net lumped, which leaves up to 99.5 ps (ss) of hold
  unseen; the integration notes ask for that margin. No model was written
  for mode `shift`.
- The bench takes 192 s on the RTL against sign-off's advice of 40 s, and
  the gate-level runs of run 85's netlists took 70 minutes on 8 cores with
  sign-off's time-outs tripled (review case W5).
- The IR drop check feeds each rail at every met5 pin shape as an ideal
  source, so it gives the block's own drop only; the chip's share of the
  3% is not agreed.
- The reference model places a late start at the deadline without the
  round of the tag scan that the sequencer waits for (up to 6 cycles, see
  the specification, "Start and the backup wait"). A raster change whose
  activation falls in that round makes the sequencer start on banks that
  the change has just made invalid, where the model expects a candidate.
  No bench run has that timing.
- `make reset-edges` is a zero-delay simulation: it shows that the bridge's
  core half changes only at `clk` edges, while the synchroniser and the
  recovery and removal of the new path are left to static timing: sign-off's
  slack check on run 85 passes them, on the RTL before commit 293c35e.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: arithmetic, behaviour, clocks, resets, test |
| [doc/interface.rst](doc/interface.rst) | ports, packets, messages, requests that meet |
| [doc/units.rst](doc/units.rst) | module tree and the signals between units |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, power grid, pins |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, clocks, budgets, reserved tracks and straps for the chip |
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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan check, the four-state simulation and the reset-edge simulation |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make cts grt route eco antennas final gds views` | clock tree, global and detailed routing, repair on extracted parasitics with the changed nets routed again, the antenna round (diodes joined to the wires that break the rule, `flow/antennas.tcl`), fill, GDS and hand-off views |
| `make route-part ROUTE_PART_END=16` | one part of a long detailed route, up to that pass, routing on from the last part's saved wires (`build/.../5_2_route.odb`); `make route` then goes on from them |
| `make route-escalate` | the router's later schedule rows (`ROUTE_ESCALATE_FIRST` to `ROUTE_ESCALATE_LAST`, 18 to 40) as the next part, on the last part's saved wires; a part started again never reaches them on its own |
| `ROUTE_GUIDE_EDITS=FILE make eco`, `ANTENNAS_GUIDE_EDITS=FILE make antennas` | hand edits of a few nets' guides on routed wires (`flow/guide_edits.tcl`; `flow/guide_edits_run73.txt` for run 73's last short, which names nets of run 51's synthesis and runs at commit 530999b on run 73's wires, outside the build and CI), applied by the repair stage or the antenna round; the router's later rows do not keep to them (run 78) |
| `ECO_SIZE_ONLY=1 make eco`, `ROUTE_CLEAR_NETS="NETS" make ...` | a repair round that only resizes drivers (over their slew or capacitance limit) and cells on setup paths, so that no new net needs a route (run 86); nets whose wires every router stage clears first and routes again from their guides (the four clock-trunk nets, after DRT-0206 on saved wires) |
| `make route-hotspots ROUTE_PART_END=7` | a hot-spot round as the next part: cells in clusters of the last part's markers move out, their nets are routed again (`HOTSPOT_MIN_MARKERS`, `HOTSPOT_MARGIN`, `HOTSPOT_MARKER_NETS`); a trial stage that has not helped so far (see the open list) |
| `make signoff` | every stage, the full sign-off run and the project's own checks (`make project-checks`) |
| `make signoff-unrouted` | the sign-off run on the clock-tree database without signal wires |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-sim xsim reset-edges clock-report sram-paths check-rules` | the project's own checks, each with a `-bad` twin that must fail (`clock-report` excepted: it fails on its limits) |
| `make check-abstract compare-timing` | the abstract's rules (with `check-abstract-bad`) and the timing model against the flat block |
| `make crossing-table CHECK_DB=...` | nets across each column line by bundle |
| `make layout-image` | the picture above, from the GDS |
| `make placed-image` | the placed layout coloured by unit (`doc/images/placed.png`) |

All outputs go to `build/`.
