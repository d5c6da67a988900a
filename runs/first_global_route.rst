====================
First global route
====================

.. sectnum::

Run
===

One global route on met1 to met4 with the stock 20% layer adjustment was
run on the trial placement (RTL of commit 4d152d8, placed before each
constant input got its own tie cell). It took 29 minutes.

Results
=======

The route ended with a total overflow of 33,632. The following table gives
where the overflowing gcells lie.

=====================  ========
Area                   Overflow
=====================  ========
over the SRAMs         22,406
side strips            1,514
central channel        539
die margins            100
=====================  ========

met3 ended at 37% use and met4 at 22%. The nets with the most overflow belong
to the lanes, the bank words and the statistics unit's multiplier trees.

Diagnosis
=========

Global placement spreads the units across the macro columns, so their nets
are routed straight over the SRAMs, whose footprints block met1 to met4.
Lane 0, planned in G1, was placed between x = 626 and 1,132 um. The
floorplan check counts 695 nets across the central channel at column 3
against 418 tracks.

Next step
=========

Each unit must be held in its region. Two trials of fences have failed so
far: regions attached to instances directly were ignored by global
placement, and regions built with groups stopped it with GPL-0307. The
layout is not routable as placed, and detailed routing must not start until
the overflow is zero.

Not run
=======

No global route on the final placement, no detailed route.
