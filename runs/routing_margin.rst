==========================================
Routing margin: guides off the SRAMs
==========================================

.. sectnum::

Run 28 routed only two passes, so it did not show whether the block
converges. Runs 30 to 34 answer that and follow the cause. Every detailed
route below ran with the stage's defaults (20 passes and the antenna round)
until it was stopped, on the thread count named. Other runs shared the
machine's 15 cores, so the pass times are wall-clock times under load.

Run 28's global route routed on
===============================

Run 30 is run 28's global-route database (0.5 of met1 and 0.3 of met2 held
back over the whole block, 12,164 units of overflow, 10,226 over the SRAMs)
taken through the route stage of commit d3eadc4 on 8 threads. It was stopped
during its eleventh pass, when the count fell by 3 to 4% a pass and the
markers left lay over the macros.

The following table gives the router's count after each pass, with the
time by which it had ended (the time of the pass's report where one was
written, else when the count was first read).

======  ==========  ==========
Pass    Violations  Ended by
======  ==========  ==========
0       66,710      23:43
1       30,766      00:10
2       28,267      00:18
3       13,332      00:44
4       10,031      00:55
5       8,914       01:04
6       8,422       01:14
7       8,020       01:23
8       7,797       01:43
9       7,502       02:18
======  ==========  ==========

The first two passes repeat run 28 exactly. The following table gives the
markers of the router's reports after passes 4 and 8 by floorplan area.

==================  ========  ========
Area                Pass 4    Pass 8
==================  ========  ========
Over the SRAMs      7,979     7,201
Central channel     1,238     134
G3                  524       349
East strip          139       0
G1                  64        60
West strip          51        1
Core margin         36        52
Total               10,031    7,797
==================  ========  ========

After pass 8, 6,109 markers name an SRAM, and the types are shorts on met1
(2,406), met2 (1,782), met3 (1,750) and met4 (400), and spacing on met3
(1,021) and met4 (363). Everything away from the macros routes: the router
cleared the channel and the strips, and what it cannot clear is the guides
that global routing put over the macros, where met1 to met3 are blocked and
met4 is crossed by the macros' supply stripes. The present floorplan
therefore converges only once global routing keeps its guides off the
macros.

Held-back share by region
=========================

Run 32 is a set of quick global routes (ten congestion iterations, no
repair) of run 28's clock-tree database, which change only where met1 and
met2 are held back.

The following table gives the overflow.

=====================================================  ========  ============
Held back (0.5 of met1, 0.3 of met2)                   Overflow  Over SRAMs
=====================================================  ========  ============
Everywhere (run 28's stage, with its repair)           12,164    10,226
West and east strips, and the channel's ends           1,172     788
Strips, ends, G1 and G3                                6,241     4,251
West and east strips only                              312       60
Nowhere (run 26's stage)                               66        not counted
=====================================================  ========  ============

The data channels G1 and G3 carry the SRAM data nets north and south on
met2 and met4, and the central channel carries the crossings on met1 and
met3. Held back there, their tracks ran short and the router's way out was
over the macros. The strips hold the densest cells (0.68 to 0.71 of their
area in run 28), where the router needs the room for pin access. The
global-route stage now holds back met1 and met2 in the strips only, from the
region boxes of the placement.

Run 33 is run 28's clock-tree database through that stage (one repair
round): 429 units of overflow, setup -0.428 ns on 12 endpoints at
ss_100C_1v60 (the unregistered backup chain) and hold -0.037 ns on 8 at
ff_n40C_1v95. Its detailed route on 6 threads ended pass 0 at 70,145 and
pass 1 at 38,898, against run 30's 66,710 and 30,766, and it was stopped
90% into pass 2 at 36,665 to free the threads for run 34. The early passes
rip up the whole block, so they do not yet show the gain over the macros,
and with the share lifted from G1, G3 and the channel the first passes find
more to repair there. Whether the later passes fall below run 30's 7,502 was
not seen.

Registered backup chain
=======================

Run 34 takes the RTL of commit 6b0a5f5, with the backup word chain
registered in every lane, from synthesis through the global-route stage of
commit 610fb7c, on 3 to 4 threads. Synthesis gives 743,302 um2 in 51,175
cells, 9,324 um2 more than the frozen RTL, in the frozen outline (starting
utilization 0.486).

The following table gives the stages.

==========================  ============  ===========  ========  =================
Stage                       Setup (ns)    Hold (ns)    Overflow  clk skew, ss (ns)
==========================  ============  ===========  ========  =================
After the tree and repair   +0.433        +0.048       -         0.315
Global route, one round     -3.038 (154)  +0.037       1,722     0.935
Global route, two rounds    -0.182 (8)    +0.055       1,722     0.937
==========================  ============  ===========  ========  =================

Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, both with the stage's
estimates, and the skew is the spread of clk's register arrivals. The
backup chain's 53 failing endpoints of run 28 are gone after the tree.

At global route the first version of the stage lost 3 ns. A net from the
sequencer in the east strip to G3, ``backup_read_step``, runs about 1 mm
round column 3 by way of the channel, and its nor2b_4 driver, sized on the
placement estimate of 540 um, reached 7.4 ns of slew:

.. code-block:: text

   wire2056/A                              1.00    7.85   -6.85 (VIOLATED)
   u_sequencer/_3538_/Y                    1.00    7.42   -6.42 (VIOLATED)

Placement estimates take no detour round the macro columns. The stage now
runs ``repair_design`` ahead of timing repair on global-route parasitics,
in two rounds, since the reroute of the moved cells changes the routes
again. The worst path left ends at the message receiver's pending-word
clock gate. The clock's spread widens from 0.315 to 0.937 ns between the
two estimates, because the tree's nets also detour round the columns on
their routes, which the tree stage did not see.

Of run 34's 1,722 units of overflow, 1,301 lie over the SRAMs, mostly
vertical over P0 and B1 in the north row and horizontal over B4, where nets
between the east strip and G3 cross column 3 outside the channel. The
floorplan check on run 34 gives the following figures.

==============================  ===================  ==================
Figure                          Global placement     Global route
==============================  ===================  ==================
West strip                      0.613                0.720
G1                              0.131                0.222
Channel                         0.299                0.355
G3                              0.402                0.484
East strip                      0.611                0.686
Nets across columns 0 to 3      468, 329, 363, 512   529, 358, 400, 541
==============================  ===================  ==================

Run 34's detailed route on 8 threads ended passes 0 to 6 at 89,010,
55,413, 51,809, 22,272, 15,036, 11,573 and 9,714 violations, against run
30's 66,710, 30,766, 28,267, 13,332, 10,031, 8,914 and 8,422, and it was
stopped in pass 7 at 06:12. After pass 6 its 9,714 markers lay in the
central channel (5,374), G3 (1,692), over the SRAMs (1,394, of which 978
name an SRAM), in the east strip (960) and elsewhere (294), where run 30
had 7,979 of 10,031 over the SRAMs after pass 4 and 7,201 of 7,797 after
pass 8.
The router's report after pass 2 shows where the difference lies.

The following table gives the markers of that report by area.

==================  ========  ========
Area                Run 30    Run 34
==================  ========  ========
Over the SRAMs      5,504     1,144
Central channel     5,076     10,553
G3                  2,433     3,807
East strip          3,762     2,873
West strip          1,231     1,143
G1                  244       599
Core margin         42        56
Total               18,292    20,175
Naming an SRAM      3,932     775
==================  ========  ========

The markers over the macros, which no later pass removed in run 30, fall to
a fifth. The channel's doubled, most of them met1 shorts and spacing
(6,794 and 6,285 of run 34's markers are on met1), since its met1 is no
longer held back. In run 30 the router cleared the channel from 5,076 to
134 markers by pass 8, so these are the kind that later passes remove,
and by pass 6 run 34's channel markers had fallen to 5,374, while those
over the macros stayed near 1,400.

Utilizations exclude filler and decap cells. The picture of run 34's
placement coloured by unit (``doc/images/placed.png``, from
``scripts/dump_units.tcl`` and ``scripts/unit_image.py``) shows the front
ends in the west strip and the channel's west end, the statistics unit in
the east strip and the channel's east end, and G1 nearly empty. The channel holds 466 nets by
the floorplan document's rule. Run 34's detailed route was started on 8
threads, and its passes are in the runs table.

met1 alone held back in the strips
==================================

Most of run 34's overflow over the SRAMs ran north-south over P0 and B1,
beside the west strip and G1. Quick global routes of run 34's clock-tree
database (run 35's first step) compared the strips' share.

The following table gives the overflow.

===============================================  ========  ============
Held back in the west and east strips            Overflow  Over SRAMs
===============================================  ========  ============
0.5 of met1 and 0.3 of met2 (run 34's stage)     1,717     917
0.5 of met1 only                                 705       308
===============================================  ========  ============

The strips carry their own north-south wiring on met2 along the macro
columns, and with a third of it held back that wiring spilled over the
macros beside them. The stage now holds back met1 alone. Run 35 is run 34's
clock-tree database through that stage.

The following table gives run 35 against run 34 at global route.

==================================  ============  ============
Figure                              Run 34        Run 35
==================================  ============  ============
Overflow (first route)              1,722         754
Setup at ss_100C_1v60               -0.182 (8)    +0.120
Hold at ff_n40C_1v95                +0.055        +0.053
clk insertion at ss (ns)            3.109-4.046   3.123-3.613
clk skew at ss (ns)                 0.937         0.490
Slew, capacitance, fanout lines     32            29
West and east strips                0.720, 0.686  0.720, 0.685
Nets across column 3                541           539
==================================  ============  ============

Timing is met at global route, and the clock's spread on global-route
estimates is back under 0.5 ns, because fewer clock nets detour. Of the
754 units of overflow, 375 lie over the SRAMs and 252 in G3. Run 35's
detailed route, on 6 threads beside run 34's, ended passes 0 to 2 at
99,149, 63,770 and 59,170 (run 34: 89,010, 55,413 and 51,809), and it was
stopped in pass 3 at 06:12.

Channel halves
==============

Run 31 tried to remove the crossings that units placed in the channel's
ends put across the column centre lines. Each half of the channel over a
column went to the region on its side, so that each centre line became a
region boundary. The trials took run 28's netlist to global placement.

The following table gives the trials.

=====  ================================================  =========================  ====================
Trial  Change                                            Centre lines at placement  Placed strips
=====  ================================================  =========================  ====================
e1     halves, program front end and lane 0 in G1,       148, 250, 255, 439         0.555, 0.544
       sequencer and selector in G3
e2     as e1, sequencer in the east strip                149, 249, 257, 242         not checked
e3     as e2, west half over column 0 left empty,        147, 247, 253, 251         0.597, 0.576
       halves filled at 0.7 of the strips' density
e4     run 28's units, lane 0 in G1, G1 and G3 sized     stopped at the floorplan   0.647, 0.643 planned
       for their own cells
=====  ================================================  =========================  ====================

The centre lines came within the 373 of the target, but the trials moved
the problem elsewhere. In e1 the sequencer drew 172 configuration nets
across column 3. In e2 the backup front end filled the west half and put
802 of its own nets through that half's mouth. A quick global route of e3
at run 28's adjustments overflowed by 28,009 (18,967 over the SRAMs)
against 8,587 for run 28's own placement: the program video pins on the west
edge crossed P0 to reach the front end in G1, and G3 at its minimum width
of 76 um could not carry its lanes' vertical wiring. Without units in the
channel's ends the strips rise to 0.647 of their area (e4). None was taken,
and the trial settings are kept on branch ``trial-halves``.

Route grid and empty crossings
==============================

Runs 34 and 35 left their overflow over the SRAMs, in G3 and, on the
detailed router's side, in the channel. Two causes were found in the
global router's model rather than in the demand.

The router's cells are 6.9 um squares from the die origin, and every
column edge of run 34 ended deep inside one (up to 5.42 um), so the cells
along the data-pin edges had a capacity that no track gave. Each column
now takes, within the reserved-track clearance, the position whose edges
reach least into a cell (2.24 um at most). A region adjustment also
lowers every edge of its outer cells, and an edge already at zero wraps
round to 65,5xx tracks (GRT-0113 and GRT-0114, 230 edges in run 34's
stage). The strips' boxes are now taken in by one cell, which leaves 2.

The crossings of G1 and G3 with the central channel carried lane 3 and the
bank ports, where the channel's east-west wiring meets the data channels'
north-south wiring. They are now kept empty by cut rows and a blockage.

Quick global routes of run 34's clock-tree database, with the SRAMs moved
onto the route grid by hand, and of run 37's global placements (same RTL,
10 iterations, 0.5 of met1 held back in the strips) gave the following.

==============================================  ========  ==========  ====  =======
Database and floorplan                          Overflow  Over SRAMs  G3    Channel
==============================================  ========  ==========  ====  =======
Run 34's tree, strips' boxes taken in           774       344         248   41
The same with the SRAMs on the route grid       641       212         276   98
Run 34's tree, 0.5 of met1 held back in the     2,122     1,403       346   207
channel as well
Run 34's global placement                       661       430         156   58
Run 37, route grid only (``r37a``)              257       80          158   9
Run 37, route grid and empty crossings          146       56          16    57
==============================================  ========  ==========  ====  =======

With met1 held back in the channel the overflow rose to 2,122, most of it
over the SRAMs, so the channel has no margin once met1 is counted as the
detailed router can use it. That share was not taken.

Run 37 took the route grid and the empty crossings through the flow. Its
global placement was made before the rows in the crossings were cut, and
its placement stopped on 591 taps inside the blockages (DPL-0033). The
rows and taps were then cut from the placed database by a one-off script
that repeats the floorplan's new step (not kept in the repository), and the
flow went on from there.
The first global route overflowed by 2,450 units, against 135 for the
placement before the tree: the clock stage had put 1,317 gate copies, 138
leaf buffers and 128 delay buffers into the west strip (of 1,914 new cells
there) and moved 761 of its cells by more than 20 um. The front ends'
averager columns then overflowed the strip's vertical tracks (982 units
at y = 1,000 to 1,200 um), and clk skew at ss_100C_1v60 reached 1.398 ns
on global-route estimates. Its detailed route was stopped before its first
pass.

Run 38 took run 37's placement through the clock stage with gate copies of
up to 10 registers within 80 um (commit ef61e51), against 6 within 60 um.
Its first detailed-routing pass ended at 110,008 violations on 10 threads,
and it was then stopped in favour of run 39.

Run 39 is a clean run of commit ef61e51 from synthesis, in which the
floorplan cuts the rows and the tap cells follow the cut rows. It differs
from run 38 only there, and in the placement that follows from it.

The following table gives runs 37 to 39 at the clock and global-route
stages.

=========================================  ============  ============  ============
Figure                                     Run 37        Run 38        Run 39
=========================================  ============  ============  ============
Gate copies                                3,631         2,857         2,775
Overflow (first route)                     2,450         412           238
Setup at ss_100C_1v60 (global route)       +0.006        +0.089        +0.067
Hold at ff_n40C_1v95 (global route)        +0.054        +0.055        +0.051
clk insertion at ss (clock stage, ns)      2.636-3.354   2.611-3.150   2.501-3.202
clk skew at ss (clock stage, ns)           0.718         0.539         0.701
clk skew at ss (global route, ns)          1.398         0.879         0.790
Standard-cell area (um2)                   962,189       942,157       942,018
=========================================  ============  ============  ============

Skews in this table are the stages' own derated figures. ``make
clock-report`` on the global-route databases, with placement estimates and
no derate, gives the following.

==================================  ==============  ==============
Figure                              Run 38          Run 39
==================================  ==============  ==============
clk at ss_100C_1v60 (ns)            2.629 to 3.185  2.583 to 3.215
clk skew at ss_100C_1v60 (ns)       0.556           0.632
clock slew at tt_025C_1v80 (ps)     135.4, 108.9    128.1, 104.4
==================================  ==============  ==============

Slews are for clk and pix_clk. Of run 38's 412 units of overflow, 123 lie
over the SRAMs, 99 in the channel and 86 in G3; of run 39's 238, 97 lie in
the channel, 56 over the SRAMs, 34 in the east strip and 23 in G3. The
floorplan check passes run 39's global placement (444 nets across column
3) and fails its global-route database on the west strip (0.777), the east
strip (0.713) and column 3's centre line (474 nets, 460 at column 0,
against 466); G1, the channel and G3 are at 0.237, 0.368 and 0.533, and the
crossings hold no cell. Run 38's database gives 0.783, 0.712 and 494.

The picture of run 39's global-route database coloured by unit
(``doc/images/placed_run39.png``, from ``scripts/dump_units.tcl`` and
``scripts/unit_image.py`` with the same commands as ``make placed-image``)
shows the two empty crossings, G1 nearly empty, and the statistics unit
filling the east strip and the channel's east end.

Run 39's detailed route started on 12 threads at 08:57 from its global
route, and was still running in pass 7 when this was written. The following table gives its passes beside runs 30 and 34.

======  ========  ========  ========
Pass    Run 30    Run 34    Run 39
======  ========  ========  ========
0       66,710    89,010    106,383
1       30,766    55,413    69,259
2       28,267    51,809    65,912
3       13,332    22,272    32,749
4       10,031    15,036    22,098
5       8,914     11,573    17,684
6       8,422     9,714     15,343
======  ========  ========  ========

Passes 3 and 4 of run 39 ran beside a CI run and a placement trial, and
took 34 and 26 minutes. The report written at iteration 4 holds 16,296
markers. Of these, 9,321 lie in the central channel, 7,545 of them in its
east end over column 3, where the statistics unit and the aligner sit at
the east strip's density and the east-west wiring to the east strip
passes. The west strip holds 2,150, the east strip 1,843, G3 1,814, the
SRAMs 1,034 and G1 124, and the crossings 85. Shorts and spacing on met1
and met2 make up 13,866. Over the SRAMs the count fell from 7,201 of 7,797
(run 30, pass 8) to 1,034, so the guides over the macros are no longer the
main cause. The channel's east end is: it is the next place to lower the
density, for example by filling the channel's ends at a share of the
strips' density, as trial e3 of run 31 did.

Run 40 was a placement trial on run 39's netlist that moved cells into the
two regions with room left, the program front end's averager and writer
(44,945 um2) into G1 and the sequencer (33,000 um2) into the channel's
middle. The floorplan then planned the strips at 0.542 instead of 0.594,
G1 at 0.359 and the channel at 0.474. The clock stage gave clk skew
1.497 ns at ss_100C_1v60, and the first global route overflowed by
123,915 units, 44,722 of them over the SRAMs, 6,099 in the channel and
4,153 in G1. G1 carries the data nets of four macros and the channel the
east-west wiring, and neither can take more cells. The trial's settings
were not committed.

Thinner east end of the channel
===============================

The report of run 39's route after pass 6 was read by floorplan area with
``scripts/markers_by_area.py``, which also counts each strip's mouth, its
first 60 um beside a channel end within 40 um of the channel's height.

==================  ========  ========
Area                Pass 4    Pass 6
==================  ========  ========
East mouth          4,540     4,262
Channel east end    4,210     3,672
West strip          2,227     1,460
Channel west end    1,150     1,774
G3                  1,814     1,568
Over the SRAMs      1,034     1,078
West mouth          462       360
East strip          574       155
Other               285       281
Total               16,296    14,610
==================  ========  ========

Away from the mouth the east strip was nearly clean after pass 6, at 0.713
of its area, while the east end and the mouth held 7,934 markers, 2,065
met1 and 1,729 met2 shorts among them in the 80 um around the strip's west
edge. The nets named are mostly the statistics unit's own (its banks'
``active`` vectors, the downsampling stages) and ``scan_en`` leaves. The
east end held 49,095 um2 of the statistics unit at the strip's density, and
every net between those cells and the rest of the unit turns through the
mouth together with the east-west traffic of the channel.

The region spreading now takes a weight for each channel end and for each
mouth (``channel_end_weights``, ``strip_mouth``), and may put named units
into an end ahead of the rest, and the global route can hold back met1 in
the ends as in the strips (``grt_end_adjustment``). The trials below start
from run 39's power-grid database (run 39's netlist) and run on 4 or 5
threads to global route.

=====  =============================================  ========  =======  ========
Run    Change from run 39                             Overflow  Setup    clk skew
=====  =============================================  ========  =======  ========
44     run 39's tree, ends held back (met1 0.5)       1,327     +0.066   1.388
41     east end at half density, ends held back       186       -0.990   0.577
43     aligner and selector alone in the east end,    357       -0.527   0.956
       ends held back
46     as run 41, both mouths at half density         177       -1.199   0.600
45     run 41's tree, met2 0.2 and met3 0.1 held      6,723     -        -
       back everywhere
=====  =============================================  ========  =======  ========

Overflow is that of the first global route, setup the worst at
ss_100C_1v60 and skew the clk skew at ss, both from the stage's report on
global-route estimates. Held back like the strips, run 39's own tree
overflowed by 1,327 units, most of it in the channel and over the SRAMs,
which is where its detailed route failed, and the detours took its clk
skew from 0.790 to 1.388 ns. Run 41 thins the east end to
0.312 of its area (26,073 um2) and the east strip takes the rest at 0.624,
and its first route overflows by 186 units. Run 43's aligner and selector
keep the east end at 0.221 but change the tree (skew 0.956 ns), and run 45
puts 4,385 units over the SRAMs, since G1 and G3 have no met2 to spare.
Run 46 thins both mouths as well and gains nothing at global route, so it
was not routed. The setup misses of runs 41 and 46 are four and five
statistics paths whose nets the last incremental route sent round a full
gcell column at the core's east edge (the flop ``stage5_negative`` drives
866 um of guide to pins within 100 um); the repair rounds had ended at
+0.047 ns.

Run 41's global-route database was routed on 10 threads from 12:33, with
up to 64 passes and the antenna round. The following table gives its
passes beside run 39's.

======  ========  ========
Pass    Run 39    Run 41
======  ========  ========
0       106,383   99,723
1       69,259    59,759
2       65,912    56,368
3       32,749    23,287
4       22,098    13,961
5       17,684    10,217
6       15,343    8,320
7       -         7,206
8       -         6,414
======  ========  ========

Pass 0 took 27 minutes and the later passes 20 to 30, beside a CI run, two
helper runs and the trials above. Pass 9 had reached 6,048 violations at
40% when the working session, and the run with it, ended; the stage
writes its database only at its end, so nothing of the route was kept.

The router's report after pass 2 holds 20,161 markers against run 39's
20,213, but the east end and its mouth hold 516 and 558 against 3,405 and
1,256, while the east strip holds 6,978 against 4,641.

==================  ========  ========
Area                Run 39    Run 41
==================  ========  ========
East strip          4,641     6,978
G3                  4,070     4,469
West strip          2,529     3,396
Channel west end    1,684     1,225
Channel middle      1,080     1,201
Over the SRAMs      847       839
G1                  465       572
East mouth          1,256     558
Channel east end    3,405     516
West mouth          143       279
Other               93        128
Total               20,213    20,161
==================  ========  ========

The router's reports after passes 4 and 6 give the following by area.

==================  ========  ========  ========
Area                Run 39,   Run 41,   Run 41,
                    pass 6    pass 4    pass 6
==================  ========  ========  ========
G3                  1,568     3,799     2,549
East strip          155       3,952     1,940
Over the SRAMs      1,078     1,127     1,090
Channel west end    1,774     1,387     733
East mouth          4,262     913       664
West strip          1,460     1,738     475
West mouth          360       411       324
Channel east end    3,672     173       177
Other               281       461       368
Total               14,610    13,961    8,320
==================  ========  ========  ========

Two spots hold most of what is left. In G3, 2,640 of the markers that name
a lane after pass 6 name lane 3, against 175 for the other lanes. Lane 3
reads one bank north of the channel and one south, so its band of G3
spans the empty crossing, and its cells sit on both sides with their own
nets across it, at 0.5 to 0.7 of the area in 36 um squares within 250 um
of the crossing against 0.4 to 0.6 further away. In the east strip, about
1,400 markers lie within 60 um of the core's east edge at y 1,180 to 1,300
um, on the statistics unit's third bank (``u_bank2``) and its stage-5 and
stage-6 logic, where the cells fill 0.85 to 1.0 of 20 um squares at global
route (0.65 at global placement): the clock stage and repair add their
cells beside the edge, and legalisation can push them only one way. Both
are placement causes; neither is fixed yet.

Run 49 repeats run 42 from its power-grid database with lane 3 placed whole
in G3's north box (``region_second_box_units``), which leaves G3's north
box at 0.524 and its south box at 0.296 of their area at global
placement. Its first global route overflows by 467 units (run 42: 406),
87 of them in G3 (79), with setup -0.352 ns and clk skew 0.601 ns at
ss_100C_1v60. The global route does not show the lane's nets across the
crossing as overflow, so only a detailed route can judge the change; none
was run, and the setting stays off.

The floorplan check gives run 41's global placement 414 nets across column
3 (run 39: 444) and its global-route database 443 (474) and 454 at column
0 (460). The strips stay at 0.777 and 0.713 of their area at global route,
since the ends count with them.

Fewer gate copies, routed in parts
==================================

Runs 52 and 53 route the enable-flop netlist of run 51 (commit fab3258's
synthesis). Run 52 is run 51's own global route. Run 53 is the flow of
commit 7647aef from the floorplan on run 51's synthesis, whose clock stage
joins small clusters of clock sinks, so that it places 2,337 gate copies
against 3,682, and whose lane 3 stands whole in G3's north box
(``runs/clock_gating.rst``; the synthesis scripts and the RTL are those
of commit 7647aef, so a clean run synthesizes the same netlist, but that
was not run).

Route in parts
--------------

The route stage writes its database only at its end, and a route of this
block takes longer than a working session, so run 41's nine passes were
lost with the session. The stage now runs in parts (``ROUTE_CONTINUE``,
``ROUTE_DETAILED_ONLY``): each part writes ``5_2_route.odb`` and the next
reads its wires and routes on. On the kit's small example block (ORFS
``gcd``), a first part of two passes ended at 112 violations; a second part
started from its database kept the wires (its first pass took 4 s against
27 s from the global route), held 112 through its first three passes and
reached 1 in its fourth, as the first run's schedule would. The router's
own snapshot option (``detailed_route_debug -snapshot_dir``) wrote no file
there. Runs 52 and 53 route in parts of passes 0 to 3, then 0 to 7 from the
saved wires, on a pinned thread count.

Global route
------------

======================================  ===========  ===========  ===========
Figure                                  Run 51 (52)  Run 53       t54a
======================================  ===========  ===========  ===========
First global route, overflow            90           48           750
met1 edges wrapped round (GRT-0113)     2            0            0
clk setup at ss_100C_1v60 (ns)          -0.082       +0.024       +0.002
clk hold at ff_n40C_1v95 (ns)           +0.065       +0.053       +0.055
West strip, placed and at global route  0.592/0.722  0.592/0.692  -/0.666
East strip, placed and at global route  0.589/0.702  0.591/0.675  -/0.644
G3 at global route                      0.507        0.501        0.640
Nets across column 3 at global route    -            463          392
Standard cells at global route (um2)    909,245      877,553      -
======================================  ===========  ===========  ===========

A region adjustment on a global-route edge that blockages have already
taken to zero wraps the edge round to 65,534 tracks (GRT-0113), and the
router then treats it as free. Runs 41, 42, 49 and 51 had one to three
such edges on met1, and in runs 42, 49 and 51 the layer's derated capacity
reads above its original by about that many times 65,534. Which
edges wrap follows the placement, not only the region boxes: trials t53a and
t53b, on the same placement, had two and none. The stage's report now
counts them, and run 53 has none.

In 30 um squares of the global-route database, the east strip's cells fill
more than 0.8 of 104 of its 689 squares in run 53 (run 51: 187) and more
than 0.9 of 10 (30); in the west strip's full-height part, 19 of 346 (51)
are above 0.8.

Trial t54a sized G1 and G3 for their own cell area (data-region allowance
1.0 in place of 1.33) to give the strips the width: G3 narrowed from 150 to
115.4 um, the strips widened by 7 and 21 um, and at global route the west
strip fell to 0.666 and the east strip to 0.644, with 392 nets across
column 3. But G3 rose to 0.640 and the first global route overflowed by
750 units, 562 of them over the SRAMs and 339 in G3 (lanes 2 and 3 and the
bank ports B2 and B3), so G3 cannot give the strips its width, as run 28's
overflow in G3 had shown. The allowance stays at 1.33.

Detailed route
--------------

Run 52 routed run 51's global route on 10 threads: pass 0 ended at 75,641
violations in about 20 minutes, and the run was stopped in pass 1 for run
53. Run 53 routes on 11 threads from 18:10, in parts.

Passes are counted here as the router's passes that route; a later part's
first three passes on its saved wires, which change nothing (run 53: 11,383
to 11,387 from 11,192, 3,348 to 3,278 from 3,286) and took about 5
minutes with 3 minutes of pin access, are left out. Run 53's part 1 ran
passes 0 to 3, part 2 passes 4 to 8 (the router's passes 3 to 7) and part
3 passes 9 on (the router's 3 on, its schedule's rising costs included).

======  ========  ========  ========
Pass    Run 41    Run 52    Run 53
======  ========  ========  ========
0       99,723    75,641    69,494
1       59,759    -         37,894
2       56,368    -         36,899
3       23,287    -         11,192
4       13,961    -         8,419
5       10,217    -         5,030
6       8,320     -         3,924
7       7,206     -         3,446
8       6,414     -         3,286
9       -         -         3,053
10      -         -         2,969
11      -         -         2,836
12      -         -         2,782
13      -         -         2,709
14      -         -         2,568
15      -         -         2,511
======  ========  ========  ========

Run 53's passes take about 13 minutes against run 41's 20 to 30, and 7
to 22 minutes after pass 8, beside the 4-thread trials below. From pass 9
on the count falls by 2 to 8% a pass, and about 1,040 of what is left lie
at the SRAMs' pin edges. The
router's report after pass 2 gives the following by area
(``scripts/markers_by_area.py``).

==================  ========  ========
Area                Run 41    Run 53
==================  ========  ========
East strip          6,978     5,712
G3                  4,469     5,376
Channel middle      1,201     2,124
West strip          3,396     1,433
Channel west end    1,225     1,205
Over the SRAMs      839       1,096
Channel east end    516       986
East mouth          558       661
G1                  572       315
West mouth          279       183
Other               128       165
Total               20,161    19,256
==================  ========  ========

The west strip lost most, with its gate copies. G3 gained: with lane 3
whole in the north box, G3's markers name lane 3's nets 3,299 times and
lane 2's 1,675 times, and 4,525 of them lie north of the channel, 1,613
within y 1,150 to 1,250 um, where the north box holds lanes 2 and 3 and the ports of B2 and
B3 (run 41: 2,327 and 507 times, spread over both boxes).

Run 54
------

Run 54 is the flow of commit 13a7878 (ribs of up to 600 um) with lane 3
split across G3's crossing again (``REGION_SECOND_BOX_UNITS=""``), from the
floorplan on run 51's synthesis, on 4 threads. Its first global route
overflows by 120 units (42 in G3, 19 over the SRAMs), with setup +0.022 ns
and hold +0.044 ns. ``make clock-report`` on placement estimates gives clk
skew 0.524 ns at ss (insertion 2.607 to 3.131 ns), but the same report on
global-route parasitics gives 0.968 ns (run 53: 0.725 ns): the latest
register, in lane 3, hangs on rib ``clk_trunk_rib_20``, whose net of four
leaves carries 0.520 pF on its global route in lane 3's part of G3 and
switches in 0.954 ns. Its detailed route runs beside run 53's to compare
G3; it was held in pass 0 for trials t56 to t58 and had finished no pass
when this was written.

Markers at the SRAMs' pin edges
-------------------------------

After pass 8 the router's report puts 1,043 markers over the SRAMs, 120 to
153 at each, and every one within 5 um of a macro's edge: met4 spacing
(640), met3 spacing (213), met4 shorts (132) and a few others. The count
was 1,096 after pass 2 and 1,106 after pass 3, and runs 39 (1,078 after
pass 6) and 41 (1,090) had as many, so the router does not clear them. At
B3, whose data pins face west, they lie 0.0 to 0.7 um inside the macro's
west edge: of the 142 within 5 um of that edge, 100 are between our nets
and the macro's obstructions, 33 between shapes of one net and 9 between
two nets. The SRAM's port pins are met4 rectangles
of 0.38 by 1.06 um at the macro's edge, in notches of its met4 obstruction,
and its met3 obstruction begins 0.62 um inside the edge. With the macro
turned by 90 degrees, met4 reaches the pins against its preferred
direction, and the router lands a via3 about 0.3 um inside the edge (net
``macro_data[9]`` of B3: met3 from 0.07 to 0.30 um inside), whose met3 pad
then stands within 0.2 um of that obstruction.

Trial t56 started from run 53's part-2 database with met3 obstructions of
our own over each SRAM's outer 0.62 um along its pin edges, so that no
via3 could land inside the macro's met3 clearance, and with the wires of
the 389 nets on those pins cleared, and routed one part on 4 threads.
After its pass 2 the SRAMs held 1,060 markers: met3 spacing fell from 213
to 16, but met4 spacing rose from 640 to 844. At B3 the met4 markers lie
between our met4 at 0.15 to 0.45 um inside the edge and the macro's met4
obstruction at 0.62 um: the strip outside that obstruction is open on
met4 between the pins' notches, and the router runs met4 along it, in
met4's preferred direction, 0.17 um from the obstruction. Trial t57 fills
that strip between the notches with met4 obstructions of our own, 0.6 um
from each pin, as the macro's own obstruction stands further in, and
clears the wires of all 469 nets on the SRAMs. After its pass 2 the SRAMs
held 1,808 markers: met3 spacing rose to 781 and met3 shorts to 215, since
the router now lands via3 inside the pins, 0.4 to 0.6 um in, against the
macro's met3 obstruction, and 69 of B3's met4 markers lie between shapes
of one net, or between a net and the new obstructions, at the pins' own
via pads. Trial t58 took both sets of obstructions together, so that a pin
could be reached only by met4 across the edge from a via3 outside the
macro: its pass 0 ended at 10,327 violations (t56: 5,109, t57: 5,562) and
its report after pass 2 put 5,556 markers at the SRAMs, 2,002 of them met3
shorts, so the router does not find that access either.

=====  ===========================================  ==========  ==========
Trial  Obstructions of our own at the SRAM pin       SRAM        All, after
       edges (run 53's part-2 database)              markers     pass 2
=====  ===========================================  ==========  ==========
53     none (run 53's own report after pass 8)      1,043       3,286
t56    met3 over the outer 0.62 um                  1,060       3,918
t57    met4 between the pins' notches               1,808       4,584
t58    both                                         5,556       8,988
=====  ===========================================  ==========  ==========

None of the three is kept. The markers come from where the router's pin
access puts its via3 and met4 shapes at these notched pins, and the next
step is to read the access points that it generates for one macro
(``detailed_route_debug -pa`` on a small block holding one turned SRAM)
rather than to close more of the edge.

The SRAM abstract at its edges
------------------------------

The trials above added obstructions; the layout says the opposite. The
macro's GDS, read with KLayout, holds no met4 within 1.36 um of its pin
edges other than the pins' own lines, which run on into the macro past
the pin rectangles, and its first met3 there is the supply ring, a pin of
``vccd1`` and ``vssd1`` in the LEF, from 1.36 um in. The kit's LEF
obstructs met3 and met4 from 0.62 um in, with notches of 0.6 um either
side of each met4 pin: within 2 um of the four edges it obstructs 1,295.7
um2 of met3 and 1,811.2 um2 of met4 where the layout has 5.7 and 38.2 um2
of metal that is not a pin. The markers of the section above lie between
the router's shapes and obstructions that stand for no metal.

``scripts/sram_abstract.py`` now writes the run-time copy of the SRAM's LEF
(``make_platform.tcl``) with the met3 and met4 obstructions within 2 um of
the edges taken from the layout: metal that is not a pin shape of the LEF,
which is the pins' lines beyond their rectangles. Further in, and on met1,
met2 and the cuts, the kit's obstructions stand. The script then checks that
every met1 to met4 shape of the layout lies inside an obstruction or a pin
of its layer, and fails otherwise: ``make sram-abstract`` passes on the
copy, and ``make sram-abstract-bad``, which drops one rebuilt obstruction,
fails (met3: one shape of 0.357 um2 left open). The kit's own LEF does not
pass this check: it leaves 107 met4 and 16 met3 shapes open, the pins'
lines between the pin rectangles and the notches' ends. The sign-off
configuration names the run-time LEF under the macro, and sign-off's
design-rule check reads the macro's own GDS.

Run 57 (trial t59) took run 53's part-2 database (pass 8, 3,286 markers),
replaced the SRAMs' master by one read from the rebuilt LEF under another
name (``dbInst::swapMaster``, same pins), and routed one part on 11
threads from 22:39 with the wires kept. Its first pass, which changes
little on saved wires, left 2,552 markers against 3,348 in run 53's own
third part from the same database; the router's passes 3 and 4 then gave
2,009 and 1,825, against 3,053 and 2,969 for run 53's passes 9 and 10. By
area, from the router's reports:

==================  ========  ========  ========  ==============
Area                Run 53,   Run 57,   Run 57,   Run 57, second
                    pass 8    pass 1    pass 4    part, pass 8
==================  ========  ========  ========  ==============
G3                  1,076     1,076     865       530
Over the SRAMs      1,043     237       45        44
East mouth          799       799       630       536
East strip          138       139       105       67
Channel west end    137       137       111       70
Channel east end    74        75        68        64
G1 and others       19        19        1         1
Total               3,286     2,482     1,825     1,312
==================  ========  ========  ========  ==============

A second part on 7 threads (from 23:04, beside two 4-thread routes)
continued from the first part's saved wires: 1,747, 1,677 and 1,677 after
its three light passes, then 1,574, 1,548, 1,547, 1,451, 1,436, 1,312 and
1,299 after the router's passes 3 to 9, which took 7 to 26 minutes each.
It was stopped at 00:34 in its pass 10, before it saved its wires, since
the count had flattened and its threads were wanted for trial t62 below;
the first part's database (1,825) is kept.

Of the 45 markers left over the SRAMs, 41 lie within 10 um of the
north-east corner of B4, at the east mouth. The pin-edge markers are gone, and what is left lies in two places:
G3 north of the crossing (801 of G3's 865 markers within y 1,140 to 1,260
um, on the lanes' program and bank words, ``backup_current``,
``difference`` and the selection chain) and the east strip's mouth beside
the corners of B3 and B4 (the statistics unit's nets, met1 and met2
shorts, in 30-um windows filled to 0.66 to 0.87 of their area at run 53's
placement).

Routes from the global route with the rebuilt abstract
--------------------------------------------------------

Run 56 is the flow of commit cee9b2c (ribs of up to 600 um, lane 3 whole
north of G3's crossing, the rebuilt abstract) from the floorplan on run
51's synthesis, on 4 threads to global route: 38 units of overflow, setup
+0.028 ns and hold +0.060 ns on the stage's estimates, and clk skew 0.708
ns at ss on its global-route parasitics. The floorplan check gives the
strips 0.689 and 0.674 of their area, G1 0.210, the channel 0.368 and G3
0.500. Its detailed route was stopped in pin access, for trial t61 (run
59) on its threads.

Run 58 (trial t60) routes run 54's global route (lane 3 split) from the
start on 4 threads with the SRAMs' master swapped to the rebuilt abstract
as in run 57. Run 59 (trial t61) is run 56 with the strip's mouth filled
at 0.6 of the strip's density (``STRIP_MOUTH="60 40 0.6"``), from the
floorplan: at global route, 29 units of overflow, setup +0.009 ns, hold
+0.067 ns and clk skew 0.466 ns at ss; the mouth's 30-um windows fill 0.50
of their area on average and 0.865 at most, against 0.62 and 0.918 in run
56, while the east strip stays at 0.676. Both route on 4 threads beside
each other. After pass 2 the router's reports give:

==================  ========  ========  ========
Area                Run 53    Run 58    Run 59
==================  ========  ========  ========
East strip          5,712     5,866     6,189
G3                  5,376     5,273     4,932
Channel middle      2,124     1,956     2,151
West strip          1,433     1,406     1,544
Channel west end    1,205     1,058     1,248
Over the SRAMs      1,096     71        99
Channel east end    986       935       1,249
East mouth          661       633       355
G1                  315       288       313
West mouth          183       241       158
G3 crossing         89        321       116
G1 crossing         52        42        65
Total               19,256    18,090    18,419
==================  ========  ========  ========

From the global route the rebuilt abstract leaves 71 and 99 markers over
the SRAMs against 1,096. Split across the crossing, lane 3 moves G3's
markers south (2,525 below the channel against 801, 2,949 above it against
4,617) and adds 232 in the crossing, but G3's sum stays near run 53's.
The thinner mouth halves its markers, and the east strip and the channel's
east end gain about as many.

Timing of the route after pass 3
--------------------------------

The database of run 53's first part (pass 3, 11,192 violations) was
extracted in a run of its own (``flow/extract.tcl``, after the instances
that share a net's name had been renamed, as the repair stage does) and
timed with both corners loaded and the SDC's derates: setup +0.363 ns at
ss_100C_1v60 (lane 3's ``difference`` registers), hold +0.021 ns at
ff_n40C_1v95, against +0.024 and +0.053 ns on the global-route estimates.
Without the renaming, the SPEF reader dropped the parasitics of every
such net (STA-1652) and gave +0.617 ns and a clock insertion of 1.4 to 1.8
ns, so those figures were discarded. The clock report on the extracted
route gives:

.. code-block:: text

   clk      ss_100C_1v60    14462      2.556      3.408    0.852    277.1  FAIL (skew 0.7, insertion 3.5)
   clk      ff_n40C_1v95    14462      0.931      1.224    0.293    108.2  PASS (skew 0.7, insertion 3.5)

The latest register hangs on rib ``clk_trunk_rib_13``, whose net carries
0.584 pF extracted (0.431 pF on the placement estimate) across 533 by 688
um and switches in 1.021 ns at 0.879 ns of slew. The route is unfinished,
so some of that wire may be detour. Trial t55a rebuilt the tree on run
53's placement with ribs of at most 600 um of span: 39 ribs in place of 33,
the heaviest at 0.350 pF on the estimate, and clk skew 0.579 ns at ss
(0.654 ns in run 53) with insertion up to 3.216 ns; setup after the stage's
repair was +0.026 ns. Commit 13a7878 makes 600 um the default; run 53's
route keeps its own tree.

Not run
=======

The quick global routes of e1, e2 and e4, and any of the trials with the
strip-only adjustment, were not run. The clock-tree and test-net changes
worked on in parallel are not in runs 33 and 34. On this machine, run 28's
databases from synthesis to global route were overwritten at 01:26 to 02:12
by a make target started with run 28's folder, which rebuilt them from the
newer sources before it was stopped; its routed database, GDS, views and
reports are those of run 28, and runs 30 and 33 had read their inputs
before that.
