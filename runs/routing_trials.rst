====================================
Layer adjustments and region widths
====================================

.. sectnum::

Layer adjustments
=================

Run 15's global-route stage stopped at 47,771 units of overflow with the
adjustments of the placement trials (0.45, 0.35, 0.10 and 0.10 on met1 to
met4). Run 16's clock-tree database was globally routed again with three
sets of adjustments, ten congestion iterations each, on 4 threads.

The following table gives the overflow per layer.

==============================  ======  ======  =====  =====  ======
Adjustments, met1 to met4       met1    met2    met3   met4   Total
==============================  ======  ======  =====  =====  ======
0.45, 0.35, 0.10, 0.10          14,949  16,391  1,929  2,642  35,911
0.20, 0.20, 0.10, 0.10           9,028   7,573    671    860  18,132
none                             3,700   3,228    372    369   7,669
==============================  ======  ======  =====  =====  ======

Without adjustments the overflow over the SRAMs fell from most of the
total to 5,783, and the rest lay in G3 (1,798), where lane 3 alone appeared
in 5,920 overflowing gcells. Over a macro the detailed router has no track
on met1 to met3, so a guide there can't be routed at any adjustment, while
an adjustment only sets the margin that the detailed router gets for pin
access. The flow's global-route stage now takes no adjustment and goes on
past overflow, so that a congested block still reaches GDS and a full
sign-off run (commit ff3c2dd).

Antenna repair
==============

The stage then stopped inside the antenna repair of run 17:

.. code-block:: text

   [INFO GRT-0012] Found 1180 antenna violations.
   [INFO GRT-0302] Inserted 706 jumpers for 585 nets.
   [INFO GRT-0012] Found 688 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [ERROR DPL-0036] Detailed placement failed.

The eleven diodes lay at (1,154.56, 1,533.02) um, on the top edge of B2,
all on the net from a tie cell at (1,560.32, 1,422.56) um to B2's ``csb1``.
The SRAMs' port-1 inputs are tied on the macros' outer edges, which only
the core-to-die margin reaches, and the repair places its diodes at the
gate pin, over the macro and beyond the legaliser's reach.

Three fixes were tried on run 16's tree:

* A second legalisation with a reach of 2,000 by 400 um placed the diodes,
  but the stopped repair had left 100 to 155 cells breaking their padding
  (DPL-0011), and a second repair found no routing (GRT-0045).
* One diode beside each tie cell on the 90 tie nets to the macros changed
  nothing (1,215 violations, the same eleven diodes, DPL-0036).
* Disconnecting the macros' tie pins during the repair, and connecting them
  again inside an incremental global route, let the repair finish: 1,135
  violations, 706 jumpers, 2,450 diodes.

The flow takes the third, at global routing and after detailed routing.
The tie nets' own antenna ratios are left to ``check_antennas`` and the
sign-off run. The repair's 2,450 diodes then moved cells in legalisation,
and the incremental route of the 25,220 nets that they touched had not
ended after 45 minutes, so the global-route stage now inserts jumpers only
(commit ea82b2e) and diodes wait for the round after detailed routing.

Region widths
=============

With no adjustment the overflow left is local, so the regions were tried
again, each variant placed from run 15's synthesis (global placement only,
4 threads) and routed globally for ten iterations without adjustment. The
strip utilizations are planned, by synthesized area.

The following table gives the variants.

=========  =====================================================  ======  ============
Variant    Change                                                 Total   Strips
=========  =====================================================  ======  ============
base       committed regions (commit 58e1867)                     3,892   0.521, 0.550
v27        lane 3 in the channel, beside lane 1                   4,583   0.510, 0.535
v31        channel's east end empty                               3,388   0.553, 0.583
v30        east end empty, G1 and G3 for 1.15 times their area    1,786   0.566, 0.599
v28        G1 and G3 for 1.33 times their area                    2,415   0.551, 0.579
v29        east end empty, G1 and G3 for 1.33 times               395     0.587, 0.616
=========  =====================================================  ======  ============

In the base placement the overflow lay over B2, B3 and G3 around the
central channel's crossing, where lane 3 sits between the channel's
through traffic and its banks to the north and south. A wider G3 took that
away (v28), and left a spot at the mouth of the channel's east end, where
the statistics and aligner cells placed there meet the east strip.
Emptying the end took that away as well (v29). Lane 3 moved into the
channel (v27) only moved its overflow there.

The flow takes v29 (commit 403cd34). The floorplan check's bounds on the
strips rise from 1.2 to 1.3 times the starting utilization planned and from
1.25 to 1.3 times the block's average placed, which v29 needs (0.616
planned, 0.736 and 0.728 placed against a block average of 0.579).

Denser strips
=============

Run 18 took v29 with run 15's synthesis through the placement stage. The
strips rose to 0.762 and 0.777 after repair (block 0.624), the first
legalisation after ``repair_design`` moved cells by up to 434.6 um (HPWL
+15%), and setup at ss_100C_1v60 ended at -2.717 ns on 489 endpoints,
against -0.754 ns at the end of ``repair_timing``. The worst path runs from
the evaluator's ``token`` register through its synthesis buffer chain, and
435 cells had moved more than 100 um, most of them beside the core's east
and west edges. The clock stage then stopped in the legalisation after the
clock-gate copies:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 119 instances:
   [INFO DPL-0035]  u_program_front_end/u_fifo\/g_entry\[5\].stored\[39\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Run 16's regions reached 0.755 (west) and 0.735 (east) only after the tree.
The strips of v29 are therefore at the edge of what the legaliser and the
repair can use, and run 19 takes v29 with the restructured statistics unit
(commit c0f1bcb) to see whether its timing and tree hold.

Run 19
======

Run 19 took the restructured statistics unit (commit c0f1bcb) through the
flow of commit ea82b2e, on 8 threads, to the global-route stage. Synthesis
gave 637,717 um2, so the outline grew to a core of 2,439.38 x 1,536.80 um
and a channel of 170.6 um. The global placement passed the floorplan check
with 330 nets across the channel's busiest column against 376, and its
quick global route gave 1,893 (852, 869, 10 and 162 on met1 to met4), more
than v29's 395 with the earlier netlist, nearly all of it around G3 and
lane 3.

The following table gives its timing at ss_100C_1v60 and ff_n40C_1v95 with
placement estimates.

===============================  ==================  ==================
Figure                           Placed              After the tree
===============================  ==================  ==================
clk setup WNS, TNS, endpoints    +0.035 ns, 0, 0     -0.692 ns, -2.9, 19
pix_clk setup WNS                +5.19 ns            +4.634 ns
Hold WNS, clk and pix_clk        +0.15, +0.05 ns     +0.030, +0.047 ns
clk insertion and skew, ss       -                   3.146 to 3.813, 0.667 ns
clk insertion and skew, ff       -                   1.214 to 1.452, 0.239 ns
pix_clk skew, ss                 -                   0.666 ns
===============================  ==================  ==================

The worst path after the tree runs from the sequencer's ``weight1`` into
the score stage's ``weight_single`` through five ``maj3`` cells of a ripple
adder (-0.69 ns).

The global-route stage then ended at 48,327 units of overflow (met1
23,742, met2 15,880, met3 5,708, met4 3,088). The overflow lay in the
north half of the west strip and over P0 beside it, where the program
front end sits, and nets of the two front ends appeared in 86,648
overflowing gcells. In a box of the strip's north half (x below 150 um, y
above 900 um) the tree stage had added 700 cells (226 ``sdlclkp_4`` gate
copies, 188 ``buf_8`` leaves, 164 ``clkbuf_2`` padding buffers) and taken
the cell area from 0.794 to 0.914 of the box. The front ends hold about
150 of the design's 300 clock gates, and the tree copies each of them per
16 registers, so the strip's planned 0.596 left no room for them.

Runs 20 and 21
==============

Runs 20 and 21 took the netlist of run 19 through the same stages on 4
threads each, with the channel's east end given back to the east strip.
Run 20 keeps G1 and G3 at 1.33 times their cell area (strips planned at
0.559 and 0.585), and run 21 sizes them for their own area (0.529 and
0.554). The place and tree stages took 4 and 8 minutes, against 34 and 46
for run 19, whose repair worked on far more violations.

The following table gives both after the tree, with placement estimates,
and at the global-route stage.

====================================  ======================  ======================
Figure                                Run 20 (1.33)           Run 21 (1.0)
====================================  ======================  ======================
clk setup after the tree              +0.032 ns, 0            +0.043 ns, 0
Hold after the tree, clk, pix_clk     +0.046, +0.047 ns       +0.042, +0.050 ns
clk insertion, skew, ss_100C_1v60     3.017 to 3.451, 0.434   3.184 to 3.744, 0.560
clk insertion, skew, ff_n40C_1v95     1.161 to 1.331, 0.170   1.232 to 1.429, 0.197
pix_clk skew, ss_100C_1v60            0.390 ns                0.601 ns
Overflow, met1 to met4                1,608, 1,368, 146, 459  2,730, 3,416, 568, 454
Overflow in all                       3,581                   7,168
clk setup at global route             -1.911 ns, 224          -2.195 ns, 201
Hold at global route, clk (ff)        -0.100 ns, 11           -0.051 ns, 10
Cell area after the tree              881,050 um2 (66.3%)     882,719 um2 (66.5%)
====================================  ======================  ======================

Run 20's overflow lies over the SRAMs beside G3 (2,248) and in G3 (853),
with lane 3's nets in 3,577 overflowing gcells, and a little in the west
strip (293). The flow takes run 20's regions (commit a80dd3f), and run 20
goes on to detailed routing.

Detailed routing of run 20
==========================

The detailed router's first pass on run 20 ended with about 127,000
violations, more than on run 16's tree (72,269 at 70% of the pass):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 42948 violations.
       Completing 80% with 126741 violations.

Globally routed again with the adjustments of the earlier trials (0.45,
0.35, 0.10 and 0.10), run 20's tree overflows by 48,006 (met1 15,394, met2
25,436, met3 2,590, met4 4,586) against run 16's 35,911, with met2 at 96%
of its adjusted capacity. The overflow without adjustments therefore
understates what the detailed router meets: the wider G3 moved the excess
rather than removing it, and the binding resource is vertical track over
the strips and the data channels, which the SRAMs leave nowhere else. The
pass took about 45 to 50 minutes on 8 threads and ended at 178,805:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  14966      0  10058      0   2598      0    998
   Short                0     12  74689    218  52310     61   9203    199   2295
   Total wire length on LAYER met1 = 1416121 um.
   Total wire length on LAYER met2 = 2047922 um.
   Total wire length on LAYER met3 = 761460 um.
   Total wire length on LAYER met4 = 393944 um.

Without adjustments the global router kept most wiring on met1 and met2
(met3 at 31% and met4 at 29% of their tracks), and the shorts lie there.
With 0.5 and 0.3 held back on met1 and met2 and none above, the same tree
used met3 and met4 at 55% and 62% and overflowed by 30,360 (met1 11,879,
met2 13,947, met3 1,827, met4 2,707). At every setting tried the vertical
layers over the strips and the data channels are short of tracks. The
copy bounded to four iterations was stopped at 10% of its second
iteration, and the copy bounded to 20 near the end of its first pass, to
free the threads, so no routed database was written.

Run 22
======

Run 22 took the RTL of commit 24ec9de, which registers the long selects
that run 20's global-route timing showed, through the flow of commit
0c82811 on 4 threads to the global-route stage. Synthesis gave 635,406 um2,
and the strap fit then chose a core of 2,458.24 x 1,523.20 um, so the
channel is 157.0 um high again and 383 nets cross it at column 3 against
346 (listed as open).

The following table compares it with run 20.

====================================  ======================  ======================
Figure                                Run 20                  Run 22
====================================  ======================  ======================
clk setup after the tree              +0.032 ns, 0            +0.052 ns, 0
Hold after the tree, clk, pix_clk     +0.046, +0.047 ns       +0.053, +0.038 ns
clk insertion, skew, ss_100C_1v60     3.017 to 3.451, 0.434   3.107 to 3.524, 0.417
clk insertion, skew, ff_n40C_1v95     1.161 to 1.331, 0.170   1.187 to 1.355, 0.168
Overflow, no adjustment               3,581                   2,093
Overflow, 0.45, 0.35, 0.10, 0.10      48,006                  43,517
clk setup at global route             -1.911 ns, 224          -0.704 ns, 9
Hold at global route, clk, pix_clk    -0.100, -0.007 ns       -0.059, -0.026 ns
Cell area after the tree              881,050 um2 (66.3%)     876,264 um2 (66.2%)
====================================  ======================  ======================

The registered selects took the global-route setup miss from 1.911 ns on
224 endpoints to 0.704 ns on 9. The insertion delay at ss_100C_1v60 is
24 ps over 3.5 ns.

Lower utilization
=================

To size the gap, run 22's netlist was placed once more with a starting
utilization of 0.42 in place of the specification's 0.48 (core 2,514.82 x
1,564.00 um, channel 197.8 um), global placement only. With the trials'
adjustments its quick global route gave 21,113 against 28,822 for run 22's
own global placement. Five percent more core took about a quarter of the
overflow away, so neither the wider data channels nor a modestly larger
outline closes routing alone.

Test-ready synthesis
====================

Runs 23 to 27 take the RTL of commit 24ec9de (unchanged since run 22).

Run 23 took run 22's global route through detailed routing on 7 threads,
bounded to end at iteration 1 so that the old outline would reach a full
sign-off run. Its first pass ended at 180,527 violations, as run 20's did,
and it was stopped in its second pass to free the threads for run 27.
Run 24, the same database bounded at 8 iterations on 4 threads as a probe
of convergence, was stopped in its first pass.

The starting utilization counts the synthesized cell area, and the flow
had swapped the scan flops in after synthesis, so the rule sized the free
area for 635,406 um2 while placement started from 733,891 um2, 15.5% more.
Synthesis now maps every flop to its scan twin (test-ready synthesis, the
usual practice of a scan flow), so the synthesized area holds the cells the
block is built from. At 0.48 of that area the core is 2,503.78 x 1,577.60 um
and the channel 211.4 um, about the size of the trial at 0.42 above. Run 25
took run 22's netlist through a copy of the floorplan script sized for the
scan area, and run 26 took the RTL through the new synthesis and the full
flow to detailed routing, both on 4 threads up to the global route. Run 26's
global-route stage also repairs timing on the routed estimate.

The following table compares them with run 22.

====================================  ======================  ======================  ======================
Figure                                Run 22                  Run 25                  Run 26
====================================  ======================  ======================  ======================
Synthesized area, outline rule        635,406 um2             733,891 um2 (counted)   733,977.7 um2
Core                                  2,458.24 x 1,523.20     2,503.32 x 1,577.60     2,503.78 x 1,577.60
Central channel                       157.0 um                211.4 um                211.4 um
clk setup after the tree              +0.052 ns               +0.099 ns               -0.008 ns, 1
Hold after the tree, clk (ff)         +0.038 ns               +0.041 ns               +0.049 ns
clk insertion, skew, ss_100C_1v60     3.107 to 3.524, 0.417   3.111 to 3.647, 0.536   3.185 to 3.523, 0.338
Cell area after the tree              876,264 (66.2%)         -                       890,206 (58.2%)
Overflow, no adjustment               2,093                   131                     66
Overflow, 0.45, 0.35, 0.10, 0.10      43,517                  21,089                  -
Overflow, 0.5, 0.3, 0, 0              30,360 (run 20)         -                       12,080
clk setup at global route             -0.704 ns, 9            -0.349 ns, 22           -0.037 ns, 2
Hold at global route, clk (ff)        -0.059 ns, 6            -0.055 ns, 14           +0.037 ns
Detailed route, first pass            180,527 (run 23)        -                       94,888
====================================  ======================  ======================  ======================

Run 25's figures are from the flow of commit 0c82811 with the copied
floorplan script, so its global-route stage had no timing repair. The
utilization in brackets is by the plan's rule, on the free area of each
outline.

The larger free area halved the detailed router's first-pass violations.
The shorts of run 26's first pass are still on met1 (40,648) and met2
(22,982), which carry 1.42 m and 1.94 m of its 4.28 m of wire, while met3
and met4 carry 0.62 m and 0.31 m. Without adjustment the global router
uses met3 and met4 at 24% and 26% of their tracks.

Run 26's second pass ended at 60,673. Run 27, the same global route
bounded at four passes on 7 threads, gave the same first two passes and
56,668 after the third, when it was stopped. Run 28 routed the same
clock-tree database globally with 0.5 of met1 and 0.3 of met2 held back:
the global route overflowed by 12,164, 10,226 of it over the SRAMs, but
the detailed router's first two passes ended at 66,710 and 30,766, with
met3 and met4 carrying 1.50 m of the 4.32 m of wire. The flow takes these
adjustments (commit 610656b), and run 28 went on to the full sign-off run
("First full sign-off run").

Held-back share
===============

The overflow that run 28's adjustments leave over the SRAMs becomes wires
across the macros, which the detailed router cannot move off. Run 26's
clock-tree database was therefore routed globally with smaller shares held
back on met1 and met2 (quick global route, ten congestion iterations, 2
threads, no repair). The area split is by ``scripts/congestion_by_area.py``.

==========================  ======  =========  ====  ====
met1 and met2 held back     Total   Over SRAM  met3  met4
==========================  ======  =========  ====  ====
none (run 26's stage)       66      -          24%   26%
0.3 and 0.2                 4,668   3,204      35%   36%
0.4 and 0.25                7,354   5,319      39%   40%
0.5 and 0.3                 12,080  9,167      44%   46%
==========================  ======  =========  ====  ====

The last two columns are the use of met3 and met4. Every share that
moves wire up to met3 and met4 also sends overflow over the SRAMs.
Run 29 took the global-route stage with 0.3 and 0.2 held back (commit
610656b otherwise) on the same database, and the detailed router's first
two passes on 8 threads ended at 71,713 and 37,390, against 66,710 and
30,766 for run 28, with met3 and met4 carrying 0.84 m and 0.42 m. The
smaller share kept less overflow over the SRAMs but left more wire on met1
and met2, and routed worse, so the flow keeps 0.5 and 0.3.

Not run
=======

The region variants were judged at global placement only, without repair
or tree. v30's placement and timing were not tried. Runs 19 and 22 were
not routed further. No detailed route has run to its end: runs 23, 24, 26
and 27 were stopped, and runs 28 and 29 were bounded at two passes. The
shares held back were tried on one database only.
