# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Placed layout of run 83](doc/images/placed.png)

Placement of run 83 (the RTL of commit 4d7ff9a), coloured by unit. The eight
SRAMs sit in two rows; the front ends fill the west strip, bank ports and
lanes the data channels and the central channel, and the statistics,
selector, aligner, message unit and sequencer the east strip. The routed
layout of the RTL before commit 62a5648 (run 81) is in
[doc/images/layout.png](doc/images/layout.png).

## Status

The design is **not signed off**, and the layout of the current RTL is not
finished. Commits 62a5648 and 4d7ff9a changed the RTL: the front ends
deliver a frame's start, bad-frame and completion events in the order of
their beats, beats after line `H` of a complete frame count one bad frame,
a lone `pix_rst_n` reaches the core half of the reset bridge through a
synchroniser on `clk` (review case S2), and the abort of a raster change
drops only the backup frame open at the program start, with none of its
later events ([runs/frame_order.rst](runs/frame_order.rst)). The bench
(eight runs, with `test=frames` for the frame events, the beats after line
`H` and the abort), coverage and mutants pass on it, and `make
reset-edges` checks the reset.

Run 83 takes that RTL through the flow of commit dbd5edd from synthesis.
That flow buffers every input at its port and repairs setup at global route
with a margin of 0.8 ns and slew and capacitance with 20%, because the
previous layout lost 0.925 ns of setup between this stage and extraction
and had 1,223 pins over the slew limit. At global route, run 83 meets setup
by +0.673 ns at ss (+0.009 ns in run 82, with the RTL of commit 62a5648
and without the margins), with hold, skew and insertion within their limits.
Its detailed route fell to 2,270 router violations after pass 8 of its
first part (saved), 1,940 of them in G3's north box beside B2 and B3.
Extracted on those unfinished wires, it misses setup at ss by only 0.084 ns
on 3 endpoints (the previous layout: 0.916 ns on 43), holds +0.061 ns at ff
and has 180 pins over the slew limit. The router's later rows (`make
route-escalate`) on those wires left 157 violations, 155 of them in G3, and
stopped after row 38, stalled for four rows (saved). The repair stage, the antenna round, the final stage and a full
sign-off run have not run on it, so every routed and sign-off target below
that names no run 83 figure is open for the current RTL. The figures of the
last finished layout, of the RTL before commit 62a5648 (run 51's synthesis,
routed in runs 59 and 73, antenna round in run 81, sign-off's timing in run
80), stand beside them as the reference that the new layout must reach
again ([runs/routing_margin.rst](runs/routing_margin.rst)).

The outline was frozen with the RTL at commit 24ec9de: test-ready synthesis
(every flop as its scan twin) gave 733,977.7 um2 of standard cells, and the
starting-utilization rule a die of 2,524.02 x 1,599.36 um (4,036,899 um2)
around a core of 2,503.78 x 1,577.60 um, which the flow's settings now
hold. The RTL changes since then (the registered backup chain of commit
6b0a5f5, the SRAMs' port-1 ties of commit 60d14a3, the enable flops behind
clock gates of commit fab3258 and the changes of commits 62a5648 and
4d7ff9a) keep the synthesized area at 697,677 um2 (run 83), within that
outline.

The SRAM has typical-only timing views and no power model beyond the
specification's 6 mW, so timing through the SRAMs, power and IR drop are
estimates.

The following table gives the targets against the measured figures. Run 83
is the current RTL (commit 4d7ff9a) through the flow of commit dbd5edd.
Figures marked "previous layout" come from the RTL before commit 62a5648:
runs 73 and 75 (run 59's saved wires, run 51's synthesis, through the
router's later rows and finished as they stand), run 80 (sign-off's timing
of run 75's layout), runs 78 and 81 (antenna rounds on run 73's wires),
run 79 (one repair round) and run 28 (the last full sign-off run, RTL of
commit 24ec9de) ([runs/](runs/README.rst)). CI on a clean clone with an
empty HOME passed on commit dbd5edd (20 minutes, beside a routing run);
later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | -0.084 ns on 3 endpoints (TNS -0.127 ns) extracted from run 83's unfinished route after pass 8, +0.673 ns at its global route; previous layout: -0.916 ns on 43 of 35,586 endpoints (TNS -9.727 ns) by sign-off on run 75's layout, where its global route had +0.009 ns, and -5.596 ns after one repair round with its nets routed again | run 83; runs 80 and 79 |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +4.635 ns at global route (run 83); +4.452 ns by sign-off in run 28 | run 83; run 28 |
| hold, both modes, ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.094 ns (clk) and +0.098 ns (pix_clk) at global route, mode func (run 83); previous layout: +0.076 ns by sign-off, both modes | run 83; run 80 |
| core clock skew | 0.7 ns | 0.471 ns (ss) and 0.191 ns (ff) at global route (run 83); previous layout: 0.605 ns by sign-off | run 83; run 80 |
| core clock insertion delay | 3.5 ns | 2.565 to 3.037 ns (ss), 1.004 to 1.195 ns (ff) at global route (run 83); previous layout: passed by sign-off, 2.898 ns at ss | run 83; run 80 |
| clock slew at tt_025C_1v80 | 150 ps | not measured on run 83; previous layout: 152.77 ps on 21 of 15,964 clock pins by sign-off | run 80 |
| global-route overflow | 0 | 18 in the first global route of run 83 | run 83 |
| detailed-route violations | 0 | 157 after row 38 of the router's later rows on run 83's wires, 155 of them in G3 (saved), 2,270 after pass 8 of its first part; previous layout: 3 after the antenna round (run 81), 1 after row 40 of the router's schedule (run 73) | run 83; runs 81 and 73 |
| DRC | clean | not run on run 83; previous layout: 2 of m4.4a on `clk_input` after the antenna round | run 81 |
| LVS | clean | not run on run 83; previous layout: 1 open (`clk_input`, at a diode), no short | run 81 |
| antenna | clean | not run on run 83; previous layout: 217 nets after the antenna round, 691 before it | runs 81 and 75 |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.019% on VDD, 0.023% on VSS (0.41 mV), with every met5 pin shape an ideal source, RTL of commit 24ec9de | run 28, sign-off |
| power of the sustained workload | | 104.2 mW at tt_025C_1v80 (SRAMs 66.4 mW, clock network 27.4 mW), RTL of commit 24ec9de | run 28, sign-off |
| result latency at 3840x2160 | 8,000 cycles | 7,560 cycles with the backup past the deadline, 7,034 with the backup one line behind | bench `test=uhd`, commit 4d7ff9a |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,286 cycles | bench `test=workload`, commit 4d7ff9a |
| planned cells | 50,800, at most 1.5 times | 49,024 logic cells synthesized at P = 3 | run 83, `make cells` |
| die area | 4,032,800 to 4,036,900 um2 | 4,036,899 um2 (2,524.02 x 1,599.36 um) | floorplan, run 83 |
| die aspect ratio | 1.55 to 1.65 | 1.578 | floorplan, run 83 |
| utilization by region, no region above 0.65 | | global placement west 0.600, G1 0.141, channel 0.304, G3 0.437, east 0.586; global route west 0.702 and east 0.672 over 0.65, G1 0.231, channel 0.367, G3 0.524 (listed open) | run 83, floorplan check |
| nets across the central channel, 80% of the 466 it holds | 373 | 314, 340, 378 and 420 across columns 0 to 3 at global placement, 383, 369, 405 and 436 at global route, listed open | run 83, floorplan check |
| line and branch coverage | 90% | 100% and 100% | commit 4d7ff9a, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 caught (the survivor is review case W7), 20 of 20 in control | commit 4d7ff9a, sign-off mutants |
| bench time | 40 s | 164 s for the eight runs on the RTL | commit 4d7ff9a, sign-off bench |
| equivalence and netlist against the RTL | pass | not run on the current RTL; pass in run 28 | run 28, sign-off |
| gate-level simulation | pass | not run on the current RTL; 14 of 14 on run 28's netlists ([runs/gate_level_runs.rst](runs/gate_level_runs.rst)) | run 28's netlists |
| scan shift through every chain | pass | not run on run 83; 8 of 8 chains on run 28's final netlist | run 28, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles, test-ready synthesized netlist | `make xsim`, CI on commit dbd5edd |
| lone pixel reset reaches the core only at a clk edge | pass | 48 trials, 521 changes at clk edges and none between; the bad twin fails | `make reset-edges`, CI on commit dbd5edd |
| rule check: reserved met4, clock trunks, padding | 0, 0, all | not run on run 83; 269 shapes, 3,447 segments, all 9,015 padded in run 28 | run 28, `make check-rules` |
| hand-off abstract | pins in order, reserved tracks open, nothing above met4 | not written for run 83; 14 items pass, 24 stretches of met4 in reserved corridors in run 28 | run 28, `make check-abstract` |
| timing model against the flat block | 20 ps | not written for run 83; 2.2 ps (ss) worst in run 28 | run 28's views, `make compare-timing` ([runs/handoff_views.rst](runs/handoff_views.rst)) |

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
- The SRAM abstract: the run-time LEF takes its met3 and met4 obstructions
  within 2 um of the macro's edges from the macro's layout, and `make
  sram-abstract` shows that it still covers every met1 to met4 shape (and
  fails on a copy missing one obstruction).

### Open

- The layout of the current RTL. Run 83 (commit 4d7ff9a from synthesis)
  routed to 2,270 violations after pass 8 and to 157 after row 38 of the
  router's later rows (`make route-escalate`), 155 of them in G3's boxes,
  where the rows stalled for four rows (saved). It still needs those
  markers cleared, the repair stage, the antenna round, the final
  stage, the views and a full sign-off run, and every routed target of
  the table is open until then.
- On the previous layout, the router left one met1 short at B4's
  north-east corner (run 73), where 60 nets share a gap of 10 by 10 um,
  and rows 41 to 45, clearing its nets and hand guides
  (`flow/guide_edits_run73.txt`, which the new layout does not use) did not
  clear it ([runs/routing_margin.rst](runs/routing_margin.rst)).
- Timing after routing is not repaired. On the previous layout, sign-off
  missed setup at ss by 0.916 ns on 43 of 35,586 endpoints, where the
  global route had +0.009 ns. Run 83 repairs at global route with 0.8 ns
  of margin (+0.673 ns there); extracted after pass 8 of its route it misses by
  0.084 ns on 3 endpoints, before any repair after routing. The repair stage (`make
  eco`) routes the changed nets again on the routed block, and one round
  (run 79) left -5.596 ns because their incremental global routes run far
  round the macros. Guides for the changed nets that keep to their old
  routes have not been tried.
- Antennas. On the previous layout the antenna round (`make antennas`)
  joined 910 diodes by via stacks and took 691 nets to 217 (run 81): 130
  violations had no diode joined below their layer, 126 needed more
  diffusion and 58 were SRAM port-1 tie pins at up to 21.9 times the
  limit. The router then left `clk_input` open at a diode and two met4
  shapes of it under the minimum area. A second round, wider reach for
  the pins short of room, and the clock nets kept out of the round have
  not been tried.
- The west and east strips fill 0.702 and 0.672 of their area at run 83's
  global route against 0.65 (0.600 and 0.586 at its global placement), and
  column 3's centre line carries 436 nets there against the 373 that the
  floorplan check holds it to (420 at placement). The clock stage's gate
  copies and repair make most of the difference
  ([runs/channel_crossings.rst](runs/channel_crossings.rst)).
- The global router takes the clock-trunk rule off the input net and the
  arms under congestion (GRT-0273), and the rule check found 3,447 trunk
  segments below met3 and 269 shapes on reserved met4 tracks in run 28;
  neither has been measured on a later route
  ([runs/clock_and_test_trees.rst](runs/clock_and_test_trees.rst)).
- The clock slew at tt_025C_1v80 was 152.77 ps against 150 ps on 21 of
  15,964 clock pins of the previous layout (run 80).
- Sign-off's electrical check of the previous layout (run 80) found 1,223
  pins over the 1.0 ns slew limit at ss, 6 SRAM `dout0` pins over their
  27.56 fF, and 54 input ports (`msg_in_data` and others) that meet logic
  with no buffer. The flow now buffers every input at its port and
  repairs slew and capacitance at global route with 20% of margin (commit
  dbd5edd); sign-off has not yet judged a layout made so. The SRAMs'
  `addr0`, `wmask0` and `addr1` are held to the SDC's 1.0 ns
  (`[[timing.macro_pin]]`).
- The timing models agree with the flat block within 2.2 ps at the SDC's
  boundary (run 28), but a top's own drivers on the long east-edge inputs
  see each input net lumped, which leaves up to 99.5 ps (ss) of hold
  unseen; the integration notes ask for that margin. No model was written
  for mode `shift`.
- The bench takes 164 s on the RTL against sign-off's advice of 40 s, and
  the gate-level runs of run 28's netlists took 2 h 11 min on 2 cores with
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
  recovery and removal of the new path are left to static timing, which
  has not yet run on a routed layout of this RTL.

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
