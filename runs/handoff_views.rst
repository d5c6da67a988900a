==================================
Hand-off views of run 28
==================================

.. sectnum::

The hand-off views were written from run 28's routed block
(``build/r28/6_final.odb``, the flow of commit 610656b, recorded in "First
full sign-off run") by ``make views``, one OpenROAD run per corner and
mode on one thread. Each results folder held links to run 28's final
database, netlists and GDS, and nothing was written into run 28's own
folder. The first set (``build/v28``, commit afc4970) gave the abstract and
the first timing model. The second (``build/v28m``, commit ea7a482) is
a complete run of the views with the timing models of section 3. Its
abstract and SDCs are the first set's byte for byte, and its SPEFs differ
only in their date.

.. code-block:: text

   make THREADS=1 RESULTS_DIR=$PWD/build/v28 -o build/v28/6_final.odb -o build/v28/6_final.gds \
        -o build/platform/config.mk views check-abstract check-abstract-bad compare-timing

   R=$PWD/build/v28m
   KEEP="-o $R/6_final.odb -o $R/6_final.gds -o $PWD/build/platform/config.mk"
   make THREADS=1 RESULTS_DIR=$R $KEEP -j2 views
   make THREADS=1 RESULTS_DIR=$R $KEEP compare-timing compare-timing-bad
   make THREADS=1 RESULTS_DIR=$R $KEEP compare-timing COMPARE_LOAD=0.005
   make THREADS=1 RESULTS_DIR=$R $KEEP compare-timing COMPARE_DATA_SLEW=0.3 COMPARE_CLOCK_SLEW=0.15
   make THREADS=1 RESULTS_DIR=$R $KEEP compare-timing COMPARE_DRIVER=sky130_fd_sc_hd__buf_4/X

The last three lines stand for the nine boundaries of section 3.5. Make
matches ``-o`` against the targets' full paths, so the second set names
them so. A dry run with the relative paths of the first set went for
synthesis.

Views
=====

The second set first ran whole at commit b18a5b5, in 12 minutes 38
seconds with two runs at a time. Its three model runs were repeated at
commit ea7a482, when the tables gained their slew axes, in 20 minutes 21
seconds (about ten minutes each), and the three comparisons then took
2 minutes 55 seconds. Each functional run extracts its corner's SPEF
(60,154 nets), and the slow one also writes the abstract. Each model run
reads its corner's SPEF and writes the corner's two timing models. The
following table lists what the target writes into ``build/v28m/views``.

================================  ==========================================
File                              Content
================================  ==========================================
``parisol_cmp.gds``               run 28's GDS
``parisol_cmp.v``                 final netlist without supply pins
``parisol_cmp_pg.v``              final netlist with supply pins
``parisol_cmp_func_CORNER.sdc``   functional constraints, three corners
``parisol_cmp_shift_CORNER.sdc``  scan-shift constraints, three corners
``parisol_cmp_CORNER.spef``       ss_100C_1v60 max RC, tt_025C_1v80
                                  nominal, ff_n40C_1v95 min RC
``parisol_cmp_CORNER_max.lib``    late timing model, one corner each
``parisol_cmp_CORNER_min.lib``    early timing model, one corner each
``parisol_cmp.lef``               LEF abstract
================================  ==========================================

Abstract
========

Cause
-----

The abstract that the earlier ``flow/views.tcl`` wrote for run 28 broke
three of the hand-off rules. ``write_abstract_lef`` lists the pins by name,
so the file began with ``bkp_data[0]`` where the interface document begins
with ``pix_clk``. It covers every layer that carries a shape with a
die-sized obstruction, and the met5 one sat over the supply pins that the
chip's grid must join. Its pins carry no antenna areas, so the chip's
antenna check sees no gate behind an input.

The met4 obstruction already left a corridor 0.9 um wide on each reserved
track (the 0.3 um track with 0.3 um spacing on either side). Of the 686
tracks, 233 were open over the whole die height, and the 453 that cross an
SRAM column were closed over the two macro rows (y 10.88 to 693.98 and
905.38 to 1,588.48 um) and open in the central channel and the die margins.
Over a macro the SRAM's own met4 supply stripes cross every vertical track,
so a chip wire there would short to the macro. These stretches stay closed,
and no abstract can leave a reserved track open over the whole die height
while the SRAM rows run from core edge to core edge.

Fix
---

``flow/views.tcl`` now writes the pins in the port order of the RTL top
module (vectors from the top bit down, supplies last), drops every
obstruction above met4, and gives each input the gate area and each output
the diffusion area of the cell pins on its net, from the cell LEF
(ANTENNAGATEAREA 0.126 to 2.970 um2, ANTENNADIFFAREA 0.429 to 3.564 um2).
It also keeps every routed shape of the block that lies in an open corridor
as an obstruction of its own, so the abstract does not offer the chip a
track that the block's wiring takes. Run 28 has 24 such shapes, at the
macro edges (y 905.25 to 912.37 um, where met4 wires enter the top SRAM
row) and at ``net112`` beside B4.

``scripts/check_abstract.py`` holds an abstract to the interface document
(ports, directions, order, edges) and to the floorplan datasheet (pin order
along each edge, reserved-track rule, SRAM placement), with the met4 width
and spacing from the technology LEF. It fails on a pin off its edge, out of
order in the file or along the edge, on another layer than met3 or on a
reserved track, a supply pin off met5, any obstruction above met4, a
reserved track obstructed outside the SRAM footprints, or a LEF that does
not parse. The following table gives its verdicts on run 28's abstracts.

==============================  ================  ====================================
Check item                      Earlier abstract  This branch
==============================  ================  ====================================
pins in the interface order     fail              pass
antenna areas on signal pins    fail (258 none)   pass
no obstruction above met4       fail (met5)       pass
reserved met4 tracks open       pass              fail (24 stretches, routed shapes)
other 11 items                  pass              pass
==============================  ================  ====================================

The check on this branch's abstract fails only on the routed shapes, which
are the pending item ``rules/reserved_met4`` seen through the abstract
(the rule check counts 269 shapes on reserved tracks, most of them beside
the SRAMs, where the abstract closes the track anyway). ``make check-abstract-bad`` makes five spoiled copies and
passes only if each fails on an item that the abstract itself passes. The
following table gives what each copy failed on.

====================  ===========================================  ==========================================
Copy                  Change                                       Failing item
====================  ===========================================  ==========================================
``pin_moved``         ``pgm_valid`` moved to the east edge         pins on their planned edges
``pin_order``         first two pins swapped in the file           pins in the interface order
``track_blocked``     met4 obstruction over the track at 74.06 um  reserved met4 tracks open (25 stretches)
``met5_obstruction``  met5 obstruction over the die                no obstruction above met4
``supply_on_met4``    VDD pin shapes on met4                       supply pin VDD
====================  ===========================================  ==========================================

OpenROAD's ``read_lef`` reads the new abstract (260 pins, 1,622
obstruction shapes, antenna model on ``pix_clk``). Run 28's earlier LEF
with its name-ordered pins also read, and the first version of the
rewritten one, which lost ``END UNITS``, was refused by the reader and by
the check alike.

Timing model
============

Method
------

``scripts/compare_timing_model.tcl`` times every arc of a corner's models
(setup and hold of each input against each clock it names, clock-to-output
of each output) in a wrapper with the block's ports, and the same ports of
the flat block with the corner's SPEF. The wrapper reads the models as a
top reads them, the late one by ``read_liberty -max`` and the early one by
``-min``, with the derate of the block's cell at 1.0, so that the SDC's 5%
reaches the block only through its own arcs. Both sides read the
functional SDC as the views do, without the boundary driving cell and with
``scan_en`` and ``test_mode`` held low, and the wrapper keeps the resets'
``set_max_delay`` from the ports, as a top must bound them. The port
budgets count from the clock ports on both sides, and the models are timed
with propagated clocks, so a difference in slack is a difference in the
arc. The tolerance is 20 ps, less than half of the 50 ps hold uncertainty
that the SDC keeps at every port. ``make compare-timing`` runs the three
corners and fails if any arc is beyond it or timed on one side only. Its
options give both sides another output load, a slew at the data or clock
inputs, or a driving cell on the data inputs (section 3.5).

``make compare-timing-bad`` makes two spoiled copies of the slow corner's
models. It passes only if the comparison fails on each, lists the shifted
arc among those beyond the tolerance, and does not fail on that arc with
the real models. The following table gives what each copy failed on
(``build/v28m``).

==================  ==========================================  ===================================  ==========
Copy                Change                                      Arc beyond the tolerance             Difference
==================  ==========================================  ===================================  ==========
``setup_short``     late model, setup of ``msg_in_data[5]``     ``msg_in_data[5]`` clk setup rise    +50.0 ps
                    (rise) 50 ps shorter
``output_early``    early model, ``msg_out_data[27]`` rise      ``msg_out_data[27]`` clk hold rise   -50.0 ps
                    50 ps earlier
==================  ==========================================  ===================================  ==========

Each copy failed on its arc alone.

Causes
------

The first model (``build/v28``) was beyond the tolerance on 992, 984 and
980 of 1,020 arcs at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Four
causes were found.

``write_timing_model`` sets the SDC's derates aside while it builds the
model, so every arc was nominal. No cell derate of the top reaches a setup
or hold constraint, so the block's own 5% on its insertion delay and input
paths was lost.

The clock-to-output arcs were 207 ps late at ss_100C_1v60 before any
derate. The views run timed the block for its reports before it wrote the
model, and OpenSTA reduces a net's parasitics once, with the port loads of
that moment. ``write_timing_model`` then set the SDC's 20 fF port load
aside, but the output nets kept their reduction with it, so each table
started from an arrival into 20 fF and added the load again. The same left
every input pin's capacitance 20 fF high. A model written before anything
else is timed in the run (``reports/timing_model_raw_ss_100C_1v60.lib`` of
``build/v28m``) has ``msg_out_data[27]`` at 3.836 ns (rise, 13 fF on its
axis) where the first had 4.044 ns, and ``bkp_sof`` at 72.9 fF where the
first had 92.9 fF. The first reading of the output error, a lumped load at
the driver, was therefore wrong. In a scratch run on the first set's slow
SPEF, with the port load changed after the first timing, the arrival at
``msg_out_data[27]`` stayed at 4.158 ns for every load from 0.5 to 20 fF.

The model held one clock-to-output value, the late one, which the top also
read for hold.

The resets are bounded by ``set_max_delay`` without clock latency into
their synchronisers and bridges. ``write_timing_model`` formed their setup
constraints as for a register, less the capture insertion delay, so a top
that bounds the resets the same way read them up to 3.4 ns optimistic.

Fix
---

The models now come from a run of their own for each corner
(``flow/timing_model.tcl``), after the functional run that extracts the
corner's SPEF. It reads the functional SDC as the comparison does and
writes ``write_timing_model``'s model before anything else is timed, from
which it keeps the arcs, their clocks, the load axes and the input pin
capacitances. It then reads the SPEF again and replaces every table with
the flat block's derated timing, as follows:

* each input constraint by the worst margin of the flat block's paths from
  the port to the clock's registers, formed as ``write_timing_model``
  forms it (data delay less capture insertion plus setup time, and the
  reverse for hold)
* each reset constraint by the data delay plus the check of its worst
  bounded path, without insertion delay
* each clock-to-output table by the late or the early arrival at the port,
  and each transition table by the slew there, with the output loaded by
  every value of the table's axis in turn
* every constraint over six slews at the data pin (0 to 1.6 ns) and five at
  the clock pin (0 to 0.8 ns), and every output table over the five clock
  slews, from the change of the arc's slack in the flat block

The output nets are read again from a copy of the SPEF after each change of
load, since OpenSTA keeps the first reduction. The output pins carry no
capacitance, because the block's wire and pins are in the tables, so any
reader indexes them by the top's own load. The late model (``_max``) and
the early one (``_min``) differ only in the clock-to-output tables. Each
run takes about ten minutes and lists every replaced value against the raw
one in ``reports/timing_model_corrections_CORNER.txt``. The clock insertion
arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) are
``write_timing_model``'s nominal ones.

The following table gives the corrections at ss_100C_1v60 with ideal edges,
as the new value less the raw one in ps, and the outputs at the point of
their axis nearest 20 fF (``build/v28m``).

======================  ==================  ==================
Tables                  Late model          Early model
======================  ==================  ==================
input setup (418)       +90 to +397         same
input hold (418)        +90 to +242         same
reset setup (4)         +1,895 to +3,409    same
clock-to-output (86)    +222 to +727        -216 to +274
output slew (86)        +40 to +664         same
======================  ==================  ==================

The clock-to-output corrections include the change of axis, from the
whole net at the driver to the top's load alone. A slow clock edge costs
the block much. At ss_100C_1v60, 0.1 ns of slew at ``clk`` adds 47 ps to
the hold constraint of ``msg_in_data[5]`` and 42 (early) to 47 ps (late) to
the clock-to-output of ``msg_out_data[27]``, and 0.8 ns adds 277 ps and 251
to 277 ps.

Results
-------

Every corner now passes. The following table gives the worst difference
per class of arc before and after, as the model's slack less the flat
block's in ps, so that a positive figure is a model that is optimistic at
the top (``build/v28`` before, ``build/v28m`` after).

=====================  =========  ======  =========  ======  =========  ======
Arcs                   ss before  after   tt before  after   ff before  after
=====================  =========  ======  =========  ======  =========  ======
input setup (422)      +386.3     0.0     +193.0     0.0     +121.2     0.0
input hold (422)       +241.6     0.0     +131.1     0.0     +86.3      0.0
output setup (86)      -217.4     +2.2    -135.9     +0.4    -100.8     +0.3
output hold (86)       +196.7     -2.0    +123.0     -0.3    +91.2      -0.3
reset setup (4)        +3,408.9   0.0     +1,891.0   0.0     +1,212.5   0.0
beyond 20 ps           992        0       984        0       980        0
=====================  =========  ======  =========  ======  =========  ======

The input counts hold ``scan_en`` and ``test_mode``, which are tied and
agree on both sides. The outputs' 2 ps is the linear reading between the
points of a table's load axis. From the slow corner's report:

.. code-block:: text

   1020 arcs compared, tolerance 20 ps

   class            arcs   optimistic  pessimistic   beyond
   input hold        422          0.0         -0.0        0
   input setup       422          0.0         -0.0        0
   output hold        86          0.3         -2.0        0
   output setup       86          2.2         -0.4        0
   reset setup         4          0.0         -0.0        0

   output hold, model pessimistic       msg_in_ready     clk      fall    3.933    3.931     -2.0
   output setup, model optimistic       msg_in_ready     clk      fall    0.854    0.856      2.2
   0 arcs beyond the tolerance, 0 timed on one side only

Other boundaries
----------------

The following table gives the worst differences with other output loads,
input slews and drivers on both sides (``build/v28m``, the options of
``make compare-timing``). Each entry is the worst optimistic and the worst
pessimistic difference over all arcs in ps, with the number of arcs beyond
20 ps. The SDC's own boundary is 20 fF on every output and ideal inputs.

==============================  ====================  ====================  ====================
Boundary                        ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
==============================  ====================  ====================  ====================
SDC (ideal inputs, 20 fF)       +2.2 / -2.0 (0)       +0.4 / -0.3 (0)       +0.3 / -0.3 (0)
outputs at 5 fF                 +0.5 / -8.3 (0)       +0.6 / -7.3 (0)       +0.4 / -5.7 (0)
outputs at 40 fF                +14.0 / -1.3 (0)      +9.3 / -1.6 (0)       +6.6 / -0.5 (0)
outputs at 80 fF                +43.3 / -1.9 (7)      +25.9 / -1.7 (6)      +21.0 / -2.0 (1)
data slew 0.4 ns                +2.2 / -2.0 (0)       +0.4 / -0.3 (0)       +0.3 / -0.3 (0)
clock slew 0.2 ns               +2.2 / -2.0 (0)       +0.4 / -0.3 (0)       +0.3 / -0.3 (0)
data 0.3 ns, clock 0.15 ns      +2.2 / -2.0 (0)       +4.9 / -7.2 (0)       +4.5 / -4.4 (0)
``buf_4`` on data inputs        +99.5 / -113.9 (109)  +66.3 / -72.8 (61)    +43.4 / -48.0 (39)
``buf_16`` on data inputs       +85.7 / -105.1 (97)   +55.6 / -52.6 (72)    +35.2 / -34.8 (35)
==============================  ====================  ====================  ====================

The output arcs stay within 2 ps at every load. Slews at the tables'
points agree as closely as ideal edges, and slews between the points
within 7.2 ps, the tables' linear reading. Two effects remain.

``msg_in_ready``'s driver also feeds the receive logic, and a heavier load
on the pin slows that logic through its slew. The flat block's setup of
``msg_in_data[0]``, ``[8:11]``, ``[27]``, ``msg_in_last`` and
``msg_in_valid`` then falls, which the models, built at 20 fF, do not
show. At ss_100C_1v60 the loss is 14 ps at 40 fF and 43 ps at 80 fF. A
scratch run on the first set's slow SPEF with ``msg_in_ready`` alone at
40 fF gave the same 14 ps on ``msg_in_data[0]``. At 5 fF the models are
8 ps pessimistic.

A top's driver sees the model's input pin capacitance as one load at the
pin, where the flat block's driver sees the input net's resistance shield
part of it. The east-edge inputs have long nets (``msg_in_data[5]``
216 fF), so with a real driver the top reads them late. With ``buf_4`` on
every data input the hold of ``msg_in_data`` and ``scan_in[0:6]`` reads up
to 99.5, 66.3 and 43.4 ps optimistic at the three corners, and with
``buf_16`` up to 85.7, 55.6 and 35.2 ps, so a stronger driver helps
little. Setup reads up to 113.9 ps pessimistic, on the same inputs and
on the resets. A Liberty model carries an input net as one capacitance,
so this was left as a margin for the top.

Not done
========

* The clock insertion arcs were not compared and keep
  ``write_timing_model``'s nominal values. The top times the block with
  propagated clocks, where they are not used.
* The output slews were written from the flat block but not compared,
  since the wrapper has no cell after the block.
* The comparison drives every data input alike. Mixed drivers and slews at
  one time were not tried beyond the single case of section 3.5.
* No model was written for mode ``shift``. The shift SDCs were written at
  every corner.
* The abstract was read by OpenROAD only, not by KLayout or another router.
