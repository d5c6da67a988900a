================================
Repair stage on the routed block
================================

.. sectnum::

Stage
=====

``flow/eco.tcl`` (``make eco``) repairs the routed block on extracted
parasitics and routes the changed nets again. Each round extracts the
block at both corners, runs ``repair_design`` with the 10% slew and
capacitance margins and ``repair_timing`` for setup and hold (no pin swaps
and no buffer removal, since those change a net's pins without a new or
resized cell to show it), legalises with every unchanged cell held FIRM,
removes the wires of every net on a new or resized cell, and ends with the
incremental global route and the detailed router. ``ECO_ROUNDS`` sets the
rounds (2) and the route stage's ``ROUTE_THREADS`` and
``ROUTE_END_ITERATION`` apply. Instances named like a net get a suffix
first, because the SPEF reader otherwise takes that net's nodes for the
instance's pins (STA-1652 on the clock leaf nets).

Extraction in the same run rewrote the wires: run 28's routed database has
1,971,073 wire points, and after ``extract_parasitics`` it had 871,752.
The detailed router then stopped on the rewritten wires (DRT-1010,
unsupported non-orthogonal wire, on 33 nets that the repair had not
touched, clock leaves among them). The stage therefore writes the block to
``eco_extract.odb`` and extracts it in a run of its own
(``flow/extract.tcl``), and reads the two SPEF files back.

Trial on run 28's routed database
=================================

The stage ran once, one round, on 4 threads, on a copy of run 28's
``5_route.odb``, whose route was unfinished (7,502 violations in run 30's
longer route), with the router bounded by ``ROUTE_END_ITERATION=1``.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
clk setup at ss_100C_1v60 (ns)          -0.558 (52)   -6.188 (34)
clk hold at ff_n40C_1v95 (ns)           +0.040        -0.021 (3)
cells new or resized                    -             1,524
nets routed again                       -             4,228
router violations                       -             20,102
======================================  ============  ============

The router met no DRT-1010 with the extraction apart. Its two passes left
20,102 violations on a route that was never finished, so many changed
nets stayed open or detoured, and the extracted setup after the round is
worse than before. The trial shows only that the stage runs from end to
end; it gives no figure for a converged route. ``make final`` still takes
the route stage's database until the stage has run on one.
