===========================
Parisol-CMP interface
===========================

.. sectnum::

Ports
=====

The block has three interfaces: two video inputs on ``pix_clk``, the message
link on ``clk``, and the test ports. Every port is a scalar or a packed vector.

The following table lists the ports.

==================  ====  =====  ===========  =====  ==========================================
Port                Dir   Width  Timed by     Edge   Description
==================  ====  =====  ===========  =====  ==========================================
``pix_clk``         in    1                   west   pixel clock, 74.25 MHz
``pix_rst_n``       in    1                   west   pixel-domain reset, active low
``pgm_data``        in    80     ``pix_clk``  west   program beat, 8 pixels of 10 bits
``pgm_valid``       in    1      ``pix_clk``  west   program beat is active
``pgm_sof``         in    1      ``pix_clk``  west   first active beat of a frame
``pgm_sol``         in    1      ``pix_clk``  west   first active beat of a line
``bkp_data``        in    80     ``pix_clk``  west   backup beat
``bkp_valid``       in    1      ``pix_clk``  west   backup beat is active
``bkp_sof``         in    1      ``pix_clk``  west   backup frame start
``bkp_sol``         in    1      ``pix_clk``  west   backup line start
``clk``             in    1                   east   core clock, 82.5 MHz
``rst_n``           in    1                   east   core-domain reset, active low
``msg_in_data``     in    32     ``clk``      east   inbound word
``msg_in_valid``    in    1      ``clk``      east   inbound word is valid
``msg_in_last``     in    1      ``clk``      east   last word of an inbound packet
``msg_in_ready``    out   1      ``clk``      east   block accepts an inbound word
``msg_out_data``    out   32     ``clk``      east   outbound word
``msg_out_valid``   out   1      ``clk``      east   outbound word is valid
``msg_out_last``    out   1      ``clk``      east   last word of an outbound message
``msg_out_ready``   in    1      ``clk``      east   processor accepts an outbound word
``scan_en``         in    1      static       east   scan shift enable
``test_mode``       in    1      static       east   test mode
``scan_in``         in    8      shift        both   chain inputs, bit 7 west
``scan_out``        out   8      shift        both   chain outputs, bit 7 west
==================  ====  =====  ===========  =====  ==========================================

Video input
===========

A beat carries 8 pixels of 10 bits, pixel ``i`` in bits ``[10i+9:10i]``, pixel
0 leftmost. ``*_valid`` marks active beats. ``*_sof`` and ``*_sol`` are read
only with ``*_valid`` and mark the first active beat of a frame and of a line.
A beat with ``sof`` is also a line start. The video inputs have no
back-pressure, and the block accepts a beat in every ``pix_clk`` cycle.

Both streams share ``pix_clk``. Their frames need not be aligned. The frame
rules (beats per line, lines per frame) are given in the specification.

Message link
============

Both directions use valid/ready. A word moves in a cycle where valid and ready
are both high. Once ``msg_out_valid`` is high, it stays high and
``msg_out_data`` and ``msg_out_last`` stay unchanged until the word is taken,
unless a core reset clears ``msg_out_valid`` first. A packet is a run of words
ending with ``*_last``. The first word is a header.

The following table gives the header, which is the same in both directions.

=========  ===========================================
Bits       Field
=========  ===========================================
[31:24]    packet type
[23:16]    reserved, zero when sent, ignored when read
[15:0]     payload word count, the header not counted
=========  ===========================================

Configuration packets
---------------------

Every configuration packet has one payload word. The following table gives
the types and the payload.

======  ============  =============================================================
Type    Name          Payload
======  ============  =============================================================
0x01    raster        [15:0] ``L``, pixels per line; [31:16] ``H``, lines per frame
0x02    search        [1:0] ``DYMAX``; [5:4] ``DXMAX``; [12:8] ``TMASK``
0x03    constants     [15:0] ``c1``; [31:16] ``c2``
0x04    score         [7:0] ``w0``; [15:8] ``w1``; [23:16] ``w2``; [31:24] threshold
======  ============  =============================================================

Unused payload bits are ignored. A packet is dropped as a whole, and counted
once, when any of the following holds:

* its type is not one of the four above,
* its count field is not 1,
* ``msg_in_last`` is not on its second word (a header with ``msg_in_last``,
  or a second word without it),
* a raster payload lies outside the supported range (``L`` a multiple of 64
  from 320 to 3840, ``H`` from 257 to 2160),
* a search payload has ``DYMAX`` or ``DXMAX`` greater than 2.

After a drop the block discards words up to and including the next word with
``msg_in_last``, and then takes the next word as a header. ``msg_in_ready`` is
high whenever the core domain is out of reset.

Result message
--------------

The result message has type 0x81 and ``5 + M`` payload words, with
``M = ceil(NW0 / 4)`` map words (30 at 3840x2160, 7 at 1920x1080). The
following table gives the payload.

======  =========  ==================================================
Word    Bits       Field
======  =========  ==================================================
1       [15:0]     program frame number ``n``
1       [16]       a valid candidate was found
1       [17]       late backup: the analysis started at the deadline
1       [18]       alarm
1       [31:24]    skipped program frames
2       [7:0]      dropped configuration packets
2       [15:8]     dropped results
2       [23:16]    refused bands (writes into held banks)
2       [31:24]    bad frames, both streams
3       [2:0]      ``t``
3       [7:4]      ``dy``, two's complement
3       [11:8]     ``dx``, two's complement
4       [18:0]     best SAD
5       [7:0]      score
5       [15:8]     ``m0``
5       [23:16]    ``m1``
5       [31:24]    ``m2``
6 on    all        map, entry ``k`` in word ``6 + floor(k / 4)``, bits
                   ``[8(k mod 4)+7 : 8(k mod 4)]``
======  =========  ==================================================

Bits that the table does not name are zero, and so are unused map entries in
the last word. With no valid candidate, word 3 is zero, word 4 is 0x7FFFF,
word 5 and the map are zero, and the alarm bit is set.

Requests that meet
==================

The following table gives the outcome wherever two requests meet on one
resource.

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
configuration packet during an analysis           the pending copy changes, the analysis keeps
                                                  its latched copy
packet accepted in the cycle of a program         takes effect at the following program frame
frame start                                       start
two packets before a program frame start          the later one wins for each field
thumbnail write into a held bank                  refused, band counted, frame marked bad
program frame complete while an analysis is       not analysed, counted as skipped
armed or running
result ready while the buffer holds the           result dropped, counted in the next message
previous message
``msg_out_ready`` low for any time                the message waits, banks are released at the
                                                  end of the statistics pass, later results are
                                                  dropped while the buffer is full
``rst_n`` during a transfer                       inbound packet dropped, outbound message lost,
                                                  ``msg_in_ready`` and ``msg_out_valid`` low
``pix_rst_n`` during a transfer                   no effect on the link, frames in progress
                                                  dropped
both video streams start a frame in one cycle     the program start counts first for the tag
counter event in the cycle a message is taken     counted in the following message
================================================  ==============================================
