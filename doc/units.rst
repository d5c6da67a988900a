=========================
Parisol-CMP unit design
=========================

.. sectnum::

This document gives the modules of the RTL and the signals between them. The
arithmetic and the behaviour at the ports are in the specification and the
interface document.

Module tree
===========

Each module is in ``rtl/`` in a file of its own name. The following table
gives the tree.

=========================  =========  ==================================================
Module                     Instances  Job
=========================  =========  ==================================================
``parisol_cmp``            1          top, reset synchronisers and bridges, wiring
``reset_sync``             3          reset synchroniser with test bypass
``sync_2ff``               many       two-stage bit synchroniser
``clock_gate``             many       ``sky130_fd_sc_hd__sdlclkp`` wrapper
``sram_bank``              8          ``sky130_sram_2kbyte_1rw1r_32x512_8`` wrapper
``stream_front_end``       2          pixel side, FIFO, averager, thumbnail writer
``async_fifo``             2          8 x 82 bits, Gray pointers
``box_averager``           2          beat and segment sums, column accumulators
``thumbnail_writer``       2          band normalisation and the write bus
``bank_port``              8          write counter, read counter, read register
``search_lane``            5          SAD over ``P`` offsets per pass, lane best
``offset_selector``        1          end of the selection chain
``pair_aligner``           1          aligned pair stream for the statistics pass
``pyramid_statistics``     1          levels, windows, holding buffer, evaluator, score
``message_unit``           1          link, configuration, result buffer, counters
``analysis_sequencer``     1          frame events, ring, tags, wait, passes
=========================  =========  ==================================================

Submodules of ``pyramid_statistics`` and ``message_unit`` are named with the
unit's prefix (``pyramid_``, ``message_``).

Resets
======

The top module builds three resets, each released by a ``reset_sync`` in the
named domain. ``rst_n`` asserts all three asynchronously, and ``pix_rst_n``
asserts ``bridge_pixel_rst_n`` asynchronously. ``pix_rst_n`` reaches
``bridge_core_rst_n`` through a two-stage synchroniser on ``clk``, so a lone
pixel reset asserts the core half at a ``clk`` edge, at most five edges after the
pin falls, where the ``rst_n``-only registers that take the front ends'
events and writes see it as a timed reset. With ``test_mode`` high each
reset follows its pins directly.

======================  =========  ==========================================
Reset                   Domain     Asserted by
======================  =========  ==========================================
``core_rst_n``          ``clk``    ``rst_n``
``bridge_core_rst_n``   ``clk``    ``rst_n``, or ``pix_rst_n`` synchronised
``bridge_pixel_rst_n``  pixel      ``rst_n`` or ``pix_rst_n``
======================  =========  ==========================================

The front ends use ``bridge_pixel_rst_n`` on their pixel side and
``bridge_core_rst_n`` on their core side. Everything else in the core domain
uses ``core_rst_n``. Datapath registers have no reset.

Wrappers
========

.. code-block:: systemverilog

   reset_sync  (input clk, input arst_n, input request_n, input test_rst_n, input test_mode,
                output rst_n)
   sync_2ff    #(WIDTH) (input clk, input rst_n, input [WIDTH-1:0] d, output [WIDTH-1:0] q)
   clock_gate  (input clk, input enable, input scan_en, output gclk)
   sram_bank   (input clk, input test_mode, input select, input write,
                input [3:0] byte_mask, input [8:0] address, input [31:0] write_data,
                output [31:0] read_data)

``sram_bank`` drives port 0 of the macro and deselects port 1. Its
``read_data`` is the macro's ``dout0``, valid after the falling edge of the
cycle after ``select``. It must be captured by a register at the next rising
edge, within the bank port beside the macro.

Front end to banks and sequencer
================================

Each ``stream_front_end`` drives a write bus, one thumbnail pixel per cycle at
most, and three frame events, all in the core domain and registered.
``frame_start`` and ``frame_bad`` pass a 14-stage delay line, as long as
``frame_done`` takes from a frame's last beat, so the sequencer sees every
event in the order of the beats that caused it. A ``sof`` read in the cycle
after a frame's last beat gives ``frame_start`` one cycle after that frame's
``frame_done``.

======================  =====  =======================================================
Signal                  Width  Meaning
======================  =====  =======================================================
``write_valid``         1      a pixel is on the bus
``write_frame_first``   1      first pixel of the frame (row 0, column 0)
``write_row_first``     1      first pixel of a thumbnail row
``write_row_last``      1      last pixel of a thumbnail row (column ``TW - 1``)
``write_pixel``         8      the pixel
``frame_start``         1      a ``sof`` beat was read from the FIFO
``frame_done``          1      the frame was complete and its last pixel written
``frame_bad``           1      the frame was found bad (once a frame), or a beat came
                               after line ``H`` of a complete frame
======================  =====  =======================================================

Pixels go out in raster order. The front end compares against the active
raster (``config_line_pixels``, ``config_frame_lines``), which it reads
without a latch. ``abort`` (a one-cycle pulse, a cycle after the program
start of a raster change) drops the frame that the sequencer saw open at
that start, with its waiting ``frame_bad`` events and its last band. A later
frame whose start waits in the delay line, or left it in the start's
cycle, runs on. The sequencer counts a backup bad frame a cycle late, so
that the abort can cancel the count of one seen in the start's cycle.

A bank port keeps its own write address: ``write_frame_first`` clears it, and
it advances after byte 3 and after ``write_row_last``. It writes one byte with
``byte_mask = 1 << byte`` and the pixel in all four bytes. The sequencer gives
each bank port ``write_enable``. A pixel on the bus while the target bank is
held is not written, and the sequencer counts the band as refused.

Lanes and pair aligner
======================

During the statistics pass the aligner reads the program bank and the
winning backup bank, and only that backup bank is enabled. The program word
reaches the aligner through lane 4's program register. The backup word
travels on the backup chain, which every lane registers. The lane named by
``lane_winner`` loads its bank word as it leaves the bank port, and every
other lane loads the word of the lane before it. A word from lane ``k``
therefore passes the chain registers of lanes ``k`` to 4.

The aligner gives every lane the same read latency of 9 cycles. Its
backup request goes through a line of five registers and enters it ``k``
stages from the end, with ``k`` the winning lane, so a nearer lane's read
is issued later. The program request always passes all five stages. A
request line costs 10 flops a stage against 32 for a word delay.

The following table gives the cycle in which each register holds a read
that the aligner issues in cycle 0, for a winner in lane ``k``.

==========================================  ===========  ============
Register                                    Backup read  Program read
==========================================  ===========  ============
last stage of the aligner's request line    1 + k        5
bank port macro inputs                      2 + k        6
bank port read register                     4 + k        8
chain register of lane ``k``                5 + k
chain register of lane 4                    9
program register of lane 4                               9
aligner ``pair_backup``, ``pair_program``   10           10
==========================================  ===========  ============

A word that reaches the aligner while its output is blocked is discarded
with every read behind it, and the reads restart from that word. Reads
still in the request lines go out as usual, and their words are ignored,
because the aligner accepts a word only in the ninth cycle after a request
of its own. The chain registers run on the lane's gated clock, which is
enabled throughout the statistics pass, and the request lines on the
aligner's.

The following table gives the signals between the lanes and the aligner.

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``lane_winner``        5      one-hot, the lane that read the winning bank, set
                              for the statistics pass
``backup_chain``       32     per lane, registered, the winner's bank word or
                              the word of the lane before
``lane_program_word``  32     per lane, the program register (lane 4's feeds
                              the aligner)
``selection_lane``     3      ``k``, the selector's ``best_lane`` and the
                              aligner's ``backup_lane``, held from the final
                              selection to the next analysis
=====================  =====  ==================================================

Statistics unit
===============

``pyramid_statistics`` takes the aligned pair as a stream of words in raster
order, ``WPR`` words a row and ``TH`` rows. Bytes of the last word of a row
beyond ``TW`` are ignored.

======================  =====  ===  =================================================
Signal                  Width  Dir  Meaning
======================  =====  ===  =================================================
``start``               1      in   pulse, a pass begins; configuration below is
                                    stable from here to ``done``
``thumb_width``         6      in   ``TW``
``thumb_height``        6      in   ``TH``
``ssim_c1``             16     in   ``c1``
``ssim_c2``             16     in   ``c2``
``weight0..2``          8      in   ``w0``, ``w1``, ``w2``
``pair_valid``          1      in   a word pair is offered
``pair_ready``          1      out  the unit takes it
``pair_program``        32     in   four program pixels, pixel ``j`` in ``[8j+7:8j]``
``pair_backup``         32     in   the four aligned backup pixels
``map_valid``           1      out  a level-0 value is ready
``map_index``           7      out  its entry number ``k``
``map_value``           8      out  ``q``
``done``                1      out  pulse, the score and means are ready
``score``               8      out  held from ``done`` to the next ``start``
``mean0..2``            8      out  ``m0``, ``m1``, ``m2``, held likewise
======================  =====  ===  =================================================

Map entries may come out of order. ``done`` comes after the last map entry.

Message unit
============

``message_unit`` holds the configuration and the result buffer.

==========================  =====  ===  ============================================
Signal                      Width  Dir  Meaning
==========================  =====  ===  ============================================
``config_apply``            1      in   pulse at a program frame start
``config_line_pixels``      16     out  active ``L``
``config_frame_lines``      16     out  active ``H``
``config_dy_max``           2      out  ``DYMAX``
``config_dx_max``           2      out  ``DXMAX``
``config_offset_mask``      5      out  ``TMASK``
``config_c1``, ``_c2``      16     out
``config_weight0..2``       8      out
``config_threshold``        8      out
``config_raster_changed``   1      out  pulse, the cycle after an apply that changed
                                        the raster
``count_skipped``           1      in   pulse per skipped program frame
``count_refused``           1      in   pulse per refused band
``count_bad``               2      in   bad frames found in this cycle (0 to 2)
``result_offer``            1      in   pulse, a result asks for the buffer
``result_taken``            1      out  same cycle, the buffer was free and is now
                                        held; counters are copied and cleared
``result_frame``            16     in   with the offer
``result_found``            1      in   with the offer
``result_late``             1      in   with the offer
``result_offset``           12     in   with the offer: bits [11:0] of word 3
``result_sad``              19     in   with the offer
``result_map_count``        7      in   with the offer: ``NW0``
``map_valid``               1      in   a map entry to store (taken results only)
``map_index``               7      in   with ``map_valid``
``map_value``               8      in   with ``map_valid``
``result_complete``         1      in   pulse, the score is ready; sending starts
``result_score``            8      in   with complete
``result_means``            24     in   with complete, ``{m2, m1, m0}``
``result_alarm``            1      in   with complete
==========================  =====  ===  ============================================

With no valid candidate the sequencer offers and completes in consecutive
cycles, with zero score, means and map.
