===========================
Central channel crossings
===========================

.. sectnum::

Cause
=====

The plan counted about 120 nets across the central channel. Run 28 (RTL of
commit 24ec9de, placement and clock tree of run 26, routing flow of commit
610656b) has 454 nets across column 3's centre line at global placement and
482 in the final database, against the 466 that the 211.4 um channel holds.
The target is 80% of the capacity, 373 nets, on every line. The figures below
are from the crossing table on run 28's global placement, clock-tree and
final databases, which it only reads. The clock-tree and final databases give
the same centre-line counts.

.. code-block:: text

   make crossing-table CHECK_DB=build/r28/4_1_global_place.odb
   make crossing-table CHECK_DB=build/r28/4_cts.odb
   make crossing-table CHECK_DB=build/r28/6_final.odb

   crossing table: 4_1_global_place.odb, centre lines 382/326/362/454, busiest lines 448/408/410/542, boundaries 121/233/277/273, capacity 466, 0/0/0/0/0/0/0/0/0/0/0/0 unclassified
   crossing table: 6_final.odb, centre lines 431/340/387/482, busiest lines 481/428/436/573, boundaries 139/254/308/304, capacity 466, 0/0/0/0/0/0/0/0/0/0/0/0 unclassified

After repair, columns 3 and 0 are above the target by 109 and 58 nets, column
2 by 14, and column 1 is within it. Every net is classified.

More than half of the two worst lines comes from cells placed in the channel
itself. The east strip owns the channel's end over column 3, and at the clock
stage that end holds 45,701 um2 of the statistics unit and 7,696 um2 of the
aligner, so 239 of the statistics unit's own nets cross column 3's centre
line. The west strip fills the end over column 0 with 43,895 um2 of the
program front end and 10,257 um2 of the backup front end, whose own nets give
280 of column 0's crossings. Lanes 0 and 1 in the channel's middle add 115
and 119 across columns 1 and 2. The region boundaries carry at most 308
nets, so the traffic between regions alone would fit.

Bundles at the over-full lines
==============================

The following table gives what crosses the two worst centre lines in the
final database, and where each bundle is made and used.

=====================  =====  =====  ===================================================
Bundle                 Col 0  Col 3  Made and used
=====================  =====  =====  ===================================================
Within a unit          280    250    front ends over column 0, statistics unit (239),
                                     aligner (7) and sequencer (4) over column 3
Sequencer controls     4      66     sequencer to banks and lanes, with read
                                     addresses (11, and the aligner's 7), bank
                                     enables (12), lane selects (10), pass markers
                                     and events
Lane chains            0      52     lane 4 to the selector (selection chain, 25) and
                                     to the aligner (backup chain, 27)
Scan                   37     34     ``scan_en`` tree (20 and 16), chain links
                                     (17 and 18)
Pair and map streams   0      24     aligner to the statistics unit
Configuration          26     22     raster from the message unit to both front ends
                                     (18 bits, 26 pieces across column 0), ``dy_max``
                                     and ``dx_max`` from the sequencer to the lanes
Clocks                 37     18     core clock trunk (12 each), gated clocks of the
                                     front ends and the statistics unit
Clock enables          31     4      gate copies of the front ends' averager columns
                                     (3 before the clock stage)
Write buses            12     1      program front end to P0 and P1
Program word           0      8      lane 4 to the aligner
Resets and test        4      3      reset and ``test_mode`` trees
Total                  431    482
=====================  =====  =====  ===================================================

The lane chains, bank words and program word cross columns 1 and 2 as well
(32 to 57 each). They are discussed with the cuts below.

Cuts at the cause
=================

The following table gives, for each change, the nets it would take off each
centre line of the final database. The counts assume that the rest of the
placement stays as it is, and no change was placed or routed.

====  ==================================================  =====  =====  =====  =====
No.   Change                                              Col 0  Col 1  Col 2  Col 3
====  ==================================================  =====  =====  =====  =====
A     Aligner placed in the east strip, off the channel   0      0      0      31
      end (pair stream 24, its own nets 7)
B     Gate copies not made across a column's centre       28     1      1      4
      line from their enable
C     Raster sent to the front ends serially (18 bits     24     16     16     16
      on one data and one load net)
D     ``scan_en`` groups and chain order cut at the       26     10     10     23
      centre lines (about)
E     Selection chain passed in 5-bit digits              0      0      20     20
F     Statistics cells out of the channel's east end      0      0      0      239
                                                                               at most
====  ==================================================  =====  =====  =====  =====

A is a change to the region settings. It adds 7,696 um2 to the east strip,
whose own placed density at the clock stage rises from 0.671 to 0.683.

B is a change to the clock stage. The 28 enables across column 0 appeared
when the averager's column gates were copied to clusters on both sides of
the line. Before the clock stage only 3 crossed.

C changes the message receiver and the front end. The front ends use
``config_frame_lines[11:0]`` and ``config_line_pixels[11:6]``, which they
decode live, and would instead shift them in after each apply. Column 0 loses
the 8 repair pieces of the present nets as well.

D is an estimate. A tree cut at the lines leaves about one net a level
across each line (three levels), and a chain ordered region by region
crosses each line at most once (eight chains).

E changes the lanes, the selector and the sequencer. Selection takes 20
cycles more, against the 303 cycles that the latency budget leaves for the
backup wait at 1080p with P = 3 (compare engine datasheet, section "Latency").

F moves up to 45,701 um2 into the east strip, whose own density at the clock
stage would rise to 0.743, near the spreading limit of 0.75. Part of the
move saves part of the 239, but by how much was not measured.

The following table gives the centre lines of the final database before and
after A to E together.

==========  ======  ======  ======  ======
Figure      Col 0   Col 1   Col 2   Col 3
==========  ======  ======  ======  ======
Run 28      431     340     387     482
A to E      353     313     340     388
Target      373     373     373     373
==========  ======  ======  ======  ======

Column 3 then needs 15 more, which only F can give. The busiest lines lie 49
to 91 nets above the centre lines (573 over column 3 at x = 1,980.9 um), and
changes A and F act on them most, since the aligner and the statistics unit
fill the east half of the end.

The other bundles leave little to cut. The program word crosses columns 1 and
2 as 32 nets cut into 47 pieces by repair, and a register stage in the
channel would save at most the 15 pieces for a cycle on every lane. The bank
words of B1 and B2 (32 each) feed lanes on both sides of the channel. The
backup chain (27 to 32) carries a word every cycle of the statistics pass,
and sharing its wires with the program word would add 340 cycles at 1080p,
more than the 303 left. Coding the sequencer's one-hot selects as indices
saves 5 at column 3 but adds 5 at column 2, where only some bits cross.

Unturned macros
===============

The LEF obstructs met1 to met3 over the whole macro and met4 over 677.1 of
its 683.1 um width, so no signal crosses a macro in either orientation. Only
the height of the horizontal gaps sets the capacity. Unturned macros (683.1
um wide, 416.54 um tall) stacked three high leave 327.98 um of a column free
in two gaps. The following table compares the two arrangements in the frozen
die of 2,524.02 x 1,599.36 um (core 2,503.78 x 1,577.60 um), with 10 um
keep-out rings.

=======================================  =================  =======================
Quantity                                 Turned, 2 x 4      Unturned, 3, 3 and 2
=======================================  =================  =======================
Columns and their width with rings (um)  4 x 436.54         3 x 703.10
Free height across a full column (um)    211.40             2 x 163.99
Capacity across a full column            466                723
80% of it                                373                579
Free height across the 2-high column     none               744.52 (1,642 nets)
Width of the full-height strips (um)     761.30             394.48
Free area in the strips (um2)            1,201,027          622,332
Free area across the columns (um2)       334,216            914,367
Free area in all (um2)                   1,535,243          1,536,699
=======================================  =================  =======================

The following table gives one division of the unturned arrangement into
regions, with the strips at their present planned utilization of 0.577.

===============================  ======================  ==========  =======  ===========
Region                           Size (um)               Free (um2)  Cells    Utilization
===============================  ======================  ==========  =======  ===========
West strip                       202.40 x 1,577.60       319,306     183,851  0.576
Gaps of the full columns (4)     703.10 x 143.99 each    404,957     135,428  0.334
Middle of the 2-high column and  703.10 x 724.52 and     812,435     414,699  0.510
east strip                       192.08 x 1,577.60
===============================  ======================  ==========  =======  ===========

Cell areas are synthesized (run 26). The gaps hold the bank ports and lanes,
and the middle of the 2-high column with the east strip holds the units of
today's east strip.

The pins and data channels change as follows. The 68 data pins of a macro
(met4) lie along 440 um of a long edge, so they face a horizontal gap. The top
macro (R0) and the middle one (MX) share the upper gap, and the bottom macro
(MX) faces the lower one. The data nets run straight into the gap, and the
vertical data channels G1 and G3 (77.74 and 132.02 um today) are no longer
needed. The port-0 controls (met3) sit on a short edge 40 to 185 um from the
data edge, so a vertical passage of the two rings (20 um) must stay beside each
column. The port-1 pins face the north and south die margins for the outer
macros, as today, and the lower gap for the middle one. The die pins stay as
they are. The macros' met4 supply stripes run north-south at the short ends,
so every met5 strap crosses them and the strap pairs of the power grid are
no longer needed.

The capacity rises by 257 nets a column, and run 28's worst lines (482
centre, 573 busiest) would fit within the 579 of the 80% target. Against that,
2.7 times as much free area lies across the columns, and cells placed there
add their own nets to the crossings as the channel's ends do today. The
change redoes the floorplan, power grid, regions and floorplan check, with
no change to the RTL.

Pin access of unturned macros
-----------------------------

The unturned arrangement puts the 72 met4 pins of a macro's data edge
(``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]`` and ``addr1[8:7]``) across
the reserved tracks. The pins lie on a 0.68 um grid and the reserved tracks
on a 3.68 um grid, so no macro position keeps them all clear. A met4 wire to
a pin needs its centre 0.6 um or more from a reserved track's centre (half
the wire, the spacing and half the blocked track). The following table gives
the pins that miss this at the best and at the worst macro position, counted
from the LEF in 0.01 um steps over one track period.

==============================  ==========  ===========
Pins within 0.6 um of a track   Best x      Worst x
==============================  ==========  ===========
R0 and MX                       14          30
MY and R180                     14          30
==============================  ==========  ===========

Such a pin could only be reached from met3 through a via3 inside the
macro's footprint. The macro's met3 obstruction starts 0.62 um inside the
data edge, so the via's met3 pad (0.16 um about the cut) must be centred at
most 0.16 um inside the edge, while its met4 pad (0.165 um) must be centred
at least 0.165 um inside to stay off the reserved track outside the
footprint. Both cannot hold, so at least 14 pins of each macro would need a
block wire on a reserved track, which the rule check forbids. The turned
arrangement avoids this because its data edge runs parallel to the reserved
tracks. The unturned arrangement is therefore not taken. This was computed
from the SRAM and technology LEFs only, and nothing was placed or routed.

Recommendation
==============

The following list ranks the changes by the nets they save for the work
they take.

#. A, the aligner in the east strip, saves 31 at column 3 for a region
   setting.
#. B, gate copies kept on the side of their enable, saves 28 at column 0
   and 6 elsewhere for a rule in the clock stage.
#. C, the raster sent serially, saves 16 to 24 on every line for a change in
   two units.
#. D, scan cut at the centre lines, saves 10 to 26 on every line for a
   change in the scan stage.
#. E, the selection chain in digits, saves 20 at columns 2 and 3 for a
   change in three units and 20 cycles of selection.
#. F, fewer statistics cells in the channel's east end, saves up to 239 at
   column 3 and needs placement trials against the east strip's density.
#. The unturned arrangement adds 257 nets of capacity a column at the cost
   of a new floorplan, but it puts at least 14 data pins of every macro
   under the reserved tracks (section 4.1), so it is not a fallback.

A to E bring columns 0 to 2 within 373 and column 3 to 388, so F must
give at least 15.

Not checked
===========

No change was placed, routed or timed, and every saving is counted on run 28's
placement. The figures for D are estimates. The floorplan check counts
centre lines only, while the busiest lines are higher and were not
estimated after the changes. For the unturned arrangement, the geometry was
computed from the LEF and the die and was not placed, and the via4 count on
the SRAM stripes and the supply current through them were not computed.
