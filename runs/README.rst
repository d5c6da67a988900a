==================
Parisol-CMP runs
==================

.. sectnum::

Table of runs
=============

Each row is one run of the flow or of the sign-off command. Slack is the worst
at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), with ideal clocks before the
tree, in ns. Area is the standard-cell area in um2. A dash means that the run
did not reach the stage that gives the figure.

The following table lists the runs that decided something.

====  ===============================  =======  ============  ======  ======  ========  =======  =========  ===========================
No.   Run                              Commit   Stage         WNS     TNS     Hold      OF       DRC        Area
====  ===============================  =======  ============  ======  ======  ========  =======  =========  ===========================
1     stock ORFS synthesis             (work)   synthesis     -5.65   -       -         -        -          687,566
2     no adder map, ``-noabc``         (work)   synthesis     +0.84   0.00    +0.05     -        -          742,198
3     sizing, P = 3                    4169f8d  synthesis     -       -       -         -        -          695,955
4     sizing, P = 4                    4169f8d  synthesis     -       -       -         -        -          721,756
5     sizing, P = 5                    4169f8d  synthesis     -       -       -         -        -          744,797
6     trial placement, P = 3           4d152d8  placement     +0.115  0.000   +0.051    -        -          859,726 (58.9%)
7     CI, clean checkout               a14f6a1  global place  -       -       -         -        -          695,955
8     CI remainder, clean checkout     d643c94  early run     -       -       -         -        -          -
9     first global route               4d152d8  global route  -       -       -         33,632   -          -
10    region trials, 11 variants       78073f7  global route  -       -       -         32,924   -          -
                                                                                        to
                                                                                        87,438
11    placement held in regions        78073f7  placement     -0.434  -30.6   +0.050    42,905   -          827,855 (63.0%)
12    clock tree and repair            4b71d2b  clock tree    -0.373  -16.9   +0.048    -        -          -
13    sign-off, unrouted database      (work)   sign-off      -       -       -         -        4 (DRC)    -
14    channel trials, 16 variants      (work)   global route  -       -       -         25,711   -          -
                                                                                        to
                                                                                        69,994
15    bands, spectral order, digit     98df12d  clock tree    -0.726  -82.3   +0.038    47,771   6 (DRC)    875,613 (66.7%)
      as gates, votes by net
16    ``and2_1`` swap, core clock      902a5b2  clock tree    -0.871  -77.1   +0.044    -        -          878,890 (66.9%)
      trunk
17    run 16's tree routed without     ea82b2e  global route  -2.961  -395.3  -0.058    7,620    -          878,943 (66.9%)
      layer adjustment
18    G3 for 1.33 times its area,      403cd34  placement     -2.717  -174.9  +0.051    395      -          819,414 (62.4%)
      channel's east end empty
19    statistics restructured,         ea82b2e  global route  -0.692  -2.9    +0.030    48,327   -          888,491 (66.9%)
      regions of run 18
20    G3 for 1.33 times its area,      a80dd3f  global route  +0.032  0.000   +0.046    3,581    -          881,050 (66.3%)
      east end with the east strip
21    run 20 with G3 for its own area  (work)   global route  +0.043  0.000   +0.042    7,168    -          882,719 (66.5%)
22    long selects registered in the   0c82811  global route  +0.052  0.000   +0.038    2,093    -          876,264 (66.2%)
      lanes
23    run 22's global route, detailed  0c82811  detail route  -       -       -         2,093    180,527    876,264 (66.2%)
      route bounded at 2 passes
24    run 22, bounded at 8 passes      0c82811  detail route  -       -       -         2,093    -          876,264 (66.2%)
25    run 22's netlist, outline sized  (work)   global route  -0.349  -4.8    -0.055    131      -          -
      for the scan flops
26    test-ready synthesis, repair at  6020e4a  detail route  -0.037  -0.04   +0.037    66       60,673     890,206 (58.2%)
      global route
27    run 26 bounded at 4 passes       6020e4a  detail route  -       -       -         66       56,668     890,206 (58.2%)
28    met1 and met2 held back, full    610656b  sign-off      -0.575  -11.9   +0.038    12,164   30,766     890,491 (58.2%)
      sign-off
29    run 28 with 0.3 and 0.2 held     (work)   detail route  -       -       -         4,852    37,390     890,206 (58.2%)
      back
30    run 28's global route, routed    d3eadc4  detail route  -       -       -         12,164   7,502      890,491 (58.2%)
      on and stopped after 10 passes
31    channel halves at the column     (work)   placement     -       -       -         -        -          -
      lines, trials e1 to e4
32    quick global routes of run 28's  (work)   global route  -       -       -         312      -          -
      tree, held back by region
33    run 28's tree, strips held back  cf783b7  detail route  -0.428  -1.6    -0.037    429      38,898     890,984 (58.3%)
34    registered backup chain,         610fb7c  detail route  -0.182  -0.9    +0.055    1,722    9,714      905,607 (59.2%)
      strips held back, two repairs
35    run 34's tree, met1 alone held   e6925f3  detail route  +0.120  0.000   +0.053    754      59,170     904,813 (59.2%)
      back in the strips
36    run 28's floorplan, planned      037ad16  clock tree    +0.052  0.000   +0.072    -        -          957,429 (62.6%)
      test trees, clock tree
      balanced by topology
37    columns on the route grid,       30c1b9a  global route  +0.006  0.000   +0.054    2,450    -          962,189 (62.9%)
      crossings empty, run 36's tree
38    run 37's placement, gate         ef61e51  detail route  +0.089  0.000   +0.055    412      110,008    942,157 (61.6%)
      copies of 10 within 80 um
39    clean flow run of commit         ef61e51  detail route  +0.067  0.000   +0.051    238      15,343     942,018 (61.6%)
      ef61e51 from synthesis
40    run 39's netlist, averager and   (work)   global route  -       -       -         123,915  -          -
      sequencer moved into G1 and
      the channel
41    east channel end at half         66a7228  detail route  -0.990  -2.375  +0.062    186      8,320      942,233 (61.6%)
      density, ends held back; run
      39's netlist
42    clean flow run of commit         66a7228  global route  -0.381  -0.447  +0.059    406      -          939,454 (61.4%)
      66a7228 (port-1 ties)
43    aligner and selector alone in    (work)   global route  -0.527  -0.844  +0.057    357      -          -
      the east end
44    run 39's tree, ends held back    (work)   global route  +0.066  0.000   +0.051    1,327    -          -
45    run 41's tree, met2 and met3     (work)   global route  -       -       -         6,723    -          -
      held back everywhere
46    run 41 with both mouths at       (work)   global route  -1.199  -4.092  +0.050    177      -          -
      half density
47    one port-1 tie net per SRAM      fb3060e  global route  -0.156  -       +0.059    343      -          942,126 (61.6%)
48    repair stage on run 28's         (work)   repair        -6.188  -80.3   -0.021    -        20,102     -
      routed database, one round
49    run 42 with lane 3 whole north   810c7ff  global route  -0.352  -0.868  +0.059    467      -          -
      of G3's crossing
50    enable flops in groups of 4      ffd594c  global route  +0.021  0.000   -0.010    92       -          903,093 (59.0%)
      or more behind clock gates
51    enable flops in groups of 11     fab3258  global route  -0.082  -0.131  +0.065    90       -          909,244 (59.4%)
      or more behind clock gates
52    run 51's global route, routed    fab3258  detail route  -0.082  -0.131  +0.065    90       75,641     909,244 (59.4%)
53    small clock clusters joined,     7647aef  detail route  +0.024  0.000   +0.053    48       2,511      877,553 (57.3%)
      lane 3 whole north; in parts
54    run 53 with ribs of 600 um and   13a7878  detail route  +0.022  0.000   +0.044    120      -          -
      lane 3 split
55    t54a: data regions at their      (work)   global route  +0.002  0.000   +0.055    750      -          -
      own cell area (allowance 1.0)
56    rebuilt SRAM abstract, from the  cee9b2c  global route  +0.028  0.000   +0.060    38       -          -
      floorplan on run 51's synthesis
57    t59: run 53's pass-8 wires       cee9b2c  detail route  -       -       -         -        1,299      -
      under the rebuilt abstract
58    t60: run 54's global route       cee9b2c  detail route  +0.022  0.000   +0.044    120      2,358      -
      under the rebuilt abstract
59    t61: run 56 with the mouth at    cee9b2c  detail route  +0.009  0.000   +0.067    29       225        -
      0.6 of the strip's density
60    t62: run 59 with lane 3 split    cee9b2c  detail route  +0.059  0.000   +0.051    63       1,484      -
61    t63: run 59 with the aligner     0e29351  detail route  +0.012  0.000   +0.067    28       36,514     -
      whole in the channel's east end
62    t64: lane 2 in the channel, G3   (work)   global route  +0.134  0.000   +0.052    3,949    -          -
      narrowed to 115 um
63    t65: run 59's tree, met1 held    0e29351  detail route  +0.009  0.000   +0.071    33       2,308      -
      back in G3 at global route
64    t66: lane 2 in the channel, G3   (work)   global route  +0.073  0.000   +0.075    707      -          -
      held at 157 um
65    t67: run 59's tree, met1 and     (work)   global route  -       -       -         67       -          -
      met2 held back at mouth corners
66    t68: no cells within 30 um of    (work)   detail route  +0.055  0.000   +0.051    25       993        -
      the mouths' SRAM corners
67    t61h4: hot-spot round from run   (work)   detail route  -       -       -         -        9,690      -
      59's pass 4, windows of 40
68    t61h4b: run 67 with the global   (work)   detail route  -       -       -         -        35,327     -
      route's shares
69    t61g: run 59's tree, shares in   8646be8  global route  +0.009  0.000   +0.067    29       -          -
      a file of their own
70    t61c: round at B4's corner from  14f44c5  detail route  -       -       -         -        438        -
      pass 13, 17 cells
71    t61d: run 70 with a margin of    14f44c5  detail route  -       -       -         -        407        -
      15 um, 57 cells
72    t61r: one repair round on run    8646be8  repair        -8.255  -410.5  +0.095    -        2,092      -
      59's third part
73    t61e: rows 18 to 40 on run 59's  9909644  detail route  -0.916  -9.671  +0.032    -        1          -
      third part
74    t68e: rows 18 to 33 on run 66's  9909644  detail route  -       -       -         -        99         -
      third part, stopped
75    t61q: run 73's wires finished,   8370630  sign-off      -       -       -         -        1          853,110
      layout and deck checks
76    t61p: antenna round on run 73's  4e6b94d  detail route  -0.972  -12.69  -0.043    -        4          -
      wires, diodes in free sites
77    t61r2: one repair round on run   dd71119  repair        -0.916  -9.671  +0.032    -        1,308      -
      73's wires, stopped
78    j3: diodes under the wires on    (work)   detail route  -       -       -         -        1          -
      run 73's wires, guide edits
79    k1: one repair round on run      (work)   repair        -5.596  -385.9  +0.078    -        111        -
      73's wires, rows 3 to 20
80    t61q: sign-off's timing checks   (work)   sign-off      -0.916  -9.727  +0.076    -        -          -
      on run 75's layout
81    j4: diodes joined by via         f60c54a  detail route  -       -       -         -        3          -
      stacks on run 73's wires
82    RTL of commit 62a5648 from       62a5648  detail route  +0.009  0.000   +0.050    22       37,949     851,492
      synthesis
83    RTL of commit 4d7ff9a from       dbd5edd  detail route  +0.673  0.000   +0.094    18       2,270      856,366
      synthesis, margins at global
      route, input buffers
84    t84a, t84b: later rows on run    dbd5edd  detail route  -       -       -         -        160, 145   -
      83's wires, trunk nets cleared
85    run 83's wires finished as they  861d3be  sign-off      -0.084  -0.130  +0.067    -        159        856,366
      stand, full sign-off run
86    sizing-only repair round on run  861d3be  sign-off      +0.006  0.000   +0.067    -        166        -
      85's route, timing checks
87    antenna round on run 86, timing  861d3be  sign-off      -0.000  -0.000  +0.067    -        189        -
      checks
88    patch to the RTL of commit       657f222  sign-off      -0.000  -0.000  +0.067    -        216        -
      293c35e on run 87, sign-off
      stopped after 46 minutes
89    second sizing round on run 88,   3210eab  sign-off      +0.170  0.000   +0.066    -        214        859,444
      full sign-off run
90    t88g: G3's boxes shared by area  4f337b1  global route  +0.739  0.000   +0.063    3,766    -          -
      (scratch change, not taken)
91    ``make signoff`` on a clean      dac5c07  detail route  +0.763  0.000   +0.064    28       805        -
      clone, trunk nets cleared by
      the flow (stopped in pass 19)
92    function checks on the bench     1fe87ec  sign-off      -       -       -         -        -          -
      with ``test=midstall``
93    ``make signoff`` on run 91's     2b52e71  detail route  +0.763  0.000   +0.064    28       1,665      -
      global route (last record
      pass 17, folder not kept)
94    repair stage and antenna round   2b52e71  antennas      -0.857  -0.905  +0.051    28       101        -
      on run 91's global route,
      7 route passes (trial)
95    ``make signoff`` on a clean      da1e25a  global route  +0.745  0.000   +0.086    129      -          698,246
      clone, constants moved into
      the units (folder not kept)
96    sign-off's logic checks on run   da1e25a  sign-off      -       -       -         -        -          -
      95's clock tree without
      signal wires
97    ``make signoff`` on a clean      16fcbf9  clock tree    -       -       -         -        -          698,246
      clone (stopped by hand)
98    ``make signoff`` on a clean      6ff4ec6  repair        +0.369  0.000   +0.047    123      539        698,246
      clone, route stage as rows
      (repair stage under way)
99    sign-off's logic checks on run   6ff4ec6  sign-off      -       -       -         -        -          -
      98's clock tree without
      signal wires
====  ===============================  =======  ============  ======  ======  ========  =======  =========  ===========================

Runs 91 to 99 are recorded in "Build from a clean checkout". The slack
and hold of runs 91 and 93 are those of run 91's global-route stage, and
their DRC column the router's count after the last pass that had
finished: pass 18 in run 91 (the working session's end stopped it in pass
19, before it wrote a database) and pass 17 in run 93, whose counts equal
run 91's pass for pass and of which nothing later is known (the working
session ended with it in its route stage, and its folder was not kept on
the next session's machine). Run 92 is
sign-off's lock, design, bench, coverage and mutant checks (``make
signoff-function``): all but lock pass, with the nine bench runs in 174 s.
Run 94 is a trial: its slack and hold are its repair stage's, extracted
after the last round, and its DRC column the count that the antenna round
left (286 after the repair stage). Run 95's slack and hold are those of
its global-route stage, and its area the synthesized cell area; its
folder was not kept on the next session's machine, so nothing after its
global route is known. Run 96 is sign-off's size, equivalence, RTL,
structure and crossings checks, all passing. Run 97 was stopped by hand
in its clock stage once commit 6ff4ec6 had changed the route stage. Run
98's slack and hold are its repair stage's first round, extracted before
repair, its DRC column the router's count after its route stage, and its
area the synthesized cell area. Run 99 is sign-off's size, equivalence,
RTL, structure and crossings checks, all passing, and its electrical
check, which could not run without routed nets.

Runs 52 to 55 are recorded in "Routing margin: guides off the SRAMs",
section "Fewer gate copies, routed in parts", and the clock-tree trials
t53a to t53c and t55a that chose run 53's and 54's trees in "Clock gates in
place of enable flops", section "Gate copies of few registers". Runs 53 to
55 start from run 51's synthesis (commit fab3258's RTL and synthesis
scripts) at the floorplan. Their slack is that of the global-route stage's
report; run 53's route extracted after pass 3 gives +0.363 ns and +0.021
ns. Run 52 was stopped in pass 1; the DRC column of run 53 is the
router's count after pass 15, the last that had finished when this was
written, with the route still running. Run 54 routes on 4 threads; it was
held (SIGSTOP) in its pass 0 for trials t56 to t58 on its threads and had
finished no pass when this was written. Run 55 was trial t54a.

Runs 56 to 60 are recorded in "Routing margin: guides off the SRAMs",
sections "The SRAM abstract at its edges" and "Routes from the global route
with the rebuilt abstract". They start from run 51's synthesis; runs 57
and 58 take the databases of runs 53 and 54 with the SRAMs' master swapped
for one read from the rebuilt LEF. Their DRC column is the router's count
after the last pass that had finished (run 57 after the ninth pass of its
second part, runs 58 and 60 after the last pass of their second parts at
03:52, when they stopped unsaved with the working session; run 59 as
below); their slack is that of the global-route stage's report. Run 56's route was stopped in pin access.

Runs 67 to 72 are recorded in "Routing margin: guides off the SRAMs",
section "Run 59 to 225, and hot-spot rounds on the saved wires", and so
are run 59's third and fourth parts, after which its DRC column is the
router's count after the third part's pass 7 (saved). Runs 67, 68, 70 and
71 are hot-spot rounds (``flow/route_hotspots.tcl``) on run 59's saved
wires; run 67 ran a copy of the stage without the global route's shares,
and run 68 the copy with them, before the stage counted guides inside
macros. Their DRC column is the router's count after the last pass that
had ended when they were stopped or when this was written: run 67 after
pass 4, run 68 after pass 0, runs 70 and 71 after pass 7, where they
ended and saved their wires. Run 69 repeated run
59's global route from its clock-tree database with the shares moved into
``flow/grt_adjustments.tcl``; its report equals run 59's. Run 72 is one
round of the repair stage (``flow/eco.tcl``, ``ECO_ROUNDS=1``,
``ROUTE_END_ITERATION=3``) on run 59's third part's wires; its slack is
extracted after the round.

Runs 73 and 74 are recorded in "Routing margin: guides off the SRAMs",
section "The router's later rows on saved wires". They ran a copy of the
escalation stage that commit 9909644 splits into ``flow/route_schedule.tcl``
and ``flow/route_escalate.tcl`` with the same rows and calls. Run 73's DRC
column is the router's count after row 40, and its slack is extracted
(trial t61t, ``flow/eco.tcl`` with ``ECO_ROUNDS=0``); run 74's is after
row 33, where it was stopped unsaved. Run 75 finished run 73's wires as
they stand and ran sign-off's layout and deck checks on them (section
"Sign-off's layout checks on run 73's wires"); its DRC column is the
routing check's count, and its area the sign-off run's cell area. Run 76
is the antenna round of the route stage on run 73's wires (section "The
antenna round on run 73's wires"); its DRC column is the router's count at
the round's end, and its slack is extracted after the round.
Run 77 is one round of the repair stage on run 73's wires (section "One
repair round on run 73's wires"); its slack is the round's table before
repair, and its DRC column the router's count after row 5 of the reroute,
the last to end before it was stopped with the working session.

Runs 82 and 83 are recorded in "Frame-event order, beats after line H,
pixel reset", section "Layout runs 82 and 83", with the trials t82b and
t82c on run 82's clock-tree database. Their slack and overflow are the
global-route stage's, and their area that of the standard cells without
taps at global route. Run 82 was stopped after the router's pass 1, whose
count its DRC column gives; run 83's is the router's count after the last
pass of its first part (pass 8, saved); its later rows (``make route-escalate``) left 157 after row 38, where they stalled for four rows, and saved them. Run 83 extracted after pass 8 gives -0.084 ns of setup on 3 endpoints and +0.061 ns of hold.

Runs 84 to 86 are in the same record's section "The router's later rows
and a finish as it stands (runs 84 and 85)". Their DRC column is the
router's count (run 84: trial t84a saved, t84b stopped by hand); run 85's
slack is that of sign-off's full run on its layout and run 86's that of
sign-off's timing checks alone, hold at ff_n40C_1v95.

Runs 87 to 90 are in the same record's sections "The antenna round on the
repaired route (run 87)", "The patch to the RTL of commit 293c35e (run
88)", "The second sizing round (run 89)" and "G3's boxes shared by area
(trial t88g)". Their DRC column is the router's count after the stage's
last row; slack is sign-off's (run 87: 1 endpoint at -0.000075 ns; run 88:
1 at -0.00007 ns; run 90: the global-route stage's). Run 89's area is
sign-off's cell area. Run 90 is a scratch change to ``region_place``
that the tree does not hold, run on commit 4f337b1's flow.

Runs 78 and 79 are recorded in "Routing margin: guides off the SRAMs",
sections "Diodes under the wires that break the rule", "Guide edits at
B4's corner" and "The repair stage's reroute to the end". Both ran flow
files of the working tree on commit b237b91 that the commit after it
lands (the antenna round then in ``flow/route.tcl`` and now in
``flow/antennas.tcl``, ``flow/guide_edits.tcl`` and the repair stage with
the guide edits). Run 78's DRC column is the router's count after row 22,
where the round stopped; sign-off's layout checks on its wires found 600
nets open at unjoined diodes and 690 nets over the antenna rule. Run 79's
DRC column is the router's count after row 20, where the stage ended and
saved its wires, and its slack is extracted after the round. Run 80 ran
sign-off's timing and electrical checks on run 75's layout (section
"Sign-off's timing of run 73's wires"), the second time with the SRAM pins
that the configuration now lists; its slack is sign-off's.
Run 81 is the antenna round of commit f60c54a on run 73's wires (section
"Diodes joined by via stacks"); its DRC column is the router's count after
row 31, where the round stopped, and sign-off's layout checks on its
finished database found 217 nets over the antenna rule and one net open.

Runs 61 to 66 are recorded in "Routing margin: guides off the SRAMs",
section "Run 59 routed on, and trials at the mouth and in G3", and so is
run 59's second part, which ran again from its first part's wires after
the parts of runs 58 to 60 had been stopped unsaved with the working
session; run 59's DRC column is the router's count after pass 15 of its second
part. They
start from run 51's synthesis. Run 61 sets ``STRIP_MOUTH="60 40 0.6"`` and
``CHANNEL_END_UNITS="{} {u_aligner*}"`` on the flow of commit 0e29351 and
was stopped in pass 3 (its DRC column is after pass 2). Runs 62 and 64 ran
from a copy of that flow with lane 2 moved into the channel, run 64 also
with G3's width held by a larger allowance for G3 alone; neither was
routed. Run 63 starts from run 59's clock-tree database with met1 held
back at 0.5 in both of G3's boxes, the setting that ``GRT_DATA_ADJUSTMENT``
now gives (trial t65b repeated its first global route's figures with it);
its DRC column is the router's count after pass 6 of its second part. Run 65
ran a copy of the flow with the corners' hold-back from run 59's clock-tree
database and was stopped in the global-route stage's repair. Run 66 ran a
copy of the flow of commit 00d0861 with the corner blockages from the
floorplan; its DRC column is the router's count after pass 3, the end of
its third part (section "Run 59 to 225, and hot-spot rounds on the saved
wires").

Runs 41 and 43 to 46 are recorded in "Routing margin: guides off the
SRAMs", section "Thinner east end of the channel". They start from run 39's
power-grid database with settings that commit 66a7228 made the defaults
(run 41) or that were set for the trial only, and their slack is on
global-route estimates. Run 41's DRC figure is the router's count after
pass 6 of a route still running when this was written. Run 42 is the flow
of commit 66a7228 from synthesis to global route, with the port-1 ties of
"SRAM port-1 ties" (run 47, commit fb3060e, recorded there). Run 45 was
stopped after its first global route. Runs 50 and 51 are recorded in "Clock gates in place of enable flops";
they run from synthesis with the RTL of commit 60d14a3 (port-1 ties).
Run 49 starts from run 42's power-grid
database with ``REGION_SECOND_BOX_UNITS="g3 {g_lane?3?*}"`` and is recorded
beside run 41. Run 48 is recorded in "Repair stage
on the routed block"; its slack is extracted after the round, on a route
bounded at two passes. Runs 37 to 39 are recorded in the same document, section "Route grid and
empty crossings"; their slack is on global-route estimates and run 37's
placement was patched as described there. Run 38's detailed route was
stopped after its first pass, in favour of run 39, whose figure is that of
pass 6 of a route still running when this was written. Run 40 is a
placement trial whose settings were not committed. Runs 30 to 35 are recorded in "Routing margin: guides off the SRAMs". Run
32's overflow is that of the strips-only share. Runs 33 to 35 give slack
and hold with global-route parasitics, and their DRC column the detailed
router's count after its last pass finished before the records were
written. Run 34's RTL is that of commit 6b0a5f5. Run 36 is recorded in
"Clock and test trees". Its slack and hold are after the tree with
placement estimates, and its global-route stage was stopped in its first
route after 33 minutes.
Runs 23 to 27 and 29 are recorded in "Layer adjustments and region widths"
and run 28 in "First full sign-off run", with its central channel crossings
by bundle in "Central channel crossings". For runs 23 to 29 the DRC column gives
the detailed router's violations after its last finished pass (run 24 was
stopped in its first); run 28's GDS gave 15,333 markers in 15 rules in sign-off's DRC.
Runs 23, 24, 26 and 27 were stopped in their route stage to free the
threads. Run 26's slack and hold are with global-route parasitics, and run
28's are sign-off's, with extracted parasitics. Run 25's slack and hold are
with global-route parasitics, without repair at that stage.
Runs 17 to 22 and the region trials at global placement are recorded in
"Layer adjustments and region widths". Run 17 is run 16's clock-tree
database taken through the routing stages of commit ea82b2e, and its slack
and hold are with global-route parasitics. Run 18 used run 15's synthesis,
its overflow is that of a quick global route of its global placement, and
its clock stage stopped in legalisation. Run 19's slack is after the tree
with placement estimates, and its overflow that of the global-route stage,
as for runs 20 to 22.
Run 14 is recorded in "Central channel capacity" and run 15 in "Flow run on
the changed RTL", whose sign-off on the unrouted block is in "Sign-off on
the unrouted block". Run 15's overflow is that of the flow's global-route
stage after 50 iterations, and its slack is after the tree and repair. Run
16 is recorded in "Core clock trunk"; its placement gave -0.627 ns (718
endpoints, TNS -180.7 ns) before the tree, and the scan shift simulation
passed all eight chains on its clock-tree netlist. Runs 1 and 2 are recorded in "Synthesis settings for the slow corner", runs 3
to 5 in "Choice of the horizontal search width" and run 6 in "Trial
placement", run 9 in "First global route", runs 10 to 12 in "Placement
held in regions" and run 13 in "Sign-off on the unrouted block". The
overflow of runs 10 and 11 is after five congestion iterations. Run 12's
slack is with the propagated tree after repair, with placement estimates,
and its clock-tree figures are in the floorplan document. Run 2's slack is after ``repair_design`` without placement. OF is
global-route overflow. "(work)" marks a
netlist from a working copy of the RTL between commits.

Run 7 ran ``.ci/run`` on a clean clone with an empty HOME. Lock was N/A (no
lock folder beside the clone), design, bench (11 of 11) and mutants (both
draws) passed, and the flow reached global placement. The check that must
fail on a spoiled database then passed the moved copy, because the copy had
moved a bank-port cell instead of the macro. Run 8 repeated the floorplan
check, the spoiled copies (both now fail, on clearance, alignment, stripes,
keep-outs and orientation) and ``signoff --early`` (sdc, constrained,
exceptions and taps passed) on run 7's database with the fixed scripts.

The bench's run times on the RTL and on run 28's two netlists are recorded
in "Gate-level run times". They were taken with ``--only bench,gatesim`` at
commit f3d229b, with sign-off's time-outs tripled, and are not a flow run.
