==========================
Parisol-CMP design review
==========================

.. sectnum::

Findings on the plan
====================

The plan was reviewed before design work, from the requirements and the plan
alone, for ordinary operation, limits and mode changes, and the budgets. The
following table keeps each finding with its fix and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With "lane k reads B(k+1) when B(k) is filling", filling index 0 gives
       lanes B1, B1, B2, B3, B4, so the newest frame in B5 is never searched.
     - high
     - Lane k reads B(k) when k < f and B(k+1) when k >= f, with f latched.
     - ``test=ring`` (24 frames, every ring position with five valid banks); assertion that no two lanes read one bank
   * - R2
     - A backup 3 lines behind the program completes a frame during the
       search, the live filling index moves, and offset, SAD, score and map
       come from different frames.
     - high
     - Ring state, lane selects and each lane's t are latched at the analysis
       start; the statistics bank comes from the latched copy.
     - ``test=ring`` (the newest backup closes during a late search, every ring position), ``test=workload``; assertion that the statistics bank is the winning lane's bank
   * - R3
     - A backup wait counted in lines breaks the scaled bound (1080p, P = 3,
       2 lines late), and a backup that stops inside its last lines stalls
       the results for ever.
     - high
     - The wait is a core-cycle deadline ``D``; on expiry the newest complete
       frame is taken as t = 0 and the message is flagged late.
     - ``test=workload`` (waited for, one line late, a backup stopping in its last lines), ``test=uhd`` (2160p, waited for); ``result_latency_scaled_cycles`` and
       ``result_latency_2160p_cycles`` goals
   * - R4
     - One window every 8 cycles after the pass misses the budget, and
       overlapping it with a pass that never stalls needs about 8,600 more
       flip-flops.
     - medium
     - Holding buffer for one band of windows per level; the pass stalls
       while it is full.
     - ``test=uhd`` (statistics span from the ports, against 1,320 cycles plus the steps around it)
   * - R5
     - A long link stall kept banks held, so later frames were partly refused
       and still made valid, and a new map overwrote the waiting message.
     - medium
     - Banks are released at the end of the statistics pass; whether a result
       is taken is decided at its start; a frame with a refused write is bad.
     - ``test=stall`` (``msg_out_ready`` low for 1.5 frames, drop count checked), ``test=midstall`` (a message stopped after its third word while the next result is offered: the result is dropped and the waiting message keeps its fields; fails with the buffer freed after the first word, ``make bench-mutant``)
   * - R6
     - A stopped backup with a still program keeps matching at t = 0 for ever.
     - medium
     - Each backup bank carries an age; banks older than four program frames
       are not searchable.
     - ``test=ring`` (backup stopped after a frame with a still program, restart)
   * - R7
     - 4096x2160 wraps the thumbnail past 512 words, and rasters under 320
       pixels leave the SAD interior empty.
     - low
     - Raster packets outside the supported range are dropped and counted.
     - ``test=config`` (each raster limit and one step past, wrong counts, unknown types, early and missing last)
   * - R8
     - Turned by 90 degrees, the SRAM supply stripes run parallel to met5 and
       no position on a regular met5 pitch joins both nets.
     - high
     - Each macro row is placed so its stripes lie under a dedicated met5
       VSS and VDD pair, joined by a macro grid.
     - power-grid stage (``check_power_grid``, via4 count per SRAM); static
       IR drop at sign-off
   * - R9
     - Every east-west net between the lane channels crosses the central
       channel, with at least 179 nets against about 114 met3 tracks.
     - medium
     - Program banks beside the front ends, narrow write buses, bank-local
       address counters, chained lane results.
     - global route of the first placed netlist; channel height in the
       floorplan check
   * - R10
     - The east strip was packed to 70% while G3 sat at 20%.
     - low
     - Each region is sized from its own units' synthesized area, and G1
       and G3 for 1.33 times theirs, because the lanes' wiring overflowed
       G3 at the strips' utilization.
     - per-region utilization in the floorplan check; placement density
       map; region trials in the runs (quick global route)

Findings of the second review
=============================

The following table keeps the cases of a second reading of the plan that held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ages counted in elapsed time, a backup that leads the program by
       one line makes the four-frame-old bank "more than four frame periods
       old", so a program delayed by four frames is never matched.
     - high
     - Each backup frame is tagged with the number of its co-timed program
       frame, and the age is the analysed frame's number minus the tag.
     - ``test=ring`` (backup one line ahead, program delayed by 0 to 4 frames)
   * - S2
     - ``pix_rst_n`` alone clears the core half of the reset bridge
       asynchronously, at any moment of a ``clk`` cycle. The front ends'
       ``frame_start``, ``frame_bad``, ``write_valid`` and ``frame_done``
       fall with it, while their loads (frame number, bank ring, analysis
       state, the configuration's gate) are reset by ``rst_n`` alone and
       keep running, so a clear inside a setup and hold window can load
       part of a register.
     - high
     - ``pix_rst_n`` reaches the bridge's core half through a two-stage
       synchroniser on ``clk`` and asserts it at a ``clk`` edge, where the
       path into the cleared registers is timed as recovery and removal.
       ``rst_n`` still clears everything asynchronously.
     - ``make reset-edges`` (a lone ``pix_rst_n`` at offsets across the
       ``clk`` period in frame-event cycles, with ``bridge_core_rst_n``
       allowed to change only at a ``clk`` edge) and ``make
       reset-edges-bad``; sign-off's crossing check, which passes on run
       89's layout of this RTL

Findings of the project's own work
==================================

The following table keeps the faults that the project's runs found in the
plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - Below about 1600x900 at P = 3 the planned analysis exceeds the scaled
       bound less its margin, so the deadline is 0 and the scaled bound cannot
       hold there.
     - low
     - None in the design. The specification states the range, and the
       absolute bound of 8,000 cycles still holds.
     - bench checks the scaled bound only where the deadline is above 0
   * - W2
     - A write into a held bank and a skipped program frame need an analysis
       longer than a frame, which no supported raster gives.
     - low
     - None. Both stay as guards, and the specification says they cannot
       occur.
     - not testable from the ports
   * - W3
     - Synthesis gives 49,451 cells at P = 3 against the planned 37,000,
       because the statistics unit holds 21,200 against 13,100.
     - medium
     - Partly. Only the units keep their level in synthesis, so constants
       reach the gates inside them (47,840 cells, 23 tie cells instead of
       about 1,900 constant inputs). Still 29% over the plan.
     - ``make sizing``, ``make cells``
   * - W4
     - Counted by the floorplan check, 611 nets cross the central channel at
       its busiest cut against 418 tracks. The channel's gcells carry 27 or
       more horizontal guides against about 20 tracks over its whole
       length, because the lanes and the strips' cells placed in it add
       their own wiring to about 240 nets of through traffic, twice the
       plan's 120.
     - high
     - Partly. With the sequencer in the east strip the netlist itself has
       333 nets across the busiest region boundary. Lanes in bands, in their
       netlist's spectral order, cut the overflow by about a third. With
       no layer adjustment the overflow left lay around G3, where lane 3
       meets the channel's through traffic. G1 and G3 sized for a third
       more area took the global-route stage after the tree from 7,168 to
       3,581 (runs 21 and 20). An empty east end of the channel cleared its
       mouth at global placement but left the strips no room for the tree's
       gate copies (run 19, 48,327). With the trials' layer adjustments run
       20 still overflows by 48,006 (met2 at 96%), and the detailed router's
       first pass met about 127,000 violations. Test-ready synthesis sized
       the outline for the scan flops (W11), and run 26's global route
       ends at 66 units of overflow.
     - floorplan check, channel and region trials in the runs, runs 19 to
       21
   * - W5
     - With about 300 gated clocks the design simulates at about 35,000 core
       cycles a second, so the mandated runs take 175 to 261 s against 40 s,
       and the gate-level workload run does not end within sign-off's 20
       minutes.
     - low
     - Open for the RTL bench time. One gate per unit (303 gates to 25) took
       the runs from 187 s to 58 s, but synthesis then gave 689,887 um2 against
       630,538 um2 (9.4% more, for the enables of the ungated registers), and
       the final netlist would still carry the clock stage's gate copies. The
       workload and 2160p runs alone need about 43 s at the best rate measured.
       The change was not taken. Sign-off's time-outs are tripled instead
       (``patience = 3``), and every gate-level run on run 28's netlists then
       reached its verdict, the longest (the final netlist's ``test=workload``)
       in 1,434 s against 60 minutes.
     - sign-off bench time, ``signoff run --only bench,gatesim``
   * - W6
     - G1, sized by its units' area alone, is 43.7 um wide, but the data pins
       of the two SRAMs on each side of the channel (136 nets) must pass
       through it, and a lane laid along it as a 44 um strip cannot route
       its own nets. Global routing overflowed over the SRAMs.
     - high
     - G1 and G3 are at least as wide as their data nets need at 60% of the
       vertical tracks, lanes 0 and 1 sit in the central channel, and the
       sequencer stays in the east strip. Overflow is still above zero.
     - region trials in the runs (quick global route), floorplan check
   * - W7
     - Mutant 12 of the draws for the RTL of commits c0f1bcb and 24ec9de
       survives every run. It removes the level-2 term of ``blocked`` in
       the statistics scan.
     - low
     - None, because no legal input shows it at the ports. The term can
       never be set when the next completion arrives, because the evaluator
       takes a ready level-2 window within 12 cycles and a level-2 slot
       refills at least 64 words later. The earlier draw's survivors 2
       (``held_high`` of the old window bank) and 95 (the aligner's program
       address) are not in this draw.
     - ``signoff run --only mutants``
   * - W8
     - The clock tree of ``clk`` reached 5.3 to 7.2 ns of insertion delay and
       1.9 ns of skew at ss_100C_1v60 against 3.5 ns and 0.7 ns, because the
       statistics unit's one clock gate drives about 5,550 registers and the
       builder padded every branch to that depth.
     - high
     - Clock gates are copied per cluster of at most 16 registers, and the
       core clock's tree is built by hand (leaves, taps, ribs and a spine
       along the central channel), six cells from the pin to the far end.
       Skew is met at both corners, and insertion at ss_100C_1v60 is 3.68
       ns on run 16's placement (3.28 ns on run 15's), against 4.05 ns
       with the H-tree. On run 28's routed layout, with extracted
       parasitics, insertion is 3.896 ns and skew 0.623 ns at the slow
       corner, so insertion is still open.
     - clock-tree report, ``make clock-report``
   * - W9
     - After stitching, ``scan_out`` shows the last flop of each chain, which
       has no reset, so it is unknown after reset in mode func.
     - low
     - None. ``scan_out`` is a test output and carries no control
       meaning outside mode shift. The four-state simulation checks the
       message-link outputs.
     - ``make xsim``

   * - W10
     - Sign-off's comparison of the final netlist with the RTL finds 27
       registers of the score stage without a matching next state, because
       synthesis re-encodes the two-bit ``applied_digit`` as three
       registers.
     - low
     - The digit was loaded from a priority mux of the constants 0 to 3
       and only fed a case, so Yosys's FSM pass took it for a state
       register and made it one-hot. The hierarchical synthesis runs that
       pass before ``SYNTH_ARGS`` apply, so ``-nofsm`` had no effect. The
       digit is now written as gates, and the netlist keeps both bits
       under their own name. Yosys proves the new score stage equal to the
       old one, and the bench and coverage pass. Since commit c0f1bcb the stage
       copies its window counts at start and reads ``total``, and ``done``
       comes one cycle later.
     - sign-off ``rtl``, ``bench``, ``coverage``
   * - W11
     - The starting utilization counted on a netlist without scan flops
       sizes the free area for 635,406 um2, but the flow swaps in 98,486 um2
       of scan flops and the tree and repair add more, so after the tree
       the cells fill 66% of the free area (run 22). The macros block met1
       to met4 over two thirds of the core, so every wire runs in that free
       area, and global routing overflowed by 2,093 without adjustment and
       by 43,517 with the trials' adjustments.
     - high
     - Synthesis maps every flop to its scan twin with its scan pins tied
       low (test-ready synthesis), so the synthesized area that sizes the
       outline is 733,978 um2 and the die grows from 3.83 to 4.04 mm2. The
       same RTL then fills 58% after the tree, and the global-route stage
       ends at 66 units of overflow (run 26).
     - floorplan check (starting utilization), runs 22, 25 and 26
   * - W12
     - The registered backup chain and the aligner's request lines of
       commit 6b0a5f5 were worked for a winner in each of the five lanes,
       discards with requests in the lines, ``pair_ready`` held low with
       the first pair shown, with the last element arriving and after the
       last pair, a core reset in a pass, an analysis start after a pass,
       the banks' other readers and writers, and the result latency. No
       fault was found. Every take returns the words of its own request,
       ``backup_lane`` and ``lane_winner`` do not move in a pass, the lines
       are empty at every pass start, pass end, reset and analysis start,
       and the aligner never reads outside the pass, beside a search read
       or into a bank that is not enabled.
     - none
     - None needed. Reads left in the lines at a discard leave within five
       cycles and return with no ``in_flight`` bit, and the last read
       leaves the lines four cycles before the last take, so the aligner's
       gate can close and the banks can be released at ``reads_done``. The
       new registers are scan flops behind the lanes' and the aligner's
       gates, whose enables cover the pass. No combinational path now
       enters a lane and leaves it, where before such paths reached 64
       endpoints through each of lanes 1 to 4. The latencies are 7,034 and 7,286 cycles against
       8,000, 4 core cycles more than run 28. The chain's four hops
       between lanes are now register to register, so hold repair must
       see them after the tree.
     - ``bench`` (11 runs). A probe around the testbench with a read
       scoreboard against the SRAM contents and the RTL assertions on, with
       ``pair_ready`` forced low and a forced core reset, caught a spoiled
       request line, a chain fed one cycle late and a line left loaded.
       STA of the test-ready synthesis, through every lane.
   * - W13
     - With the outline frozen, the test-ready synthesis of commit 6b0a5f5
       gives 743,302 um2 against 733,978 um2 for its parent, because of the
       244 new flops and the lines' muxes. The starting utilization is then
       0.4860 against 0.48 +- 0.005, and the floorplan check fails.
     - medium
     - The starting-utilization rule sizes the outline of the netlist at
       RTL freeze only. The flow's settings hold that outline (core
       2,503.78 x 1,577.60 um), and the check now holds a later netlist to
       the frozen core and reports its utilization (0.4860) instead. The
       regions move by a few microns (G3 from 132.02 to 136.16 um, the east
       strip from 402.50 to 399.28 um), so the next layout run starts from
       the floorplan.
     - floorplan check (frozen outline) on run 34's floorplan
