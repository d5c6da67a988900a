============================
First full sign-off run
============================

.. sectnum::

Run 28 is the first layout of the block that reached GDS and a full
sign-off run in modes ``func`` and ``shift``. It is not signed off: detailed
routing was bounded at two passes and stopped with 30,766 violations, so
the routing, DRC, LVS and antenna checks fail on the unfinished wires, and
the timing figures rest on a route that still detours around its shorts.

Inputs
======

The RTL is that of commit 24ec9de, unchanged since run 22, synthesized
test-ready (every flop as its scan twin). Synthesis, floorplan, placement
and the clock tree are those of run 26 (flow of commit 6020e4a). The global
route and detailed route ran from a copy of the flow whose one change, the
layer adjustments of 0.5 on met1 and 0.3 on met2, is commit 610656b. The
route stage ran on 8 threads with ``ROUTE_END_ITERATION=1`` (passes 0 and
1). Its antenna round was not run: the stage was stopped after it had saved
its database, and the rest of the stage ran from there with
``ROUTE_RESUME=1 ROUTE_ANTENNA_ROUND=0``. Fill, the final database, the GDS,
the views and the sign-off run followed with the flow of commit 610656b:

.. code-block:: text

   ROUTE_RESUME=1 ROUTE_ANTENNA_ROUND=0 ROUTE_THREADS=8 ROUTE_END_ITERATION=1 make RESULTS_DIR=... gds
   signoff run signoff/parisol_cmp.toml -D results=build/r28 --out build/signoff_r28 --record

Detailed route
==============

The router's own lines after each pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 66710.
   [INFO DRT-0267] cpu time = 02:05:55, elapsed time = 00:16:40, memory = 4669.21 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 30766.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0   4511      0    877      0   2590      0    773
   Short                0  11128      3   5473      4   4521      2    836

Wire lengths after the second pass were 1.10 m on met1, 1.72 m on met2,
0.99 m on met3 and 0.50 m on met4. Run 26, the same clock-tree database
routed globally without adjustment, ended its first two passes at 94,888
and 60,673, and its bounded copy (run 27) at 56,668 after the third. The
global route of run 28 overflowed by 12,164 (met1 6,052, met2 4,246, met3
703, met4 1,163), 10,226 of it in gcells over the SRAMs by
``scripts/congestion_by_area.py``. Wires there cross the macros' blockages,
and the LVS check finds 10,798 places where a wire touches a macro's inner
met1.

Sign-off verdicts
=================

The run took 58 minutes. The following table gives each check's verdict.

============  ========  ======================================================
Check         Verdict   Detail
============  ========  ======================================================
lock          pass
design        pass      14 of 14
size          pass
structure     pass
grid          pass      7 of 7
bench         pass      11 of 11 runs, 243 s in all
macros        pass
placement     pass
crossings     pass      5 of 5
equiv         pass      6 of 6
rtl           pass      7 of 7, 9 of 47,774 points by 20,000 random cycles
coverage      pass
mutants       pass      one survivor, case W7
parasitics    fail      only the stale pending row (the extraction passes)
corners       fail      only the stale pending row
sdc           fail      only the stale pending row
constrained   fail      only the stale pending row
exceptions    fail      only the stale pending row
slack         open      setup -0.575 ns on 53 endpoints, func, ss_100C_1v60
electrical    open      5,045 slew and 56 capacitance violations
clocks        open      clock slew 222 ps against 150 ps at tt_025C_1v80
routing       open      rule faults (4,386 met1 spacing), 1,693 shorts
lvs           open      1,693 shorts, 10,798 wires touching SRAM met1
drc           open      15 rules, 15,333 markers
gatesim       open      final netlist's workload run without verdict in 20 min
antenna       open      833 nets over their ratio
power         fail      only the stale pending row; 104.2 mW
ir            fail      only the stale pending row; drop 0.023%
record        fail      only the stale pending row; the row was written
goals         pass      result latency 7,030 and 7,271 cycles
============  ========  ======================================================

The eight failures are pending rows written before any routed run, for
checks that now pass. They were removed from the pending list after the
run. The sign-off line of the run reads:

.. code-block:: text

   SIGNOFF FAIL parisol_cmp (not signed off): 14 passed; failed: power, ir, corners,
   parasitics, sdc, constrained, exceptions, record; open: gatesim, routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Power and IR drop
=================

Sign-off's power check took the activity of the final netlist's workload
run (mode func, tt_025C_1v80, 28.5 ms) and gave 104.2 mW: 66.4 mW in the
SRAMs (6 mW each, by the specification's rule, and their Liberty), 27.4 mW
in the clock network, 7.5 mW in registers, 2.9 mW in logic and 0.14 mW of
leakage. Glitch power is left out, because the activity comes from a run
without cell delays.

The static IR drop with each SRAM at 6 mW is 0.341 mV (0.019%) on VDD and
0.413 mV (0.023%) on VSS, against 3%. The check feeds each rail at every one
of its met5 pin shapes (42 and 43) as an ideal source, so the figure is the
block's own drop below met5. The chip's grid above it is not included, and
the share of the 3% that the chip gives the block is not yet agreed.

Timing
======

Worst slack with the extracted parasitics, in ns:

========  ==============  =======  =======
Mode      Corner          Setup    Hold
========  ==============  =======  =======
func      ss_100C_1v60    -0.575   +0.221
func      ff_n40C_1v95    +4.216   +0.038
shift     ss_100C_1v60    +6.893   +0.221
shift     ff_n40C_1v95    +10.646  +0.038
========  ==============  =======  =======

The worst setup path runs from lane 0's ``winner_q`` along the backup word
chain through lanes 1 to 4 to the aligner's ``pair_backup`` register. In
lane 2 a ``mux2_1`` drives 88 fF at 1.21 ns of slew and takes 1.47 ns. The
global route of the same database gave -0.123 ns on 5 endpoints, so the
loss is in the detours of the unfinished route. Hold passes in both modes
at both corners.

The worst path, from sign-off's report (func, ss_100C_1v60), data part:

.. code-block:: text

   Fanout  Cap (fF)  Slew    Delay   Time
        2    6.8487  0.1233  0.7703   4.5444 ^ g_lane[0].u_lane/winner_q$_DFF_P_/Q (sdfxtp_1)
        5   36.4748  0.6823  0.6402   5.1846 ^ g_lane[0].u_lane/_2118_/X (clkbuf_1)
       10   70.7593  0.5430  0.8192   6.0038 ^ g_lane[0].u_lane/_2143_/X (buf_2)
        1   15.6024  0.1677  0.5795   6.5833 ^ g_lane[0].u_lane/_2154_/X (mux2_2)
        1   96.2082  0.2494  0.3704   6.9537 ^ g_lane[1].u_lane/wire1421/X (buf_8)
        1   76.6649  0.3690  0.6561   7.6098 ^ g_lane[1].u_lane/_1854_/X (mux2_4)
        1  244.5130  0.4272  0.5138   8.1237 ^ g_lane[2].u_lane/wire1046/X (buf_12)
        1   87.5615  1.2080  1.4663   9.5900 ^ g_lane[2].u_lane/_1854_/X (mux2_1)
        1   61.8313  0.5137  1.0916  10.6816 ^ g_lane[3].u_lane/_1854_/X (mux2_2)
        1  129.5778  0.3303  0.5683  11.2499 ^ g_lane[4].u_lane/wire634/X (buf_8)
        1   42.8122  0.3674  0.6892  11.9392 ^ g_lane[4].u_lane/_2021_/X (mux2_2)
        5  202.5838  0.5064  0.5614  12.5006 ^ u_aligner/wire443/X (buf_8)
   ...                                        slack -0.575 at u_aligner/pair_backup[25]

The global route's congestion table (run 28, after ten congestion
iterations):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            211090        134296           63.62%             2 /  1 / 6052
   met2            314324        239910           76.33%             1 /  3 / 4246
   met3            343755        151432           44.05%             3 /  1 / 703
   met4            165743         79166           47.76%             1 /  3 / 1163
   Total          1034912        604804           58.44%             7 /  8 / 12164

Clock tree
==========

The project's clock report read run 28's routed database with the SPEF of
its views, one corner a session:

==============  ======  ==============  ======
Corner          Sinks   Insertion, ns   Skew
==============  ======  ==============  ======
ss_100C_1v60    14,218  3.273 to 3.896  0.623
ff_n40C_1v95    14,218  1.156 to 1.368  0.212
==============  ======  ==============  ======

Skew is within 0.7 ns at both corners. Insertion at the slow corner is
0.396 ns over 3.5 ns. The slow branches carry up to four ``clkbuf_2``
padding buffers ahead of a rib and three ahead of a register, each about
0.2 ns, and the rule check finds 3,447 trunk segments that the detailed
router moved below met3 while it repaired the congested route.

Project checks
==============

========================  ========  ================================================
Check                     Verdict   Detail
========================  ========  ================================================
scan shift, final         pass      8 of 8 chains (2,030 flops in chains 0 to 6,
                                    1,510 in chain 7)
scan shift, chain 3 cut   fail      chain 3 wrong from cycle 2030, as it must
rule check                fail      269 shapes on reserved met4 tracks, 3,447
                                    trunk segments below met3; padding on all
                                    9,015 listed cells
clock report              fail      insertion 3.896 ns at ss_100C_1v60
========================  ========  ================================================

Utilization by the plan's rule: 54.3% placed, 58.2% after the tree and at
the end (890,491 um2 of cells without fill on 1,529,436 um2 of free area).
The floorplan check on the routed database before fill gives the regions
at 0.706 (west), 0.212 (G1), 0.335 (channel), 0.474 (G3) and 0.675 (east),
against 0.605, 0.130, 0.285, 0.397 and 0.602 at global placement. It also
counts 482 nets across the channel's busiest column against the 466 it
holds (454 at global placement), since repair buffers split crossing nets.

Diagnosis and next steps
========================

The router's report (``route_drc.rpt``, 18,808 markers after the second
pass) splits by area as follows, by the areas of
``scripts/congestion_by_area.py`` (the central channel there runs the full
width of the core, ends included).

===============  =======
Area             Markers
===============  =======
over SRAM        5,762
central channel  5,132
east strip       4,300
G3               1,737
west strip       1,523
G1               325
margin           29
===============  =======

The test-ready outline and the layer adjustments took the router's second
pass from 60,673 to 30,766 violations, but two passes leave the block far
from clean. Each pass takes 17 to 20 minutes on 8 threads, so the stage's
default of 20 passes needs about six hours. A third of the markers lie over
the SRAMs, where the adjusted global route left its overflow and the
detailed router has no track, and most of the rest lie in the central
channel, which carries 482 crossing nets against the 466 it was sized for,
and in the east strip, at 0.675 of its area. G1 is at 0.212 and the channel
at 0.335. The next run therefore needs guides that stay off the macros and
fewer nets or more room across the channel, before it is routed to the
end.
