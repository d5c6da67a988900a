=============================
Flow run on the changed RTL
=============================

.. sectnum::

Inputs
======

Run 15 took the RTL with the score stage's digit written as gates (review
case W10) through synthesis, floorplan, global placement, repair, the clock
tree and the global-route stage, with the choices of the channel trials
(run 14): lanes in bands, the channel's lanes in their netlist's spectral
order and top-level cells assigned by votes shared per net. Every stage ran
on 8 threads. The working copy padded ``and2_0`` like the tie cell, which
the committed flow replaces by a swap to ``and2_1`` (see "Sign-off on the
unrouted block").

Figures
=======

The following table gives the figures of each stage.

=======================================  ==========================================
Figure                                   Value
=======================================  ==========================================
Logic cells, synthesized area            47,873, 630,539 um2
Core, die                                2,451.34 x 1,523.20 um, 2,471.58 x 1,544.96 um
Placed utilization by the plan's rule    0.623, 0.667 after the tree
clk setup at ss_100C_1v60, placed        -0.691 ns, TNS -201.3 ns, 658 endpoints
clk setup after the tree and repair      -0.726 ns, TNS -82.3 ns, 280 endpoints
pix_clk setup after the tree             +4.587 ns
Hold at ff_n40C_1v95 after the tree      +0.051 ns (clk), +0.038 ns (pix_clk)
clk insertion, skew (ss_100C_1v60)       3.588 to 4.050 ns, 0.462 ns
clk insertion, skew (ff_n40C_1v95)       1.392 to 1.587 ns, 0.195 ns
Scan shift simulation                    8 of 8 chains pass (1,951 to 1,952 and 1,510 flops)
Floorplan check on global placement      pass, central channel nets 344 against 346
Global-route overflow, 50 iterations     47,771
=======================================  ==========================================

Worst path
==========

Most failing paths of ``clk`` start at the statistics evaluator's one-hot
``token`` register, whose fanout synthesis buffered as a chain of seven
buffers. The path below is from the placed report.

.. code-block:: text

   0.93    0.93 ^ u_statistics/u_evaluator/token[14]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
   0.50    1.43 ^ u_statistics/_18849_/X (sky130_fd_sc_hd__buf_4)
   0.54    1.97 ^ u_statistics/_18850_/X (sky130_fd_sc_hd__clkbuf_4)
   ...
   0.46    4.57 ^ u_statistics/_18855_/X (sky130_fd_sc_hd__buf_6)
   0.59    5.17 ^ u_statistics/_18917_/Y (sky130_fd_sc_hd__mux2i_4)
   ...
   0.43   11.53 v u_statistics/_26614_/X (sky130_fd_sc_hd__a31o_1)
  -0.92   10.84   library setup time
          -0.69   slack (VIOLATED)

Removing every buffer before ``repair_design`` was tried on this placement
and stopped after 35 minutes inside the first repair pass.

Global route
============

The stage stopped on overflow after 50 congestion iterations (about 45
minutes).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            192089        156324           81.38%             6 /  3 / 21589
   met2            254689        242227           95.11%             1 /  8 / 19777
   met3            268753        171460           63.80%            11 /  3 / 3640
   met4            113114         74445           65.81%             1 /  5 / 2765
   Total           828645        644456           77.77%            19 / 19 / 47771
   [ERROR GRT-0116] Global routing finished with congestion.

Summed by area (``scripts/congestion_by_area.py``, over the 20,000 gcells
that the report lists), the overflow lies over the SRAMs (22,306), in G3
(2,289), the central channel (867) and the strips and G1 (about 1,100). The
nets in overflowing gcells belong mostly to lanes 3 and 2, the statistics
unit and the front ends. The stage's overflow after the tree is above that of the
five-iteration trial of the same placement before repair (39,635), since the
tree and repair add cells and nets, so more iterations do not help.

Not run
=======

Detailed routing, antenna repair, GDS, extraction, IR drop, power and the
full sign-off run with ``--record`` did not run, because the stage stopped.
