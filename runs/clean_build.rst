=================================
Build from a clean checkout
=================================

.. sectnum::

This record covers ``make signoff`` on a clean clone of the repository
(runs 91, 93, 95, 97 and 98), the three flow changes that they carry (the
trunk nets cleared on saved wires, the constants at the units' boundaries
with the netlist check that fails on a gate held by a tie, and the route
stage run as rows of the router's schedule), a trial of the repair stage
and the antenna round on a short route (run 94), sign-off's logic checks
on the clock-tree databases of runs 95 and 98 (runs 96 and 99), the bench
run added for the message buffer, and the function checks on that bench
(run 92).

The antenna round's stop on saved wires
=======================================

``make signoff`` on a clean checkout of commit e16aa2d stops in the antenna
round (``build/parisol_cmp/5_4_antennas.odb``, ``flow/antennas.tcl``) with
DRT-0206, the detailed router's ``checkConnectivity`` error, after the
repair stage has left 361 router violations. The runs of record since run
84 never met this error, because each of their router stages on saved
wires was started with ``ROUTE_CLEAR_NETS`` naming the four clock-trunk
nets by hand; the flow's default named none. A router set up again on
saved wires may lose the connection of a trunk net whose wires it rips up:
run 53's third route part stopped so in its fourth pass, on the four trunk
nets, and both of run 84's first later-row parts after their first row, on
``clk_input`` and ``clk_trunk_arm_1`` (section "The router's later rows
and a finish as it stands (runs 84 and 85)" of "Frame-event order, beats
after line H, pixel reset").

Since commit dac5c07, ``route_clear_nets`` (``flow/route_schedule.tcl``)
finds the trunk nets by their drivers, the cells whose names begin with
``clk_input``, ``clk_trunk_arm``, ``pix_clk_input`` or ``pix_clk_trunk_arm``
(as the clock stage finds them when it gives them the ``clock_trunk``
rule), and clears their wires in every stage that routes on saved wires:
the continued route, the repair stage, the antenna round and the later
rows. ``ROUTE_CLEAR_NETS`` adds further nets. The procedure stops with an
error if it finds no trunk net.

That this removes the reported stop is inferred from runs 53 and 84, which
met DRT-0206 on those nets on saved wires and went on once they were
cleared, and from run 94, whose repair stage and antenna round ran through
on a short route. Runs 91 and 93 below did not reach the antenna round;
run 95 is the clean build of the commit that carries both changes of this
record. The net that stopped commit e16aa2d's antenna round is not known,
since its log is not here.

Constants at the units' boundaries
==================================

Synthesis keeps each unit as a module of its own (``SYNTH_KEEP_MODULES``
in ``flow/config.mk``), so that the floorplan finds its cells by name, and
a constant that a parent ties onto a kept unit's input was not propagated
into the unit. The top ties the program front end's ``abort`` input low
and lane 0's chain inputs (``selection_chain[0]``, ``backup_chain[0]``) to
zero, and the eight ``scan_out`` bits low until the scan stage connects
them. In the synthesized netlist these became logic held constant from
outside: the program front end's abort cone (the ``nor4b_1`` ``_3467_``
with its ``D_N`` input on a tie and the gates behind it, whose pins the
clock stage's slew report lists, 9.00 ns at ``_3483_/A``), two ``nand2``
gates of lane 0, and buffers of one tie cell on the ``scan_out`` bits and
on the sequencer's ``result_offset[3]``. The scan stage connects each
``scan_out`` bit to its chain's last Q but leaves the bit's buffer, which
then drives nothing.

Commit da1e25a makes three changes:

- ``SYNTH_OPT_HIER = 1`` (``flow/config.mk``): ORFS runs Yosys's
  hierarchical optimization (``synth -hieropt``, the ``opt_hier`` pass),
  which moves the constants and unread signals across the units'
  boundaries, where they are propagated.
- ``flow/tie_buffers.py``, run by ``flow/scan_flops.tcl``: synthesis drives
  each output port that a tie drives through a buffer of its own (one net
  may not drive several ports); such a buffer becomes a tie cell of its own
  (161 in the new netlist). Where nothing reads the port, as on the units'
  outputs that their parent leaves unread, the tie drives nothing in the
  flat layout, and the scan stage of global placement (``flow/scan.tcl``)
  removes every tie cell that drives nothing.
- ``scripts/check_tie_cones.py`` (``make check-tie-cones``, a prerequisite
  of the floorplan stage): the netlist is flattened by Yosys, the function
  of each output pin is read from the Liberty files, and the constants of
  the tie cells are propagated through every combinational cell, with the
  cell's other inputs enumerated, so that a cell is a miss only if its
  output is constant for every value of its free inputs. Registers,
  clock gates and macros stop the propagation: the reset synchronisers'
  first stages, which sample ``request_n`` tied high, are not misses. Tie
  outputs that nothing reads are listed as notes. ``make
  check-tie-cones-bad`` (in ``make ci``) writes a copy of the netlist with
  the first ``nand2``'s ``A`` input on a new tie and fails unless the
  check fails on that gate.

==================================  ==================  ==================
Figure                              7ea3e2c             da1e25a
==================================  ==================  ==================
``make check-tie-cones``            fails               passes
cells held constant by a tie        20                  0
cells of the flat netlist           51,729              51,838
tie outputs read by nothing         0                   161 (notes)
==================================  ==================  ==================

The 20 cells of commit 7ea3e2c's netlist (``make synth`` in the working
tree at that commit, on this machine) are the eight ``scan_out``
buffers ``_45_`` to ``_52_``, nine gates of the program front end
(``_3467_``, ``_3471_``, ``_3473_``, ``_3476_``, ``_3479_``, ``_3483_``,
``_3487_``, ``_4606_``, ``_4823_``), lane 0's ``_2052_`` and ``_3336_``,
and the sequencer's ``_3629_`` (``result_offset[3]``); all but the last are
held by the top's tie ``_44_``. On the spoiled copy of the new netlist
the check fails on the sequencer's ``nand2`` ``_1793_`` and the ``nor3``
``_1797_`` behind it. Of the new netlist's 51,838 cells, the 161 ties that
drive nothing go in the scan stage, which reports 185 tie cells removed
in run 95; on run 95's global placement no cell has an output that drives
nothing (an OpenROAD query over every core instance's output pins, not a
committed check). The reset synchronisers keep both registers each.

Run 91: ``make signoff`` on a clean clone
=========================================

Run 91 is ``make signoff`` in a clean clone of commit dac5c07, with
``build/`` a new, empty folder and the Makefile's default of 8 threads,
started at 14:19. Before its sign-off step the clone took the bench of
commit 4bb4f18 (``tb/parisol_cmp_tb.sv``, ``design.json``,
``flow/checks.mk``, ``Makefile``), which changes no stage of the flow;
those files were given an old date so that no stage is made again.

Stages up to global route
-------------------------

Synthesis, floorplan, power grid, placement, clock tree and global route
took 13 minutes (14:19 to 14:32).

======================================  =================================
Figure                                  Run 91
======================================  =================================
synthesized cell area                   697,657.9 um2
starting utilization                    0.456
region utilization at the floorplan     west 0.559, G1 0.098, G3 0.357,
                                        east 0.549, channel 0.274
placement, setup at ss (clk)            +0.125 ns
placement, hold at ff (clk)             +0.163 ns
clock stage after repair, setup at ss   +0.051 ns (clk), +5.04 ns
                                        (pix_clk)
clock stage after repair, hold at ff    +0.080 ns (clk), +0.081 ns
                                        (pix_clk)
clk skew, ss / ff (clock stage)         0.530 / 0.263 ns
global route overflow                   28 (met2 1, met3 11, met4 16)
global route stage, setup at ss (clk)   +0.763 ns
global route stage, hold at ff (clk)    +0.064 ns
======================================  =================================

The clock stage's report lists 20 pins over the 1.0 ns slew limit after
its repair, and the global-route stage's 17, the worst at
``u_program_front_end/_3483_/A`` (9.00 ns at ss after the clock stage,
11.44 ns at global route). They are pins of one cone in the program front
end whose value is constant: the synthesized netlist keeps a
``nor4b_1`` (``_3467_``) whose ``D_N`` input is tied low (``net65``, a
``conb_1``), so its output and the gates behind it never change.
OpenSTA traces no path through them (``report_checks -unconstrained``
finds none) and ``repair_design`` leaves them, as a probe on run 91's
clock-tree database showed: a ``repair_design`` there left all 20. The
worst is the ``nor4_1`` ``_3476_`` at (457.7, 892.2) um driving 0.138 pF
to ``_3483_`` at (162.4, 1,349.1) um. Sign-off's electrical check on a
final layout judges them; no layout of this synthesis has reached it.

Detailed route
--------------

The route stage (``flow/route.tcl``, 20 passes, 0 to 19) started at
14:32. Its passes took 4 to 37 minutes each on 8 threads, passes 12 to 16
the longest, with about two threads busy (pass 9: 24 minutes of CPU time
in 12 of elapsed time), since the work left lies in one area. The counts
after each pass were 68,038, 38,665, 36,660, 11,719, 6,661, 4,772, 4,153,
3,871, 3,098, 2,556, 1,836, 835, 690, 648, 547, 534, 517, 1,665 and 805
(passes 0 to 18; pass 17 rips up all nets in its clips, as the router's
schedule gives (its row 17 in ``flow/route_schedule.tcl``)). Pass 18 ended
at 19:40, 5 hours 8 minutes after the stage began. The end of the working
session stopped run 91 in pass 19, before the stage had written a
database, so it left the stages up to global route and the router's
reports. Of the 1,836 markers after pass 10, 1,487 lie between x = 1,500
and 1,700 um and y = 900 and 1,300 um, in G3's north box between B2 and
B3 and at B3's pin edge, as in runs 83 to 89.

Run 93: the route stage again on run 91's global route
======================================================

Run 93 is ``make signoff`` in a clean clone of commit 2b52e71, whose
``build/`` is run 91's folder with its stages up to global route. The
commits between dac5c07 and 2b52e71 change the bench, ``design.json``'s
bench arguments, ``flow/checks.mk``, one line of the Makefile (``ci``
gains ``bench-mutant``) and documents, and no file that a stage reads
besides ``design.json``, whose changed line (a bench argument) the
synthesis does not read (it reads the file list); the
clone's files were given an old date, so that make starts at the route
stage. It started at 21:40 on 8 threads, beside run 94 on 6.

Its router counts equal run 91's pass for pass: 68,038 after pass 0 to
1,665 after pass 17, which had finished at 02:55 (3 hours 14 minutes to
the end of pass 14, against 2 hours 49 minutes in run 91, since run 94
shared the machine). That is its last record: the working session ended
with run 93 in its route stage, and its folder was not kept on the
machine of the next one, so no later figure of it exists. At its pace the
route stage alone takes about 6 hours 20 minutes, and the repair stage,
the antenna round, the final stage, the GDS, the views and the sign-off
run follow; the whole target does not fit in one working session here.

Run 94: repair stage and antenna round on a short route
=======================================================

Run 94 takes run 91's global route (a copy of its folder) through the
route stage bounded to 7 passes (``ROUTE_END_ITERATION=6``, a trial
setting) on 6 threads (``ROUTE_THREADS=6``), then the repair stage and
the antenna round as ``make antennas`` runs them, in a clean clone of
commit 2b52e71. It is a trial of the stages on saved wires, not a layout
of record: with only 7 passes its wires are far from finished.

- Route stage: 68,038, 38,665, 36,660, 11,719, 6,661, 4,772 and 4,153
  violations after passes 0 to 6, the same counts as run 91's on 8
  threads.
- Repair stage, round 1: extracted before repair, setup +0.115 ns (clk)
  and +4.923 ns (pix_clk) at ss, hold +0.038 ns (clk) and +0.083 ns
  (pix_clk) at ff; 179 cells new or resized and 582 nets routed again.
  The stage cleared the four trunk nets' wires (``clk_input``,
  ``pix_clk_input``, ``clk_trunk_arm_0``, ``clk_trunk_arm_1``), and its
  rows took the block from 11,084 violations after the incremental pass
  to 202 after row 36, where four rows without a new best stopped them.
- Repair stage, round 2: extracted before repair, setup -0.829 ns at ss
  (11 clk endpoints, -1.624 ns in all), the detours of round 1's reroute
  on unfinished wires; 64 cells new or resized and 186 nets routed again.
  The stage cleared the trunk nets again, and its rows went from 5,750
  violations after the incremental pass to 286. Extracted after the last
  round: setup -0.857 ns at ss (2 clk endpoints, -0.905 ns in all), hold
  +0.051 ns (clk) and +0.083 ns (pix_clk) at ff. The stage's slew report
  lists the constant cone's pins (``u_program_front_end/_3483_/A``,
  14.25 ns) and long lane nets that the unfinished wires lengthened
  (``g_lane[4].u_lane/_1872_/B``, 11.14 ns) among its misses.
- Antenna round: 663 nets (840 pins) were over the rule before it and
  took 1,064 diodes; 132 pins had too little room for all they needed and
  38 needed more than the round's maximum. The round cleared the trunk
  nets' wires, its incremental pass left 2,364 violations, and rows 3 to
  13 took them to 101, where four rows without a new best stopped them
  (more than 20 markers, so no marker nets were cleared). It left 204
  nets over the rule, wrote ``5_4_antennas.odb`` and ``make antennas``
  ended with status 0 at 02:51, 33 minutes after the round began.

Every router stage on saved wires in run 94 (the repair stage's two
reroutes and the antenna round) cleared the four trunk nets and ended
without DRT-0206. Run 94's wires are not those of a full route stage, and
its figures are not a layout's; the flow was not taken further on them.

Run 95: ``make signoff`` on a clean clone of da1e25a
====================================================

Run 95 is ``make signoff`` in a clean clone of commit da1e25a, which
carries both changes of this record, with ``build/`` a new, empty folder
and nothing on the command line (the Makefile's default of 8 threads). It
started at 07:05; synthesis, floorplan, power grid, placement, clock tree
and global route took 24 minutes, beside run 96 and CI on other cores,
and the route stage began at 07:29.

======================================  =================================
Figure                                  Run 95
======================================  =================================
synthesized cell area                   698,245.9 um2 (with the 161 ties
                                        that the scan stage removes)
``make check-tie-cones``                passes; 161 tie outputs read by
                                        nothing
starting utilization                    0.457
region utilization at the floorplan     west 0.559, G1 0.098, G3 0.360,
                                        east 0.550, channel 0.272
placement, setup at ss (clk)            +0.178 ns
placement, hold at ff (clk)             +0.139 ns
clock stage after repair, setup at ss   +0.021 ns (clk), +4.689 ns
                                        (pix_clk)
clock stage after repair, hold at ff    +0.076 ns (clk), +0.095 ns
                                        (pix_clk)
clk skew, ss / ff (clock stage)         0.523 / 0.217 ns
pins over a slew, capacitance or        none
fanout limit (clock stage)
global route overflow                   129 (met1 19, met2 40, met3 38,
                                        met4 32)
global route stage, setup at ss (clk)   +0.745 ns
global route stage, hold at ff (clk)    +0.086 ns
pins over the slew limit (global        5, at 1.05 ns, in the backup front
route stage)                            end (``_4624_/Y`` and its loads)
======================================  =================================

The clock stage's report (``report_check_types -max_slew -max_capacitance
-max_fanout -violators``) lists no pin, where run 91's listed 20, all of
them the program front end's abort cone; at global route five pins of the
backup front end's net ``_4624_`` are 0.05 ns over the limit, where run
91 had 17 of that cone, up to 11.44 ns. The global route's overflow is 129
against run 91's 28. Of the 90 overflowed edges that the congestion
report lists (in 63 gcells), 62 lie in the west strip beside the front
ends and P0 and P1 (x below 400 um), 27 in the north half between x = 400
and 1,000 um, and 1 in G3: the front ends' cells moved with the synthesis
change. The flow goes on past overflow, as its global-route stage says.

Sign-off's logic checks on run 95's clock tree (run 96)
=======================================================

Run 96 takes run 95's synthesized netlist and clock-tree database (a copy
of its folder) in a clean clone of commit da1e25a, makes the final stage
from the clock-tree database without signal wires (``make unrouted``, 4
threads) and runs sign-off's logic checks on it: ``signoff run
signoff/parisol_cmp.toml -D final=6_unrouted --only
size,equiv,rtl,structure,crossings``. All five pass, so the netlist of the
new synthesis equals the RTL and the final netlist equals it (with
``scan_en`` and ``test_mode`` at 0, and the ``scan_out`` bits, which the
scan stage rewires, not compared), and it has no constant output, unread
input or badly driven net.

===========  ========================================================
Check        Run 96
===========  ========================================================
size         2 of 2 items; ``synth_cells`` 51,830
structure    6 of 6 items
equiv        6 of 6 items
crossings    5 of 5 items
rtl          7 of 7 items; 8 of 49,064 compare points rest on 20,000
             random cycles (``u_statistics.stage2_sum_c[3]`` first)
===========  ========================================================

The gate-level simulation, timing, layout and deck checks need the routed
layout and were not part of run 96.

Run 95's end
============

Run 95's folder was not kept on the machine of the next working session,
so nothing of it after its global route is known: no count of its route
stage's passes, and no result of the gate-level simulation that was
started on run 96's database.

The route stage by rows
=======================

In run 91 the route stage's passes 12 to 16 took up to 37 minutes each on
8 threads with about two threads busy, and passes 0 to 18 took 5 hours 8
minutes, for 517 violations after pass 16 and 805 after pass 18. In a
public copy of the router's source (its main loop, as read), each pass
after one whose count fell little gets a clip two gcells wider, up to 18
gcells more, and the passes run on to the last whatever the count does;
so where the markers stand in one congested area, each later pass works
on ever larger clips there. Rows run one at a time by ``drt::step_dr``
keep their table's clip size.

Since commit 6ff4ec6 the route stage (``flow/route.tcl``) runs the
router's schedule as rows in one router session from the global route:
``route_rows`` (``flow/route_schedule.tcl``) takes row 0 as its first row,
runs rows 0 to 2 (every net routed, then all nets of each clip ripped up
and routed again) and then rows 3 to 19 (``ROUTE_LAST_ROW``) on the
markers, and stops once 4 rows (``ROUTE_STALL_ROWS``) have left no fewer
violations than the best. A route in parts (``make route-part``) goes on
from the saved wires after an incremental pass, as before.

On sky130hd's gcd (the flow's own example design, taken through its
global route by the flow's Makefile, 4 threads), the rows run so from the
global route gave the router's own counts pass for pass: 154, 112, 116,
20 and 0 after rows 0 to 4, as ``detailed_route`` gave after passes 0 to
4. The same probe found a weakness of the rows on saved wires: with the
wires of rows 0 to 2 saved and the router set up again on them, the
incremental pass left 232 violations, rows 3 and 4 took them to 136 and
116, and rows 5 to 8 changed nothing and took no measurable time, so
that the rows stopped at 116 where the router's own passes from the
global route reached 0. On the same saved wires (rows 0 to 2 by
``detailed_route -droute_end_iter 2``, written and read again), the
router's own ``detailed_route`` left 123, 123, 123, 2 and 0 violations
after its iterations 0 to 4, of which the last was a "guides tiles"
iteration, a kind of pass that the rows do not run; in the rows' session
the router numbered the rows after the incremental pass as its
iterations 1 on. The repair stage and the antenna round route on saved
wires by rows; that weakness is listed under "Not done".

Run 98: ``make signoff`` on a clean clone of 6ff4ec6
====================================================

Run 98 is ``make signoff`` in a clean clone of commit 6ff4ec6, with
``build/`` a new, empty folder and nothing on the command line (the
Makefile's default of 8 threads). It started at 06:47. Run 97, the same
target on a clean clone of commit 16fcbf9 started at 06:36, was stopped
by hand in its clock stage once the route stage had changed; its
floorplan and placement reports equal run 98's.

Synthesis, floorplan, power grid, placement and clock tree give run 95's
figures (section "Run 95"): synthesized cell area 698,245.9 um2,
``make check-tie-cones`` passing with 161 tie outputs read by nothing,
starting utilization 0.457, placement setup +0.178 ns and hold +0.139 ns,
the clock stage after repair at +0.021 ns (clk) and +4.689 ns (pix_clk)
setup at ss and +0.076 ns and +0.095 ns hold at ff, clk skew 0.523 ns at
ss and 0.217 ns at ff. The global route differs a little from run 95's:

======================================  =================================
Figure                                  Run 98
======================================  =================================
global route overflow                   123 (met1 9, met2 52, met3 41,
                                        met4 21)
global route stage, setup at ss         +0.726 ns (clk), +4.631 ns
                                        (pix_clk)
global route stage, hold at ff          +0.078 ns (clk), +0.101 ns
                                        (pix_clk)
clk skew, ss / ff (global route stage)  0.554 / 0.226 ns
pins over the slew limit (global        5, at 1.39 ns: ``_4705_/Y`` in the
route stage)                            program front end and the four
                                        clock-gate cells of its averager's
                                        column 35 that it drives
======================================  =================================

Those five pins are a live net (the check of tied cones passes), not the
abort cone of run 91; no pin of that cone appears in any stage report of
run 98.

The route stage began at 07:26. Its rows left these counts (the time is
when the row ended):

=====  ==========  =====  ===========================================
Row    Violations  Ended  Run 91's pass of the same number
=====  ==========  =====  ===========================================
0      70,056      07:46  68,038
1      38,588      08:02  38,665
2      35,679      08:15  36,660
3      10,367      08:32  11,719
4      4,923       08:42  6,661
5      3,691       08:51  4,772
6      3,367       09:02  4,153
7      3,035       09:11  3,871
8      2,897       09:20  3,098
9      2,455       09:32  2,556
10     2,023       09:42  1,836
11     1,814       09:52  835
12     1,562       10:02  690
13     1,423       10:11  648
14     1,205       10:18  547
15     1,068       10:23  534
16     1,031       10:29  517
17     1,154       10:40  1,665
18     634         10:45  805
19     539         10:49  (not reached)
=====  ==========  =====  ===========================================

Row 8 took 9 minutes 14 seconds with 29 minutes 15 seconds of CPU time,
in four steps of about two minutes each, one for each batch of the
router's clips: the clips of one area hold each batch up.

The route stage ended at 10:49, 3 hours 23 minutes after it began on 8
threads, with 539 violations after row 19 (run 91 had 805 after pass 18,
5 hours 8 minutes into its stage, and had not finished pass 19 when its
working session ended). No row stalled, so the rows ran to row 19. Of the
539 markers, 475 lie in G3 (``scripts/markers_by_area.py``), 23 and 18
at the mouths of the west and east data channels, 13 at the central
channel's ends, 6 in the west strip and 4 over SRAMs; 233 are shorts on
met1 and 150 on met2. The stage's antenna check finds 625 nets (794
pins) over the rule, which the antenna round after the repair stage
takes on.

The repair stage began at 10:49. Its first round, extracted before
repair, has setup +0.369 ns (clk) and +4.644 ns (pix_clk) at ss and hold
+0.047 ns (clk) and +0.086 ns (pix_clk) at ff; it made 208 cells new or
resized and routed 679 nets again. It cleared the four trunk nets' wires
(``clk_input``, ``pix_clk_input``, ``clk_trunk_arm_0``,
``clk_trunk_arm_1``), and its incremental pass left 9,517 violations at
11:07. Its rows then left 4,069, 1,805, 1,282, 1,038, 774, 722 and 644
violations after rows 3 to 9, the last at 11:59; it was in row 10 of
its first round when this record was written (12:02), with no DRT-0206
in its log.

Sign-off's logic checks on run 98's clock tree (run 99)
=======================================================

Run 99 takes run 98's stages up to the clock tree (a copy of its folder)
in a clean clone of commit 6ff4ec6, makes the final stage from the
clock-tree database without signal wires (``make unrouted``, 4 threads)
and runs ``signoff run signoff/parisol_cmp.toml -D final=6_unrouted
--only electrical,size,equiv,rtl,structure,crossings``. Size (2 of 2,
``synth_cells`` 51,830), structure (6 of 6), equivalence (6 of 6),
crossings (5 of 5) and the netlist against the RTL (7 of 7; 8 of 49,064
compare points on 20,000 random cycles) pass, as in run 96. The
electrical check could not run there: its extraction found no routed net.
It needs the routed layout.

Function checks on the new bench (run 92)
=========================================

Run 92 is ``make signoff-function`` in a clean clone of commit 1fe87ec
(sign-off's lock, design, bench, coverage and mutant checks): design,
bench, coverage and mutants pass, and lock is N/A there, since the clone
has no lock folder beside it.

===========================  ============================================
Check                        Run 92
===========================  ============================================
bench                        13 of 13 items, the nine runs in 174 s
                             (against the advice of 40 s)
coverage                     lines 1,459 of 1,459, branches 595 of 595
mutants                      29 of 30 caught (the survivor is review case
                             W7, ``rtl/pyramid_scan.sv`` line 73), 20 of
                             20 in control logic
latency figures              2160p 7,034 cycles (7,560 with the backup
                             past the deadline), 1080p scaled 7,286
===========================  ============================================

The message buffer's release
============================

The message sender frees the message buffer when the last word of a
message is accepted (``send & msg_out_last`` in ``rtl/message_sender.sv``).
With ``send | msg_out_last`` in its place the buffer is freed as soon as
the first word is accepted, or while the last word waits. Such a fault
changes an output only when a result is offered while a message is
part-sent: the result is then taken instead of dropped, its fields and map
overwrite the waiting words, and its completion, which comes while
``msg_out_valid`` is high, is lost. No bench run made that case: the
``stall`` run holds ``msg_out_ready`` low from before its first message,
so the buffer stays held under either expression, and the other runs send
each message long before the next offer.

The bench's ``midstall`` run (commit 4bb4f18) sends message 0 with
``msg_out_ready`` high, stops message 1 after its third word, and keeps
``msg_out_ready`` low until half a frame after frame 2 has ended, so that
frame 2's result is offered while message 1 waits; the run then drains
with ``msg_out_ready`` high 40% of the time. It checks that message 1 keeps
frame 1's fields word for word, that frame 2 has no message, and that
message 2 (frame 3) counts one dropped result, besides the bench's checks
of every message against the reference model. On the RTL it passes (3
messages, 3 case checks, 3.3 s). With the changed line it fails: map entry
0 of message 1 reads 251 for 237, and message 2 counts no dropped result.

``make bench-mutant`` builds the bench from the RTL with that one line
changed and fails unless ``midstall`` fails; it is part of ``make ci``. It
was seen to fail, as it must, with the unchanged file put in place of the
changed one.

Not done
========

- No clean build has yet run ``make signoff`` to its end. Run 98, on
  commit 6ff4ec6, which carries the three changes of this record, took
  39 minutes from synthesis to global route and 3 hours 23 minutes for
  its route stage on 8 threads, and was in its repair stage when this
  record was written; the working session ends before its sign-off run.
  Make goes on from its last finished stage in the same folder.
- That a router stage on saved wires no longer stops with DRT-0206 rests
  on runs 53 and 84 (DRT-0206 on the trunk nets, gone once they were
  cleared), on run 94, whose repair stage and antenna round ran through
  on a short route, and on run 98's repair stage, which cleared the trunk
  nets and went past its incremental pass. The net that stopped commit
  e16aa2d's antenna round is not known, since its log is not here.
- Sign-off's electrical check has not judged a layout of the new
  synthesis: it needs routed nets (run 99). No stage report of run 98 up
  to its route lists a pin of the program front end's abort cone; its
  global route leaves five pins of one live net at 1.39 ns.
- The rows on saved wires, which the repair stage and the antenna round
  use, stopped on gcd at 116 violations, where the router's own
  ``detailed_route`` on the same wires reached 0 (section "The route
  stage by rows"). The cause was not looked into further.
- ``runs/signoff.csv`` records run 89's sign-off, whose layout came from
  run 83's wires (the RTL of commit 4d7ff9a and the flow of commit
  dbd5edd) through runs 85 to 89 with settings given on the command line;
  ``make signoff`` does not rebuild it.
- Run 98's global route overflows by 123 (run 95: 129, run 91: 28); 67
  of the 85 overflow units that its congestion report lists lie west of
  x = 400 um, beside the front ends and P0 and P1.
- The router's markers in G3's north box stand in runs 91 and 98 as in
  runs 83 to 89: 475 of the 539 that run 98's route stage left lie in G3.
