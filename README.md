# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Routed layout of run 89](doc/images/layout.png)

Routed layout of run 89 (the RTL of commit 293c35e), streamed from its GDS
by `make layout-image`. The eight SRAMs sit in two rows; the front ends
fill the west strip, bank ports and lanes the data channels and the central
channel, and the statistics, selector, aligner, message unit and sequencer
the east strip. Its placement, coloured by unit, is in
[doc/images/placed.png](doc/images/placed.png).

## Status

The design is **not signed off**. The layout of record is run 89: the RTL
of commit 293c35e on run 83's wires. Run 83 took the RTL of commit 4d7ff9a
from synthesis through the flow of commit dbd5edd and routed it to 157
router violations, all but two in G3 between B2 and B3; runs 85 to 87
(the flow of commit 861d3be) finished those wires, resized drivers
(`ECO_SIZE_ONLY=1`) and ran the antenna round; run 88 (commit 657f222)
patched that routed database to the RTL of commit 293c35e (`make
eco-patch`, `flow/patches/reset_sync_stage2.tcl`: a new
synthesis differs only in the three reset synchronisers' second stages);
and run 89 (`make eco-after-patch`, the flow of commit 3210eab) resized a
few more cells with a setup margin of 0.02 ns and routed again two clock
leaves that run 88's reroute had lengthened. These steps took settings on
the command line, and `make signoff` does not rebuild that layout; the
patch stage and its patch stay in the tree, outside the default build
and CI, and run at the commits named here on that layout's databases.
Sign-off's full run on run 89's GDS gives: 22 checks pass, among them the
bench, the gate-level simulation of both netlists (16 of 16 items),
equivalence, the netlist against the RTL, structure, crossings, slack
(setup +0.170 ns at ss, hold +0.066 ns at ff), power (98.80 mW) and IR
drop (0.044%); the routing, LVS and DRC checks find the router's markers
in G3's north box (206 rule violations and 73 shorts, 32 LVS shorts, 51
DRC violations); 210 nets break an antenna rule; the clock slew at tt is
166.93 ps on 6 pins against 150; and 61 pins miss the slew limit at ss, 4
SRAM outputs their capacitance, and 35 output ports have no buffer
([runs/frame_order.rst](runs/frame_order.rst)). `runs/signoff.csv` and
`signoff/pending` give these figures.

No clean checkout has yet run `make signoff` to its end, so no sign-off
figure comes from a layout that `make` builds from the committed files.
The flow as committed clears the clock-trunk nets' wires in every router
stage on saved wires (commit dac5c07); moves the constants that the top
ties onto a unit's inputs into the unit, with a netlist check before the
floorplan that fails on any gate that a tie holds constant (commit
da1e25a); and runs the detailed router's schedule as rows at their
table's clip size, which stop once they stall, in place of the router's
own passes, whose clips grow where the markers stand (commit 6ff4ec6).
Run 98 is `make signoff` on a clean clone of commit 6ff4ec6 with an
empty `build/`: synthesis to global route took 39 minutes and the route
stage 3 hours 23 minutes on 8 threads (539 router violations, 475 of
them in G3). It was in its repair stage when these figures were taken;
that stage had cleared the trunk nets, passed its incremental pass
and taken its first round's reroute from 9,517 violations to 644 by row
9, without DRT-0206. Sign-off's electrical check has not judged a layout of the new synthesis; no stage
report of run 98 lists a pin of the abort cone that commit da1e25a
removed. The figures of runs 91 to 99 are in
[runs/clean_build.rst](runs/clean_build.rst).

The RTL of commits 62a5648, 4d7ff9a and 293c35e delivers a front end's
start, bad-frame and completion events in the order of their beats,
counts beats after line `H` of a complete frame as one bad frame, brings a
lone `pix_rst_n` to the core half of the reset bridge through a two-stage
synchroniser on `clk` (review case S2), and limits the abort of a raster
change to the backup frame open at the program start
([runs/frame_order.rst](runs/frame_order.rst)). The bench (nine runs),
coverage and mutants pass on it (run 92), and `make reset-edges` checks
the reset.

In run 89 the router's markers, and the LVS shorts and DRC errors they
make, stand in G3's north box between B2 and B3, where lane 3, lane 2 and
both banks' ports fill 0.52 of the box at global placement and up to 0.87
of a 20 by 50 um window at placement, beside the SRAMs' pin rows; no
router stage has cleared them. A placement trial that shares G3's cells
between its two boxes by area (t88g) moved the crowding to the south box
beside B4 ([runs/frame_order.rst](runs/frame_order.rst)). The committed
flow places G3 as run 83 did; it buffers the output ports at placement
(commit 4f337b1), as in runs 91, 95 and 98, none of which has reached sign-off.

The outline was frozen with the RTL at commit 24ec9de: test-ready synthesis
(every flop as its scan twin) gave 733,977.7 um2 of standard cells, and the
starting-utilization rule a die of 2,524.02 x 1,599.36 um (4,036,817 um2)
around a core of 2,503.78 x 1,577.60 um, which the flow's settings now
hold. The RTL and synthesis changes since then keep the synthesized area
within that outline: 697,677 um2 in run 83 and 698,246 um2 in run 95
(commit da1e25a, with 161 tie cells that drive nothing and that the scan
stage removes).

The SRAM has typical-only timing views and no power model beyond the
specification's 6 mW, so timing through the SRAMs, power and IR drop are
estimates.

The following table gives the targets against the measured figures, most
of them run 89's (the layout of record, see Status), judged by sign-off's
full run and the project's checks. The runs are listed in
[runs/](runs/README.rst). CI on a clean clone with an empty HOME passed on commit 6ff4ec6 (22 minutes beside run 98, with the tie check and its spoiled copy, and `make bench-mutant`); later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | +0.170 ns | run 89, sign-off |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +4.651 ns on the flow's extraction; sign-off's setup item, over both clocks, passes | run 89, repair stage's extraction and sign-off |
| hold, both modes, ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.066 ns, both modes | run 89, sign-off |
| core clock skew | 0.7 ns | 0.596 ns | run 89, sign-off |
| core clock insertion delay | 3.5 ns | 2.858 ns (latency at ss) | run 89, sign-off |
| clock slew at tt_025C_1v80 | 150 ps | 166.93 ps on 6 of 16,024 clock pins | run 89, sign-off |
| global-route overflow | 0 | 18 in the first global route | run 83 |
| detailed-route violations | 0 | 214 after the last repair round's reroute, all but a few in G3's north box; sign-off's routing check: 206 rule violations and 73 shorts | run 89 |
| DRC | clean | 51 (14 m1.2, 16 m2.2, 14 m3.2, 3 m3.6, 2 via2.1a_b, 1 m4.7, 1 ct.2), all in G3's north box | run 89, sign-off |
| LVS | clean | 32 shorts, no open | run 89, sign-off |
| antenna | clean | 210 nets after one antenna round (624 before it) | run 89, sign-off; run 87 |
| electrical: slew, capacitance, port buffers | clean | 61 pins over 1.0 ns at ss (1.5 ns worst), none at tt and ff; 4 SRAM `dout0` over 27.56 fF; 35 output ports with no buffer | run 89, sign-off |
| clock-domain crossings | every one with its scheme | pass | run 89, sign-off |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.044% (0.789 mV, VDD), with every met5 pin shape an ideal source | run 89, sign-off |
| power of the sustained workload | | 98.80 mW at tt_025C_1v80 (SRAMs 66.37 mW, clock network 23.57 mW) | run 89, sign-off |
| result latency at 3840x2160 | 8,000 cycles | 7,560 cycles with the backup past the deadline, 7,034 with the backup one line behind | bench `test=uhd`, run 89's sign-off |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,286 cycles | bench `test=workload`, run 89's sign-off |
| cells whose output a tie holds constant | none | 0 in run 98's synthesized netlist (20 in commit 7ea3e2c's, the program front end's abort cone among them) | run 98, `make check-tie-cones` |
| planned cells | 50,800, at most 1.5 times | 49,024 logic cells synthesized at P = 3 (run 83); sign-off's size check on the new synthesis passes | run 83, `make cells`; run 89, sign-off size |
| die area | 4,032,800 to 4,036,900 um2 | 4,036,817 um2 (2,524.02 x 1,599.36 um; sign-off's die area) | run 89, sign-off |
| die aspect ratio | 1.55 to 1.65 | 1.578 | run 89 |
| utilization by region, no region above 0.65 | | global placement west 0.600, G1 0.141, channel 0.304, G3 0.437, east 0.586 (run 83); final database west 0.703 and east 0.672 over 0.65, G1 0.232, channel 0.376, G3 0.527 (listed open) | run 83 and run 89, floorplan check |
| nets across the central channel, 80% of the 466 it holds | 373 | 314, 340, 378 and 420 across columns 0 to 3 at global placement (run 83), 383, 369, 405 and 437 in the final database, listed open | runs 83 and 89, floorplan check |
| line and branch coverage | 90% | 100% and 100% | run 92, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 caught (the survivor is review case W7), 20 of 20 in control | run 92, sign-off mutants |
| bench time | 40 s | 174 s for the nine runs on the RTL | run 92, sign-off bench |
| equivalence and netlist against the RTL | pass | pass; the netlist against the RTL rests on 20,000 random cycles for 9 of 48,683 compare points | run 89, sign-off equiv and rtl |
| gate-level simulation | pass | 16 of 16 items, the synthesized and the final netlist, 4,450 s at 8 cores | run 89, sign-off gatesim |
| scan shift through every chain | pass | 8 of 8 chains on the final netlist; the bad twin fails | run 89, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles, test-ready synthesized netlist; the bad twin fails | run 89's synthesis, `make xsim` |
| lone pixel reset reaches the core only at a clk edge | pass | 48 trials, 521 changes at clk edges and none between; the bad twin fails (144 between) | `make reset-edges`, with run 89's project checks |
| rule check: reserved met4, clock trunks, padding | 0, 0, all | 38 shapes, 3,395 segments, all 3,972 padded | run 89, `make check-rules` |
| SRAM paths with the tree's offsets | positive slack | worst write setup 9.234 ns and read setup 2.840 ns at ss, write hold 0.206 ns at ff; the bad twin fails | run 89's views, `make sram-paths` |
| hand-off abstract | pins in order, reserved tracks open, nothing above met4 | 14 items pass; 36 obstructed stretches of reserved met4 tracks | run 89's views, `make check-abstract` |
| timing model against the flat block | 20 ps | 2.8 ps worst (tt), 0.6 ps at ss, 1.1 ps at ff, over 1,021 arcs a corner | run 89's views, `make compare-timing` ([runs/handoff_views.rst](runs/handoff_views.rst)) |

### Closed

- Specification, interface, unit design, floorplan, integration notes and
  review documents.
- Reference model and the self-checking testbench: nine runs, all
  passing (run 92). The `midstall` run stops a message after its third
  word while the next result is offered; it fails when the message buffer
  is freed after the first accepted word (`send | msg_out_last` for
  `send & msg_out_last` in `rtl/message_sender.sv`), which no earlier run
  showed, and `make bench-mutant` checks that it does
  ([runs/clean_build.rst](runs/clean_build.rst)). Mutants pass; the one survivor is argued equivalent in the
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
- The flow's stages from synthesis to GDS and hand-off views (early and
  late Liberty models and SPEF per corner, SDC per mode, LEF abstract,
  netlists), and the full sign-off run with the project's checks, as
  `make` targets. Every router stage on saved wires clears the clock-trunk
  nets' wires first (commit dac5c07); that a clean `make signoff` runs
  through is not yet shown (see the open list).
- The route stage as rows of the router's schedule (commit 6ff4ec6): rows
  0 to 19 in one router session from the global route, each at its
  table's clip size, stopping once 4 rows leave no new best. On the flow's
  gcd example they give the router's own counts pass for pass; run 98's
  route stage took 3 hours 23 minutes on 8 threads and left 539
  violations, where run 91's own passes 0 to 18 took 5 hours 8 minutes
  and left 805.
- Constants at the units' boundaries (commit da1e25a): synthesis runs
  Yosys's hierarchical optimization (`SYNTH_OPT_HIER`), so that a constant
  that the top ties onto a unit's input (the program front end's `abort`,
  lane 0's chain inputs) is propagated inside the unit, and a buffer of a
  tie becomes a tie cell of its own (`flow/tie_buffers.py`). `make
  check-tie-cones`, which the floorplan stage waits for, fails on any
  combinational cell whose output a tie holds constant: it fails on
  commit 7ea3e2c's netlist (20 cells, the program front end's abort cone
  among them) and passes on those of runs 95 and 98, and `make check-tie-cones-bad`
  shows it failing on a copy with one gate tied
  ([runs/clean_build.rst](runs/clean_build.rst)).
- The project's scan shift simulation, four-state simulation, reset-edge
  simulation, clock-tree report, routed-layout rule check, abstract check,
  floorplan check and timing-model comparison, each seen to fail on a
  spoiled input.
- A full sign-off run on a routed layout of the current RTL (run 89):
  22 checks pass, slack, crossings, the gate-level simulation of both
  netlists, the netlist against the RTL, power and IR drop among them.
- The repair stage's sizing-only round (`ECO_SIZE_ONLY=1`, commit
  861d3be), which adds no net, with a setup margin of 0.02 ns on the
  flow's own extraction (commit 3210eab).
- The reset synchroniser's second stage as a plain copy of the first
  (commit 293c35e); sign-off's crossings check passes on run 89.
- A functional patch stage on the routed database (`make eco-patch`,
  `flow/patches/reset_sync_stage2.tcl`, commit 657f222), which brought run
  83's wires to the RTL of commit 293c35e (run 88).
- The hand-off views of run 89, with the SRAM path report, the timing
  models within 2.8 ps of the flat block, and 14 of the abstract check's
  15 items passing.
- The SRAM abstract: the run-time LEF takes its met3 and met4 obstructions
  within 2 um of the macro's edges from the macro's layout, and `make
  sram-abstract` shows that it still covers every met1 to met4 shape (and
  fails on a copy missing one obstruction).

### Open

- `make signoff` from a clean checkout to its end. Run 98 (commit
  6ff4ec6) is the build of record for it and was in its repair stage when
  these figures were taken; make goes on from its last finished stage in the same
  folder. Until such a build finishes, the layout of record is run 89 and
  its figures stand. That a router stage on saved wires no longer stops
  with DRT-0206 rests on runs 53, 84 and 94 and on run 98's repair stage
  so far ([runs/clean_build.rst](runs/clean_build.rst)).
- Sign-off's electrical check has not judged a layout of the new
  synthesis: it needs routed nets (run 99). Run 98's global route lists
  five pins of one live net in the program front end at 1.39 ns and none
  of the abort cone; it overflows by 123 (28 in run 91): 67 of the 85
  overflow units that its congestion report lists lie west of x = 400 um,
  beside the front ends and P0 and P1. Sign-off's logic checks on the
  clock-tree databases of runs 95 and 98 without signal wires (runs 96
  and 99: size, equivalence, the netlist against the RTL, structure and
  crossings) pass.
- The rows of the router's schedule on saved wires, which the repair
  stage and the antenna round use, stopped on the flow's gcd example at
  116 violations, where the router's own `detailed_route` on the same
  wires reached 0 in five iterations, the last of a kind ("guides
  tiles") that the rows do not run; the cause was not looked into
  further.
- A layout that routes clean. The router's markers of runs 83 to 89 (145
  to 216) stand in G3's north box between B2 and B3, where lane 3, lane 2
  and the ports of B2 and B3 fill 0.52 of the box at global placement and
  up to 0.87 of a 20 by 50 um window at placement, beside the SRAMs' pin
  rows; the
  router's later rows, clearing the marker nets (run 84), hot-spot rounds
  (runs 67 to 72) and the repair rounds' reroutes have not cleared them.
  They give sign-off's routing (206 rule violations, 73 shorts), LVS (32
  shorts) and DRC (51) failures in run 89. Lane 3 sits whole in the north
  box (runs 41 and 49); sharing G3's cells between its boxes by area
  (trial t88g) moved B2's and B3's port cells and part of lane 2 south,
  packed windows beside B4's pin edge to 1.096 and overflowed the first
  global route by 3,766. The next layout starts again from placement with
  fewer cells in G3 or kept off the pin rows.
- Antennas: 210 nets over the rule in run 89 after one antenna round (624
  before it, run 87), on long bank-word nets to the lanes; 134 pins had too
  little room for the diodes that they needed.
- Electrical: 61 pins over the slew limit at ss in run 89, on long nets
  behind `buf_16` repeaters (among them the select of the top level's
  program-word multiplexers) that need a repeater of their own; 4 SRAM
  `dout0` pins over their 27.56 fF; and 35 output ports with no buffer,
  since run 83's placement buffered inputs only. The placement stage now
  buffers outputs too (trial t87p), not yet in a finished layout.
- The clock slew at tt_025C_1v80 is 166.93 ps against 150 ps on 6 of
  16,024 clock pins in run 89, the registers of one gated clock leaf in
  G3's north box that the router's rows lengthened (131 um in run 87, 374
  in run 88, 228 in run 89). The project's clock report on estimates gives
  227.4 ps.
- The west and east strips fill 0.703 and 0.672 of their area in run 89's
  final database against 0.65 (0.600 and 0.586 at run 83's global
  placement), and column 3's centre line carries 437 nets there against
  the 373 that the floorplan check holds it to (420 at placement). The
  clock stage's gate copies and repair make most of the difference
  ([runs/channel_crossings.rst](runs/channel_crossings.rst)).
- The rule check finds 38 routed shapes on reserved met4 tracks at B0's
  pin edge and 3,395 clock-trunk segments below met3 in run 89; the global
  router takes the trunk rule off the input net and the arms under
  congestion (GRT-0273)
  ([runs/clock_and_test_trees.rst](runs/clock_and_test_trees.rst)). The
  abstract check finds 36 obstructed stretches of the reserved met4
  tracks in run 89's LEF.
- The timing models agree with the flat block within 2.8 ps at the SDC's
  boundary (run 89), but a top's own drivers on the long east-edge inputs
  see each input net lumped, which leaves up to 99.5 ps (ss) of hold
  unseen; the integration notes ask for that margin. No model was written
  for mode `shift`.
- The bench takes 174 s on the RTL (nine runs, run 92) against sign-off's advice of 40 s, and
  the gate-level runs of run 89's netlists took 74 minutes on 8 cores with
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
  slack check on run 89 passes them.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan check, the four-state simulation, the reset-edge simulation and the bench on the message-buffer fault (`make bench-mutant`) |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make check-tie-cones` | the netlist check that the floorplan stage waits for: no combinational cell's output held constant by a tie (`check-tie-cones-bad` shows it failing on a copy with one gate tied) |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make cts grt route eco antennas final gds views` | clock tree, global and detailed routing, repair on extracted parasitics with the changed nets routed again, the antenna round (diodes joined to the wires that break the rule, `flow/antennas.tcl`), fill, GDS and hand-off views |
| `make route-part ROUTE_PART_END=16` | one part of a long detailed route, up to that row of the router's schedule, from the global route or on from the last part's saved wires (`build/.../5_2_route.odb`); `make route` then goes on from them |
| `make route-escalate` | the router's later schedule rows (`ROUTE_ESCALATE_FIRST` to `ROUTE_ESCALATE_LAST`, 18 to 40) as the next part, on the last part's saved wires; a part started again never reaches them on its own |
| `ROUTE_GUIDE_EDITS=FILE make eco`, `ANTENNAS_GUIDE_EDITS=FILE make antennas` | hand edits of a few nets' guides on routed wires (`flow/guide_edits.tcl`; `flow/guide_edits_run73.txt` for run 73's last short, which names nets of run 51's synthesis and runs at commit 530999b on run 73's wires, outside the build and CI), applied by the repair stage or the antenna round; the router's later rows do not keep to them (run 78) |
| `ECO_SIZE_ONLY=1 make eco`, `ROUTE_CLEAR_NETS="NETS" make ...` | a repair round that only resizes drivers (over their slew or capacitance limit) and cells on setup paths, so that no new net needs a route (run 86); further nets whose wires every router stage on saved wires clears first and routes again from their guides; the clock-trunk nets are always cleared (commit dac5c07), after DRT-0206 on saved wires |
| `make eco-patch`, `make eco-after-patch`, `FINISH_FROM=5_6_eco make final gds` | a functional patch (`ECO_PATCH`, default `flow/patches/reset_sync_stage2.tcl`) in a sizing-only repair round on the antenna round's database, then a further sizing round on the patched one, and the final stage from either (runs 88 and 89). The reset-synchroniser patch names cells of run 83's synthesis (the RTL of commit 4d7ff9a) and runs from commit 657f222 on that layout's database; a layout synthesised from commit 293c35e or later needs no patch |
| `make route-hotspots ROUTE_PART_END=7` | a hot-spot round as the next part: cells in clusters of the last part's markers move out, their nets are routed again (`HOTSPOT_MIN_MARKERS`, `HOTSPOT_MARGIN`, `HOTSPOT_MARKER_NETS`); a trial stage that has not helped so far (see the open list) |
| `make signoff` | every stage, the full sign-off run and the project's own checks (`make project-checks`) |
| `make signoff-unrouted` | the sign-off run on the clock-tree database without signal wires |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-sim xsim reset-edges clock-report sram-paths check-rules` | the project's own checks, each with a `-bad` twin that must fail (`clock-report` excepted: it fails on its limits) |
| `make bench-mutant` | the bench built from the RTL with the message buffer freed after the first accepted word; fails unless `test=midstall` fails |
| `make check-abstract compare-timing` | the abstract's rules (with `check-abstract-bad`) and the timing model against the flat block |
| `make crossing-table CHECK_DB=...` | nets across each column line by bundle |
| `make layout-image` | the picture above, from the GDS |
| `make placed-image` | the placed layout coloured by unit (`doc/images/placed.png`) |

All outputs go to `build/`.
