==================
SRAM port-1 ties
==================

.. sectnum::

Cause
=====

Port 1 of every SRAM is unused. Up to commit 0d69e16 the bank held ``clk1``
and ``addr1`` low and ``csb1`` high, and global placement gave each of the
eleven inputs its own ``conb_1``, which the region spreading put in the
bank's data channel. The inputs lie near the macro's outer corners, most of
them on the outer short edge, where no row reaches (floorplan datasheet,
section 2), so every tie net ran round the macro to its pin. Each such net
carries one SRAM input of 0.06 um2, and the kit's side-area ratio of 400
then allows about 15 um of met3 (floorplan datasheet, section 8).

In run 39's global route (commit ef61e51) the 88 tie nets were 96.6 to
731.4 um long, 26,758 um in all, and 55 of them broke the rule, each on
met3 or met4. The worst, P0's ``csb1`` at 11,106, was also the worst ratio
of the whole block. Its entry in the stage's antenna report reads:

.. code-block:: text

   Net: net165
     Pin:   g_program_bank\[0\].u_bank/u_bank\/u_macro/csb1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met3
         Partial area ratio: 11105.73
         Required ratio:  400.00 (Side area) (VIOLATED)

The repair could not help, because its diodes land at the pin, over the
macro, and the flow holds these pins out of it (DPL-0036, "Layer adjustments
and region widths", section 2).

Fix
===

Every port-1 input is now held high (commit 60d14a3). In the macro's SPICE
netlist (subcircuit ``control_logic_r``), ``csb1`` is captured by a flop on
the rising edge of ``clk1``, and the word-line enable and the sense-amplifier
enable are both gated by the inverted clock and the captured select. A
clock held low never loads that flop, so with the former ties the port was
enabled whenever the flop powered up selected. A clock held high keeps both
enables off whatever the flop holds, and the simulation model, which reads
port 1 on the falling clock edge, likewise never reads. The address is then
of no consequence and is held high as well, so that one constant serves all
eleven inputs.

Global placement then joins the eleven inputs of each macro on one net,
driven by one ``conb_1`` (HI) with one ``diode_2`` a site beyond it, in the
row nearest the macro's outer corner on its data side, and removes the
eleven ties that ``repair_tie_fanout`` had given them (commit fb3060e). The
two cells are fixed through global placement and the region spreading and
then legalised with the rest. The wire to the six met3 inputs is protected
by the diode wherever it reaches the tie below met4, and with the diode it
may be about 620 um long on met3 (floorplan datasheet, section 8).

The port-1 pins are still held out of the antenna repair. At global routing
the repair inserts jumpers only, and after detailed routing it would put its
diodes at the pins, over the macros. The port-1 nets pass on their own
diodes, so the repair has nothing to do on them, and holding them out costs
one incremental route of eight nets.

Results
=======

The run took commit fb3060e from synthesis to global route on 4 threads
(``make grt``, database ``build/parisol_cmp/5_1_grt.odb`` of its build). It
is compared with run 39, the previous flow's clean run.

The following table gives each macro's port-1 nets in both runs, as read by
``scripts/check_sram_ties.tcl`` from ``check_antennas`` on each global
route. The first four columns give run 39's eleven nets per macro (their
total length, the nets over their ratio and the worst ratio), the last three
the single net of commit fb3060e. A ratio is the highest partial side-area
ratio on the net's pins, against 400 without a diode and 2,773.9 with one.
Every worst ratio lies on met3.

=====  ====  ===========  ====  ===========  ===========  =========  =======
Bank   Nets  Length (um)  Over  Worst ratio  Length (um)  met3 (um)  Ratio
=====  ====  ===========  ====  ===========  ===========  =========  =======
P0     11    2,980.8      6     11,105.7     676.2        476.1      1,962.4
B1     11    2,980.8      8     3,240.7      676.2        469.2      1,925.5
B2     11    4,843.8      6     10,921.7     676.2        469.2      1,931.7
B3     11    3,746.7      9     10,921.7     676.2        469.2      1,925.5
P1     11    3,222.3      5     3,380.9      690.0        469.2      1,893.3
B0     11    2,925.6      8     11,067.3     683.1        469.2      1,887.1
B5     11    3,208.5      6     3,736.7      683.1        469.2      1,893.3
B4     11    2,849.7      7     10,883.3     683.1        469.2      1,887.1
All    88    26,758.2     55    11,105.7     5,444.1      3,760.5    1,962.4
=====  ====  ===========  ====  ===========  ===========  =========  =======

Each new net has 469 to 476 um of met3, which covers the macro's 416.5 um
outer edge and the stubs to its pins, and the rest on met1, met2 and met4
along the data and back edges. The highest ratio is 71% of the limit.
Legalisation moved P1's tie and diode one row in (2.72 um), and the other
pairs stayed where global placement had fixed them. The
stage's own antenna report lists 420 nets, none of them a port-1 net,
against 488 in run 39.

The following table sets the stage's other figures beside run 39's.

=======================================  ===============  ========================
Figure                                   Run 39           Commit fb3060e
=======================================  ===============  ========================
tie cells                                171              91, and 8 diodes
antenna repair, violations before/after  1,243 / 667      1,255 / 654
global-route overflow                    238              343
clk setup at ss_100C_1v60 (ns)           +0.067           -0.156 on 1 endpoint
clk hold at ff_n40C_1v95 (ns)            +0.051           +0.059
=======================================  ===============  ========================

The failing endpoint is ``g_lane[3].u_lane/difference[36]``, whose path ends
in an ``xnor2_1`` driving 72 fF at 2.48 ns of slew, inside lane 3. It
touches no port-1 net. Removing 80 ties changes the netlist that global
placement spreads, so every cell lands a little differently from run 39.
Whether the setup miss and the extra overflow come from that or from the
run's own variation was not checked.

The floorplan check passed on this run's global placement (443 nets across
column 3's line, against 444 in run 39). The function checks of sign-off
(``--only lock,design,bench,coverage,mutants``) passed on the changed RTL:
11 of 11 bench runs, 100% of lines and branches, and 29 of 30 and 20 of 20
mutants, whose one survivor is mutant 12 of review case W7.

Check
=====

``scripts/check_sram_ties.tcl`` reads a global-route database and fails
unless each SRAM's port-1 inputs share one net driven by the tie's HI
output, with at least the diodes that the settings name, and each such net
has a global route that ``check_antennas`` passes. It writes the table of
each net's length by layer and ratio to ``reports/sram_ties.rpt``:

.. code-block:: text

   openroad -no_init -no_splash -exit -threads 1 scripts/check_sram_ties.tcl

``CHECK_DB`` and ``REPORT`` name another database and report. Since
``check_antennas`` prints ratios only where they fail, the script divides
the SRAM inputs' gate area by 1000 in memory only, reads every ratio
1000 times too high and divides it back. The verdict stays that of the
unscaled check. The check passed on this run's database in 56 s. On run
39's global-route database it failed, as it must, with 88 nets, 55 of them
over their ratio, and 231 failures in all.

Not run
=======

Detailed routing, which takes hours, was not run, nor the route stage's
antenna round, fill, GDS, extraction or a sign-off run beyond the function
checks. The port-1 ratios are therefore those of the global route only, and
a detailed route that lays the met3 differently may change them. The setup
miss and the overflow of this run were not repaired or traced further.
