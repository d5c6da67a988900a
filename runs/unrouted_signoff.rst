================================
Sign-off on the unrouted block
================================

.. sectnum::

Run
===

Global routing still overflows, so no routed database exists. To judge
everything else, ``make signoff-unrouted`` finishes the clock-tree database
with fill and no signal wires (``6_unrouted.odb`` and its GDS) and runs the
full sign-off configuration on it with ``-D final=6_unrouted``. The run used
the placement of run 11 (commit 78073f7) and the clock stage of the working
copy before commit 4b71d2b, on 6 jobs, and took about 75 minutes. The
crossing entries were added afterwards and ``--only crossings`` was run again
on the same database.

Results
=======

The following table gives the verdict of each check.

===========  =======  =========================================================
Check        Verdict  Detail
===========  =======  =========================================================
lock         pass     2 of 2
design       pass     14 of 14
bench        pass     11 of 11, 203 s of runs against the 40 s aim
coverage     pass     3 of 3
mutants      pass     in the CI run of commit 7e01c8d, 28 of 30 and 19 of 20
size         pass     2 of 2
structure    pass     6 of 6
equiv        pass     6 of 6, final netlist against the synthesized one
crossings    pass     5 of 5 after the entries were added (rerun alone)
placement    pass     4 of 4
macros       pass     7 of 7
grid         pass     7 of 7
rtl          fail     27 of 15,265 registers differ, all in the statistics
                      unit's score stage (``applied_digit``, ``score``)
gatesim      fail     7 of 14, the final netlist's workload run found no
                      verdict in 20 minutes and the rest were not run
routing      fail     60,203 of 60,459 signal nets open, no wires
lvs          fail     the same opens
drc          fail     4 npc.2 spacings beside ``and2_0`` cells
antenna      error    no routed net
parasitics   error    extraction found no routed net, and with it slack,
                      clocks, electrical, sdc, constrained, corners,
                      exceptions, power and ir
===========  =======  =========================================================

Diagnosis
=========

The layout checks fail because there are no wires, as intended. Three
failures are not of that kind:

* ``rtl``: equivalence between the final and the synthesized netlist holds,
  and the bench passes on the synthesized netlist, but 27 registers of the
  score stage have no matching next state against the RTL, and one RTL
  register and two netlist registers have no partner. The RTL's two-bit
  ``applied_digit`` appears in the netlist as bits 0, 2 and 3, a one-hot
  re-encoding by Yosys's FSM pass, which the hierarchical synthesis runs
  before ``SYNTH_ARGS`` apply (a synthesis with ``-nofsm`` was therefore no
  test of it). The other 24 are ``score`` and ``total``, whose next state
  runs through the re-encoded digit. Listed under ``[[retimed]]``, the check
  judged what the register feeds by random runs, and reported that none of
  them moved it (``--only rtl``, 536 s), since random port inputs never
  start a statistics pass. The RTL was changed afterwards (review case W10).
* ``gatesim``: the bench's workload run (eight 1080p frames) does not end in
  20 minutes on the gate-level netlist. The bench's length is the cause
  (review case W5).
* ``drc``: four npc.2 spacings. Each lies where an ``and2_0`` abuts another
  cell (an ``a21boi_1`` beside it, or an ``o22ai_1`` or ``nand3_1`` in the
  next row). The padding list, built by pin count, does not hold
  ``and2_0``; padding it or barring it is the fix, not yet made.

Not run
=======

No routed database, so no extracted timing, antenna, IR drop, power or
clean DRC and LVS. The run was not recorded with ``--record``.

Run 15
======

Run 15 rebuilt the block from the changed RTL (review case W10) with
``and2_0`` padded like the tie cell, and ``make unrouted`` wrote its
clock-tree database without signal wires. Four checks were run on it
(``--only rtl,equiv,drc,crossings``, 2 cores).

The following table gives the verdicts.

===========  =======  =====================================================
Check        Verdict  Items
===========  =======  =====================================================
crossings    pass     5 of 5, 68 s
equiv        pass     6 of 6, 80 s
rtl          pass     the only failure was the pending row, now removed,
                      1,306 s
drc          open     6 npc.2 spacings, 989 s
===========  =======  =====================================================

The netlist now matches the RTL register by register. The check notes that
8 of its 46,141 compare points rest on 20,000 random cycles rather than a
proof (``u_message.u_sender.offset[3]``, ``u_statistics.stage2_sum_c[3]``
and ``[4]`` among them).

.. code-block:: text

   fail rule/npc.2: 6 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
        at (2059.80, 705.68) in parisol_cmp, (827.46, 784.88) in parisol_cmp, ...

Each of the six lies at the right edge of an ``and2_0``, where the padding
was later taken by a decap cell (``decap_3`` to ``decap_12``). Padding moves
the spacing from the logic to the decap, so the flow now swaps every
``and2_0`` for an ``and2_1`` of the same size before placement and bars
``and2_0`` from repair. The same swap made in place on run 15's database
(18 cells) was checked by ``--only drc``, and no spacing was left (its only
failure was the pending row). The flow's own swap has not yet run through a
placement.
