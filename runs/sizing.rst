=====================================
Choice of the horizontal search width
=====================================

.. sectnum::

Runs
====

``make sizing`` synthesised the RTL of commit 4169f8d with ORFS at each value
of ``P`` in the allowed range, with the project's synthesis settings. Each
count is the sign-off figure ``logic_cells`` (buffers, ties and macros aside).

The following table gives the counts and the largest units.

===========================  ========  ========  ========
Figure                       P = 3     P = 4     P = 5
===========================  ========  ========  ========
logic cells                  49,434    51,546    54,118
standard-cell area (um2)     695,955   721,756   744,797
``pyramid_statistics``       21,218    21,109    21,080
one front end                4,925     4,905     5,027
one search lane              2,046     2,562     3,020
``message_unit``             2,813     2,777     2,806
``analysis_sequencer``       2,367     2,382     2,304
===========================  ========  ========  ========

Decision
========

``P = 3`` comes nearest the planned 37,000 cells and is the top's default.
It is still 34% over the plan. The statistics unit alone holds 21,200 cells
against its estimate of 13,100, and the front ends hold 4,900 each against
4,000. The search then takes ten passes, and the latency budget at 2160p is
about 6,560 cycles, which leaves about 1,440 for the backup wait.

Not checked
===========

The counts come from synthesis alone. Neither timing nor the floorplan was
judged at ``P = 4`` or ``P = 5``.
