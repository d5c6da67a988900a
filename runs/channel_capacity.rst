===========================
Central channel capacity
===========================

.. sectnum::

Cause
=====

Over the SRAMs global routing has no capacity in either direction. The
macros block met1 to met3, and after the turn their met4 supply stripes run
east-west, so vertical met4 is blocked too. Every east-west net therefore
crosses the SRAM columns in the central channel, and every overflowing gcell
over a macro belongs to a net that did not find room there. With the
placement of run 11 most of that overflow came from the lanes, and the
picture of lanes 0 and 1 showed why: global placement had left the two lanes
interleaved in long horizontal bands, and the spreading into regions keeps
the order of the cells, so each lane was stretched over the whole 873 um of
the channel. Lanes 2 and 3 were split in the same way between the north and
south ends of G3.

Counted on the placed netlist by pin positions, 628 nets crossed column 1
(x = 900 um) and 682 nets crossed x = 1,110 um between columns 1 and 2, of
them 439 nets inside a lane. The channel has about 460 horizontal tracks at
the flow's layer adjustments (met1 0.45, met3 0.10).

Fix
===

``flow/regions.tcl`` now lays the named units of a region out in
consecutive bands along the region's length, each as long as its share of
their area, before the spreading. Lane 0 takes the west part of the channel
and lane 1 the east part, and G3 holds lane 4, lane 3 and lane 2 from south
to north (``region_bands`` in the settings). Other cells keep their
positions. The crossing count at x = 1,110 um fell from 682 to 313, and 80
of those remain inside a lane.

Variants
========

Each variant was placed from the netlist of run 12 (47,840 logic cells) and
globally routed without repair at layer adjustments of 0.45, 0.35, 0.10 and
0.10 on met1 to met4. The table gives the overflow per layer after five
congestion iterations, or three where marked, and the region utilization
of the strips before repair. The baseline is run 12's own global placement.

=========  =======================================  ======  ======  =====  =====  ======  ======
Variant    Change                                   met1    met2    met3   met4   Total   Strips
=========  =======================================  ======  ======  =====  =====  ======  ======
baseline   run 12, no bands                         39,074  21,003  7,267  2,650  69,994  0.628
bands      lanes in bands                           24,780  14,471  6,655  2,651  48,557  0.628
A155       bands, aspect 1.55 (1.543 placed)        16,710  15,691  4,148  2,465  39,014  0.645
A150       bands, aspect 1.50 (1.500 placed)        14,621  15,418  3,716  2,126  35,881  0.660
G60        bands, G3 60 um wider                    17,835   6,683  4,131  1,319  29,968  0.695
A150G60    A150 and G60 (3 iterations)              12,282   9,842  3,831  1,545  27,500  0.738
G1L        lanes 0 and 1 in G1, channel empty (3)   18,026  26,856  4,470  2,631  51,983  0.700
G1G3       lane 0 in G1, lane 1 in G3 (3)           20,797  24,093  5,657  2,454  53,001  0.649
E0         G1 45.5 um, channel ends empty (3)       19,911  20,545  5,210  3,234  48,900  0.671
E30        E0 and G3 30 um wider (3)                19,061  15,180  4,808  2,050  41,099  0.707
H50        bands, channel ends at half density      35,704  19,561  8,738  3,815  67,818  0.696
=========  =======================================  ======  ======  =====  =====  ======  ======

At the stock adjustment of 0.2 on met1 and met2, G60 overflowed by 14,310
and A150G60 by 11,842. A G3 100 um wider stopped at the region check (west
strip 0.753 against the 0.75 bound), and aspect 1.56 with G60 stopped in
the fifth iteration with GRT-0229 (an edge usage of 65,535).

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (244, 100) usage=65535 limit=2200

Lanes in the narrow regions (G1L, G1G3) moved the overflow to met2, because
a lane stretched along G1 needs more vertical tracks than G1's 77 um hold.
A narrower G1 (E0, E30) did the same for the bank ports' data nets.

Spectral order and assignment
=============================

A lane's cells kept the order that global placement gave them, and that
order cut 268 of lane 0's own nets at its middle. The Fiedler vector of the
lane's own netlist (clique model, each net weighted 1 / (pins - 1)) orders
the same cells so that 106 nets cross, and the nets' half-perimeter inside a
437 x 137 um band falls from 114,000 um to 77,000 um. In the channel this
order took the crossings at column 1 from 517 to 374 and the overflow from
48,557 to 43,683. Used for the lanes of G3 as well it gave 51,894, so G3
keeps the placed order.

Counted at x = 1,110 um, 64 of the nets across the channel were the two
program bank words, because the program word's multiplexer, a top-level
cell, went by pin votes to the five lanes it feeds. Votes are now shared per
net, which puts it beside the program bank ports in G1. With that placement
the quick global route stopped in its first extra iteration, at 4 and at 8
placement threads and at 1 and 8 routing threads:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (95, 87) usage=65535 limit=3000

The gcell lies in G1 beside B0 and holds three ordinary cells and three taps.
The placement of the committed flow (variant SW below), which differs only
in ``and2_1`` cells, routed without the error, so the error rests on a
router fault that any placement may meet.

The following table gives the figures of the new netlist (run 15's
synthesis), five iterations each.

==========  =============================================  =======  ======
Variant     Change                                         Total    Strips
==========  =============================================  =======  ======
S           bands, spectral order in the channel           39,635   0.626
S157G60     S, aspect 1.57 (176 um channel), G3 60 wider   25,711   0.708
SW          S, ``and2_1`` for ``and2_0``, votes by net     36,023   0.626
SWM         SW, 81.6 um die margin north and south          26,742   0.626
==========  =============================================  =======  ======

SW is the committed flow. The margin of SWM, outside the core, gave the
routes a path round the macro rows and took a quarter off the overflow, but
the die then measures 2,471.58 x 1,686.40 um (1.47:1), so it is not an
outline of the plan either.

Channel usage
=============

The guides of variant G60 were counted per gcell of 6.9 um. Every gcell row
of the channel carries 27 or more horizontal guides on met1 and met3 over the
channel's whole length, both ends included, against a capacity of about 20
at these adjustments. The nets that cross a column outside the channel are
mostly nets with one end in the channel. At x = 900 um, 105 of the 145 such
nets had pins in the channel and 15 had all pins north or all south of it.
The largest groups over the macros were ``backup_chain``, ``backup_bank_word``,
``program_bank_word``, ``selection_chain`` and ``backup_write_pixel``.

The channel's through traffic alone, about 240 nets at the busiest cut,
takes about half of its tracks. The rest goes to the cells placed in it:
lanes 0 and 1 in the middle (46,000 um2) and front-end and statistics cells
at the ends (about 41,000 um2 each), whose local wiring fills the remaining
tracks. A lane banded in the channel still has about 276 of its own nets
across its middle.

Results
=======

The flow keeps the bands, the spectral order in the channel and the votes
by net. The bands took the overflow from 69,994 to 48,557 at the same strip
utilization, and the spectral order to 43,683. G60 and S157G60 routed best,
29,968 and 25,711, but their strips are planned above the floorplan check's
bound of 1.2 times 0.48 (0.578 and 0.612, 0.590 and 0.622), so the flow does
not take them. Emptying the channel's ends (E0, H50) filled the strips and
made the overflow worse.

No variant is routable. By the outline rule more logic area gives a taller
core and channel, but the strips beside the columns grow more slowly than
the logic, so the strips and the channel fill together. The channel needs
either fewer cells of its own or about a third more height, and the strips
have no room for the cells it holds. An aspect ratio of 1.50 gave 35% more
height and cut the overflow by a quarter, which is not enough on its own and
lies outside "about 1.6". The macro rows of the plan therefore leave too
little routing for this netlist, which is a change to the plan (review case
W4).

Not checked
===========

The variants were judged at global routing with at most five congestion
iterations and no repair. The flow's own stage runs up to 50 iterations and
stops on overflow. Timing was not measured on the variants.
