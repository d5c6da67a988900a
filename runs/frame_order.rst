====================================================
Frame-event order, beats after line H, pixel reset
====================================================

.. sectnum::

Cause
=====

Three faults of the RTL at commit 530999b broke the specification's rules
on frame numbers, frame checks and resets.

The core side of each front end registered a frame's ``frame_start`` and
``frame_bad`` one cycle after it read the beat, while ``frame_done``
followed the frame's last beat through the averager and the thumbnail
writer, 13 cycles later. A ``sof`` in the ``pix_clk`` cycle after a
frame's last beat therefore reached the sequencer 12 cycles before that
frame's completion, and the completion took the next frame's number,
configuration, raster, tag or spoiled flag. The sequencer keeps one copy of
each stream's state, which is right only when the events come in order.

Beats after the last beat of line ``H`` and before the next ``sof`` found
``in_frame`` clear, so they were dropped without a check, and the frame
checks' rule (a ``sol`` after ``H`` lines, a line ``H`` longer than
``L / 8`` beats) was never applied to them.

``pix_rst_n`` cleared the core half of the reset bridge asynchronously,
so with ``pix_rst_n`` alone the clear of ``frame_start``, ``frame_bad``,
``write_valid`` and ``frame_done`` could fall anywhere in a ``clk`` cycle,
while their loads in the sequencer, the banks and the message unit, reset
by ``rst_n`` alone, kept running.

Fix
===

Commit 62a5648 changes the front end and the reset bridge.

* ``frame_start`` and ``frame_bad`` pass a 14-stage delay line, as long as
  ``frame_done`` takes from a last beat, so a ``sof`` read in the cycle
  after a last beat reaches the sequencer one cycle after that frame's
  ``frame_done``. The raster that the next start activates then reaches
  the writer's last band and the decodes only after the completion.
* An abort drops only the frame that the sequencer sees open, with its bad
  events still in the line. A later frame whose start waits in the line
  runs on.
* A ``complete`` flag, set as the frame closes and cleared by the next
  ``sof``, makes the first beat after line ``H`` a bad-frame event. It
  reaches the sequencer after ``frame_done``, so the bank stays valid and
  the frame is counted once.
* ``pix_rst_n`` reaches the bridge's core half through ``sync_2ff`` on
  ``clk`` and ``reset_sync``'s new synchronous request, so a lone pixel
  reset asserts ``bridge_core_rst_n`` at a ``clk`` edge. ``rst_n`` still
  clears it asynchronously.

No bench run asserted the backup front end's ``abort`` at commit 62a5648.
The cases added to ``test=frames`` for it (commit 8487b41, eight raster
changes against an open backup frame) passed but one: with the backup
``sof`` in the same ``pix_clk`` cycle as the program ``sof``, both starts
reach the sequencer in one cycle, and the abort a cycle later found the new
frame's start already out of the event line, dropped the new frame and let
the old frame's bad event, which comes with the new start, be counted. The
RTL before commit 62a5648 did the same, and a backup start a cycle after
the program start suppressed its abort altogether. Commit 4d7ff9a repairs
both.

* The front end keeps a start that left the event line in the cycle before
  the abort as the mark of a later frame, which runs on with its bad
  events.
* The sequencer counts a backup bad frame a cycle late, so that the abort
  cancels one seen in the program start's cycle, and cancels one seen with
  the abort unless a backup start came in the start's cycle. The abort no
  longer waits for a cycle without a backup start.

Tests and figures
=================

The bench's new run ``test=frames`` and the model's rules for beat order
and beats after line ``H`` fail on commit 530999b in every case and pass on
commit 62a5648 and later. Its raster-change cases fail on commit 62a5648
in frame 37 (the same-cycle starts: found 0, late 1, bad count 1 where
found 1, late 0, bad count 0 are due) and pass on commit 4d7ff9a. The following table gives the cases with what the bench
reported on the RTL before the change.

=============================================  ==========================================
Case                                           Before the change
=============================================  ==========================================
backup ``sof`` right after the last beat       word 1 0x00050001, due 0x00070001 (late)
program ``sof`` right after the last beat      two messages numbered 5, none numbered 4
the same with a raster change at the start     9 words where 7 are due, wrong frame
next frame bad at its second beat              no message for the complete frame
ten one-beat frames after a complete frame     its message numbered 23, bad count 10
a 258th program line                           bad count 0, due 1
one beat after the last beat of line 257       bad count 0, due 1
four lines with ``sol`` and no ``sof``         bad count 0, due 1
a 258th backup line                            bad count 0, due 1
=============================================  ==========================================

``make reset-edges`` asserts ``pix_rst_n`` alone at 48 offsets across the
``clk`` period, in cycles of the program front end's ``frame_start``,
``write_valid`` and ``frame_done``, and fails when ``bridge_core_rst_n``
or a front end's event changes between ``clk`` edges while ``rst_n`` is
high. On commit 530999b all 48 trials failed (144 changes between edges).
On commit 62a5648 it passes with 521 changes at ``clk`` edges and none
between, and its bad twin, which forces the bridge's own clear low between
edges, fails as it must.

A probe simulation outside the repository measured the delay from the
``pix_clk`` edge that samples a ``sof`` to the ``clk`` edge at which the
sequencer takes the start, over frame starts at spread phases: 5.2 to 6.0
core cycles before the change and 18.1 to 19.1 after it, the 13 stages
added. The same probe's complete frames never closed, on either RTL, and
were not followed up, so the completion delay comes from the structure
(and from the bench's model, which places both at 18 cycles), not from a
measurement of its own.

Sign-off's function checks on commit 4d7ff9a (``--only
lock,design,bench,coverage,mutants``):

========  =================================================================
Check     Result
========  =================================================================
bench     12 of 12 items (eight runs) passed, the runs 164 s in all
coverage  100% of lines and branches
mutants   29 of 30 caught (the survivor is review case W7), 20 of 20 in control
========  =================================================================

The result latencies are unchanged: 7,034 cycles at 3840x2160 with the
backup one line behind and 7,286 scaled at 1920x1080. The ``uhd`` run now
also has a backup past the deadline, where the analysis starts at ``D``,
at 7,560 cycles, the worst case at 3840x2160.

Layout runs 82 and 83
=====================

Run 82 took commit 62a5648 through the flow of the same commit from
synthesis, with 8 threads up to global route and the router on 10. It was
stopped after the router's pass 1, when the abort's fault was found. Two
trials on its clock-tree database, run at the global-route stage on 4
threads, tested margins in that stage's repair: the previous layout had
lost 0.925 ns of setup from the global route's estimates to extraction
after detailed routing, with 1,223 pins over the slew limit (runs 73 and
80).

==========  ==========================================  ========  ==========  ==========  ========
Run         Change                                      Setup     Hold at ff  Area (um2)  Overflow
==========  ==========================================  ========  ==========  ==========  ========
82          as committed at 62a5648                     +0.009    +0.050      3,152,118   22
t82b        setup margin 0.8 ns, slew and cap 20%       +0.761    +0.053      3,158,708   22
t82c        t82b and ``buffer_ports -inputs``           +0.650    +0.067      3,159,350   12
==========  ==========================================  ========  ==========  ==========  ========

Setup is the global-route stage's worst at ss_100C_1v60 on its estimates,
area the design area with the SRAMs, and overflow that of the stage's first
global route. The margins cost 6,590 um2. ``buffer_ports`` put 209 input
buffers (``clkdlybuf4s15_1``), one at each input but the clocks, because
sign-off's electrical check of run 75's layout had found 54 inputs that
meet logic with no buffer. Commit dbd5edd takes both into the flow.

Run 83 takes commit 4d7ff9a through the flow of commit dbd5edd from
synthesis, with the same thread counts.

============================  ==========================================
Stage                         Run 83
============================  ==========================================
synthesis                     49,024 logic cells, 697,677 um2
placement                     setup +0.045 ns at ss, hold +0.137 ns at ff
clock tree                    setup +0.032 ns, skew 0.525 ns at ss
global route                  setup +0.673 ns, hold +0.094 ns, skew
                              0.471 ns at ss, overflow 18 in the first
                              route
strips at global route        west 0.702, east 0.672 (limit 0.65)
column 3 at global route      436 nets (limit 373)
detailed route, part 1        2,270 router violations after pass 8
                              (saved), 1,940 in G3's north box
extracted after pass 8        setup -0.084 ns on 3 endpoints (TNS
                              -0.127 ns) at ss, hold +0.061 ns at ff,
                              180 pins over the slew limit
later rows 18 to 38           157 router violations after row 38, 155
                              in G3, stalled for four rows (saved)
============================  ==========================================

The router's later rows and a finish as it stands (runs 84 and 85)
==================================================================

Run 84 was two trials of the router's later rows (``make route-escalate``,
7 threads each, side by side) on run 83's saved wires, with 157 violations,
155 of them in G3 between B2 and B3. Both first stopped after their first
row with DRT-0206 (pins of ``clk_input`` and ``clk_trunk_arm_1`` not
visited), as run 53's third part did; started again with the four trunk
nets cleared (``ROUTE_CLEAR_NETS``), they ran as follows.

=====  ======================================  ===========  ================
Trial  Start                                   Rows         Violations
=====  ======================================  ===========  ================
t84a   the 91 signal nets that the markers     18 to 40     2,461 after the
       name and the trunk nets cleared                      incremental pass,
                                                            1,163 after row
                                                            18, 220 after
                                                            row 29, 160
                                                            after row 40,
                                                            stalled (saved)
t84b   the trunk nets cleared                  39 to 44     213 after the
                                                            incremental pass,
                                                            157 after row
                                                            39, 145 after
                                                            rows 43 and 44,
                                                            stopped by hand
                                                            in row 45
                                                            (unsaved)
=====  ======================================  ===========  ================

Neither clears the markers: they stand where the cells between B2 and B3
fill 0.51 to 0.94 of 20 by 50 um windows (run 83's global-route database) (0.524 for G3 as a whole at
global route) beside the macros' pin rows. That is a placement fault, and
routing passes do not mend it. In run 83's global-route database the cells
between x = 1,556 and 1,700 um north of the central crossing cover 63,500
um2 (lanes 2 and 3 about 25,300 each, B2's and B3's ports 7,100, others
5,300) and those south of it 40,500 um2 (lane 4 25,600, B4's and B5's
ports 7,200, others 6,700), and 131 of the 155 markers of run 85's route
stage there name a net of lane 3, a bank word or the backup chain. Lane 3 sits whole in the north box
because, split between the boxes, its own nets crossed the empty crossing
(runs 41 and 49, ``region_second_box_units`` in ``flow/settings.tcl``).

Run 85 finishes run 83's wires as they stand. The route stage (``make
route`` with ``ROUTE_END_ITERATION=1``, ``ROUTE_THREADS=7`` and the trunk
nets cleared) routed the trunk nets again in one pass and left 159
violations (119 shorts, 38 metal spacing, 2 cut spacing), 155 of them in
G3 between B2 and B3 (x 1,546 to 1,709 um, y 900 to 1,600 um), and 625
nets over the antenna rule. The final stage then ran on the route stage's
database (``flow/finish.tcl`` with ``FINISH_INPUT=5_route``), without the
repair stage or the antenna round, and the GDS followed. Sign-off's full
run (``signoff run signoff/parisol_cmp.toml -D results=build/parisol_cmp
-j 8 --record``, 05:37 to 06:52) gave:

===========  ===============================================================
Check        Run 85
===========  ===============================================================
passed       lock, design, size, structure, bench (12 of 12 items), equiv,
             placement, grid, macros, parasitics, corners, coverage,
             exceptions, constrained, sdc, rtl, gatesim (16 of 16 items, the
             synthesized and the final netlist, 4,202 s), power, mutants, ir
             and goals (21 checks)
crossings    fails: ``rst_n`` to ``u_bridge_core_reset.stage2``, whose
             first stage of two must feed one flip-flop and feeds 184
routing      151 rule violations (84 met1 and 29 met2 shorts, 25 met1 and 11
             met2 spacing, 2 mcon cut spacing) and 57 shorts between nets,
             all in G3 between B2 and B3 but one short of ``clk_input``
             with VSS at (1,547.67, 799.68) um
lvs          32 shorts, the router's
drc          30: 20 of m1.2, 7 of m2.2 and 3 of ct.2, all in G3 between B2
             and B3
antenna      625 nets over the rule (no antenna round)
slack        setup at ss_100C_1v60 -0.084 ns on 3 of 35,702 endpoints
             (0.130 ns in all), from ``g_backup_bank[1].u_bank/read_data[8]``
             to ``g_lane[1].u_lane/difference[62]``; mode ``shift`` +7.044
             ns; hold +0.067 ns at ff_n40C_1v95, the worst
clocks       skew 0.579 ns and latency 2.855 ns at ss pass; clock slew at
             tt_025C_1v80 156.86 ps on 5 of 16,024 pins against 150
electrical   186 pins over the 1.0 ns slew limit at ss (worst 6.724 ns at
             ``u_program_front_end/_4607_/B2``), 9 at tt and 9 at ff; 2 SRAM
             ``dout0`` pins over 27.56 fF at ss (30.2 fF); 35 ports
             (``msg_in_ready``, ``msg_out_data`` and others, all outputs)
             that meet logic with no buffer
power        98.80 mW at tt_025C_1v80 on the workload (SRAMs 66.37 mW,
             clock network 23.57 mW)
ir           0.801 mV (0.045%) of static drop, the worst rail
===========  ===============================================================

The project's checks on run 85's final database: the scan shift simulation
passes all eight chains (2,073 to 2,074 flops in the core chains, 1,510 in
the pixel chain) and its bad twin fails on chain 3; the floorplan check on
the final database passes but its three listed items (the strips at 0.702
and 0.672 and column 3's 436 nets, all from the global route); the rule
check finds 35 routed shapes on reserved met4 tracks at the SRAM pin edges
and 3,316 clock-trunk segments below met3 away from pins; the clock report
on placement estimates gives 0.517 ns of skew and 2.521 to 3.038 ns of
insertion at ss, and 159.8 ps of clock slew at tt against 150; the SRAM
abstract check passes and its bad twin fails. The SRAM path report and the
abstract and timing-model checks need the hand-off views, which were not
written for run 85.

The reset synchroniser's shape (commit 293c35e)
-----------------------------------------------

Sign-off's crossings check failed on run 85 with ``rst_n to
u_bridge_core_reset.stage2: stage 1 of 2 must feed one flip-flop of its own
clock and nothing else``. ``reset_sync`` took its second stage from
``stage1 & request_n``, so that a request reached ``stage2`` a cycle
sooner; the other two instances tie ``request_n`` high, synthesis removes
the gate there, and their crossings pass. Commit 293c35e makes the
second stage a plain copy of the first, so a lone pixel reset now asserts
``bridge_core_rst_n`` at most five ``clk`` edges after the pin falls
(the specification's 16-cycle minimum reset covers it). On that commit,
sign-off's function checks (``--only design,bench,coverage,mutants``)
gave bench 12 of 12 items, coverage 100% of 1,459 lines and 595
branches, and mutants 29 of 30 (survivor W7) and 20 of 20 in control, and ``make reset-edges`` passes (521 changes at ``clk``
edges, none between) while its bad twin fails (144 between). Run 85's layout
is of the RTL before this change (commit 4d7ff9a), so its crossings
failure stands until a layout of the new RTL is judged.

The sizing-only repair round (run 86)
-------------------------------------

Run 86 is the repair stage on run 85's route-stage database with
``ECO_SIZE_ONLY=1``, ``ECO_ROUNDS=1``, ``ECO_ROUTE_LAST=24`` and 7
threads. Extracted before repair, setup at ss was -0.082 ns on 3 endpoints
and hold +0.064 ns at ff. The driver sizing took the pins over their slew
or capacitance limit from 188 to 60 in three steps (50 cells resized in
all, with the two of ``repair_timing``), and 160 nets were routed again.
The router left 3,342 violations after its incremental pass, 1,745 after
row 3, 508 after row 10, 182 after row 21 and 172 after row 22.
The route was not run on. The final stage
(``FINISH_INPUT=5_3_eco``) and sign-off's timing checks (``--only
slack,clocks,electrical,parasitics,corners``) followed:

==========  ===============================================================
Check       Run 86
==========  ===============================================================
slack       passes: setup +0.006 ns at ss_100C_1v60, hold +0.067 ns at
            ff_n40C_1v95, both modes
clocks      skew 0.629 ns and latency 2.871 ns at ss pass; clock slew at
            tt_025C_1v80 156.86 ps on 5 of 16,024 pins
electrical  83 pins over the slew limit at ss (worst 1.461 ns at
            ``u_program_front_end/_4607_/B2``), none at tt and ff; 3 SRAM
            ``dout0`` pins over 27.56 fF; the 35 output ports
==========  ===============================================================

The 83 pins left are long nets behind ``buf_16`` repeaters, which need a
repeater of their own; among them ``net3446``, the select of the top
level's program-word multiplexers (``_30_`` to ``_40_``).
Run 86's routing, antenna, DRC and LVS checks were not run.

The antenna round on the repaired route (run 87)
------------------------------------------------

Run 87 is the antenna round (``make antennas``, ``ROUTE_THREADS=10``,
the trunk nets cleared, ``ANTENNA_ROUTE_LAST=14``) on run 86's database,
then the final stage and the GDS. The round found 624 nets over the rule
and placed 1,121 diodes on 807 pins (134 pins had too little room for all
the diodes that they needed, 39 needed more than the round's maximum and 5
had no wire); the router left 2,425 violations after its incremental pass
and 189 after row 14, 184 of them in G3's north box, and the flow's own
check counts 204 nets still over the rule. Sign-off's checks ``--only
antenna,slack,clocks,electrical,parasitics,corners`` on its GDS gave:

==========  ===============================================================
Check       Run 87
==========  ===============================================================
antenna     204 nets over the rule (``backup_bank_word[119]`` on met3 at
            ``g_lane[2].u_lane/_2095_/A0``, ratio 742.03 against 400,
            first)
slack       setup at ss_100C_1v60 misses by 0.000075 ns on 1 of 35,704
            endpoints (``g_backup_bank[1].u_bank/read_data[8]`` to
            ``g_lane[1].u_lane/difference[62]``); hold passes
clocks      clock slew at tt_025C_1v80 156.86 ps on 5 of 16,024 pins, as
            in runs 85 and 86
electrical  95 pins over the slew limit at ss (worst 1.461 ns), 3 SRAM
            ``dout0`` pins over 27.56 fF, the 35 output ports
==========  ===============================================================

The five clock pins over 150 ps at tt are the registers of one gated
column clock of the backup front end's averager
(``g_column[18].column_clk_2``), driven by an ``sdlclkp_4`` copy, the
largest of its kind, at (39.1, 677.3) um, with its registers within 45 um
of it in run 87's DEF. Why its slew is that high was not analysed.

The patch to the RTL of commit 293c35e (run 88)
-----------------------------------------------

A new synthesis of commit 4f337b1 (``make synth``, 4 threads, 3 minutes)
differs from run 83's netlist only in the three ``reset_sync`` instances:
each lost the ``and2`` ahead of ``stage2``, and two of them the tie cell
that held its second input high. ``make eco-patch`` (commit 657f222)
applies ``flow/patches/reset_sync_stage2.tcl`` to run 87's antenna
database in a sizing-only repair round (``ECO_SIZE_ONLY=1``,
``ECO_ROUNDS=1``, ``ECO_ROUTE_LAST=14``, 8 threads, the trunk nets
cleared): it moved each ``stage2``'s D onto ``stage1``, removed the three
gates and two tie cells, and changed 4 nets. The sizing took the pins over
their limits from 98 to 64 lines of the timer's report (11 cells resized),
42 nets were routed again, and the router stalled at 216 violations after
row 12. The flow's extraction gave setup +0.002 ns at ss and hold +0.044
ns at ff. The final stage (``FINISH_FROM=5_5_patch``) and the GDS
followed, with the new synthesis as the synthesized netlist.

Sign-off's full run on it (``-j 8 --record``, from 16:03) was stopped
after 46 minutes, once run 89 had met timing, with these checks done:

===========  ===============================================================
Check        Run 88
===========  ===============================================================
passed       design, size, structure, placement, grid, equiv, bench (12 of
             12), macros, parasitics, corners, exceptions, constrained,
             sdc, coverage
crossings    every item passes; the check failed only on its pending row,
             which no longer had anything to cover
slack        setup at ss -0.00007 ns on 1 of 35,704 endpoints (the same
             path as in run 87); hold passes
clocks       clock slew at tt 261.52 ps on 11 of 16,024 pins
             (``g_backup_bank[3].u_bank/read_data[30]`` first)
electrical   74 pins over the slew limit at ss (worst 1.5 ns), 3 SRAM
             ``dout0`` pins over 27.56 fF, the 35 output ports
antenna      208 nets
drc          51: 14 of m1.2, 16 of m2.2, 14 of m3.2, 3 of m3.6, 2 of
             via2.1a_b, 1 of m4.7 and 1 of ct.2, in G3's north box
lvs          32 shorts
===========  ===============================================================

The router's rows had rerouted the gated clock leaf
``g_backup_bank[3].u_bank/read_clk_4`` from 131 um (run 87's DEF) to 374
um, which gave the 261.52 ps; the leaf of ``g_column[18].column_clk_2``
measured 200 um in both runs.

The second sizing round (run 89)
--------------------------------

Run 89 is ``make eco-after-patch`` (commit 3210eab) on run 88's patched
database: a sizing-only round with the repair stage's setup margin of
0.02 ns, ``ECO_ROUTE_LAST=4``, 6 threads, and ``ROUTE_CLEAR_NETS`` naming
the four trunk nets and the two clock leaves above, so that the router
routes them again from their guides. It resized 4 cells, routed 12 nets
again, and left 214 router violations after row 4; the flow's extraction
gave setup +0.172 ns at ss and hold +0.053 ns at ff. The two leaves came
out at 228 and 166 um. Its final stage (``FINISH_FROM=5_6_eco``) and GDS
make the layout of record.

Sign-off's full run on its GDS (``signoff run signoff/parisol_cmp.toml -D
results=build/parisol_cmp -j 8 --record``, from 16:50) gave:

===========  ===============================================================
Check        Run 89
===========  ===============================================================
passed       design, size, structure, bench (12 of 12 items, 169 s of
             runs), equiv, placement, grid, crossings, macros, coverage
             (100% of lines and branches), parasitics, corners, slack,
             constrained, exceptions, sdc, power, rtl, ir, mutants (29 of
             30, the survivor review case W7; 20 of 20 in control),
             gatesim (16 of 16 items, 4,450 s) and goals (22 checks); lock
             had nothing to compare in the scratch copy that the run used
             and passes from the project's own tree
slack        setup +0.170 ns at ss_100C_1v60, hold +0.066 ns at
             ff_n40C_1v95, both modes; recovery and removal of the reset
             paths pass with them
clocks       skew 0.596 ns and latency 2.858 ns at ss pass; clock slew at
             tt_025C_1v80 166.93 ps on 6 of 16,024 pins (the registers of
             ``g_backup_bank[3].u_bank/read_clk_4``)
routing      206 rule violations (81 met1, 66 met2 and 6 met3 shorts, 16
             met1, 21 met2 and 11 met3 spacing, 3 met3 minimum area, 1
             via2 cut short, 1 mcon cut spacing) and 73 shorts between
             nets, in G3's north box (x 1,580 to 1,680 um, y 1,050 to
             1,250 um)
lvs          32 shorts, no open
drc          51: 14 of m1.2, 16 of m2.2, 14 of m3.2, 3 of m3.6, 2 of
             via2.1a_b, 1 of m4.7 and 1 of ct.2, at the same markers
antenna      210 nets over the rule
electrical   61 pins over the slew limit at ss (worst 1.5 ns at
             ``u_program_front_end/_4607_/B2``), none at tt and ff; 4 SRAM
             ``dout0`` pins over 27.56 fF (30.2 fF); the 35 output ports
power        98.80 mW at tt_025C_1v80 on the workload (SRAMs 66.37 mW,
             clock network 23.57 mW)
ir           0.044% (0.789 mV) on VDD, 0.041% on VSS
===========  ===============================================================

The project's checks on run 89 (its hand-off views written one corner a
session by ``make views``, 4 threads): the scan shift simulation passes
all eight chains and its bad twin fails; ``make xsim`` and ``make
reset-edges`` pass (521 changes at ``clk`` edges, none between) and their
bad twins fail; the SRAM path report gives the worst write setup slack
9.234 ns and read setup slack 2.840 ns at ss and write hold slack 0.206 ns
at ff, and fails on its bad twin; the timing models agree with the flat
block within 0.6 ps at ss, 2.8 ps at tt and 1.1 ps at ff over 1,021 arcs
a corner, and the bad twin fails; the abstract check passes 14 items and
fails on 36 obstructed stretches of the reserved met4 tracks, and each
spoiled copy adds a failure; the rule check finds 38 shapes on reserved
met4 tracks and 3,395 trunk segments below met3; the clock report on
global-route estimates passes skew (0.517 ns) and insertion at ss and
fails the clock slew at tt (227.4 ps); the floorplan check on the final
database passes but for its three listed items (west 0.703, east 0.672,
437 nets at column 3); the SRAM abstract check passes and its bad twin
fails.

Output buffers (trial t87p)
---------------------------

Sign-off's electrical check of run 85 found 35 output ports that meet
logic with no buffer, because the placement stage buffered inputs only.
Trial t87p ran the placement stage (``flow/place.tcl``, 4 threads) on run
83's global placement with ``buffer_ports -inputs -outputs``: it put 43
output buffers (``clkdlybuf4s15_1``, the eight scan outputs too) beside
the 209 input buffers, and setup (+0.045 ns at ss) and hold (+0.137 ns at
ff) at placement came out as in run 83, for 492 um2 more design area.
``flow/place.tcl`` now buffers both; no layout has it yet.

G3's boxes shared by area (trial t88g)
--------------------------------------

``region_place`` (``flow/regions.tcl``) gives G3's north box lane 3 whole
on top of its share of the other cells, so that box held 51,768 um2 of
cells against 28,883 in the south box at run 83's global placement, each
box with 99,183 um2 free. Trial t88g counted the whole units into the north
box's share (a change to ``region_place`` in a scratch copy, not in the
tree) and ran floorplan to global route (4 threads to placement, 7 from
the tree on) on a new synthesis of commit 4f337b1. The boxes then held
40,322 and 40,329 um2 at global placement (0.407 each). Cell area in 20 by
50 um windows of G3 (``scripts/window_density.tcl``, x 1,556 to 1,700 um):

=======================  ==============================  ==============================
Database                 North box (y 900 to 1,600 um)   South box (y 10 to 710 um)
=======================  ==============================  ==============================
run 83, placement        mean 0.590, 9 windows at 0.7    mean 0.377, 2 windows at 0.7
                         or more, highest 0.871          or more, highest 0.792
run 83, global route     mean 0.637, 24 at 0.7 or more,  -
                         highest 0.878
t88g, placement          mean 0.483, 2, highest 0.731    mean 0.531, 8, highest 1.075
t88g, global route       mean 0.520, 5, highest 0.782    mean 0.574, 15, highest 1.096
=======================  ==============================  ==============================

The split sends the cells nearest the south box there first, and those
were the bank-port cells of B2 and B3 (north banks) and 5,195 um2 of lane
2, which the placer then packed against B4's pin edge (x 1,676 to 1,696
um, y 310 to 610 um). Setup at global route came out at +0.739 ns at ss
and hold at +0.063 ns at ff, but the first global route overflowed by
3,766 (18 in run 83). The change moves the crowding from one box
to the other and was not taken into the flow. G3's three lanes and four
bank ports need about 95,000 um2 in two boxes that face SRAM pin edges on
both sides; in run 85 the south box (0.377 at placement) had none of the
routing check's markers, and the north box (0.590) had all but one. No
detailed route of t88g was run.

Not done
========

Run 89's layout is run 83's placement and wires with a patch, not a new
placement of the RTL: its G3 markers, LVS shorts, DRC errors and the
antennas over the rule stand, and its output ports have no buffers. Run
88's sign-off run was stopped before its routing, rtl, gatesim, mutants,
power, ir and goals checks. Trial t88g was not routed.

The model places a late start at the deadline without the round of the tag
scan that the sequencer waits for. A probe case in which frame 7's
analysis started late and the raster change of frame 8's start had just
made every bank invalid gave no candidate in the RTL where the model
expected one; the case is not in the bench.
