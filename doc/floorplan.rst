================================
Parisol-CMP floorplan datasheet
================================

.. sectnum::

The block is a single flat level with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros in two rows of four, flush with the north and south core edges. The
macros are turned by 90 degrees so that each one presents a single data-pin
edge to a vertical data channel. The standard cells sit in a west strip (the
front ends), two data channels G1 and G3 (bank ports and lanes), a central
channel between the rows (lane 1 and the east-west traffic) and an east strip
(selector, aligner, statistics, message unit, sequencer). Video pins are on the
west edge and the message link on the east edge.

The floorplan is built by ``flow/floorplan.tcl`` from the synthesized netlist.
Every size below is computed by that script from the measured cell area and
from the kit views, so the figures follow the netlist. The figures quoted are
those of the RTL of commit 24ec9de at P = 3, synthesized test-ready (run 26).

Outline
=======

The starting utilization is the synthesized standard-cell area divided by the
core area less the macros with their 10 um keep-out rings. Synthesis maps
every flop to its scan twin (test-ready synthesis), so that area holds the
flops that the block is built from. A macro flush with a
core edge loses the outer side of its ring, so each turned macro (416.54 um wide
and 683.1 um tall) takes 436.54 x 693.1 um of the core.

.. code-block:: text

   A_core = A_cells / 0.48 + 8 x 436.54 x 693.1
   H      = sqrt(A_core / 1.6), in whole rows of 2.72 um
   W      = A_core / H, in whole sites of 0.46 um

H is then moved by whole rows, nearest first, until the met5 straps of
section 5 fit around the SRAM supply pairs. The outline was fixed at RTL
freeze by this rule from the test-ready synthesis of 733,978 um2, and it is
set as the frozen core in the flow's settings, so that a later netlist keeps
the die of the table below while the region widths follow its cell area. A core-to-die margin of four rows
(10.88 um) at the north and south edges gives the router access to the port-1
pins on the macros' outer short edges (section 2). The east and west margins
are 22 sites (10.12 um).

The following table gives the outline of the present netlist.

==============================  ====================
Quantity                        Value
==============================  ====================
Synthesized cell area           733,978 um2
Core area                       3,949,963 um2
SRAMs with keep-out rings       2,420,527 um2
Starting utilization            0.480
Core                            2,503.78 x 1,577.60 um
Die                             2,524.02 x 1,599.36 um
Die area                        4,036,817 um2
Aspect ratio                    1.587
Central channel height          211.40 um
==============================  ====================

The cell area is 67% above the 0.44 mm2 of the plan, of which the scan
flops are 98,486 um2, so the core is 1.18 times the planned 3.35 mm2 and the
central channel is 211.4 um high instead of 80 um. The strap fit moves the
core height by a few rows either way, so the channel height steps with the
netlist. Before synthesis was made test-ready, the same RTL gave 635,406 um2
without scan flops, a core of 2,458.24 x 1,523.20 um and a channel of 157.0
um (run 22), and the block filled 66% of the free area after the tree.

SRAM placement
==============

Each macro is turned so that its port-0 data pins (``din0``, ``dout0``,
``wmask0``, met4) face its data channel and its port-0 control pins (``csb0``,
``web0``, ``clk0``, ``addr0[8:2]``, met3) sit on the short edge next to the
central channel. The top row uses R90 and MXR90, the bottom row MYR90 and
R270. The unused port-1 inputs then lie within 100 um of the outer corners,
most of them on the outer short edge, which faces the core-to-die margin
and no row.

The following table gives the port-1 inputs after the turn, with the
distance of each pin's centre from the macro's outer corner on its edge.

================  =====  ================  ============================
Pins              Layer  Edge              From the outer corner (um)
================  =====  ================  ============================
``addr1[6:2]``    met3   outer short edge  68.2 to 96.8, data side
``csb1``          met3   outer short edge  20.6, back side
``clk1``          met4   back              28.8
``addr1[1:0]``    met4   back              90.6 and 84.5
``addr1[8:7]``    met4   data side         66.2 and 66.8
================  =====  ================  ============================

Every fourth met4 track is reserved for the chip (offset 0.46 um, pitch
3.68 um). A reserved track outside the macro closer than 2 um to a data-pin
edge would block the met4 access to those pins, so each column may step
away from its data channel to a position where the nearest reserved track
outside the macro is at least 2 um from the edge. The column positions before
the step follow from the region widths of section 3, and the step itself is
chosen with the global-route cells as described below.

The following table gives the macro placement of the present netlist (run
39).

=====  ======  ===  =======  =========  =========  =========  ==========
Bank   Column  Row  Orient   Data side  x (um)     y (um)     Clearance
=====  ======  ===  =======  =========  =========  =========  ==========
P0     0       top  R90      east       163.360    905.380    2.00 um
B1     1       top  MXR90    west       681.260    905.380    3.68 um
B2     2       top  R90      east       1,109.120  905.380    2.00 um
B3     3       top  MXR90    west       1,689.220  905.380    3.32 um
P1     0       bot  MYR90    east       163.360    10.880     2.00 um
B0     1       bot  R270     west       681.260    10.880     3.68 um
B5     2       bot  MYR90    east       1,109.120  10.880     2.00 um
B4     3       bot  R270     west       1,689.220  10.880     3.32 um
=====  ======  ===  =======  =========  =========  =========  ==========

The router's global-route cells are 6.9 um squares counted from the die
origin. A macro edge deep inside one leaves it with a capacity that the
detailed router cannot use, so of the positions within two reserved-track
periods that keep the clearance, in steps of 0.02 um, each column takes the
one whose edges reach least into a cell. The floorplan check allows 2.5 um.
Column 0 reaches 2.24 um (the clearance allows no less), the others 1.84
um or less, against up to 5.42 um before. Moved so, run 34's tree gave a
quick global route of 641 units of overflow against 774, and 212 over the
SRAMs against 344. The rows stay flush with the core edges, because the
met5 pair fit would cost the channel 12.5 um of height for the same on the
channel edges.

Columns 1 and 2 are one keep-out ring apart, so the rings of B1 and B2 meet
and no row is left between them. Rows are cut 10 um around every macro, row
segments under 14 um are removed so that no cell lands beyond a tap's reach,
and each ring carries a hard placement blockage for global placement.

Regions
=======

The central channel's height is fixed by the outline. Its ends, over the
outer columns, open onto the west and east strips and belong to them. Its
middle, over B1 and B2, holds lanes 0 and 1. G1 and G3 hold the bank ports
and lanes 2 to 4, and each must also carry the data pins of the two SRAMs on
either side of the channel (``din0``, ``dout0`` and ``wmask0``, 68 pins each)
to the channel. A data channel is therefore at least as wide as those 136
nets need at 60% of its vertical tracks (met2 at 0.46 um and met4 at 0.92 um
less every fourth track):

.. code-block:: text

   W_data = 136 / (0.6 x (1 / 0.46 + 0.75 / 0.92)) = 75.9 um

G1 and G3 take the wider of W_data and the width that 1.33 times their own
cell area needs at the strips' utilization, because the lanes' wiring
overflowed G3 when it was sized for its cells alone. The west and east
strips share the rest so that both reach one utilization. The utilizations
below are by the synthesized area, as the rule of section 1 counts.

The following table gives the regions of the present netlist.

=======  ==============================================  ======  =========  ===========
Region   Units                                           Width   Cells      Utilization
=======  ==============================================  ======  =========  ===========
West     both front ends, bridge reset synchronisers     149.04  183,851    0.577
G1       bank ports P0, P1, B0, B1                       77.74   13,253     0.108
Channel  lanes 0 and 1                                   873.08  43,916     0.263
G3       lanes 2 to 4, bank ports B2 to B5               132.02  78,259     0.376
East     selector, aligner, statistics, message unit,    402.50  414,699    0.577
         sequencer, core reset synchroniser
=======  ==============================================  ======  =========  ===========

Widths are in um and cell areas in um2. The channel width is its length over
B1 and B2. Lane 0 sits in the channel rather than in G1, and the sequencer
in the east strip rather than the channel, because global routing showed
both to be better (section 10). The strips are planned above the starting
utilization, and at global placement of run 26 they reached 0.605 and 0.602
against a block average of 0.505, which the floorplan check holds to 1.3 times. An
empty east end of the channel cleared its mouth at global placement, but it
left the strips too little room for the clock stage's gate copies, so it
stays with the east strip. It is filled at half the east strip's density,
and each strip's mouth, its first 60 um beside a channel end within 40 um
of the channel's height, at 0.6 of the strip's, since the channel's
east-west wiring turns there (settings ``channel_end_weights`` and
``strip_mouth``; runs 41 and 59 of the runs table).

Where G1 and G3 cross the central channel, the east-west wiring of the
channel meets the north-south wiring of the data channels, so these two
crossings hold no cells. Their rows are cut and each carries a hard
placement blockage, and G1
and G3 each have a box north and a box south of it. The cells move to the
rest of G1 and G3, which rise from 0.108 to 0.123 and from 0.361 to 0.411 of
their free area at global placement. Quick global routes of the global
placements (no tree or repair, 10 iterations, met1 held back by 0.5 in the
strips) gave the following overflow.

=========================================  =======  ==========  ====  =======
Floorplan                                  Total    Over SRAMs  G3    Channel
=========================================  =======  ==========  ====  =======
Run 34's                                   661      430         156   58
Columns on the route grid                  257      80          158   9
Route grid and empty crossings (run 37)    146      56          16    57
=========================================  =======  ==========  ====  =======

Central channel
===============

The macro columns run from core edge to core edge, so every net between
regions on either side of a column crosses the central channel. Half of the
channel's horizontal met1 and met3 tracks (pitch 0.34 and 0.68 um) are given
to these nets and the rest is left to the cells placed in the channel.

.. code-block:: text

   capacity = 0.5 x h x (1 / 0.34 + 1 / 0.68) = 2.206 nets per um of height

The planned 120 nets need 54.4 um. The present channel of 211.4 um holds
466. A channel planned at full capacity does not route (run 28), so the nets
across any line of a column are held to 80% of the capacity, 373 nets at the
present height.

``scripts/crossing_table.tcl`` counts the nets across each column's centre
line, as the floorplan check does, across the busiest line over each column
and across each region boundary, and sorts them into bundles. A net that
repair or the clock stage has split into pieces is traced back through the
buffers to the net that synthesis named, and its bundle follows from that
name or from the instance names of its driver and loads. A net that crosses
a line only for its scan or clock-gate loads counts with scan or with the
clock enables, and a net whose driver and loads all lie in one unit counts
as within that unit. ``make crossing-table CHECK_DB=...`` writes the table for
any placed database, and ``make crossing-table-bad`` shows that it fails
without one.

The following table gives the nets across the centre line of each column in
run 28, at global placement (GP, the placement of run 26) and in the final
database after repair and the clock tree (Final). Columns are numbered from
the west.

======================  ====  ====  ====  ====  =======  =======  =======  =======
Bundle                  GP 0  GP 1  GP 2  GP 3  Final 0  Final 1  Final 2  Final 3
======================  ====  ====  ====  ====  =======  =======  =======  =======
Program word            0     32    32    7     0        47       47       8
Bank words              0     32    32    0     0        32       32       0
Write buses             12    14    14    1     12       14       14       1
Configuration           26    18    22    22    26       18       22       22
Lane chains             0     32    57    51    0        32       57       52
Pair and map streams    0     0     0     25    0        0        0        24
Sequencer controls      4     47    58    66    4        47       58       66
Scan                    34    22    21    25    37       21       21       34
Resets and test         4     4     4     3     4        4        4        3
Clock enables           3     0     0     0     31       1        1        4
Clocks                  32    2     2     3     37       9        12       18
Within a unit           267   123   120   251   280      115      119      250
Other                   0     0     0     0     0        0        0        0
Total                   382   326   362   454   431      340      387      482
======================  ====  ====  ====  ====  =======  =======  =======  =======

The bank words across columns 1 and 2 are those of B1 and B2, which lanes 0
and 1 read from either side of the channel. After repair, columns 3 and 0
carry 482 and 431 nets, above the capacity. Of these, 250 and 280 lie within
one unit, because the strips' units fill the channel's ends: the statistics
unit has 239 of its own nets across column 3 and the program front end 256
across column 0. The clock stage's gate copies added 28 clock enables across
column 0.

The centre line is not the busiest line over a column. The following table
gives the nets across the busiest line over each column and across the
boundaries between regions, with the regions of section 3 and each SRAM pin
at its own position (a data pin counts in its data channel).

==============================  ==========  ======  ======
Line                            x (um)      GP      Final
==============================  ==========  ======  ======
Busiest over column 0           344.4       448     481
Busiest over column 1           757.7       408     428
Busiest over column 2           1,199.3     410     436
Busiest over column 3           1,980.9     542     573
West strip and G1               595.7       121     139
G1 and channel                  673.4       233     254
Channel and G3                  1,542.8     277     308
G3 and east strip               1,674.9     273     304
==============================  ==========  ======  ======

The x of a busiest line is that of the final database. At most 308 nets
cross a region boundary, so the traffic between regions alone would fit
within 373. The cuts that would bring every centre line within 373, and an
arrangement of the macros with a taller channel, are given in the run record
"Central channel crossings". The quick global routes of the earlier
placements are in section 10.

Power grid
==========

The grid is built by ``flow/pdn.tcl``. Block supply pins are the met5 straps.

The following table gives the grid.

========  ======  =======  ========  ==============================================
Layer     Width   Pitch    Nets      Placement
========  ======  =======  ========  ==============================================
met1      0.48    2.72     VDD, VSS  rails on every row
met4      1.60    29.44    VDD, VSS  VDD and VSS 14.72 apart, each midway between
                                     two reserved tracks
met5      1.60    40.80    VDD, VSS  VDD and VSS 20.40 apart, phase set by the
                                     floorplan
met5      1.74    pair     VSS, VDD  one pair over each end of each macro row
========  ======  =======  ========  ==============================================

Widths and pitches are in um. After the turn, each SRAM's met4 supply stripes
(1.74 um wide, VSS 1.36 um and VDD 4.76 um from each short end) run east-west
at the same offsets from either short end. Both macro rows are flush with the
core, so the eight macros share four stripe pairs, at 3.93 um from each short
end of each row. A dedicated met5 pair of the stripes' own width lies exactly
over each stripe pair (3.4 um between centres, 1.66 um apart), and the macro
grid places via4 along the full overlap.

pdngen drops a strap that comes within one met5 track pitch (3.4 um) of another
strap group, so a regular strap centre must stay 6.77 um clear of a pair's
centre. The two pairs of one row are 675.24 um apart. With a regular pitch p
the pair centres have p/2 - 13.54 um of play between straps, and the two ends
of a row fall 2.04 um apart in phase at 40.8 um. The stock 27.2 um pitch
leaves none, and 30.6 um leaves 1.76 um, less than 2.04 um. At 40.8 um the
floorplan chooses the core height and the strap phase so that all four pairs
fit.

Every SRAM gets 254 via4 cuts on each VDD stripe and 258 on each VSS stripe.
``check_power_grid`` passes on VDD and VSS after the grid, and again after the
taps are placed.

Pins
====

Pins are on met3 at the die edge, spread evenly over the core height with a
gap of eight pin pitches between groups. The west edge carries 170 pins at a
pitch of 8.16 um and the east edge 88 pins at 14.96 um. No pin is on met4, so
none lies on a reserved track.

The following table gives the pin order, north to south.

=====  =======================================================================
Edge   Order
=====  =======================================================================
West   ``pgm_data[79:0]``, ``pgm_valid``, ``pgm_sof``, ``pgm_sol``, then
       ``pix_clk``, ``pix_rst_n``, ``scan_in[7]``, ``scan_out[7]``, then
       ``bkp_sol``, ``bkp_sof``, ``bkp_valid``, ``bkp_data[0:79]``
East   ``msg_in_data[31:0]``, ``msg_in_valid``, ``msg_in_last``,
       ``msg_in_ready``, then ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[0:6]``, ``scan_out[0:6]``, then ``msg_out_ready``,
       ``msg_out_valid``, ``msg_out_last``, ``msg_out_data[0:31]``
=====  =======================================================================

The program stream is on the north half, beside P0, and the backup stream on
the south half. The two halves mirror each other about the clock and test pins.

Scan
====

Synthesis maps every flip-flop to the scan flip-flop of the same drive
(``sdfxtp``, ``sedfxtp``, ``sdfrtp``, ``sdfstp``) under its own name, with SCD
and SCE tied low (``flow/scan_flops.v``, applied by ``flow/scan_flops.tcl``).
``flow/scan.tcl`` opens both pins before global placement and removes the tie
cells left without loads. They stay open during global placement, because
timing-driven placement rebuilds the Steiner tree of the 15,700-pin
``scan_en`` net at every repair step and stalls.
After global placement every flop's clock is traced back through clock gates
and buffers to its port, and each domain's flops are ordered along a Hilbert
curve over the die. The core flops are cut into seven equal runs of the curve.
Each chain starts at the end nearer its ``scan_in`` pin, and a synchroniser's
first stage is moved off the end of a chain. ``scan_out`` is taken from its tie
cell, which is removed when nothing else uses it.

``scan_en`` then drives every scan flop and clock gate, about 16,000 pins.
The resizer buffers a net this wide as one chain along its Steiner tree
(70 stages, 33 ns at the slow corner against its 12.12 ns bound), so the
script builds the tree itself, and builds one the same way for
``test_mode``, ``rst_n``, ``pix_rst_n`` and every net into an asynchronous
reset or set pin (the outputs of the three reset synchronisers and the
bridge reset). The loads are cut by location into leaves of at most 16
pins within 150 um (width plus height), each driven by a ``buf_8`` at its
centre. The leaf buffers are grouped again, at most 8 within three times
the span, up to 600 um, with ``buf_12`` cells, until no more groups form.
A ``buf_12`` beside the port or the driver then drives the top level, and a
top-level buffer further than 600 um from it gets a ``buf_12`` repeater
every 600 um, shared with other top-level buffers along the way.

The first ``scan_en`` tree cut the loads into groups of 20 consecutive on a
Hilbert curve. Where the curve crossed a macro, a group spanned up to
660 um, and on the routed block of run 28 such leaves reached 3.2 ns of
slew. The following table gives the trees of run 36 at ss_100C_1v60 with
placement estimates, from ``make check-test-nets`` (slew at the buffer
outputs, span as width plus height of a net's pins).

=====================  =======  ========  ===========  =========
Tree                   Loads    Buffers   Longest net  Slew (ns)
=====================  =======  ========  ===========  =========
``scan_en``            19,816   1,267     1,379 um     0.488
``test_mode``          11       14        1,064 um     0.394
``rst_n``              4        3         478 um       0.177
``pix_rst_n``          1        4         566 um       0.202
core reset             715      172       911 um       0.366
bridge core reset      128      28        1,067 um     0.445
bridge pixel reset     32       4         394 um       0.206
bridge reset           6        5         484 um       0.178
=====================  =======  ========  ===========  =========

``make check-test-nets`` fails on any slew, capacitance or fanout violation
in either sign-off mode at the slow corner, and run 36 has none after the
tree.

The following table gives the chains of the present netlist.

=======  ========  ======  ======
Chain    Clock     Flops   Pins
=======  ========  ======  ======
0 to 6   clk       2,030   east
7        pix_clk   1,510   west
=======  ========  ======  ======

The seven core chains are of equal length. OpenROAD's own ``scan_replace`` is
not used, because it turns ``dfrtp`` into ``sdfrbp``.

Placement
=========

``flow/global_place.tcl`` places the taps (14 um apart), checks both supply
nets, gives every tie-cell load its own tie, joins the SRAM port-1 inputs
of each macro on one tie net and applies one site of padding to each master
in the kit rules' list and to the tie cell. The masters that
the platform bars (probe and low-power cells) are set dont-use in every stage.

Global placement in this OpenROAD cannot hold a unit in a fence, because it
counts the fixed area of the whole die, the SRAMs among it, against each
fence and then diverges. The units are therefore held by
``flow/regions.tcl``. A plain global placement at a target density of 0.60
gives every cell its place relative to its neighbours and pulls the bank
ports and lanes towards their SRAM pins. Each cell is then assigned to the
region of its unit (section 3), or, outside every unit, to the region of most
of the cells it connects to. Each region's cells are spread over the region
by recursive bisection: the region is cut at the middle of its longer side,
and its cells, in order along that side, are shared between the halves in
proportion to their free area, down to leaves of 16 cells. A region of two
boxes first gives the box at the channel's end the cells nearest to it, in
proportion to its free area. Routability mode is not used, and timing is
left to the repair stage, since the spreading moves every cell.

Before the spreading, the lanes of the channel and of G3 are laid out in
bands along their region, one lane a band and each as long as its share of
the lanes' area: lane 0 west of lane 1 in the channel, and lanes 4, 3 and 2
from south to north in G3. Global placement had left lanes 0 and 1
interleaved over the channel's whole length and lanes 2 and 3 split between
the ends of G3. Inside its band a channel lane takes the order of the
Fiedler vector of its own netlist (``flow/spectral_order.py``), which cuts
106 of lane 0's nets at its middle where the placed order cut 268. The
lanes of G3 keep their placed order, because the spectral order raised the
overflow there.

The script then stitches the chains, connects the supplies of the new
buffers and fails on an unconstrained endpoint, a constraint that matches
nothing, an SRAM outside the core, off the grid, not turned, not fixed or
overlapping another, or a supply pin without its net. ``flow/place.tcl``
repeats the padding, runs ``repair_design``, legalises, runs setup and hold
repair at both corners (hold margin 0.05 ns) and legalises again.

The kit's antenna rule limits the side area of the wire on each metal layer
that reaches a gate to 400 times the gate area, or 2,774 times with a
``diode_2`` (0.4347 um2 of diffusion) on that wire, and has no cumulative
rule. The platform copy gives every SRAM input a gate area of 0.06 um2. A
met3 or met4 wire (0.8 um thick) has 1.6 um2 of side area per um, so a
port-1 input on a net of its own allows 15 um of met3, far less than the way
round the macro to a row (section 2). The eleven port-1 inputs of each macro
are therefore joined on one net, driven by one ``conb_1`` (HI) with one
``diode_2`` a site beyond it, both in the row nearest the macro's outer
corner on its data side (in G1 or G3, about 11 um from the corner). They
are fixed through global placement and the region spreading, and then
legalised with the rest. All eleven gates (0.66 um2) share the met4 wire,
which with the diode may reach 1,144 um. On met3 the wire reaches only the
six met3 inputs (0.36 um2), because the met4 inputs join it through met4,
which is not yet there when met3 is etched, so the diode allows about
620 um of met3. The diode counts only where the met3 wire reaches the tie
through met1 or met2, as the global route has it, and
``scripts/check_sram_ties.tcl`` fails a port-1 net whose met3 loses it.

The tie repair adds 171 ties, and the 88 of them on port-1 inputs give way
to eight ties and eight diodes (commit fb3060e). Both repair stages end
with a further ``repair_design`` with 10% slew and capacitance margins,
because timing repair and legalisation had left 98 pins up to 6% over the
1.0 ns slew limit after the tree (run 28).

The following table gives the placed results of the present netlist (run
15), with ideal clocks, the 5% derates and the 3% setup uncertainty.

=====================================  ================  ================
Figure                                 ``clk``           ``pix_clk``
=====================================  ================  ================
Setup WNS at ss_100C_1v60              -0.691 ns         +5.203 ns
Setup TNS at ss_100C_1v60              -201.3 ns         0
Failing setup endpoints                658               0
Hold WNS at ff_n40C_1v95               +0.125 ns         +0.050 ns
=====================================  ================  ================

Most failing paths of ``clk`` start at a one-hot token register of the
statistics unit's evaluator and pass a chain of seven synthesis buffers
(3.6 ns) before the logic. Removing every buffer ahead of ``repair_design``
was tried and stopped after 35 minutes without finishing the first repair
pass. Global placement and spreading took about 90 s on 8 threads and the
repair stage about 4 minutes. The utilization by the plan's rule rises from
0.48 to 0.623 with scan flops, taps, ties, padding and repair buffers, and
to 0.667 after the clock tree and its repair.

Clock trees
===========

``flow/cts.tcl`` builds both trees by hand, so that every register is the
same number of cells from its pin.

Registers are gated by the RTL's own gates and by gates that test-ready
synthesis adds. Every group of enable flops on one clock and one enable
that holds more registers than the clock stage gives a gate (more than 10)
gets a ``sdlclkp_4`` (``enable_gate_N`` in its unit) whose GATE is the
enable, and its flops become ``sdfxtp_1`` instead of ``sedfxtp_1``, which
saves 10.0 um2 a flop. The clock stage then always copies such a gate and
places each copy at its registers. A group behind an RTL gate is moved to
that gate's clock, with the two enables joined in an ``and2_1``, so that its
registers are not two gates below the trunk. The SCE of every added gate is
joined to ``scan_en`` with the flops' at chain stitching, and the
``scan_en`` tree then serves it as it serves the RTL's gates. Smaller groups
keep ``sedfxtp_1`` (402 flops), and flops without an enable stay where the
RTL clocks them.

The following table gives the registers by the cell that clocks them in
run 51's netlist.

=============================  ========  ===============  ==========
Unit                           RTL gate  Synthesis gate   Free clock
=============================  ========  ===============  ==========
Statistics                     1,645     4,397            1
Sequencer                      0         315              293
Bank ports, each               32        23               21
Aligner                        175       118              0
Lanes, each                    416       0                0
Selector                       35        0                0
Front ends, each               2,288     0                164
Message unit                   1,331     0                56
Reset synchronisers            0         0                6
All                            10,098    5,014            852
=============================  ========  ===============  ==========

Each clock pin drives a ``buf_16`` at
the core edge beside it, on a net marked as a clock net, because the
port's own driver took 1.1 ns over the millimetre to the tree's root at the
slow corner.

The bottom level drives the registers. Every clock gate whose output
reaches more than 10 registers or spreads over more than 80 um (width plus
height) is copied once for each further cluster of its registers, and each
copy is placed at its cluster's centre. With 6 registers within 60 um, the
copies put 1,317 gates into the west strip and its first global route
overflowed by 2,450 units (run 37), against 412 units with 10 within 80 um,
whose clock slew at tt_025C_1v80 is 135 ps on placement estimates. A
cluster of fewer than half that many then joins its nearest neighbour, as
long as the two stay within the load of 10 registers across 80 um and
within 15 registers: halving by span alone left hundreds of copies of one
or two registers, the tree's earliest sinks (run 51: 3,682 copies; run 53:
2,337). Ungated registers are clustered
the same way, at most 3 within 40 um, behind a ``clkdlybuf4s15_2``, whose
delay at the slow corner is close to a gate's, so that ungated and gated
registers arrive together. Each SRAM's ``clk0`` gets a ``clkbuf_4`` beside
the pin. Gates are sized by load among ``sdlclkp_1``, ``_2`` and ``_4``,
since a gate of one register otherwise switches 0.25 ns ahead of a gate of
ten.

The following table gives the trunk levels of the core clock.

=======  ===============  ================================================
Level    Cell             Drives
=======  ===============  ================================================
leaf     ``clkbuf_16``    up to 16 gates, ungated or SRAM buffers within
                          250 um, sized down to ``clkbuf_2`` by load
rib      ``clkbuf_16``    up to 9 leaves within 600 um, placed on the
                          central channel's centre line
arm      ``buf_16``       the ribs west or east of the root
=======  ===============  ================================================

Leaves and ribs join small clusters to a neighbour in the same way. Ribs
of up to 12 leaves within 1,200 um carried up to 0.43 pF on placement
estimates and 0.58 pF extracted from run 53's unfinished route; those of
9 within 600 um carry up to 0.35 pF on the estimate (trial t55a).

The two arm buffers stand together on the channel's centre line, at the
point where the west and the east arm carry equal loads (wire to the far
end plus rib inputs), and form the root. The input buffer beside the pin
feeds them. Every rib hangs on an arm net along the channel, whose own
delay differs by well under 0.1 ns from end to end, so the far end of the
die is as many cells from the pin as the near end and no branch is padded.
The pixel clock has a leaf level like the core clock's (16 within 120 um),
taps of up to 8 leaves within 300 um, and a ``buf_16`` root at the centre
of its taps.

``clkbuf`` cells have about half the input capacitance of ``buf`` cells of
the same drive, which matters at the levels that drive many inputs.
Earlier trees and the reasons for the present one are recorded in "Clock
and test trees". The tree's figures are in the following table, from
``make clock-report`` on run 36 (propagated clocks, placement estimates,
nominal delays).

=========  ==============  ======  ==================  ======  ==========
Clock      Corner          Sinks   Insertion (ns)      Skew    Slew (ps)
=========  ==============  ======  ==================  ======  ==========
clk        ss_100C_1v60    14,462  2.671 to 3.283      0.612   190.5
clk        tt_025C_1v80    14,462  1.544 to 1.887      0.343   116.6
clk        ff_n40C_1v95    14,462  1.063 to 1.303      0.241   87.0
pix_clk    ss_100C_1v60    1,510   2.030 to 2.364      0.335   201.1
pix_clk    tt_025C_1v80    1,510   1.147 to 1.355      0.208   123.5
pix_clk    ff_n40C_1v95    1,510   0.778 to 0.932      0.153   92.2
=========  ==============  ======  ==================  ======  ==========

Sinks include the SRAM ``clk0`` pins. Slew is the worst at a sink, held to
150 ps at tt_025C_1v80. Each ``clk0`` arrives 0.07 to 0.25 ns ahead of the
mean of its bank port's registers at ss_100C_1v60 and 0.01 to 0.08 ns ahead
at ff_n40C_1v95, which the read path, launched at the SRAM's falling edge,
gains and the address and data paths into the SRAM can spare (section 3 of
"Clock and test trees").

The input nets and the two arms, which carry the long runs along the
channel, have the non-default rule ``clock_trunk``, with double width and
spacing on met3 and met4, the layers that global routing gives clock nets.
Under congestion the global router takes the rule off (section 10).

Global routing
==============

Over the SRAMs no routing layer is free: the macros block met1 to met3,
and after the turn their met4 supply stripes run east-west across every
vertical track. Every east-west net therefore crosses the columns in the
central channel, and a net that finds no room there is routed over a macro,
where the detailed router has no track at all.

The global-route stage runs ten congestion iterations and goes on past
overflow, so that the block reaches detailed routing and a full sign-off
run, which then lists what is left. It holds back 0.5 of met1 for pin
access in the west and east strips only, where the cells are densest, and
nothing in G1, G3 and the central channel, whose tracks carry the SRAM data
nets and the crossings. Held back over the whole block with 0.3 of met2
(run 28), the share left 12,164 units of overflow, 10,226 of them over the
SRAMs, and after ten detailed-routing passes 7,201 of the router's 7,797
markers lay over the macros (run 30). Held back in the strips only, a quick
global route of the same tree left 312 units, 60 over the SRAMs (run 32).
On the registered-chain netlist, met2 held back in the strips sent their
north-south wiring over the macros beside them: 1,717 units against 705
with met1 alone (run 35).
Without any adjustment the guides put 3.4 m of the 4.3 m of wire on met1
and met2, and the detailed router's second pass ended at 60,673 violations
(run 26). The outline of test-ready synthesis gives the cells 18% more free
area and the channel 54 um more height than run 22's, whose stage
overflowed by 2,093 without adjustment.

On the outer global-route cells of a region adjustment's box, the router
lowers each edge's capacity, and an edge that is already at zero wraps round
to 65,5xx tracks (GRT-0113 and GRT-0114). The strips' boxes are therefore
taken in by one global-route cell (6.9 um) on every side. On run 34's tree
this left 2 such edges instead of 230, for 774 units of overflow instead
of 737, so the earlier strip figures were not much flattered by it.

Placement estimates take no detour round the macro columns, so a net across
a column reaches this stage with a driver sized for half its routed length.
The stage repairs slew, setup and hold on global-route parasitics in two
rounds, each followed by a legalisation and an incremental route.

Antenna repair at this stage inserts jumpers only, since its diodes moved
cells and the incremental route after them ran for over 45 minutes. The
SRAMs' port-1 pins leave their nets during each antenna repair, because a
repair with diodes once put them over the macros and stopped (DPL-0036).
Their nets are protected by the diode beside each tie (section 8). In the
global route of commit fb3060e each is 676 to 690 um long, 469 to 476 um of
it on met3 along the outer edge, with met3 ratios of 1,887 to 1,962 against
2,774.

The global router takes a non-default rule off a net in congested gcells
(GRT-0273) and then runs another round of ten overflow iterations. On run
30's tree the first route took 2 minutes 53 seconds on 3 threads without
the trunk rule and 8 minutes 49 seconds with it on the input nets and arms,
three of which lost it. With the rule on the 50 nets above the leaves the
stage had not left its first route after 33 minutes, as recorded in "Clock
and test trees".

Floorplan check
===============

``scripts/check_floorplan.tcl`` reads a placed database and holds it to the
rules of this document. It fails on any of the following:

* a core other than the frozen outline (before the freeze, a starting
  utilization outside 0.48 +- 0.005), or an aspect ratio outside 1.6 +- 0.05,
* a bank in the wrong orientation, its data pins off the data-channel side, its
  controls on the core edge, a row not flush, a column not aligned, a column
  edge more than 2.5 um into a global-route cell, or a reserved track closer
  than 2 um to a data-pin edge,
* an SRAM supply stripe without a met5 strap of its net over it and via4 on it,
* a row or, once legalised, a cell inside a keep-out ring, or a ring without a
  hard blockage, or, once legalised, a cell where G1 or G3 crosses the
  central channel,
* a strip planned above 1.3 times 0.48 or more than 10% away from the other
  strip, G1 or G3 planned above 1.15 times 0.48 or narrower than its data
  nets need, the channel planned above 0.48, or any region placed above 1.3
  times the block's placed utilization or above 0.65 of its area, counted
  without filler and decap cells,
* a central channel whose capacity is below the planned 120 nets, or more
  nets across a column's centre line than 80% of that capacity,
* a pin off its edge, out of order, on another layer than met2 or met3, on a
  reserved track, or a port that no edge lists,
* a reserved track without its obstruction, a supply shape on a reserved track,
  a maximum routing layer other than met4, or a signal wire above it,
* a flip-flop without scan, a scan flop off ``scan_en``, a chain that misses its
  ``scan_out``, mixes clocks or ends on a synchroniser's first stage, a flop on
  no chain, or core chains more than 10% apart.

A chain is followed through the buffers and delay cells that repair puts on
scan paths, and ``scan_en`` through its buffer tree. An item listed in the
pending list as ``floorplan/ITEM``, or ``floorplan_final/ITEM`` for the
final database, is printed as open and does not fail the check.
``make check-floorplan`` runs it on the global placement,
``make check-floorplan-final`` on the final database and
``make check-floorplan-bad`` runs it on two spoiled copies, one with P0 moved
5 um east and one with P0 mirrored in place so that its controls face the core
edge, and fails unless the check fails on both.

The following table gives the check's results on the placements of runs 20,
26, 28, 34, 39, 41 and 42. The first row is with the 80% limit on the
channel's nets, the others with the full capacity, as the check then stood.

==============================  ========  =============================================
Database                        Verdict   Failing items
==============================  ========  =============================================
Global placement                open      central channel nets, 426 across column 3
                                          against 373 (run 42)
Global placement                pass      none at full capacity (414 nets across
                                          column 3 against 466, run 41)
Global route                    fail      west strip 0.777, east strip 0.713; 454
                                          nets across column 0 (run 41)
Global placement                pass      none (444 nets across column 3 against
                                          466, run 39)
Global route                    fail      west strip 0.777, east strip 0.713, 474
                                          nets across column 3 (run 39)
Global placement                open      central channel nets, 512 across column 3
                                          (run 34)
Global route                    fail      west strip 0.720, east strip 0.686, 541
                                          nets across column 3 (run 34)
Final database                  fail      west strip 0.706, east strip 0.675, 482
                                          nets across column 3 (run 28)
Placement after repair          fail      central channel nets, 414 across column 3
                                          against 376, since repair buffers split
                                          the crossing nets (run 20)
P0 moved 5 um east              fail      column alignment, reserved-track clearance
                                          (0.86 um), stripes under met5, rows and
                                          blockage in the ring, G1 planned at 0.563
P0 mirrored in place            fail      orientation, controls on the core edge
==============================  ========  =============================================
