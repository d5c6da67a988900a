=================
Trial placement
=================

.. sectnum::

Run
===

The netlist of ``make synth`` at P = 3 (RTL of commit 4d152d8, 49,451 logic
cells, 696,289 um2) was taken through ``flow/floorplan.tcl``,
``flow/pdn.tcl``, ``flow/global_place.tcl`` (with scan stitching) and
``flow/place.tcl`` on 8 threads. Global placement took 1,131 s.

Results
=======

The placement report gives the following slack, with ideal clocks, the 5%
derates and the 3% setup uncertainty.

.. code-block:: text

   clock      check  corner             wns_ns       tns_ns    failing
   clk        setup  ss_100C_1v60        0.115        0.000          0
   pix_clk    setup  ss_100C_1v60        0.192        0.000          0
   clk        hold   ff_n40C_1v95        0.135        0.000          0
   pix_clk    hold   ff_n40C_1v95        0.051        0.000          0

The worst ``clk`` path runs inside the statistics unit, from
``u_statistics/stage3_sum`` to ``u_statistics/stage4_square_sum``. The target
before routing is a slack above -0.6 ns at 12.12 ns and -0.67 ns at 13.47 ns,
so both clocks meet it with margin. The tree is not built yet, so skew and the
clock latency are not in these figures.

The floorplan check on the globally placed database passed every item but
one. The following lines are its output for utilization and the channel.

.. code-block:: text

   PASS  starting utilization                 0.4800 (target 0.48 +- 0.005)
   PASS  region west placed                   0.596 (block 0.589, at most 1.25 times)
   PASS  region g1 placed                     0.399 (block 0.589, at most 1.25 times)
   PASS  region channel placed                0.571 (block 0.589, at most 1.25 times)
   PASS  region g3 placed                     0.546 (block 0.589, at most 1.25 times)
   PASS  region east placed                   0.605 (block 0.589, at most 1.25 times)
   OPEN  central channel nets                 611 nets cross (columns 272 314 306 611), 418 fit
   PASS  core chain balance                   1955 to 1956 flops, spread 0.1% (at most 10%)

Placement, taps, repair and scan took the utilization by the plan's rule from
48% to 58.9% (859,726 um2 of cells in 1,450,621 um2 free).

Diagnosis and next step
=======================

The central channel is crossed by 611 nets at its busiest cut, near the east
strip, against the 418 that the check's track count allows at 190 um. These
are nets between the lanes and banks and the east strip (the backup-word and
selection chains, the sequencer's bank commands and the aligner's reads).
The first global route must show where they overflow. Until then the item is
open in the pending list.

The first version of the check counted scan flops whose enable was not
the ``scan_en`` net itself, and failed all 15,197 behind the enable's buffer
tree. The check now follows the buffer tree.

Not run
=======

Clock tree, global and detailed routing, and any sign-off check after
placement were not run.
