===================================
Parisol-CMP integration notes
===================================

.. sectnum::

Parisol-CMP is a flat sky130hd block of 2,524.02 x 1,599.36 um with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros in two rows, flush with the
north and south core edges. Signals and clocks are routed on met1 to met4,
and met5 carries the block's supply straps, which are its supply pins. The
video inputs enter on the west edge and the message link on the east edge.

Unless a figure names another run, it comes from run 28 (``build/r28``,
flow of commit 610656b), the first routed block, recorded in "First full
sign-off run". The views of that run are recorded in "Hand-off views of run
28". The block is not signed off (section 12).

Hand-off files
==============

``make views`` writes the hand-off set into the results folder's
``views``. The following table lists it.

===============================  =====================================================
File                             Content
===============================  =====================================================
``parisol_cmp.gds``              layout
``parisol_cmp.v``                final netlist
``parisol_cmp_pg.v``             final netlist with ``VDD`` and ``VSS`` pins
``parisol_cmp.lef``              abstract
``parisol_cmp_MODE_CORNER.sdc``  constraints, modes ``func`` and ``shift``
``parisol_cmp_CORNER.spef``      extracted parasitics
``parisol_cmp_CORNER_max.lib``   late timing model, mode ``func``
``parisol_cmp_CORNER_min.lib``   early timing model, mode ``func``
===============================  =====================================================

The corners are ss_100C_1v60 with maximum RC, tt_025C_1v80 with nominal RC
and ff_n40C_1v95 with minimum RC. Each model was written from one corner
alone, because a model written with several corners loaded takes the slow
clock-to-output at the fast corner. The SRAM has a typical view only
(section 11).

Pins
====

Every signal pin is a met3 rectangle of 1.2 x 0.3 um on the die edge,
centred on a met3 track. The west edge has 170 pins at a pitch of 8.16 um
and the east edge 88 pins at 14.96 um. A pitch is one met3 track (0.68 um)
longer where the pin snaps to its track, and the groups are nine pitches
apart. No signal pin is on met4 or met5.

The abstract lists the pins in the order of the interface document, vectors
from the top bit down, then ``VDD`` and ``VSS``. The following table gives
the pins in that order with the pin centre of a vector's first and last
bit, in um from the die's south edge.

==================  ====  =====  =====  =====  ==================
Port                Dir   Width  Edge   Layer  Centre y (um)
==================  ====  =====  =====  =====  ==================
``pix_clk``         in    1      west   met3   841.50
``pix_rst_n``       in    1      west   met3   833.34
``pgm_data``        in    80     west   met3   1,584.74 to 939.42
``pgm_valid``       in    1      west   met3   931.26
``pgm_sof``         in    1      west   met3   923.10
``pgm_sol``         in    1      west   met3   914.94
``bkp_data``        in    80     west   met3   74.46 to 719.10
``bkp_valid``       in    1      west   met3   727.26
``bkp_sof``         in    1      west   met3   735.42
``bkp_sol``         in    1      west   met3   743.58
``clk``             in    1      east   met3   937.38
``rst_n``           in    1      east   met3   922.42
``msg_in_data``     in    32     east   met3   1,581.34 to 1,116.90
``msg_in_valid``    in    1      east   met3   1,101.94
``msg_in_last``     in    1      east   met3   1,086.98
``msg_in_ready``    out   1      east   met3   1,072.02
``msg_out_data``    out   32     east   met3   39.78 to 503.54
``msg_out_valid``   out   1      east   met3   533.46
``msg_out_last``    out   1      east   met3   518.50
``msg_out_ready``   in    1      east   met3   548.42
``scan_en``         in    1      east   met3   907.46
``test_mode``       in    1      east   met3   892.50
``scan_in``         in    8      both   met3   [7] 825.18 west,
                                               [0] to [6] 877.54 to 787.78 east
``scan_out``        out   8      both   met3   [7] 817.02 west,
                                               [0] to [6] 772.82 to 683.06 east
==================  ====  =====  =====  =====  ==================

Along the west edge, north to south, the order is ``pgm_data[79:0]``,
``pgm_valid``, ``pgm_sof``, ``pgm_sol``, then ``pix_clk``, ``pix_rst_n``,
``scan_in[7]``, ``scan_out[7]``, then ``bkp_sol``, ``bkp_sof``,
``bkp_valid``, ``bkp_data[0:79]``. Along the east edge it is
``msg_in_data[31:0]``, ``msg_in_valid``, ``msg_in_last``, ``msg_in_ready``,
then ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:6]``,
``scan_out[0:6]``, then ``msg_out_ready``, ``msg_out_valid``,
``msg_out_last``, ``msg_out_data[0:31]``.

Clocks and resets
=================

The two clocks are asynchronous to each other. The following table gives
them with their insertion delay from the pin to the registers (the
project's clock report, run 28, with the views' SPEF).

===========  ==========  ========  ===================  ===================
Clock        Frequency   Period    ss_100C_1v60 (ns)    ff_n40C_1v95 (ns)
===========  ==========  ========  ===================  ===================
``clk``      82.5 MHz    12.12 ns  3.273 to 3.896       1.156 to 1.368
``pix_clk``  74.25 MHz   13.47 ns  1.988 to 2.407       0.745 to 0.881
===========  ==========  ========  ===================  ===================

``clk`` has 14,218 sinks and ``pix_clk`` 1,510. Each clock pin drives a
``buf_16`` at the core edge beside it.

``rst_n`` resets the core domain and ``pix_rst_n`` the pixel domain. Both
are active low, asserted asynchronously and released through a two-stage
synchroniser of their own domain. Each must be held low for at least 16
``pix_clk`` cycles (216 ns). ``msg_in_ready`` rises within three ``clk``
cycles of the release of ``rst_n``, and the video ports accept a beat from
the third ``pix_clk`` rising edge after both resets are high.

Modes and scan
==============

The following table gives the modes, each with its own SDC.

=========  ===========  =============  =============================  ======================
Mode       ``scan_en``  ``test_mode``  Resets                         Clocks
=========  ===========  =============  =============================  ======================
``func``   0            0              free                           12.12 and 13.47 ns
``shift``  1            1              held high                      both 50 ns (20 MHz)
=========  ===========  =============  =============================  ======================

``test_mode`` bypasses the reset synchronisers and keeps the SRAMs
deselected. Every flip-flop is on one of eight chains. The following table
gives the chains.

=======  ===========  ====================  ======  ==================
Chain    Clock        Flops                 Pins    Shift at 20 MHz
=======  ===========  ====================  ======  ==================
0 to 6   ``clk``      2,030 each            east    101.5 us a load
7        ``pix_clk``  1,510                 west    75.5 us a load
=======  ===========  ====================  ======  ==================

All eight chains shifted correctly in simulation of run 28's final
netlist. ``scan_en`` and ``test_mode`` change only between shift and
capture. The flow bounds both to 30 ns from the pin, so the tester must
leave a whole 50 ns cycle around each change.

Port budgets
============

The block was closed to the budgets of the following table (the sign-off
limits and the functional and shift SDCs). Budgets are external delays in
ns, each against the clock arrival at the register nearest the clock's mean
insertion delay, which each SDC names as the reference pin.

=======================================  ===========  ============  ===========
Ports                                    Clock        Input max     Output max
=======================================  ===========  ============  ===========
``pgm_*``, ``bkp_*``                     ``pix_clk``  6.0
``msg_in_data``, ``msg_in_valid``,       ``clk``      5.5
``msg_in_last``, ``msg_out_ready``
``msg_in_ready``, ``msg_out_*``          ``clk``                    6.5
``rst_n``, ``scan_en``, ``test_mode``,   ``clk``      4.848         4.848
``scan_in[0:6]``, ``scan_out[0:6]``
``pix_rst_n``, ``scan_in[7]``,           ``pix_clk``  5.388         5.388
``scan_out[7]``
every port, mode ``shift``               both         20.0          20.0
=======================================  ===========  ============  ===========

Every minimum external delay is 0. The setup uncertainty is 0.3636 ns on
``clk`` and 0.4041 ns on ``pix_clk`` (3% of the period, 1.5 ns in mode
``shift``) and the hold uncertainty 0.05 ns. Sign-off drove every input
from a ``sky130_fd_sc_hd__buf_4`` and loaded every port with 20 fF. The
hand-off SDCs leave the driving cell out, so that the model does not count
it into its arcs, and with an ideal driver ``msg_in_data[5]`` misses hold by
0.21, 0.15 and 0.12 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (the
views' reports). The top must therefore drive the message link's inputs
through at least a ``buf_4`` or hold them that much longer.

The resets are bounded to 12.12 ns from the pin into their synchronisers
and bridges, without clock latency, and their removal is not timed. The
crossings inside the block are bounded by ``set_max_delay`` with hold cut
and need nothing from the top.

Timing model
============

Each corner has a late model (``parisol_cmp_CORNER_max.lib``) and an early
one (``parisol_cmp_CORNER_min.lib``) of the cell ``parisol_cmp`` in mode
``func``. Both hold the setup and hold constraints of every input against
each clock it reaches, as tables over the slew at the data pin (0 to
1.6 ns) and at the clock pin (0 to 0.8 ns), and the delay and slew from
each clock to its outputs, as tables over the clock pin's slew and the
output's load. The late model holds the latest arrival at each output and
the early one the earliest. Every value is the flat block's with its own
derates (5% on cells and nets, 10% on the SRAMs), so the top must not
derate the block again. The output pins carry no capacitance of their own,
and their tables are read at the top's load on the pin.

The top reads the models as follows and times the block with propagated
clocks. The clock insertion arcs are nominal and serve planning only.

.. code-block:: tcl

   read_liberty -max parisol_cmp_ss_100C_1v60_max.lib
   read_liberty -min parisol_cmp_ss_100C_1v60_min.lib
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */parisol_cmp]
   set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */parisol_cmp]

Resets
------

The block bounds its resets by ``set_max_delay`` without clock latency
(section 5), which Liberty cannot express. Their setup constraints hold
the block's share of the bound instead, the delay from the pin to the
synchronisers and bridges with their check. The top must bound each reset
in the same way from its own source through the block's pin and cut its
hold, as in this example for ``rst_n``.

.. code-block:: tcl

   set_max_delay 12.12 -ignore_clock_latency -from $reset_source -through [get_pins $block/rst_n]
   set_false_path -hold -through [get_pins $block/rst_n]

The top then reads the path to the pin against 12.12 ns less the block's
share. Without the bound, the reset arcs are ordinary setup checks at the
top, which count the clock's insertion delay and do not describe the
reset. The following table gives the block's shares in ns (views of run
28).

=============  ===========  ============  ============  ============
Reset          Clock        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ===========  ============  ============  ============
``rst_n``      ``clk``      1.624         0.917         0.575
``rst_n``      ``pix_clk``  1.582         0.895         0.570
``pix_rst_n``  ``clk``      2.405         1.345         0.847
``pix_rst_n``  ``pix_clk``  2.362         1.323         0.842
=============  ===========  ============  ============  ============

The shares are taken with ideal edges at both pins and grow with their
slews, as the tables give.

Margins
-------

With the boundary of the hand-off SDC (ideal inputs, 20 fF on every
output), the models agree with the flat block within 2.2 ps at every
corner. At the other input slews and the lighter output loads that were
tried, they agree within 8.3 ps ("Hand-off views of run 28", section 3.5).
Two effects remain, and the top must cover them with margin of its own.
The following table gives the models' largest error in ps, a positive
figure being a model that is optimistic (views of run 28).

==========================================  ============  ============  ============
Boundary and arcs                           ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==========================================  ============  ============  ============
``msg_in_ready`` at 40 fF, setup            +14.0         +9.3          +6.6
``msg_in_ready`` at 80 fF, setup            +43.3         +25.9         +21.0
``buf_4`` on the data inputs, hold          +99.5         +66.3         +43.4
``buf_16`` on the data inputs, hold         +85.7         +55.6         +35.2
``buf_4`` on the data inputs, setup         -113.9        -72.8         -48.0
==========================================  ============  ============  ============

The load figures concern the setup of ``msg_in_data[0]``, ``[8:11]`` and
``[27]``, ``msg_in_last`` and ``msg_in_valid``, and the driver figures the
hold of ``msg_in_data`` and ``scan_in[0:6]``. The top must therefore load
``msg_in_ready`` with no more than 40 fF or keep the table's setup margin
on those inputs, and keep 100 ps more hold margin on ``msg_in_data`` and
``scan_in[0:6]`` than the models give (70 ps at tt_025C_1v80, 45 ps at
ff_n40C_1v95).

Both come from the flat block's wiring, which a Liberty model cannot
carry. ``msg_in_ready``'s driver also feeds the receive logic, whose slew
grows with the pin's load, and the model holds the receive logic at
20 fF. The top's driver sees each input pin's capacitance as one load,
where the block's long input nets shield part of it by their resistance
(``msg_in_data[5]`` has 216 fF), so the top reads those inputs late.

Reserved tracks
===============

Every fourth met4 track is reserved for the chip. The reserved tracks run
north to south at x = 0.46 + 3.68 k um from the die's west edge, k = 0 to
685. The abstract leaves a corridor of 0.9 um open on each, the 0.3 um
track with 0.3 um of spacing on either side.

Over the SRAM rows the macros' own met4 supply stripes cross every track,
so a reserved track that crosses an SRAM column is open only in the die
margins and the central channel (y 0 to 10.88, 693.98 to 905.38 and
1,588.48 to 1,599.36 um). The following table gives where the tracks are
open over the whole die height.

=====================  ======  ==========================
x (um)                 Tracks  Between
=====================  ======  ==========================
0.46 to 166.06         46      west edge and P0, P1
589.26 to 681.26       26      P0, P1 and B1, B0
1,100.78 to 1,115.50   5       B1, B0 and B2, B5
1,535.02 to 1,682.22   41      B2, B5 and B3, B4
2,101.74 to 2,521.26   115     B3, B4 and east edge
=====================  ======  ==========================

The other 453 tracks cross the SRAM columns at x 169.16 to 585.70, 683.44
to 1,099.98, 1,116.30 to 1,532.84 and 1,684.86 to 2,101.40 um. The block's
met4 straps lie midway between reserved tracks. In run 28, 24 routed shapes
of the block lie inside open corridors, at the top row's macro edges (y
905.25 to 912.37 um) and beside B4, and the abstract keeps each as an
obstruction.

Power grid
==========

The block's supply pins are its met5 straps, which run east to west from x
10.12 to 2,513.90 um. The chip's grid must meet them on met5, in line and
at their width, across the 10.12 um margin at either end. The following
table gives the straps by their centres, in um from the die's south edge.

=====  ======  ======  =====================================  =======
Net    Width   Pitch   Centres                                Straps
=====  ======  ======  =====================================  =======
VSS    1.60    40.80   24.48 + 40.8 k, k = 0 to 38            39
VDD    1.60    40.80   44.88 + 40.8 k, k = 0 to 37            38
VSS    1.74    pairs   13.11, 691.75, 907.61, 1,586.25        4
VDD    1.74    pairs   16.51, 688.35, 911.01, 1,582.85        4
=====  ======  ======  =====================================  =======

The 1.74 um pairs lie over the SRAMs' supply stripes. Below met5 the block
has met4 straps of 1.60 um at a pitch of 29.44 um and met1 rails on every
row.

The static IR drop of run 28 is 0.341 mV (0.019%) on VDD and 0.413 mV
(0.023%) on VSS, against 3%. It takes every met5 pin shape (42 of VDD, 43
of VSS) as an ideal source at the supply voltage and each SRAM at 6 mW, so
it is the block's own drop below met5. The chip's grid above it comes on
top, and the chip has not yet given the block its share of the 3%.

Power
=====

The following table gives the power of the sustained workload at
tt_025C_1v80, from the activity of the final netlist's workload run (mode
``func``, 28.5 ms) in run 28's sign-off.

==============  =========
Part            Power
==============  =========
SRAMs           66.4 mW
clock network   27.4 mW
registers       7.5 mW
logic           2.9 mW
leakage         0.14 mW
total           104.2 mW
==============  =========

Glitch power is not included, because the activity comes from a run
without cell delays.

Antenna
=======

Each input pin of the abstract carries the gate area of the standard-cell
inputs on its net (ANTENNAGATEAREA, 0.126 to 2.970 um2) and each output the
diffusion area of its driver (ANTENNADIFFAREA, 0.429 to 3.564 um2), from the
cell LEF. The SRAM LEF carries no antenna areas, and the abstract gives no
partial metal areas, so the block's own wire behind a pin is not counted at
the top. Inside the block, run 28 has 833 nets over their antenna ratio
(section 12).

Estimates
=========

The SRAM has a Liberty view at tt_025C_1v80 only, which also stands in at
ss_100C_1v60 and ff_n40C_1v95 with a derate of 10% on its own delays. Every
figure that passes through an SRAM is therefore an estimate at the slow and
fast corners, which covers the slack of paths to and from the macros, the
SRAM clock pins' arrivals and the models' arcs that reach them. The 66.4
mW of the SRAMs is the specification's 6 mW for each macro with their
Liberty, and the IR drop rests on the same figure.

Open items
==========

The block is not signed off. The following table gives the items of the
sign-off pending list that bear on integration (run 28).

=============================  ===============================================================
Item                           State
=============================  ===============================================================
routing                        detailed route bounded at two passes, 30,766 violations,
                               1,693 shorts
setup                          -0.575 ns on 53 endpoints at ss_100C_1v60 (TNS -11.9 ns),
                               lane 0 to the aligner. Hold passes at both corners.
DRC and LVS                    15,333 DRC markers in 15 rules, 1,693 shorts, all from the
                               unfinished route
antenna                        833 nets over their ratio, worst 2,545 against 400
reserved tracks                269 routed shapes on reserved met4 tracks, 24 of them in
                               corridors the abstract would otherwise leave open
clock insertion                ``clk`` 0.396 ns over 3.5 ns at ss_100C_1v60
timing model                   within 2.2 ps of the flat block at the SDC's boundary. The load
                               on ``msg_in_ready`` and the drivers of the east-edge inputs
                               need margin (section 6).
=============================  ===============================================================

Every view of run 28 will change when the route is finished, and the pin
positions, reserved tracks and supply straps are those of the floorplan,
which is frozen with the RTL.
