======================================
Clock gates in place of enable flops
======================================

.. sectnum::

Runs 50 and 51 take the RTL of commit 60d14a3 (port-1 ties) from synthesis to global
route on 4 threads (``make grt``), with the flow of commit ffd594c (run 50,
groups of 4 flops or more gated) and of commit fab3258 (run 51, groups of
11 or more). Run 50's databases and reports are kept in
``build/run48_min4`` and run 51's in ``build/parisol_cmp``. They are
compared with run 41 (run 39's netlist, commit 66a7228's placement) and run
42 (commit 66a7228 from synthesis), whose databases in the build cache were
read but not changed.

Cause
=====

At global route the west and east strips fill 0.777 and 0.713 of their area
in run 41 against the 0.65 of the floorplan check. In the east strip's
columns (x from 2,116 um) run 41 holds 470,123 um2 of standard cells, and
167,954 um2 of it are ``sedfxtp_1``. Synthesis maps every register with an
enable to ``edfxtp_1``, and test-ready synthesis turns it into
``sedfxtp_1`` (36.28 um2, the enable mux inside the flop) where
``sdfxtp_1`` takes 26.28 um2. The block has 5,416 of them, 4,463 in the
statistics unit.

Most of these flops are not on the free clock. The statistics unit's 4,463
sit behind its one RTL gate (``u_clock_gate``, 6,042 registers), and the
aligner's 152, the lanes' 50, the selector's 6 and 10 in the front ends'
writers behind their own. Only the sequencer's 397, the bank ports' 328
and 10 in the front ends are on the free clock behind ``clkdlybuf4s15_2``
cells, which take 3,480 um2 of the east strip in run 41. A gate added behind an RTL gate would put its
registers two gates below the trunk, where every other register is one, so
such a group is moved to the RTL gate's clock instead.

Change
======

Test-ready synthesis (``flow/scan_flops.tcl``) now runs in three steps on
the ORFS netlist:

1. ``flow/fold_gate_enables.py`` finds each group of ``edfxtp_1`` on one
   RTL gate's output and one enable, above the minimum size, moves the
   group to the gate's CLK net and gives it an ``and2_1`` of the gate's
   GATE and the group's enable as its new enable. The netlist passes
   through Yosys's JSON for this step.
2. ``flow/enable_flops.v`` maps ``edfxtp_1`` back to ``$_DFFE_PP_``, and
   Yosys's ``clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK
   -tie_lo SCE -min_net_size 11`` gives every group of 11 or more on one
   clock and one enable a gate, named ``enable_gate_0`` onwards in its
   unit.
3. ``flow/scan_flops.v`` maps the plain flops to ``sdfxtp_1`` and the
   enable flops left over to ``sedfxtp_1``, with SCD and SCE tied low as
   before.

Flop names are kept, so the SDC and the sign-off crossings still match.
The new gates' SCE is tied low like the flops' SCD and SCE, and
``flow/scan.tcl`` opens it with them before global placement and joins it
to ``scan_en`` at chain stitching, ahead of the ``scan_en`` tree, which
then takes the gates' pins as it takes the RTL gates'. Stitching stops on a
gate whose SCE is on any other net. The clock stage copies the new gates as
it copies the RTL's, taking each copy's SCE from a register of its cluster.

The minimum is one more than the clock stage's registers per gate
(``clock_gate_sinks``, 10), which the synthesis step reads from
``flow/settings.tcl``. Each flop gated saves 10.01 um2, and a gate costs
22.52 um2 (``sdlclkp_4``, sized by load later) and, behind an RTL gate,
6.26 um2 of ``and2_1``, so three flops would pay for a gate. Run 50 gated
groups of 4 or more, and 32 of its gates held 10 registers or fewer within
80 um, so the clock stage never copied them and they stayed where global
placement had put them. Twelve lay more than 40 um from their registers'
centre, and ``u_statistics/enable_gate_193`` lay 141 um away, which gave
its 8 registers 157.7 ps of clock slew at tt_025C_1v80 against 150 ps.
With 11 the clock stage copies every added gate to its registers, for
2,551 um2 more cells (392 flops stay ``sedfxtp_1``).

Results
=======

Synthesis
---------

The following table gives the test-ready netlist of each run
(``make cells`` and a count of the masters in ``1_synth.v``).

===========================  ==========  ==========  ==========  ==========
Figure                       Run 41      Run 42      Run 50      Run 51
===========================  ==========  ==========  ==========  ==========
Standard-cell area (um2)     743,302     743,272     696,682     699,233
Statistics unit (um2)        313,847     313,847     274,844     275,274
``sedfxtp_1``                5,416       5,416       10          402
``sdfxtp_1``                 9,667       9,667       15,073      14,681
``sdlclkp``                  303         303         577         523
``and2_1``                   692         692         908         883
Logic cells                  48,492      48,492      48,982      48,903
===========================  ==========  ==========  ==========  ==========

The fold moved 4,515 flops in 191 groups onto their RTL gates' clock in
run 51 (4,679 in 216 in run 50). The ORFS netlist is that of run 42, apart
from source paths. Run 51's registers by the cell that clocks them are
given in the floorplan datasheet, section "Clock trees".

Floorplan and regions
---------------------

The region widths follow the synthesized area. The east strip's units are
synthesized in 42,557 um2 less, and the strips are sized to one
utilization, so the east strip is 377.38 um wide against 398.14 um, the
west strip 157.96 um against 143.24 um and G3 150.00 um against 143.56 um,
and the columns move 14.3 to 20.8 um east. The strips are planned at 0.552
and 0.554 against 0.594 and 0.588.

The following table gives each region's utilization from the floorplan
check (``make check-floorplan CHECK_DB=...``) on global placement (GP) and
on the global-route database (GR), with the block's own figure and the
most nets across a column's centre line.

==========  ======  ======  ======  ======  ======  ======  ======  ======
Region      41 GP   42 GP   48 GP   49 GP   41 GR   42 GR   48 GR   49 GR
==========  ======  ======  ======  ======  ======  ======  ======  ======
West        0.633   0.632   0.592   0.592   0.777   0.778   0.721   0.722
G1          0.147   0.145   0.135   0.139   0.237   0.239   0.212   0.218
Channel     0.305   0.305   0.305   0.304   0.368   0.371   0.366   0.376
G3          0.440   0.439   0.415   0.417   0.533   0.533   0.503   0.507
East        0.621   0.621   0.589   0.590   0.713   0.712   0.698   0.702
Block       0.519   0.518   0.490   0.491   0.616   0.616   0.590   0.594
Nets        414     426     441     427     454     487     470     452
==========  ======  ======  ======  ======  ======  ======  ======  ======

Every global placement passes with the channel's nets open, as listed, and
every global route fails on both strips above 0.65. Run 51's east strip at
global route is 0.011 lower than run 41's and its west strip 0.055 lower.

The following table gives the standard cells in the east strip at global
route by master, from ``scripts/strip_area.tcl`` (x from the strip's own
edge, 2,116 um in run 41 and 2,136.52 um in run 51, to the die edge), in
um2. Gates include their copies.

==============================  ==========  ==========
Cells                           Run 41      Run 51
==============================  ==========  ==========
``sedfxtp``                     167,954     6,877
``sdfxtp``                      67,808      181,239
``sdlclkp``                     27,221      44,456
``scan_en`` tree buffers        9,659       11,156
Ungated clock buffers           3,480       1,745
``and2``                        2,003       3,137
All                             470,123     437,039
==============================  ==========  ==========

The flops take 47,646 um2 less, but the gates take 17,235 um2 more. Each
enable group is copied on its own, and a group's registers are spread over
the unit, so run 51 has 3,682 gate copies against run 41's 2,754, and only
1,285 of the 4,205 gates are sized below ``sdlclkp_4``. The whole block has
909,244 um2 of standard cells at global route against 942,245 um2 (run 41)
and 942,810 um2 (run 42), and run 50 903,093 um2. Counted from x = 2,116 um
as in run 41, run 51's east holds 439,036 um2.

Clock tree
----------

The following table gives ``make clock-report`` on each global-route
database (placement estimates, nominal delays, sinks at every register and
SRAM clock pin of ``clk``).

================  ====================  ====================  ====================  ====================
Figure            Run 41                Run 42                Run 50                Run 51
================  ====================  ====================  ====================  ====================
clk insertion ss  2.609 to 3.149 ns     2.632 to 3.193 ns     2.579 to 3.301 ns     2.652 to 3.386 ns
clk skew ss       0.540 ns              0.561 ns              0.722 ns              0.734 ns
clk skew tt       0.323 ns              0.315 ns              0.418 ns              0.417 ns
clk skew ff       0.229 ns              0.215 ns              0.291 ns              0.294 ns
clk slew tt       141.7 ps              141.3 ps              157.7 ps              138.2 ps
pix_clk slew tt   104.4 ps              106.3 ps              107.3 ps              104.3 ps
Verdict           pass                  pass                  fail                  fail
================  ====================  ====================  ====================  ====================

Insertion stays within 3.5 ns, but both new trees miss the 0.7 ns skew at
ss_100C_1v60. In run 50 the earliest register hangs on a copy of one
register (``enable_gate_169_9``, ``sdlclkp_1``) under a trunk leaf of two
sinks, at 2.579 ns. In run 51 the whole spread moves later: the core
clock's trunk has 400 buffers against 324 in run 50, and the latest
register (3.386 ns) hangs on a rib that drives 12 leaves
(``clk_trunk_rib_32``). The stage's own table on global-route parasitics
gives run 51 1.074 ns of clk skew at ss, where a rib net in G3
(``clk_trunk_rib_10``, 0.555 pF) reaches its leaves at 0.842 ns of slew.
These paths are from ``report_checks -format full_clock_expanded`` on the
global-route databases. The trunk's clustering in ``flow/clock_gates.tcl``
and ``flow/cts.tcl`` was not changed here.

Global route
------------

The following table gives the global-route stage's figures
(``reports/global_route.rpt``, global-route parasitics, both corners).

======================================  ===========  ===========  ===========  ===========
Figure                                  Run 41       Run 42       Run 50       Run 51
======================================  ===========  ===========  ===========  ===========
First global route, overflow            186          406          92           90
Wire length of the first route          5.95 m       5.98 m       5.54 m       5.60 m
clk setup at ss_100C_1v60 (ns)          -0.990       -0.381       +0.021       -0.082
clk setup, failing endpoints (TNS)      4 (-2.375)   2 (-0.447)   0            3 (-0.131)
clk hold at ff_n40C_1v95 (ns)           +0.062       +0.059       -0.010       +0.065
clk skew at ss, stage's table (ns)      0.577        0.584        0.805        1.074
Pins listed over slew or capacitance    86           43           0            0
======================================  ===========  ===========  ===========  ===========

Run 51's first route ends with:

.. code-block:: text

   met1            470307        150895           32.08%             1 /  0 /  3
   met2            476294        280545           58.90%             0 /  1 / 50
   met3            338053        114332           33.82%             1 /  0 /  7
   met4            163589         43873           26.82%             0 /  1 / 30
   Total          1448243        589645           40.71%             2 /  2 / 90

Run 50's hold miss is a shift path (``u_statistics/u_downsample2/upper_y[46]``,
SCD) that the repair left at -0.010 ns (RSZ-0064). Run 51's setup misses
were not traced.

Checks
======

``scripts/check_gate_enables.tcl`` reads a database and fails unless it
holds gates added by synthesis and every clock gate has CLK and GATE
connected and SCE on the ``scan_en`` tree, followed through its buffers
from the port:

.. code-block:: text

   CHECK_DB=build/parisol_cmp/5_1_grt.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_gate_enables.tcl
   SPOIL_GATE=1 CHECK_DB=build/parisol_cmp/5_1_grt.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_gate_enables.tcl

The second command opens one added gate's SCE in memory, and the check
must then fail. The following table gives its results.

==================================  ========  =============================================
Database                            Verdict   Detail
==================================  ========  =============================================
Run 51, global placement            pass      220 added gates, 523 gates in all
Run 51, global route                pass      1,818 added gates and copies, 4,205 in all
Run 51, global route, spoiled       fail      ``g_backup_bank[0].u_bank/enable_gate_0``
                                              SCE open
Run 50, global placement            pass      274 added gates, 577 gates in all
Run 50, global placement, spoiled   fail      the same gate
Run 42, global placement            fail      no added gates (303 RTL gates)
==================================  ========  =============================================

The other checks of run 51 gave the following results.

===========================================  ========  ==========================================
Check                                        Verdict   Detail
===========================================  ========  ==========================================
``make scan-sim``, global-route database     pass      8 of 8 chains (2,064 to 2,065 flops on
                                                       clk, 1,510 on pix_clk)
``make xsim``, test-ready netlist            pass      no X or Z in 400 cycles
``make xsim-bad``                            fail      as it must, ``rst_n`` undriven
floorplan check, scan items, GP and GR       pass      15,964 of 15,964 flops chained, none off
                                                       ``scan_en``
sign-off ``size``                            pass      51,657 cells
sign-off ``equiv``                           pass      the clock-tree netlist equals the
                                                       synthesized one, with scan_en and
                                                       test_mode at 0
sign-off ``crossings``                       pass      5 of 5
sign-off ``rtl``                             pass      7 of 7, proved but for 9 of 48,506
                                                       points, which held over 20,000 random
                                                       cycles (run 28: 9 of 47,774)
===========================================  ========  ==========================================

The scan simulation ran on the netlist of ``build/parisol_cmp/5_1_grt.odb``
(``SCAN_DB``). The sign-off run was ``signoff run signoff/parisol_cmp.toml -D
results=build/parisol_cmp -D final=6_unrouted --only size,equiv,rtl,crossings
--out build/signoff_gates``, on the clock-tree database finished without
signal wires (``make build/parisol_cmp/6_unrouted.odb``). On the
global-route database it cannot read the netlist, because the input buffer
``clk_input`` and its net share a name until the finishing stage.

Gate copies of few registers
============================

Cause
-----

Run 51's skew miss was read register by register: the clock arrival of
every sink of ``clk`` at ss_100C_1v60 on placement estimates, with the gate,
leaf and rib above it. The earliest sinks hang on gate copies of one
register (``sdlclkp_1``, 0.26 ns against 0.47 ns for an ``sdlclkp_4`` with
nine) under leaves of one or two sinks, and the latest on full leaves of 16
under the heaviest ribs. Halving a gate's registers by span alone had left
514 copies of one register, 773 of two and 1,024 of three among the 4,205
gates, each a clock cell of about 21 um2 in the strips. The ribs of up to
12 leaves carried 0.16 to 0.44 pF (run 51's tree: 365 leaves on 33 ribs).

Change
------

``cluster_clock_sinks`` in ``flow/buffer_trees.tcl`` halves the sinks as
before and then joins every cluster of fewer than half the level's sinks to
its nearest neighbour, as long as the two stay within the load of a full
cluster across the level's span (pins and a Steiner estimate of the wire)
and within one and a half times its sink count. Gate copies, the buffers
of ungated registers and the trunk's leaves and ribs are all clustered so.
Ribs now take up to 9 leaves (``clock_rib_sinks``).

Trials t53a to t53c ran the clock-tree stage on run 51's placement (4 and
3 threads); run 53 is the flow of commit 7647aef from the floorplan on run
51's synthesis, with lane 3 whole in G3's north box as well
(``runs/routing_margin.rst``). Skew is the stage's own table at the end of
the clock-tree stage (placement estimates, SDC derates).

======  ==================================  ======  =======  ========  ========  ========
Run     Change                              Gate    Trunk    clk skew  clk skew  pix_clk
                                            copies  buffers  ss (ns)   ff (ns)   skew ss
======  ==================================  ======  =======  ========  ========  ========
51      none                                3,682   400      0.736     0.297     0.410
t53a    ribs of up to 9 leaves              3,682   431      0.721     0.303     0.410
t53b    and small clusters joined, within   2,332   295      0.706     0.282     0.255
        the level's sink count
t53c    and joined up to 1.5 times the      2,330   291      0.693     0.286     0.305
        count, within a full load
53      t53c's settings, new placement      2,337   292      0.654     0.266     0.305
======  ==================================  ======  =======  ========  ========  ========

``make clock-report`` on run 53's global-route database (placement
estimates, nominal delays) gives:

.. code-block:: text

   clock    corner          sinks     min_ns     max_ns  skew_ns  slew_ps  result
   clk      ss_100C_1v60    14462      2.605      3.263    0.658    228.2  PASS (skew 0.7, insertion 3.5)
   clk      tt_025C_1v80    14462      1.501      1.877    0.376    142.0  PASS (skew 0.7, insertion 3.5, slew 150)
   clk      ff_n40C_1v95    14462      1.034      1.295    0.260    106.2  PASS (skew 0.7, insertion 3.5)
   pix_clk  tt_025C_1v80     1510      1.182      1.357    0.175    130.0  PASS (slew 150)

The standard cells at global route fall from 909,245 um2 (run 51) to
877,553 um2, of which the clock gates from 90,866 to 63,530 um2. The
merged clusters stay within the load of a full one, and the clock slew at
tt_025C_1v80 is 142.0 ps against 138.2 ps in run 51, 8 ps inside the
limit. In 30 um squares of run 53's global-route database, 104 of the
east strip's 689 squares are above 0.8 of their area and 10 above 0.9,
against 187 and 30 in run 51.

Of the growth from global placement to global route that is left, the
gate copies are the largest part: in run 53, 600 more clock gates
(13,338 um2) in the west strip's full-height part and 1,025 more (22,664
um2) in the east strip. A gate that drives clock buffers at its clusters,
in place of copies, would save most of that and shorten the enable nets,
but adds a clock level (about 0.2 ns at ss, against 0.24 ns of insertion
left below 3.5 ns); it was not tried.

Not run
=======

Detailed routing, the route stage's antenna round, fill, GDS, extraction
and a full sign-off run were not run, so every figure is an estimate of
placement or global route. The RTL did not change, so the bench, coverage
and mutants were not run. Sign-off's gate-level simulation of the bench on
the netlists, which took 2 h 11 min in run 28, was not run either, so the
gated netlist's function rests on the ``rtl`` and ``equiv`` checks above. Run 50 was not checked beyond its floorplan
check, the gate check and the clock report. The skew misses of both runs
and the setup misses of run 51 were not repaired, and whether the trunk's
leaf count or run-to-run variation causes run 51's heavier ribs was not
checked.
