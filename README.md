# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Routed layout of run 81](doc/images/layout.png)

Routed layout of run 81 (met1 to met4): run 73's wires (run 59's route
through the router's later schedule rows) after the antenna round with 910
diodes joined by via stacks, before the repair stage. The eight SRAMs sit
in two rows; the front ends fill the west strip, bank ports and lanes the
data channels and the central channel, and the statistics, selector,
aligner, message unit and sequencer the east strip. The floorplan coloured
by unit is in
[doc/images/placed_run39.png](doc/images/placed_run39.png) (run 39's global
route).

## Status

The design is **not signed off**. The best layout (run 81: run 73's
converged route after the antenna round) has one net open and two met4
shapes under the minimum area on `clk_input`, 217 nets over the antenna
rule (691 before the round) and three router markers; sign-off's timing of
run 73's wires (run 80) misses setup at ss by 0.916 ns on 43 endpoints,
with 1,223 pins over the slew limit and the clock slew at tt 2.77 ps over
on 21 pins, while hold, skew and insertion pass. The repair stage that
would mend setup and slew routes its changed nets again on the routed
block, and their global routes run round the macros (run 79). No full
sign-off run has judged a final layout since run 28; every miss stands in
`signoff/pending` with its figure.

The RTL was frozen at commit 24ec9de, and the outline with it: test-ready
synthesis (every flop as its scan twin) gave 733,977.7 um2 of standard
cells, and the starting-utilization rule a die of 2,524.02 x 1,599.36 um
(4,036,899 um2) around a core of 2,503.78 x 1,577.60 um, which the flow's
settings now hold. Since then two RTL changes have landed. The first, for a cause that
a report gave: run 28 missed setup by 0.575 ns on the backup word chain,
which ran in one cycle through all five lanes, so the chain is now
registered in every lane and the aligner times its reads by lane (commit
6b0a5f5, review cases W12 and W13). It adds 244 flops and 9,324 um2, and
the frozen outline holds it at a starting utilization of 0.486. The second
is given below.

Run 28 took the frozen RTL through every stage to GDS and a full sign-off
run in modes `func` and `shift`, recorded in `runs/signoff.csv`, with
detailed routing bounded at two passes. Routed on (run 30), its global
route fell to 7,502 router violations in ten passes, and 7,201 of the
7,797 markers of pass 8 lay over the SRAMs, where the global route had put
10,226 units of overflow. Since then the SRAM columns sit on the global
router's cell grid, the crossings of the data channels G1 and G3 with the
central channel hold no cells, the router's region boxes no longer wrap
edge capacities round, and the clock stage copies gates in groups of up
to 10 registers (commits 30c1b9a to ef61e51). Run 39, a clean run of
commit ef61e51, fell from 106,383 to 15,343 router violations in seven
passes, and after pass 6 the central channel's east end and the east
strip's mouth beside it held 7,934 of its 14,610 markers: the statistics
unit filled the end at the strip's density while the channel's east-west
wiring turned through it. The east end is now filled at half the strip's
density and its met1 held back at global route as in the strips (commit
66a7228). Run 41, run 39's netlist through the new placement, fell from
99,723 to 8,320 violations in seven passes, with 177 markers left in the
east end and 664 in its mouth after pass 6 (run 39: 3,672 and 4,262); G3
and the denser east strip now hold most of them. Its route was still
running when this was written.

A second RTL change gives each SRAM's unused port 1 one tie net: every
port-1 input is held high (commit 60d14a3), and the flow drives the eleven
pins of each macro from one tie cell with a diode at the macro's corner, so
that no tie net breaks the antenna rule (worst ratio 1,962 against 2,774 at
global route, run 47, where run 39 had 55 of 88 tie nets over).

The test-ready synthesis now puts enable flops in groups of 11 or more on
one clock and enable behind a clock gate of their own, as plain scan flops,
in place of the scan flop with a data enable (commit fab3258). The
synthesized area falls from 743,272 to 699,233 um2, and at global route the
strips fill 0.722 and 0.702 of their area (0.778 and 0.712 in run 42),
with 90 units of overflow in the first route (run 51). The gates' copies
raise the clock stage's cell count, and the core clock's skew at
ss_100C_1v60 on placement estimates is 0.734 ns against 0.7 (run 42:
0.561 ns).

The clock stage now joins every small cluster of clock sinks to its
nearest neighbour within the load of a full one, so that run 51's 514
gate copies of one register and 773 of two are gone: run 53 (flow of
commit 7647aef on run 51's synthesis, with lane 3 whole in G3's north box)
has 2,337 gate copies against 3,682, 877,553 um2 of standard cells at
global route against 909,245, the strips at 0.692 and 0.675 of their area,
48 units of overflow in the first global route, and clk skew 0.658 ns at
ss on placement estimates. Its detailed route runs in parts that each
save the wires (`make route-part`), since a route outlasts a working
session, and fell from 69,494 violations after pass 0 to 2,511
after pass 15, against 6,414 for run 41 after pass 8. The markers that stay
are in G3, where lane 3's cells stand north of the crossing, at the east
strip's mouth, and over the SRAMs: about 130 at every macro's data edge,
where the router reaches the SRAMs' met4 pins across met4's preferred
direction (the macros are turned by 90 degrees), a count that has not
fallen since pass 2 in this run or in runs 39 and 41. Extracted after
pass 3, the route gives +0.363 ns of setup at ss and +0.021 ns of hold at
ff, and clk skew 0.852 ns at ss, where a rib net carries 0.58 pF; ribs now
span at most 600 um (commit 13a7878, not yet routed).
With the SRAM abstract rebuilt at its edges (commit cee9b2c) and the
strip's mouth filled at 0.6 of the strip's density (now the default), run
59 routed from its global route to 225 router violations, saved after
three parts (passes 0 to 4, 0 to 13 and 0 to 7; each part's first three
passes repeat the saved wires), where run 53 stood at 2,511 after 15; a
fourth part stayed at 225 for three passes. What is left lies at one SRAM
corner beside the east strip's mouth (105 markers, unchanged since the
second part's pass 13) and in G3's north box (see the open list).
Extracted after that pass 13, the route keeps the core clock's skew and
insertion within their limits at both corners (0.595 ns and 3.130 ns at
ss) but misses setup at ss by 0.957 ns on 43 endpoints, where its global
route had +0.009 ns; one round of the repair stage on the unfinished
route made it worse (run 72, see the open list).

Each part of a route started again on saved wires begins the router's
schedule at its first row, so no part had reached the later rows that
weigh fixed shapes (straps, macro edges) at 10 to 100 times a routed wire.
`make route-escalate` (`flow/route_escalate.tcl`, `flow/route_schedule.tcl`,
commits 9909644 and 4e6b94d) runs those rows on the saved wires: from run
59's 225 violations, rows 18 to 40 left 1 (run 73), a met1 short at B4's
north-east corner. Sign-off's layout and deck checks on those wires
finished as they stand (run 75) pass grid, placement and macros; the
kit's DRC deck finds nothing in the GDS, LVS and the routing check find
only that short, and 691 nets break an antenna rule before the antenna
round. Extracted, the route misses setup at ss by 0.916 ns on 43
endpoints, holds +0.032 ns at ff, and has 1,223 pins over the 1.0 ns slew
limit, so the final stage was made to finish the repair stage's database
(commit 8370630). The antenna round of commit bb25da2 put its diodes only
into free sites beside the gates and moved no cell
(`flow/antenna_diodes.tcl`): on run 73's wires it placed 658 diodes and the router left 197
violations after its incremental pass and 1, the old short, after row 4
(trial t61a), where the router's own repair had put in 3,240 diodes by
legalisation and left 25,086 after its next pass. But the diodes do not
take effect: the check after the round (run 76) still finds 691 nets and
893 pins over the rule with their ratios unchanged, and on the one net
read in full the router had joined the diode beside the gate to the net
through met4, above the violating met3 (the one read since,
`_1920_/A1`, through met3 above a met2 violation); the route ends at 4 violations
beside B4's corner
([runs/routing_margin.rst](runs/routing_margin.rst), sections "The
router's later rows on saved wires", "Sign-off's layout checks on run
73's wires" and "The antenna round on run 73's wires").
The antenna round now follows the repair stage (`make antennas`,
`flow/antennas.tcl`, commit f60c54a), since the repair stage's reroute can
break the rule anew, and `make final` finishes its database. Each diode
goes under a wire of the lowest layer on which its gate breaks the rule,
among the wires that reach the gate through that layer, and is joined to
that wire by a via stack: on run 73's wires 910 diodes took the count from
691 nets to 217 (run 81), where diodes left to the router had left 690
(run 78). Sign-off's timing of run 73's wires (run 80) agrees with the
flow's extraction (setup -0.916 ns at ss, hold passing), passes skew and
insertion, and puts the clock slew at tt 2.77 ps over its limit on 21
pins. One repair round routed to row 20 (run 79) shows why post-route
repair loses: the new nets' incremental global routes run round the
macros, and setup fell to -5.596 ns
([runs/routing_margin.rst](runs/routing_margin.rst), sections from
"Jumpers after routing, and the diodes' connections" to "Sign-off's timing
of run 73's wires").
The SRAM has typical-only timing views and no power model beyond
the specification's 6 mW, so timing through the SRAMs, power and IR drop
are estimates.

The following table gives the targets against the measured figures. Routed
and sign-off figures come from run 28 of [runs/](runs/README.rst)
([runs/full_signoff.rst](runs/full_signoff.rst)): the RTL of commit 24ec9de
through the flow of commit 610656b. Figures of run 39 (RTL of commit
6b0a5f5, flow of commit ef61e51), run 41 (run 39's netlist, flow of commit
66a7228), run 42 (commit 66a7228 from synthesis) and run 47 (commit
fb3060e) are marked, with the estimates of their stage, and so are run 53
(run 51's synthesis, the RTL of commit fab3258, through the flow of commit
7647aef, routed with the route stage of commit c97dcd1), run 54 (the
same synthesis through the flow of commit 13a7878 with lane 3 split across
G3's crossing) and run 59 (the same synthesis through the flow of commit
cee9b2c with `STRIP_MOUTH="60 40 0.6"`, the setting that is now the
default, routed with the route stage of commit 0e29351, which commit
9e22c00 leaves unchanged), and runs 73 and 75 (run 59's saved wires
through the router's later rows, by a copy of the escalation stage of
commit 9909644 with the same rows, then finished as they stand by the flow
of commit 8370630 and checked by sign-off's layout and deck checks, and by
its timing and electrical checks in run 80 with the configuration of
commit f60c54a), runs 78 and 81 (the antenna round of commit f60c54a on
run 73's wires, run 78 without its via stacks) and run 79 (the repair
stage of commit f60c54a on run 73's wires, routed to row 20)
([runs/routing_margin.rst](runs/routing_margin.rst),
[runs/clock_gating.rst](runs/clock_gating.rst),
[runs/sram_ties.rst](runs/sram_ties.rst)). CI on a clean
clone with an empty HOME passed on commits 82a90ab (15 minutes), fab03e1
(34 minutes, beside a routing run), 87dea6d (15 minutes), 2a92945 (22
minutes, beside a routing run), bf0af41 (20 minutes, beside a routing
run), d08c792 (21 minutes, beside two routing runs), cee9b2c (30
minutes, beside three routing runs), the commit that rebuilds the SRAM
abstract, 00d0861 (17 minutes, beside a routing run), which makes the
thinner strip mouth the default, 14f44c5 (28 minutes, beside four
routing runs), which adds the hot-spot round and moves the global route's
shares into a file of their own, d6f7a97 (26 minutes, beside a
routing run), which adds the escalation stage, the row-by-row reroute of
the repair stage and the antenna round by diodes in free sites, and
1cbcd28 (22 minutes, beside a repair run), which adds the slack table's
count of paths that end on no clock, and f60c54a (20 minutes, beside an
antenna run), which moves the antenna round after the repair stage, joins
its diodes by via stacks and lists the SRAM pins for sign-off's slew
check; later commits change documents only.
Runs 56 to 77 (flow of commits cee9b2c to dd71119 on run 51's synthesis;
runs 57 and 58 on the databases of runs 53 and 54 with the SRAMs' master
swapped for the rebuilt abstract; runs 73 to 77 on run 59's saved wires)
give the routing figures of the open list.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 12.12 ns | -0.916 ns on 43 of 35,586 endpoints (TNS -9.727 ns) by sign-off on run 75's layout (run 80); -5.596 ns on 164 endpoints after one repair round with its nets routed again (run 79); -0.916 ns on 43 endpoints (TNS -9.671 ns) extracted from run 73's route (one router violation, before the antenna round and the repair stage), -0.972 ns on 48 endpoints after run 76's antenna round; -0.575 ns on 53 endpoints (TNS -11.9 ns), extracted; -0.957 ns on 43 endpoints (TNS -9.653 ns) extracted from run 59's unfinished route after pass 13 of its second part, +0.009 ns at its global route; +0.363 ns extracted from run 53's unfinished route after pass 3 | run 80, sign-off `--only`; run 79; run 73 (trial t61t), run 76; run 28, sign-off; runs 59 and 53 |
| pixel clock, setup at ss_100C_1v60 | 13.47 ns | +4.452 ns | run 28, sign-off |
| hold, both modes, ff_n40C_1v95 | 0 ns slack, 50 ps uncertainty | +0.076 ns by sign-off on run 75's layout, both modes (run 80); +0.032 ns (clk) and +0.123 ns (pix_clk), mode func, extracted from run 73's route, and -0.043 ns (clk) on 38 endpoints after run 76's antenna round; +0.038 ns (clk), +0.068 ns (pix_clk); +0.037 ns (clk) and +0.123 ns (pix_clk), mode func, extracted from run 59's route after pass 13 of its second part; +0.021 ns extracted from run 53's route after pass 3 | run 80; run 73 (trial t61t), run 76; run 28, sign-off; runs 59 and 53 |
| core clock skew | 0.7 ns | 0.605 ns by sign-off on run 75's layout (run 80); 0.623 ns (ss), 0.212 ns (ff), routed, extracted (run 28); 0.595 ns (ss) and 0.224 ns (ff) extracted from run 59's route after pass 13 of its second part; 0.852 ns (ss) and 0.293 ns (ff) extracted from run 53's unfinished route after pass 3; 0.658 ns (ss) on placement estimates of run 53's global route, 0.524 ns in run 54 (ribs of 600 um) | run 80; runs 28, 59, 53 and 54, `make clock-report` |
| core clock insertion delay | 3.5 ns | passed by sign-off on run 75's layout, latency 2.898 ns at ss (run 80); 3.273 to 3.896 ns (ss), 1.156 to 1.368 ns (ff): missed at ss (run 28); 2.535 to 3.130 ns (ss) and 0.929 to 1.153 ns (ff) extracted from run 59's route after pass 13 of its second part; 2.556 to 3.408 ns (ss) extracted from run 53's route after pass 3; 2.605 to 3.263 ns on its placement estimates | run 80; runs 28, 59 and 53, `make clock-report` |
| clock slew at tt_025C_1v80 | 150 ps | 152.77 ps on 21 of 15,964 clock pins by sign-off on run 75's layout (run 80); 222 ps on 1,958 clock pins, routed (run 28); 142.0 ps (clk) and 130.0 ps (pix_clk) on placement estimates of run 53 | run 80; run 28, sign-off; run 53, `make clock-report` |
| global-route overflow | 0 | 48 in the first route of run 53, 120 in run 54; 90 in run 51 and 186 in run 41, each with one to three met1 edges that a region adjustment had wrapped round (GRT-0113), none in runs 53 and 54 | runs 53, 54, 51 and 41 |
| detailed-route violations | 0 | 3 after the antenna round on run 73's wires (run 81), two markers of the `net1863` short and a met1 short with VDD; 111 after row 20 of one repair round's reroute (run 79); 1 after row 40 of the router's schedule on run 59's saved wires (run 73), a met1 short at B4's north-east corner; 225 after pass 7 of run 59's third part, saved, 105 of them at B4's north-east corner (as after pass 13 of the second part), and 225 through passes 3 to 5 of a fourth part; 220 after pass 15 of a second part that stopped unsaved; 1,299 after nine further passes of run 53's route under the rebuilt SRAM abstract (run 57); 2,511 after pass 15 of run 53 | runs 81 and 79; run 73, `make route-escalate`; runs 59, 57 and 53 |
| DRC | clean | 2 of m4.4a (met4 minimum area) on `clk_input` after the antenna round, nothing else, the diodes' via stacks included (run 81; the same 2 after run 78's round); nothing found by the kit's deck in run 75's GDS (run 73's wires as they stand; SRAMs are black boxes, density not checked); 15 rules, 15,333 markers in run 28 | runs 81 and 78, sign-off `--only`; run 75; run 28, sign-off |
| LVS | clean | 1 open (`clk_input`, at a diode) and no short after the antenna round (run 81); 1 short, the router's last (run 75); 1,693 shorts, 10,798 wires touching SRAM met1 in run 28 | run 81, sign-off `--only`; run 75; run 28, sign-off |
| antenna | clean | 217 nets after the antenna round with 910 diodes joined by via stacks (run 81); 690 after diodes under the wires left to the router, which joined only some (run 78); 691 nets over their ratio on run 73's wires before the antenna round (run 75); the same 691 after the round with 658 diodes in free sites, which the router joined through upper layers (run 76); 833 nets over their ratio; the route stage's antenna round was left out. Port-1 tie nets at global route: 0 of 8 over (worst 1,962 against 2,774) | runs 81 and 78, sign-off `--only`; run 75; run 76; run 28, sign-off; run 47, `scripts/check_sram_ties.tcl` |
| static IR drop per rail, SRAMs at 6 mW | 3% | 0.019% on VDD, 0.023% on VSS (0.41 mV), with every met5 pin shape an ideal source | run 28, sign-off |
| power of the sustained workload | | 104.2 mW at tt_025C_1v80: SRAMs 66.4 mW, clock network 27.4 mW | run 28, sign-off |
| result latency at 3840x2160 | 8,000 cycles | 7,034 cycles (7,030 before the chain was registered) | bench `test=uhd`, RTL 6b0a5f5 |
| result latency scaled, 1920x1080 | 8,000 cycles | 7,286 cycles (7,271 before) | bench `test=workload`, RTL 6b0a5f5 |
| planned cells | 50,800, at most 1.5 times | 51,175 synthesized at P = 3 (50,787 frozen) | run 34 |
| die area | 4,032,800 to 4,036,900 um2 | 4,036,899 um2 (2,524.02 x 1,599.36 um) | floorplan, run 34 |
| die aspect ratio | 1.55 to 1.65 | 1.578 | floorplan, run 34 |
| utilization by region, no region above 0.65 | | global route west 0.692, G1 0.210, channel 0.368, G3 0.501, east 0.675; global placement west 0.592, east 0.591 (run 53) | run 53, floorplan check |
| nets across the central channel, 80% of the 466 it holds | 373 | 343, 331, 359 and 430 across columns 0 to 3 at global placement, 388, 351, 378 and 463 at global route (run 53), listed open | run 53, floorplan check |
| line and branch coverage | 90% | 100% and 100% | RTL 6b0a5f5, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor is review case W7 | RTL 6b0a5f5, sign-off mutants |
| bench time | 40 s | 269 s for the seven runs | run 28's netlists, `--only bench,gatesim`, commit f3d229b |
| equivalence and netlist against the RTL | pass | pass (9 of 47,774 points by 20,000 random cycles) | run 28, sign-off |
| gate-level simulation | pass | 14 of 14 from all four starts; the final netlist's workload run takes 1,434 s against 60 minutes ([runs/gate_level_runs.rst](runs/gate_level_runs.rst)) | run 28's netlists, `--only bench,gatesim`, commit f3d229b |
| scan shift through every chain | pass | 8 of 8 chains on the final netlist | run 28, `make scan-sim` |
| control outputs known after reset, four-state | pass | no X or Z in 400 cycles, test-ready synthesized netlist | `make xsim` |
| rule check: reserved met4, clock trunks, padding | 0, 0, all | 269 shapes, 3,447 segments, all 9,015 padded | run 28, `make check-rules` |
| hand-off abstract | pins in order, reserved tracks open, nothing above met4 | 14 items pass; 24 stretches of the block's own met4 in reserved corridors | run 28, `make check-abstract` |
| timing model against the flat block | 20 ps | 2.2 ps (ss), 0.4 ps (tt), 0.3 ps (ff) worst, early and late models at the SDC's boundary; real input drivers leave up to 99.5 ps of hold that the notes ask the top to keep | run 28's views, `make compare-timing` ([runs/handoff_views.rst](runs/handoff_views.rst)) |

### Closed

- Specification, interface, unit design, floorplan, integration notes and
  review documents.
- Reference model and the self-checking testbench: eleven runs, all
  passing. Mutants pass; the one survivor is argued equivalent in the
  review (W7).
- Full RTL at P = 3; the backup word chain is registered in every lane, so
  no single-cycle path spans the lanes (review cases W12 and W13).
- SDC for modes `func` and `shift`, the run-time kit rules, ORFS synthesis
  with only the units kept and every flop mapped to its scan twin.
- Floorplan with the frozen outline, power grid, scan chains, placement with
  each unit held in its region by script, and the floorplan check.
- Clock tree with a hand-built trunk for the core clock; skew met at both
  corners on run 28's routed layout.
- Global route holding back met1 in the dense strips only, with
  slew and timing repaired on its parasitics in two rounds; detailed route,
  fill, GDS, hand-off views (early and late Liberty models and SPEF per
  corner, SDC per mode, LEF
  abstract, netlists) and the full sign-off run with the project's checks,
  all from `make`.
- Hold in both modes at both corners, and setup of the pixel clock, with
  extracted parasitics (run 28).
- The project's scan shift simulation, four-state simulation, clock-tree
  report, routed-layout rule check, abstract check, floorplan check and
  timing-model comparison, each seen to fail on a spoiled input.
- Early and late timing models per corner, each arc taken from the flat
  block's derated timing, within 2.2 ps of it on run 28's views.
- The SRAM abstract: the run-time LEF takes its met3 and met4
  obstructions within 2 um of the macro's edges from the macro's layout,
  and `make sram-abstract` shows that it still covers every met1 to met4
  shape (and fails on a copy missing one obstruction). The router's
  markers at the SRAMs' data edges fell from about 1,040 to 45 (run 57).
- SRAM columns on the global router's cell grid and empty crossings of G1
  and G3 with the central channel: 238 units of global-route overflow in
  run 39 against 754 in run 35, 56 of them over the SRAMs.

### Open

- Routing has one violation left. Run 59 (the flow of commit cee9b2c,
  with the strip's mouth at 0.6 of its density, on run 51's synthesis)
  routed in three parts from a global route with 29 units of overflow to
  225 violations (passes 0 to 4, 0 to 13 and 0 to 7), and a fourth part
  stayed at 225: each part starts the router's schedule again, so none
  reached the rows that weigh fixed shapes at 10 to 100 times. Rows 18 to
  40 of that schedule on the saved wires (`make route-escalate`, run 73)
  left 1: a met1 short between `net1863` and `u_aligner/window_current[16]`
  at (2133.25, 697.51), beside B4's north-east corner, where 105 of the
  225 markers had been; rows 41 to 45 did not clear it either, and clearing
  its two nets with the clock nets raised the count to 162 before the rows
  (stopped). `route_rows` now routes the nets of a few markers that
  outlast four rows again (commit 4e6b94d); in the antenna round's
  reroute (run 76) that brought the short back at the same place twice,
  and the round ended at 4 violations there. The two nets wrap B4's
  corner in opposite directions through a gap of 10 by 10 um that 60 nets
  share, and swap their order on met1 inside it. Guides that move
  `net1863`'s long met1 run to met3 (`flow/guide_edits_run73.txt`) held
  only in the incremental pass: the router's later rows do not follow
  guides, and the short came back at the same place (run 78). In the
  repair stage's reroute (run 79) no marker names `net1863`, but 55 of its
  111 lie round the same corner. Run 66 (cells kept 30 um from the mouths' SRAM corners), through the
  same rows, stood at 99 after row 33 and was stopped. The hot-spot round
  (`make route-hotspots`) set the route back on unfinished wires (runs 67,
  68, 70 and 71), because the incremental global route on routed wires
  gives about one cleared net in eight guides inside a macro
  ([runs/routing_margin.rst](runs/routing_margin.rst), sections "Run 59
  to 225, and hot-spot rounds on the saved wires" and "The router's later
  rows on saved wires").
- A route part may lose a net whose saved wires it rips up: run 53's third
  part stopped in its fourth pass with DRT-0206 on the four trunk nets
  under the clock_trunk rule, and ran again with those nets' wires cleared
  (`ROUTE_CLEAR_NETS`). Run 58's second part stopped in its fourth pass
  with DRT-1231 (no access point) on `din0[6]` of B2 under the rebuilt
  abstract, and ran again with that net's wires cleared too; runs 57, 59
  and 60 have not met it.
- The core clock's skew on run 75's layout is 0.605 ns at ss by sign-off
  (run 80). On run 53's unfinished route it was 0.852 ns, where rib nets
  that the router sent round congestion carry up to 0.58 pF
  ([runs/routing_margin.rst](runs/routing_margin.rst),
  [runs/clock_gating.rst](runs/clock_gating.rst)); the ribs now span at
  most 600 um.
- Timing after routing is not repaired. Sign-off's timing of run 75's
  layout (run 73's wires as they stand, run 80) misses setup at ss by
  0.916 ns on 43 of 35,586 endpoints (the statistics unit's `stage2_y1`
  from `read_hot` through 16 cells, the aligner's enable gates from the
  sequencer's `thumb_height`, the lanes' `difference` and `best_*`), where
  the global route had +0.009 ns; hold passes at every corner (+0.076 ns
  at ff). A repair probe on the extracted wires without routing
  (`repair_design`, 710 cells resized and 65 buffers, then `repair_timing`)
  reaches +0.062 ns on the resizer's estimates. But the repair stage
  (`make eco`) routes the changed nets again on the routed block, and
  their incremental global routes run far round the macros: one round
  (run 79, 789 cells, 2,303 nets) routed to 111 router violations after
  row 20 and left -5.596 ns on 164 endpoints and 473 pins over the slew
  limit, its worst net (`net3653`, from the repeater `wire3660` to loads
  on both sides of B4) wired from y = 9.6 to 844 um. Repairing with margin
  before detailed routing, or guides for the changed nets that keep to
  their old routes, has not been tried.
- Antennas are not closed. 691 nets (894 gate pins) break the rule on run
  73's wires (run 75), most on met3 and met4 side area. The router's
  `repair_antennas` legalised 3,240 diodes among the routed cells and was
  stopped at 2,584 router violations after its pass 4; its jumpers after
  routing add nothing to the global route's. Diodes beside the gates were
  joined by the router through upper layers and did not count (run 76,
  691 nets after), and diodes under the violating wires left to the
  router were joined only in part (run 78: 690 nets, 600 open at
  diodes). The antenna round (`make antennas`, after the repair stage)
  now joins each diode to the wire that breaks the rule by a via stack:
  on run 73's wires (run 81) 910 diodes left 217 nets (249 pins), of
  which 130 violations have no diode joined below their layer (140 pins
  found no free site under their wires), 126 need more diffusion and 58
  are SRAM pins (the port-1 tie pins at up to 21.9 times the limit). The
  router then changed `clk_input` so that its driver no longer reaches
  its diode (one open at sign-off) and left two met4 shapes of it under
  the minimum area. A second round, wider reach for the pins short of
  room, and the clock nets kept out of the round have not been tried.
- The west and east strips fill 0.692 and 0.675 of their area at run 53's
  global route against 0.65 (0.777 and 0.713 in run 39), while G1, the
  channel and G3 stay at 0.210, 0.368 and 0.501; at global placement they
  are 0.592 and 0.591. The clock stage's gate copies are most of the rest
  (600 more gates in the west strip, 1,025 in the east). Giving the strips
  G3's allowance (trial t54a) took them to 0.666 and 0.644 but overflowed
  G3 and the SRAMs by 750 units. Column 3's centre line
  carries 463 nets at run 53's global route (430 at placement; 443 in run
  41) and column 0 388, against the 466 the channel holds and the
  373 that the floorplan check now holds them to, mostly the nets of units
  placed in the channel's ends
  ([runs/channel_crossings.rst](runs/channel_crossings.rst)). Channel
  halves brought the centre lines within 373 but raised the strips and the
  overflow (run 31), and unturned macros stacked three high would put at
  least 14 data pins of every macro under the reserved met4 tracks, so
  neither was taken.
- The flow builds planned buffer trees for `scan_en`, `test_mode` and the
  resets, and clock trees balanced by topology without padding buffers,
  with their trunks under a double width and spacing rule on met3 and met4
  ([runs/clock_and_test_trees.rst](runs/clock_and_test_trees.rst)). Gate
  copies of 6 registers within 60 um put 1,317 gates into the west strip
  and the global route overflowed by 2,450 units (run 37), so copies now
  take up to 10 registers within 80 um. Run 39's tree is within the clock
  limits on placement estimates, but no routed and extracted figure exists
  yet, and the global router takes the trunk rule off the input net and
  the arms under congestion (GRT-0273).
- The clock slew at tt_025C_1v80 is 152.77 ps against sign-off's 150 ps
  on 21 of 15,964 clock pins of run 75's layout (run 80), where skew
  (0.605 ns at ss) and insertion pass; run 28 had 222 ps on 1,958 pins and
  insertion 0.396 ns over 3.5 ns. The rule check (trunk segments below
  met3, reserved tracks) and the SRAM clock offsets have not been measured
  on run 73's wires; run 28 had 3,447 trunk segments below met3 and SRAM
  clocks up to 0.49 ns before their port registers.
- 269 wire shapes lie on reserved met4 tracks, at the SRAM edges where the
  route is unfinished.
- Sign-off's electrical check of run 75's layout (run 80) finds 1,223
  pins over the 1.0 ns slew limit at ss (worst `wire1253/A`, 1.504 ns) and
  2 at tt, 6 SRAM `dout0` pins over their 27.56 fF at ss, and 54 input
  ports (`msg_in_data` and others) that meet logic with no buffer. The
  SRAMs' `addr0`, `wmask0` and `addr1` are now held to the SDC's 1.0 ns
  there, as the flow's view holds them (`[[timing.macro_pin]]`); against
  the kit view's 0.04 ns they had given 1,333 pins at ss. Run 28 had 5,045
  pins over the slew limit and 56 over their capacitance.
- The timing models agree with the flat block within 2.2 ps at the SDC's
  boundary, but a top's own drivers on the long east-edge inputs see each
  input net lumped, which leaves up to 99.5 ps (ss) of hold unseen; the
  integration notes ask for that margin and for the reset bounds a top
  must set. No model was written for mode `shift`.
- The bench takes 269 s on the RTL against sign-off's advice of 40 s, and
  the final netlist simulates at about 1,550 core cycles a second, so the
  gate-level runs need sign-off's time-outs tripled (`patience = 3`) and
  take 2 h 11 min on 2 cores (review case W5).
- The IR drop check feeds each rail at every met5 pin shape as an ideal
  source, so it gives the block's own drop only; the chip's share of the
  3% is not agreed.
- The SRAM port-1 tie nets pass the antenna rule at global route (run 47),
  but not on the detailed route: their pins (`csb1` first) reach up to
  21.9 times the limit on met3 on run 73's wires and after the antenna
  round (run 81), which gives a pin at most 12 diodes.
- Run 28's stage databases up to global route were overwritten on the
  build machine by a later make target; its routed database, GDS, views and
  reports are intact.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run, the floorplan check and the four-state simulation |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make cts grt route eco antennas final gds views` | clock tree, global and detailed routing, repair on extracted parasitics with the changed nets routed again, the antenna round (diodes joined to the wires that break the rule, `flow/antennas.tcl`), fill, GDS and hand-off views |
| `make route-part ROUTE_PART_END=16` | one part of a long detailed route, up to that pass, routing on from the last part's saved wires (`build/.../5_2_route.odb`); `make route` then goes on from them |
| `make route-escalate` | the router's later schedule rows (`ROUTE_ESCALATE_FIRST` to `ROUTE_ESCALATE_LAST`, 18 to 40) as the next part, on the last part's saved wires; a part started again never reaches them on its own |
| `ROUTE_GUIDE_EDITS=FILE make eco`, `ANTENNAS_GUIDE_EDITS=FILE make antennas` | hand edits of a few nets' guides on routed wires (`flow/guide_edits.tcl`; `flow/guide_edits_run73.txt` for run 73's last short), applied by the repair stage or the antenna round; the router's later rows do not keep to them (run 78) |
| `make route-hotspots ROUTE_PART_END=7` | a hot-spot round as the next part: cells in clusters of the last part's markers move out, their nets are routed again (`HOTSPOT_MIN_MARKERS`, `HOTSPOT_MARGIN`, `HOTSPOT_MARKER_NETS`); a trial stage that has not helped so far (see the open list) |
| `make signoff` | every stage, the full sign-off run and the project's own checks (`make project-checks`) |
| `make signoff-unrouted` | the sign-off run on the clock-tree database without signal wires |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-sim xsim clock-report sram-paths check-rules` | the project's own checks, each with a `-bad` twin that must fail (`clock-report` excepted: it fails on its limits) |
| `make check-abstract compare-timing` | the abstract's rules (with `check-abstract-bad`) and the timing model against the flat block |
| `make crossing-table CHECK_DB=...` | nets across each column line by bundle |
| `make layout-image` | the picture above, from the GDS |
| `make placed-image` | the placed layout coloured by unit (`doc/images/placed.png`) |

All outputs go to `build/`.
