===========================
Placement held in regions
===========================

.. sectnum::

Cause
=====

The first global route (run 9) overflowed by 33,632, because global placement
spread each unit across the SRAM columns and its nets were routed straight
over the macros. Fences did not hold the units. With groups, global placement
gave every fence a negative target density and stopped with GPL-0307.

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.
   [ERROR GPL-0307] RePlAce divergence detected: ...

The free area of a fence is its own area less the fixed area of the whole die,
2.3 mm2 of SRAMs among it, so every fence comes out below zero. A trial that
fixed all other cells and blocked the other regions failed the same way
(fixed area 3.39 mm2 of a 3.86 mm2 core, GPL-0305).

Fix
===

``flow/regions.tcl`` holds the units by script. A first global placement
gives every cell its order. Each unit is then assigned to its region by name,
the rest to the region of most of its neighbours, and each region's cells are
spread over it by recursive bisection, which keeps their order in x and y. A
region of two boxes first shares its cells between them in proportion to
their free area.

The bisection costs wire. With the narrow regions blocked in the first
placement, the half-perimeter wire length grew from 2.50 m after the first
placement to 3.60 m after spreading, 0.71 m to 1.26 m of it on nets between
regions. The blocked first placement also lost the order of the cells in the
narrow regions, since the SRAM pins could not pull them: a register of B5's
bank port, whose macro is in the south row, was spread to the north end of
G3. The flow therefore places the first time without blockages.

Region choice
=============

Each variant was placed from the same netlist (units kept, everything inside
them flattened, 47,840 logic cells) and globally routed with five congestion
iterations, layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4, and
no repair. The following table gives the overflow per layer and in all.
``scripts/congestion_by_area.py`` sums the report's gcells by area.

=======  ===============  =========  =====  ==========  ======  ======  ======  =====  ======
Variant  Lanes 0 and 1    Sequencer  G1     Channel     met1    met2    met3    met4   Total
                                     (um)   ends
=======  ===============  =========  =====  ==========  ======  ======  ======  =====  ======
R        G1, channel      channel    43.7   west, east  32,642  38,034  4,880   4,770  80,326
A        G1, channel      channel    77.3   west, east  31,711  29,028  7,368   4,712  72,819
B        channel          channel    77.7   west, east  31,906  22,307  7,642   3,843  65,698
C        channel          channel    76.4   west, G3    38,162  31,999  11,391  5,886  87,438
D        channel          east       76.8   west, east  19,531  14,520  3,945   1,670  39,666
E        G1, channel      east       76.4   west, east  20,439  19,500  4,051   1,803  45,793
F        channel          east       76.4   west, G3    20,739  10,492  2,540   823    34,594
G        0 to 2 channel   east       76.4   west, G3    25,406  7,051   3,409   645    36,511
H        0 to 2 channel   east       76.8   west, east  22,330  11,912  3,762   1,560  39,564
Dn       channel          east       76.8   west, east  16,840  13,254  3,005   1,684  34,783
Gn       0 to 2 channel   east       76.4   west, G3    15,711  13,653  2,198   1,362  32,924
I        channel          east       77.3   west, east  11,693  3,665   1,512   439    17,309
=======  ===============  =========  =====  ==========  ======  ======  ======  =====  ======

Variants R to H were spread from a first placement with the narrow regions
blocked, Dn, Gn and I from one without blockages. Variant I is Dn with G3
widened by 60 um to 155.0 um, taken from the strips, which then reach 0.693
(west) and 0.695 (east) before repair. Variant R was measured after
repair. G1 is 43.7 um wide by area alone and
about 76 um by the data-net rule of the floorplan document. In every variant
most of the overflow lies over the SRAMs (22,100 in F, 26,939 in D), on about
830 long nets such as ``config_frame_lines`` and the bank words, which the five
iterations had not yet moved into the channel.

The sequencer decides most. Counted on the netlist by region, 661 nets cross
from the channel to G3 and 462 from G3 to the east strip with the sequencer in
the channel, and 329 and 187 with it in the east strip, because its
configuration, statistics and selection signals all stay there. Widening G1
to the data-net width took its overflow from 1,226 to 723, and moving lane 0
into the channel took it to 37.

Variant D took 30 congestion iterations in 954 s and ended at 40,472, no
better than after five, so the overflow is not a matter of iterations. In
variant Gn the nets over the SRAMs belong mostly to lanes 3 and 4 and to the
bank ports of G3. G3 carries the data nets of four SRAMs and the bank words
of lane 3, which reads B3 at the north end and B4 at the south end, and
these do not fit beside the lanes' own nets in 77 to 96 um.

Results
=======

The flow keeps variant Dn: lanes 0 and 1 in the middle of the central channel,
the sequencer in the east strip, G1 and G3 at least as wide as their data
nets, and a first placement without blockages. Variant Gn routed about 5%
better but fills the strips to 0.649 before repair against 0.626. No variant
is routable. Widening G3 by 60 um (variant I) halved the overflow, to
17,309, but fills the strips to 0.69 before repair, so G3's width must be
sized for its lanes' bank words as well as the data pins, and the statistics
unit, which holds 42% of the cell area and sets the strips' density, must
shrink.

Placed design
=============

The flow's placement of variant Dn (run 11, commit 78073f7, 8 threads) gives
the following figures with ideal clocks, the 5% derates and the 3% setup
uncertainty.

=================================  ==============  ==============
Figure                             ``clk``         ``pix_clk``
=================================  ==============  ==============
Setup WNS at ss_100C_1v60          -0.434 ns       +2.439 ns
Setup TNS at ss_100C_1v60          -30.6 ns        0
Hold WNS at ff_n40C_1v95           +0.109 ns       +0.050 ns
=================================  ==============  ==============

The utilization by the plan's rule is 0.630 (west 0.684, G1 0.204, channel
0.479, G3 0.676, east 0.699), and a global route with five congestion
iterations overflows by 42,905 (met1 24,451, met2 14,166, met3 3,121, met4
1,167).

Clock tree
==========

Run 12 built the clock tree on the same placement (commit 4b71d2b, 8
threads, about 6 minutes). The clock-tree report (``make clock-report``)
gives the following figures with propagated clocks and placement estimates.

=========  ==============  ======  =========  =========  ======  ==========
Clock      Corner          Sinks   Min (ns)   Max (ns)   Skew    Result
=========  ==============  ======  =========  =========  ======  ==========
clk        ss_100C_1v60    13,672  3.573      4.027      0.454   fail
clk        ff_n40C_1v95    13,672  1.396      1.597      0.201   pass
pix_clk    ss_100C_1v60    1,510   2.258      2.729      0.470   no limit
pix_clk    ff_n40C_1v95    1,510   0.874      1.063      0.189   no limit
=========  ==============  ======  =========  =========  ======  ==========

Skew is within 0.7 ns at both corners, and insertion misses 3.5 ns at the
slow corner by 0.53 ns. After repair, setup at ss_100C_1v60 is -0.373 ns on
``clk`` (72 endpoints, TNS -16.9 ns) and +4.569 ns on ``pix_clk``, and hold
at ff_n40C_1v95 is +0.052 ns and +0.048 ns.

The scan shift simulation (``make scan-sim``) on the netlist of this
database passed all eight chains: chains 0 to 6 with 1,952 flops each and
chain 7 with 1,510.

Not run
=======

Only variant D had a global route with more than five congestion iterations
(30), and none has been detailed-routed.
