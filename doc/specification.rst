=====================================
Parisol-CMP compare engine datasheet
=====================================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Overview
========

Parisol-CMP compares the program feed of a broadcast master-control chip with
its backup feed once per frame. Both feeds are reduced to 8-bit thumbnails of
one pixel per 64x64 block (60x34 at 3840x2160). The backup thumbnails of the
last five frames are searched for the best match to the program thumbnail over
125 candidate offsets (five temporal offsets and 5x5 spatial offsets). For the
winning candidate a structural-similarity (SSIM) map of 15x8 entries and a
three-level score are computed. The result leaves on a 32-bit message link to
the monitoring processor, which also configures the block over the same link.

The block is one flat level, ``parisol_cmp``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs on two clocks.

The following table gives the clocks and their targets.

============  ==========  ========  ==========================================
Clock         Frequency   Period    Domain
============  ==========  ========  ==========================================
``clk``       82.5 MHz    12.12 ns  everything but the pixel input side
``pix_clk``   74.25 MHz   13.47 ns  video input registers, FIFO write sides
scan shift    20 MHz      50 ns     both clocks in mode ``shift``
============  ==========  ========  ==========================================

The horizontal search width ``P`` is a parameter of the top module. A lane
evaluates ``P`` horizontal offsets per pass. The built value is given in the
README with the cell count that chose it.

Normal operation
================

After reset the block holds a working 3840x2160 configuration. Each stream
front end reduces every frame to a thumbnail and writes it into a bank. When a
program frame is complete and the backup frame co-timed with it is complete too,
the analysis sequencer runs one analysis.

#. The ring state, the configuration and the frame number are latched.
#. The search passes run back to back, one cycle per thumbnail word.
#. The lane results pass along the selection chain to the offset selector.
#. The statistics pass reads the aligned pair, forms the map and the level
   means, and the score is computed.
#. The result message is written into the message buffer and sent.

The analysis logic is idle for more than 99% of each frame, and its registers
are clock-gated while idle.

Thumbnails
==========

Raster and thumbnail size
-------------------------

A frame has ``H`` active lines of ``L`` active pixels. Each beat carries 8
pixels. The following sizes are derived from the configured raster.

==========  ==============================  ======================
Symbol      Definition                      3840x2160 / 1920x1080
==========  ==============================  ======================
``TW``      ``L / 64``                      60 / 30
``TH``      ``ceil(H / 64)``                34 / 17
``NL``      ``H - 64 (TH - 1)``             48 / 56
``WPR``     ``ceil(TW / 4)``                15 / 8
``WORDS``   ``TH x WPR``                    510 / 136
==========  ==============================  ======================

``NL`` is the line count of the last band. The supported raster range is
``L`` a multiple of 64 from 320 to 3840 and ``H`` from 257 to 2160. It keeps
``TW`` and ``TH`` at 5 or more, so the SAD interior is not empty, and keeps
``WORDS`` at 510 or fewer.

Box average
-----------

Band ``b`` holds lines ``64b`` to ``64b + 63`` (the last band holds ``NL``
lines). Block ``(b, x)`` holds the pixels of band ``b`` in columns ``64x`` to
``64x + 63``. With ``S`` the sum of its 10-bit pixels and ``n`` its line count
(64, or ``NL`` in the last band), the thumbnail pixel is

.. code-block:: text

   Q(n)  = floor(2^18 / n + 1/2)                 19 bits, Q(64) = 4096
   m     = floor((S x Q(n) + 2^23) / 2^24)       10 bits, at most 1023
   T     = floor(m / 4)                          8 bits

For a full band this is the rounded mean ``floor((S + 2048) / 4096)``.
``S`` fits 22 bits. ``Q(48) = 5461`` and ``Q(56) = 4681``.

Packing and bank addresses
--------------------------

Four thumbnail pixels form a 32-bit word, pixel ``j`` of the word in bits
``[8j+7:8j]``. Pixel ``(r, c)`` lies in word ``r x WPR + floor(c / 4)``, byte
``c mod 4``. Bytes beyond ``TW`` in the last word of a row are never read for
a result, and their content is undefined.

Frame checks
------------

The core side of a front end counts beats per line and lines per frame against
the configured raster. After reset it discards beats until the first beat with
``sof``. A frame is marked bad when a line does not have exactly ``L / 8``
beats, when a ``sol`` comes after ``H`` lines, or when a ``sof`` comes before
the frame is complete. A bad frame is counted once, when it is found bad. Its
bank is not made valid, and the ring does not advance. The frame is complete
with the last beat of line ``H``, once its last band is written.

Beats that follow the last beat of line ``H`` before the next ``sof`` (a
further line, or further beats of line ``H``) make the complete frame bad
once. It is counted, but its bank stays valid, because the frame was
complete and its bank may already be in use. After a bad frame, a dropped
one or a reset, beats are discarded without a count until the next ``sof``.

Banks and the backup ring
=========================

Six banks ``B0`` to ``B5`` form the backup ring and ``P0`` and ``P1`` hold the
program frame. The backup front end writes the filling bank ``f``. When a good
backup frame is complete, ``B_f`` is made valid with the frame's tag, and ``f``
advances to ``(f + 1) mod 6``. The program front end writes ``P0`` and ``P1``
in turn, one good frame each.

Frame numbers and tags
----------------------

The program frame number ``n`` is a 16-bit count that advances at every program
frame start (``sof`` as seen in the core domain). The first frame after a core
reset is number 0.

Each backup frame takes as its tag the number of its co-timed program frame,
the one whose start lies nearest its own start among the program frame starts
before the backup frame is complete. Let ``n0`` be the program frame number at
the backup frame's start, ``db`` the core cycles from that program frame's
start to the backup start, and ``da`` the core cycles from the backup start to
the next program frame start. The tag is ``n0 + 1`` if a program frame starts
before the backup frame is complete and ``da < db``, and ``n0`` otherwise.
Before the first program frame start after a core reset, ``n0`` is 0xFFFF, one
before frame 0, and ``db`` is taken as infinite. Both counts saturate at
2^22 - 1. When both streams start a frame in the same cycle, the program start
counts first, so ``db = 0``.

Age and searchable banks
------------------------

For the analysis of program frame ``n``, the age of a backup bank is
``(n - tag)`` as a signed 16-bit number. At the start of each analysis every
bank of age greater than 4 is made invalid, so a stopped backup feed gives no
valid candidate after five frames. A bank is searchable when it is valid, its
age lies from 0 to 4, and it is not the filling bank.

The age counts program frames, not elapsed time, so a backup that leads the
program by a line keeps its four-frame-old bank searchable.

Held banks
----------

The banks that an analysis uses (its program bank and the five non-filling
backup banks at its start) are held from the analysis start to the end of its
statistics pass. A thumbnail write into a held bank is refused, the band is
counted as refused, and the frame is marked bad.

Analysis
========

Start and the backup wait
-------------------------

The analysis of program frame ``n`` is armed when that frame is complete and
good. It starts when a valid backup bank carries tag ``n``, or when the wait
reaches the deadline ``D``, whichever comes first. At the deadline the late
flag is set.

.. code-block:: text

   B      = floor(800 x WORDS / 51)                  scaled latency bound
   PASSES = 5 for P = 5, 10 for P = 3 or 4
   NW     = NW0 + NW1 + NW2                          statistics windows
   A      = PASSES x WORDS + max(WORDS, 8 x NW) + 200
   D      = max(0, B - A - floor(B / 20))

The following table gives ``D`` at the two main rasters.

==========  =====  ======  ======  ======  ======
Raster      B      A, P=5  D, P=5  A, P<5  D, P<5
==========  =====  ======  ======  ======  ======
3840x2160   8000   3982    3618    6532    1068
1920x1080   2133   1160    867     1840    187
==========  =====  ======  ======  ======  ======

While the analysis is armed, the sequencer scans the five non-filling banks
for tag ``n``, one bank a cycle from the newest. A bank made valid during a
round of the scan is first examined at the start of the next round. A backup
frame that carries tag ``n`` can therefore start the analysis from 4 to 8 core
cycles after the cycle in which it is complete (``frame_done`` of the backup
front end), depending on where the scan stands. A backup frame that completes
fewer than 8 cycles before the deadline can give either outcome, a start on
its tag or a late start. The late start also waits for one full round of the
scan, so it comes no earlier than 6 cycles after the analysis is armed.

A program frame that is complete while an analysis is armed or running is
not analysed, and is counted as skipped.

Latched state
-------------

At the analysis start the sequencer latches the filling index ``f``, the valid
bits, the tags, the program bank and the configuration that was active when
the program frame started. Aged banks are made invalid first. The reference
bank ``R`` is then

* the valid bank with tag ``n``, the newer in ring order if two have it, or
* at the deadline, the newest valid bank in ring order (``f - 1``, ``f - 2``,
  and so on, modulo 6).

With ``tagR`` its tag, each searchable bank gets the temporal offset
``t = (tagR - tag)`` as a signed 16-bit number. A bank is a candidate bank when
it is searchable and ``0 <= t <= 4``. With no reference bank there is no
candidate.

Lane ``k`` (0 to 4) reads ``B_k`` when ``k < f`` and ``B_(k+1)`` when
``k >= f``, so the five lanes read the five non-filling banks.

Search
------

A candidate is ``(t, dy, dx)`` with ``dy`` and ``dx`` from -2 to 2. Its SAD is
taken over the interior of the program thumbnail, rows 2 to ``TH - 3`` and
columns 2 to ``TW - 3``:

.. code-block:: text

   SAD(t, dy, dx) = sum over interior (r, c) of | PGM[r][c] - BKP_t[r+dy][c+dx] |

Every interior coordinate with its offset lies inside the thumbnail. The SAD
fits 19 bits (at most 56 x 30 x 255).

A candidate is valid when its bank is a candidate bank, ``|dy| <= DYMAX``,
``|dx| <= DXMAX`` and bit ``t`` of the offset mask is set.

A pass covers one ``dy`` and ``P`` values of ``dx``. With ``P = 5`` there are
five passes, ``dy`` from -2 to 2. With ``P = 3`` or ``4`` there are ten: for
each ``dy`` from -2 to 2, one pass for ``dx`` from -2 to ``P - 3`` and one for
the rest. Every pass takes ``WORDS`` cycles, with all five lanes in step.

Selection
---------

The best valid candidate has the lowest SAD. Ties go to the smaller ``t``,
then the smaller ``|dy| + |dx|``, then the smaller ``dy``, then the smaller
``dx``, then the bank newer in ring order. The result does not depend on the
pass order. With no valid candidate the statistics pass is skipped and the
message says so.

Statistics
==========

Aligned pair and levels
-----------------------

The statistics pass reads the whole program thumbnail and the winning bank.
At level 0, ``x`` is the program pixel and ``y`` the aligned backup pixel:

.. code-block:: text

   x0[r][c] = PGM[r][c]
   y0[r][c] = BKP[clamp(r + dy, 0, TH - 1)][clamp(c + dx, 0, TW - 1)]

Levels 1 and 2 are 2:1 means of the level above, for ``x`` and ``y`` alike:

.. code-block:: text

   TW1 = floor(TW / 2)     TH1 = floor(TH / 2)
   TW2 = floor(TW1 / 2)    TH2 = floor(TH1 / 2)
   x1[r][c] = floor((x0[2r][2c] + x0[2r][2c+1] + x0[2r+1][2c] + x0[2r+1][2c+1] + 2) / 4)

Windows
-------

Level ``l`` has ``NWX_l = floor(TW_l / 4)`` by ``NWY_l = floor(TH_l / 4)``
windows of 4x4 pixels that do not overlap, window ``(i, j)`` on rows ``4i`` to
``4i + 3`` and columns ``4j`` to ``4j + 3``. ``NW_l = NWX_l x NWY_l`` is 120,
28 and 6 at 3840x2160, and 28, 6 and 1 at 1920x1080. Each window has the sums
``Sx``, ``Sy`` (12 bits) and ``Sxx``, ``Syy``, ``Sxy`` (20 bits) over its 16
pixels.

SSIM value
----------

Each window gives one 8-bit value ``q`` from its sums and the configured
constants ``c1`` and ``c2`` (16 bits each). The constants are the usual
``C1`` and ``C2`` multiplied by 256, because the sums are taken over 16
pixels.

.. code-block:: text

   LN  = 2 Sx Sy + c1                                        25 bits
   LD  = Sx^2 + Sy^2 + c1                                    25 bits
   SN  = 2 (16 Sxy - Sx Sy) + c2                             signed, 27 bits
   SD  = (16 Sxx - Sx^2) + (16 Syy - Sy^2) + c2              24 bits
   NUM = LN x SN                                             signed
   DEN = LD x SD
   q   = 255                                   if DEN = 0
         0                                     if NUM <= 0
         min(255, floor(256 x NUM / DEN))      otherwise

Level means and score
---------------------

``m_l = floor((sum of q over level l) / NW_l)``. A level without a full
window takes the mean of the level above it (``m1 = m0`` when ``NW1 = 0``,
``m2 = m1`` when ``NW2 = 0``). ``NW0`` is at least 1 in the supported range.

.. code-block:: text

   score = min(255, floor((w0 m0 + w1 m1 + w2 m2 + 128) / 256))
   alarm = score < threshold, or no valid candidate

The map is the level-0 ``q`` in raster order, entry ``k = i x NWX0 + j``.

Evaluation rate
---------------

The evaluator accepts one window every 8 cycles. The completed sums of one
band of windows per level wait in a holding buffer (``NWX0 + NWX1 + NWX2``
windows, 25 at most), and the pass stalls while the buffer is full.

Configuration
=============

Configuration packets arrive on the inbound link (see the interface document).
Each accepted packet updates the pending configuration. The pending
configuration becomes active at the next program frame start, and the frame
that begins there uses it. A packet whose last word is accepted in the same
cycle as that start takes effect at the following one.

The following table gives the fields and their defaults after a core reset.

==================  ======  =======================================
Field               Bits    Default
==================  ======  =======================================
``L``               16      3840
``H``               16      2160
``DYMAX``           2       2
``DXMAX``           2       2
``TMASK``           5       ``11111``
``c1``              16      1665
``c2``              16      14982
``w0``, ``w1``,     8 each  64, 96, 96
``w2``
``threshold``       8       179
==================  ======  =======================================

A change of raster at activation invalidates every backup bank, and the
backup frame in progress is dropped without being counted, with any event of
it (a bad-frame event or its completion) that the core domain sees in the
cycle of the program start or later. A backup frame that starts in that
cycle counts after the program start and is kept. The program frame that
starts there is written under the new raster. An analysis that is armed or
running keeps its own latched copy.

Result message
==============

One result message is formed for each analysis. Whether it can be taken is
decided when its statistics pass would start. If the message buffer still
holds the previous message, the new result is dropped, nothing is written
into the buffer, and the drop is counted in the next message. The banks are
released at the end of the statistics pass, whatever the link does.

The event counters are 8 bits, saturating. Each counts from the last message
that was taken into the buffer, and is copied and cleared when the next one is
taken. An event in the same cycle is counted in the following message.

Latency
=======

The latency of a result is counted in core cycles from the program frame's last
active beat to the acceptance of the message's last word, with ``msg_out_ready``
high. Its bound is 8,000 cycles at 3840x2160, scaled to ``B`` for other rasters.

The following table gives the budget at both rasters for the two values of
``P``.

=================================================  ========  ========  ========  ========
Step                                               2160p P5  2160p P3  1080p P5  1080p P3
=================================================  ========  ========  ========  ========
last band closed, normalised and written           70        70        70        70
search passes                                      2,550     5,100     680       1,360
drain and final selection                          30        30        30        30
statistics pass with evaluation                    1,300     1,300     340       340
score and message                                  60        60        30        30
analysis                                           4,010     6,560     1,150     1,830
bound ``B``                                        8,000     8,000     2,133     2,133
left for the backup wait                           3,990     1,440     983       303
=================================================  ========  ========  ========  ========

The statistics pass reads the program bank and the winning backup bank.
Every read returns its word pair to the aligner 9 cycles after the request,
whichever lane read the winning bank, because the backup word is registered
in each lane on its way to the aligner. While the evaluator's holding buffer
is full, the aligner drops the words in flight and reads them again. The
pass is paced by the evaluator, so the restarts cost little, and the
statistics row includes them.

The following table gives the latencies that the testbench measures at
``P = 3``, with the scaled figure taken as the latency times ``510 /
WORDS``. The worst case at 3840x2160 is a backup past the deadline, where
the analysis starts at ``D``.

==========================================  ============  ======  ======
Figure                                      Test          Cycles  Bound
==========================================  ============  ======  ======
3840x2160, backup past the deadline         ``uhd``       7,560   8,000
3840x2160, backup one line behind           ``uhd``       7,034   8,000
1920x1080, worst of the run, scaled         ``workload``  7,286   8,000
==========================================  ============  ======  ======

The deadline ``D`` lies below the last row by the 5% margin, so the bound
holds with any backup timing. For small rasters ``A`` exceeds ``B`` less the
margin, ``D`` is 0 and the analysis starts after one round of the tag
scan, 6 cycles after it is armed, without waiting for the backup (below about 1280x720 at ``P = 5`` and about 1600x900 at ``P < 5``). The
latency is then the analysis alone, far within 8,000 cycles, but it can exceed
the scaled bound ``B``.

A held bank can be written, and a program frame can complete during an
analysis, only if an analysis outlasts a frame. The shortest frame in the
supported range lasts about 11,400 core cycles and an analysis ends within
8,000, so neither happens with supported rasters. The refusal and the skip
remain as guards.

Clocks, resets and crossings
============================

Clocks
------

``pix_clk`` clocks the video input registers and the write side of both FIFOs.
Everything else runs on ``clk``. The two clocks are asynchronous. Since the
core clock is faster than the pixel clock and the core side reads one beat per
cycle, the 8-entry FIFOs cannot fill.

The core domain sees a frame's start, its bad-frame event and its completion
in the order of the beats that cause them, however soon the next ``sof``
follows a frame's last beat. In simulation at the rated clocks the sequencer
acts on a ``sof`` 18.1 to 19.1 core cycles (219 to 232 ns) after the
``pix_clk`` edge that samples it.

Resets
------

``rst_n`` resets the core domain and ``pix_rst_n`` the pixel domain. Each is
asserted asynchronously and released through a two-stage synchroniser of its
own domain. A reset of either domain also holds the other domain's half of
both FIFOs and the front ends' core sides, through a reset bridge, so the two
pointers always restart together. ``pix_rst_n`` reaches the bridge's core
half through a two-stage synchroniser on ``clk``, so a lone pixel reset
asserts it at a ``clk`` edge, at most five edges after the pin falls, and the
core registers that take the front ends' events and writes see a timed
reset.

The following table gives what each reset does.

==================  =====================================================
Reset               Effect
==================  =====================================================
``rst_n`` alone     configuration to defaults, every bank invalid, next
                    frame numbered 0, counters cleared, link idle, message
                    buffer empty, both front ends restart at the next
                    ``sof``
``pix_rst_n``       frames in progress in both streams dropped without a
alone               count, complete banks and the configuration kept, an
                    armed or running analysis completes normally
both                as ``rst_n``
==================  =====================================================

While ``rst_n`` or its synchroniser holds the core domain, ``msg_in_ready``
and ``msg_out_valid`` are low. A message being sent is lost. A packet being
received is dropped, and the next word after reset is taken as a header.

Each reset must be held low for at least 16 cycles of ``pix_clk`` (216 ns).
That covers both synchronisers, the bridges and the FIFO pointers. The first
access after a reset may come in the first cycle after the synchroniser
releases it. The video ports accept a beat from the third ``pix_clk`` rising
edge after both resets are high, because the pixel side leaves reset through
its two-stage synchroniser. ``msg_in_ready`` rises within three ``clk`` cycles
of the release of ``rst_n``.

Crossings
---------

The following table lists the crossings. Each is bounded to one core period
by ``set_max_delay`` with hold cut.

====================================  ============================
Crossing                              Scheme
====================================  ============================
FIFO write pointer, Gray, to ``clk``  two-stage synchroniser
FIFO read pointer, Gray, to           two-stage synchroniser
``pix_clk``
FIFO words read under the             qualified by the synchronised
synchronised write pointer            pointer
``rst_n``, ``pix_rst_n``              reset synchronisers
reset bridges                         reset synchronisers
``pix_rst_n`` to the bridge's core    two-stage synchroniser, then
half                                  the bridge's synchroniser
====================================  ============================

Test
====

Every flip-flop is on a scan chain. There are eight chains: chain 7 holds the
pixel domain and chains 0 to 6 the core domain, balanced within 10%. No chain
mixes clocks. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` with ``SCE`` on
``scan_en``. ``test_mode`` bypasses the reset synchronisers (each domain's
reset then follows its pin) and keeps the SRAMs deselected. In mode ``shift``
both clocks run at 50 ns with ``scan_en`` and ``test_mode`` high.
