======================
Core clock trunk
======================

.. sectnum::

Cause
=====

The clock tree of run 15 clocked the core registers 3.588 to 4.050 ns after
the pin at ss_100C_1v60, against 3.5 ns. The tree builder's H-tree put eight
cells between the pin and a far register: the input buffer, six ``buf_16``
levels of fanout two at 0.33 to 0.49 ns each, a leaf, a padding cell and the
gate. Three faults added to that.

* The input buffer's net was created as a signal net, so the placement
  estimate gave its 2.4 mm the resistance of met1, six times that of met3,
  which cost 0.74 ns, and global routing would have kept it off the trunk
  layers.
* The padding loop read the arrivals after ``sta::network_changed`` with
  ideal clocks, which are not the slow corner's (3.02 ns against a measured
  3.31 ns nominal), and padded 1,777 branches towards the latest.
* Each SRAM's ``clk0`` hung on the net of a bank-port register's
  ``clkbuf_4``, whose wire to the pin, up to 407 um, slowed that buffer and
  clocked the SRAM 0.25 ns after its registers.

Changes of the tree builder's own settings made it worse. The following
table gives the latest arrival at the slow corner on run 12's placement,
from the clock report, and for the last row from the padding loop's own
reading.

==============================================================  ============
Setting                                                         Latest (ns)
==============================================================  ============
stock, as in run 12                                             4.027
``-sink_clustering_size 30 -sink_clustering_max_diameter 120``  4.225
``-sink_clustering_size 40 -sink_clustering_max_diameter 200``  4.367
buffer and branching-point distances of 400 um                  5.02
==============================================================  ============

Fix
===

``flow/cts.tcl`` now builds the core clock's tree by hand from the sinks up
(leaves, taps, ribs on the channel's centre line, and a spine along the
channel with a repeater every 1,200 um), so that the far end is six cells
from the pin: spine 0.53, spine 0.65, rib 0.63, tap 0.41, leaf 0.35 and gate
0.54 ns at the slow corner, and 0.18 ns at the port. The input nets are
clock nets, the padding reads propagated arrivals and pads whole ribs first,
and each ``clk0`` has a ``buf_16`` of its own fed from its bank port's leaf
net. The tree builder builds only the pixel clock's tree.

Results
=======

The following table gives the project's clock report (``make
clock-report``, placement estimates) and the slack after repair, on run
15's placement with the old tree and with the first version of the new one,
and on run 16, the committed flow (``and2_1`` in place of ``and2_0``) with
the final version.

=====================================  ================  ================  ================
Figure                                 run 15, old tree  run 15, new tree  run 16
=====================================  ================  ================  ================
clk insertion at ss_100C_1v60 (ns)     3.588 to 4.050    2.821 to 3.280    3.234 to 3.678
clk skew at ss_100C_1v60 (ns)          0.462             0.459             0.444
clk insertion at ff_n40C_1v95 (ns)     1.392 to 1.587    1.094 to 1.285    1.244 to 1.421
clk skew at ff_n40C_1v95 (ns)          0.195             0.191             0.178
clk setup WNS at ss_100C_1v60 (ns)     -0.726 (280)      -0.722 (156)      -0.871 (260)
clk hold WNS at ff_n40C_1v95 (ns)      +0.051            +0.052            +0.046
pix_clk hold WNS at ff_n40C_1v95 (ns)  +0.038            +0.040            +0.044
padding buffers                        1,777             112               1,753
clock buffers in all                   2,512             910               2,609
=====================================  ================  ================  ================

On run 16's placement the trunk first gave 2.617 to 3.548 ns and a skew of
0.931 ns at the slow corner: the SRAM clock buffers, which the padding did
not see, arrived first, and ungated registers up to 0.45 ns early were left
alone. The flow now pads SRAM clock pins like registers and every group
whose registers all arrive 0.3 ns or more before the latest. That met the
skew at both corners, but 1,753 pads raised the latest arrival to 3.678 ns,
0.18 ns over the limit, and setup lost 0.15 ns against run 15.

On run 15's placement each ``clk0`` lay within its bank port's register
range at the nominal rising edge, -0.19 to +0.03 ns from the bank's mean at
ss_100C_1v60 and -0.07 to +0.04 ns at ff_n40C_1v95, where it had been up to
0.21 ns late. The padding of run 16 has not been measured per bank.

Not checked
===========

The trunk has not been routed. Its slow-corner margin is about 0.2 ns on
placement estimates, and routing detours may take part of it. In the
estimate about 1,200 register clock pins behind gate copies of up to 16
registers exceed sign-off's 150 ps clock slew at the typical corner (worst
0.200 ns, against 0.438 ns before). The clock-tree report of the stage
(``cts.rpt``) measures ``clk0`` at its falling edge, since the SRAM's output
arcs are timed from it, so its SRAM column reads 0.4 to 0.55 ns early at the
slow corner. The trunk assumes two macro rows with a central channel and the
``clk`` pin on the east edge.
