=========================================
Synthesis settings for the slow corner
=========================================

.. sectnum::

Cause
=====

With the stock ORFS settings for sky130hd (ABC speed script, ripple
full-adder map, and the generic ABC pass inside ``synth``), the first complete
netlist of ``parisol_cmp`` missed 12.12 ns by 5.65 ns at ss_100C_1v60. The
worst path ran through the wide subtractions of the SSIM evaluator, which the
full-adder map had turned into ripple chains.

.. code-block:: text

   Startpoint: u_statistics/u_evaluator/luminance_base[0]$_DFFE_PP_
   Endpoint: u_statistics/u_evaluator/luminance_den[24]$_DFFE_PP_
   u_statistics/u_evaluator/luminance_den[24]$_DFFE_PP_/D   11.19   16.85   -5.65 (VIOLATED)

Fix
===

The full-adder map was left empty, so that adders keep the Kogge-Stone carry
map, and the generic ABC pass was skipped (``SYNTH_ARGS = -noabc``). The ABC
speed script was kept. The area script, which maps for delay as well, gave
more slack at nearly twice the cells and 9% more area, so it is held in
reserve in case placed timing misses.

Results
=======

Each netlist was synthesised by ORFS from the same RTL, with the settings in
the table and the rest of the synthesis configuration unchanged. The file
list included ``pyramid_select_four``. Each netlist was then buffered by
``repair_design`` in OpenROAD without placement and timed with
``constraints/func.sdc`` at ss_100C_1v60 with ideal clocks. The following
table gives the logic cells (buffers, ties and macros aside), the
standard-cell area and the worst setup slack of ``clk``.

========================================  ===========  ==============  ==============
Settings                                  Logic cells  Area (um2)      ``clk`` slack
========================================  ===========  ==============  ==============
stock (speed script, full-adder map)      45,745       687,566         -5.65 ns
area script, no adder map, ``-noabc``     100,389      811,718         +4.22 ns
speed script, no adder map, ``-noabc``    53,982       742,198         +0.84 ns
========================================  ===========  ==============  ==============

With the chosen settings the worst path is the square of the level-0
difference in the statistics unit (``stage3_fold`` to ``stage4_square_diff``,
10.62 ns against 11.46 ns). The largest unit is ``pyramid_statistics`` with
21,576 logic cells and 330,836 um2, against 13,100 cells in the plan.

Not checked
===========

Wire delay, hold, the fast corner and the shift mode were not part of this
comparison. Placement can add more than the margin of 0.84 ns on long
routes, so placed timing decides whether the area script is needed. All figures rest on the typical
SRAM view.
