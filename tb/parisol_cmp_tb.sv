// ============================================================================
// parisol_cmp_tb.sv
// Self-checking top-level testbench of parisol_cmp
// ============================================================================

`timescale 1ns/1ps

module parisol_cmp_tb;

    import parisol_arith_pkg::*;
    import parisol_model_pkg::*;
    import parisol_stimulus_pkg::*;

    // Must equal the design's default
    localparam int P = 3;

    localparam int RESET_PIXEL = 0;
    localparam int RESET_CORE  = 1;
    localparam int RESET_BOTH  = 2;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    localparam int MAX_PRINTED_ERRORS = 40;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        pix_clk;
    logic        pix_rst_n;
    logic [79:0] pgm_data;
    logic        pgm_valid;
    logic        pgm_sof;
    logic        pgm_sol;
    logic [79:0] bkp_data;
    logic        bkp_valid;
    logic        bkp_sof;
    logic        bkp_sol;
    logic [31:0] msg_in_data;
    logic        msg_in_valid;
    logic        msg_in_last;
    logic        msg_in_ready;
    logic [31:0] msg_out_data;
    logic        msg_out_valid;
    logic        msg_out_last;
    logic        msg_out_ready;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    parisol_cmp dut (
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .pgm_data      (pgm_data),
        .pgm_valid     (pgm_valid),
        .pgm_sof       (pgm_sof),
        .pgm_sol       (pgm_sol),
        .bkp_data      (bkp_data),
        .bkp_valid     (bkp_valid),
        .bkp_sof       (bkp_sof),
        .bkp_sol       (bkp_sol),
        .clk           (clk),
        .rst_n         (rst_n),
        .msg_in_data   (msg_in_data),
        .msg_in_valid  (msg_in_valid),
        .msg_in_last   (msg_in_last),
        .msg_in_ready  (msg_in_ready),
        .msg_out_data  (msg_out_data),
        .msg_out_valid (msg_out_valid),
        .msg_out_last  (msg_out_last),
        .msg_out_ready (msg_out_ready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    real    clk_period;
    real    pix_period;
    real    reset_hold;
    string  test_name;
    int     seed;
    longint core_cycle;
    longint pix_edge;
    int     errors;
    bit     reset_seen;
    longint unsigned random_state;

    parisol_model model;
    video_stream  program_stream;
    video_stream  backup_stream;

    typedef struct {
        logic [31:0] data;
        bit          last;
        int          gap;
    } link_word_t;

    link_word_t inbound [$];
    bit         inbound_loaded;
    int         inbound_gap;
    int         packets_sent;

    int          ready_mode;
    int          ready_percent;
    int          stall_after_words;
    longint      last_ready_low;
    int unsigned received [$];
    longint      header_cycle;
    int          messages_received;
    int          release_edges;
    bit          previous_valid;
    bit          previous_ready;
    logic [31:0] previous_data;
    bit          previous_last;

    longint worst_latency;
    longint worst_late_latency;
    longint worst_scaled_latency;

    typedef struct {
        int found;
        int late;
        int t;
        int dy;
        int dx;
        int dropped;
        int bad;
    } intent_t;

    intent_t intent [int];
    int      intent_checked;

    event pix_tick;
    event core_tick;

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void error(string text);
        errors++;
        if (errors <= MAX_PRINTED_ERRORS) begin
            $display("BENCH ERROR at %0t ns, core cycle %0d: %s", $realtime, core_cycle, text);
        end else if (errors == MAX_PRINTED_ERRORS + 1) begin
            $display("BENCH ERROR further errors are counted but not printed");
        end
    endfunction

    function automatic void field_check(int message_number, int frame, int index, string name,
                                        int lsb, int width, int unsigned expected, int unsigned got);
        int unsigned mask;
        int unsigned expected_field;
        int unsigned got_field;
        mask           = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
        expected_field = (expected >> lsb) & mask;
        got_field      = (got >> lsb) & mask;
        if (expected_field != got_field) begin
            error($sformatf("message %0d (frame %0d) word %0d %s [%0d:%0d]: expected %0d, got %0d (word expected 0x%08h, got 0x%08h)",
                            message_number, frame, index, name, lsb + width - 1, lsb,
                            expected_field, got_field, expected, got));
        end
    endfunction

    function automatic void compare_word(int message_number, int frame, int index, int unsigned expected, int unsigned got);
        case (index)
            0: begin
                field_check(message_number, frame, index, "packet type", 24, 8, expected, got);
                field_check(message_number, frame, index, "reserved", 16, 8, expected, got);
                field_check(message_number, frame, index, "payload count", 0, 16, expected, got);
            end
            1: begin
                field_check(message_number, frame, index, "frame number", 0, 16, expected, got);
                field_check(message_number, frame, index, "found", 16, 1, expected, got);
                field_check(message_number, frame, index, "late", 17, 1, expected, got);
                field_check(message_number, frame, index, "alarm", 18, 1, expected, got);
                field_check(message_number, frame, index, "unnamed bits", 19, 5, expected, got);
                field_check(message_number, frame, index, "skipped frames", 24, 8, expected, got);
            end
            2: begin
                field_check(message_number, frame, index, "dropped packets", 0, 8, expected, got);
                field_check(message_number, frame, index, "dropped results", 8, 8, expected, got);
                field_check(message_number, frame, index, "refused bands", 16, 8, expected, got);
                field_check(message_number, frame, index, "bad frames", 24, 8, expected, got);
            end
            3: begin
                field_check(message_number, frame, index, "t", 0, 3, expected, got);
                field_check(message_number, frame, index, "unnamed bit", 3, 1, expected, got);
                field_check(message_number, frame, index, "dy", 4, 4, expected, got);
                field_check(message_number, frame, index, "dx", 8, 4, expected, got);
                field_check(message_number, frame, index, "unnamed bits", 12, 20, expected, got);
            end
            4: begin
                field_check(message_number, frame, index, "SAD", 0, 19, expected, got);
                field_check(message_number, frame, index, "unnamed bits", 19, 13, expected, got);
            end
            5: begin
                field_check(message_number, frame, index, "score", 0, 8, expected, got);
                field_check(message_number, frame, index, "m0", 8, 8, expected, got);
                field_check(message_number, frame, index, "m1", 16, 8, expected, got);
                field_check(message_number, frame, index, "m2", 24, 8, expected, got);
            end
            default: begin
                for (int j = 0; j < 4; j++) begin
                    field_check(message_number, frame, index, $sformatf("map entry %0d", 4 * (index - 6) + j),
                                8 * j, 8, expected, got);
                end
            end
        endcase
    endfunction

    // ========================================================================
    // Utility functions
    // ========================================================================

    function automatic int random_range(int low, int high);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return low + int'(random_state % longint'(high - low + 1));
    endfunction

    function automatic intent_t open_intent();
        intent_t value;
        value.found   = -1;
        value.late    = -1;
        value.t       = -1;
        value.dy      = -99;
        value.dx      = -99;
        value.dropped = -1;
        value.bad     = -1;
        return value;
    endfunction

    function automatic intent_t match_intent(int late, int t, int dy, int dx);
        intent_t value;
        value       = open_intent();
        value.found = 1;
        value.late  = late;
        value.t     = t;
        value.dy    = dy;
        value.dx    = dx;
        return value;
    endfunction

    function automatic frame_desc new_frame(longint start, int line_pixels, int frame_lines, int hblank,
                                            int content);
        frame_desc frame;
        frame = new(start, line_pixels, frame_lines, hblank, content, (content & 'h7FFF) % 4);
        return frame;
    endfunction

    task automatic wait_edge(longint sample_edge);
        while (pix_edge < sample_edge) begin
            @(pix_tick);
        end
    endtask

    task automatic wait_cycles(int cycles);
        repeat (cycles) begin
            @(core_tick);
        end
    endtask

    // ========================================================================
    // Message link tasks
    // ========================================================================

    function automatic void push_word(logic [31:0] data, bit last, int gap);
        link_word_t word;
        word.data = data;
        word.last = last;
        word.gap  = gap;
        inbound.push_back(word);
    endfunction

    function automatic void send_packet(int kind, logic [31:0] payload);
        push_word({8'(kind), 8'd0, 16'd1}, 1'b0, 0);
        push_word(payload, 1'b1, 0);
        packets_sent++;
    endfunction

    function automatic void send_raster(int line_pixels, int frame_lines);
        send_packet(1, {16'(frame_lines), 16'(line_pixels)});
    endfunction

    function automatic void send_search(int dy_max, int dx_max, int offset_mask);
        send_packet(2, {19'd0, 5'(offset_mask), 2'd0, 2'(dx_max), 2'd0, 2'(dy_max)});
    endfunction

    function automatic void send_constants(int c1, int c2);
        send_packet(3, {16'(c2), 16'(c1)});
    endfunction

    function automatic void send_score(int weight0, int weight1, int weight2, int threshold);
        send_packet(4, {8'(threshold), 8'(weight2), 8'(weight1), 8'(weight0)});
    endfunction

    task automatic wait_inbound_empty();
        while (inbound.size() > 0) begin
            @(core_tick);
        end
    endtask

    // The core reset drops a packet that was partly taken, so the rest of it
    // is never sent. Queued packets go with it.
    function automatic void flush_inbound();
        inbound.delete();
        inbound_loaded = 1'b0;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic void assert_core();
        rst_n      = 1'b0;
        reset_seen = 1'b1;
        model.tick(core_cycle);
        model.reset_core(core_cycle);
        flush_inbound();
        received.delete();
        intent.delete();
    endfunction

    function automatic void assert_pixel();
        pix_rst_n = 1'b0;
        model.tick(core_cycle);
        model.reset_pixel(core_cycle);
    endfunction

    // Staggered reset: the core reset is released first, so the packet that
    // waits on msg_in is taken before the first video beat reaches the core.
    task automatic apply_reset(int kind, real stagger, bit reconfigure);
        case (kind)
            RESET_PIXEL: begin
                assert_pixel();
                #(reset_hold);
                pix_rst_n = 1'b1;
            end
            RESET_CORE: begin
                assert_core();
                if (reconfigure) begin
                    send_raster(320, 257);
                end
                #(reset_hold);
                rst_n = 1'b1;
            end
            default: begin
                assert_core();
                if (reconfigure) begin
                    send_raster(320, 257);
                end
                #(stagger);
                assert_pixel();
                #(reset_hold - stagger);
                rst_n = 1'b1;
                #(stagger);
                pix_rst_n = 1'b1;
            end
        endcase
    endtask

    // ========================================================================
    // Clocks and pixel side
    // ========================================================================

    always @(posedge pix_clk) begin : pixel_side
        bit          valid;
        bit          sof;
        bit          sol;
        logic [79:0] data;

        pix_edge = pix_edge + 1;

        // Beats sampled at this edge
        if (pix_rst_n && rst_n) begin
            if (pgm_valid) begin
                model.beat(PROGRAM, core_cycle, pgm_sof, pgm_sol, pgm_data);
            end
            if (bkp_valid) begin
                model.beat(BACKUP, core_cycle, bkp_sof, bkp_sol, bkp_data);
            end
        end

        // Next beats, with junk on the qualifiers while not valid
        program_stream.next(pix_edge + 1, valid, sof, sol, data);
        pgm_valid <= valid;
        pgm_sof   <= valid ? sof : (random_range(0, 7) == 0);
        pgm_sol   <= valid ? sol : (random_range(0, 7) == 0);
        pgm_data  <= valid ? data : {program_stream.next_noise(), 16'h0};
        backup_stream.next(pix_edge + 1, valid, sof, sol, data);
        bkp_valid <= valid;
        bkp_sof   <= valid ? sof : (random_range(0, 7) == 0);
        bkp_sol   <= valid ? sol : (random_range(0, 7) == 0);
        bkp_data  <= valid ? data : {backup_stream.next_noise(), 16'h0};
        -> pix_tick;
    end

    // ========================================================================
    // Core side: model time, link ports, port checks
    // ========================================================================

    always @(posedge clk) begin : core_side
        bit present;

        core_cycle = core_cycle + 1;
        model.tick(core_cycle);

        // Ports while the core domain is held. Nothing is judged before the
        // first reset, because the design starts in a random state.
        if (!reset_seen) begin
            release_edges = 0;
        end else if (!rst_n) begin
            release_edges = 0;
            if (msg_in_ready) begin
                error("msg_in_ready high while rst_n is low");
            end
            if (msg_out_valid) begin
                error("msg_out_valid high while rst_n is low");
            end
        end else begin
            release_edges++;
            if (release_edges <= 2 && !test_mode && (msg_in_ready || msg_out_valid)) begin
                error($sformatf("link active %0d cycles after rst_n release, inside the synchroniser", release_edges - 1));
            end
            if (release_edges == 2 && test_mode && !msg_in_ready) begin
                error("msg_in_ready low one cycle after rst_n release in test mode, which bypasses the synchroniser");
            end
            if (release_edges >= 4 && !msg_in_ready) begin
                error($sformatf("msg_in_ready low %0d cycles after rst_n release", release_edges - 1));
            end
        end

        // Outbound words hold while they wait
        if (rst_n && release_edges > 2 && previous_valid && !previous_ready) begin
            if (!msg_out_valid || msg_out_data != previous_data || msg_out_last != previous_last) begin
                error("msg_out word changed or withdrawn before it was accepted");
            end
        end
        previous_valid = msg_out_valid;
        previous_ready = msg_out_ready;
        previous_data  = msg_out_data;
        previous_last  = msg_out_last;

        // Inbound
        if (msg_in_valid && msg_in_ready) begin
            model.link_word(core_cycle, msg_in_data, msg_in_last);
            void'(inbound.pop_front());
            inbound_loaded = 1'b0;
        end
        if (inbound.size() > 0 && !inbound_loaded) begin
            inbound_loaded = 1'b1;
            inbound_gap    = inbound[0].gap;
        end
        if (inbound.size() > 0 && inbound_gap > 0) begin
            inbound_gap--;
        end
        present = inbound.size() > 0 && inbound_gap == 0;
        msg_in_valid <= present;
        msg_in_data  <= present ? inbound[0].data : 32'(random_state);
        msg_in_last  <= present ? inbound[0].last : 1'b0;

        // Outbound
        if (!msg_out_ready) begin
            last_ready_low = core_cycle;
        end
        if (reset_seen && msg_out_valid && msg_out_ready) begin
            take_word();
        end
        case (ready_mode)
            READY_HIGH:   msg_out_ready <= 1'b1;
            READY_LOW:    msg_out_ready <= 1'b0;
            default:      msg_out_ready <= (random_range(0, 99) < ready_percent);
        endcase
        -> core_tick;
    end

    function automatic void take_word();
        int expected_length;
        if (received.size() == 0) begin
            header_cycle = core_cycle;
        end
        received.push_back(msg_out_data);
        expected_length = int'(received[0][15:0]) + 1;
        if (msg_out_last != (received.size() == expected_length)) begin
            error($sformatf("msg_out_last %0d on word %0d of a message of %0d words",
                            msg_out_last, received.size() - 1, expected_length));
        end
        if (stall_after_words > 0 && received.size() == stall_after_words) begin
            ready_mode        = READY_LOW;
            stall_after_words = 0;
        end
        if (msg_out_last || received.size() >= 64) begin
            if (model.expected.size() == 0 && model.offer_pending) begin
                model.offer(core_cycle);
            end
            model.message_sent(core_cycle);
            check_message();
            received.delete();
        end
    endfunction

    function automatic void check_message();
        expected_message expected;
        intent_t         wanted;
        longint          latency;
        int              number;
        int              frame;
        int              length;
        int              actual;

        actual = received.size();
        messages_received++;
        number = messages_received;
        while (received.size() < 6) begin
            received.push_back(32'hDEAD_0000);
        end
        frame  = int'(received[1][15:0]);

        if (model.expected.size() == 0) begin
            error($sformatf("message %0d (frame %0d) arrived, but no result was expected", number, frame));
            return;
        end
        expected = model.expected.pop_front();

        // Word by word
        if (actual != expected.word.size()) begin
            error($sformatf("message %0d (frame %0d): expected %0d words, got %0d",
                            number, expected.frame, expected.word.size(), actual));
        end
        length = (actual < expected.word.size()) ? actual : expected.word.size();
        for (int i = 0; i < length; i++) begin
            if (received[i] != expected.word[i]) begin
                compare_word(number, expected.frame, i, expected.word[i], received[i]);
            end
        end

        // Latency with msg_out_ready high throughout
        latency = core_cycle - expected.last_beat_cycle;
        // The bound is checked only where the deadline is above zero, because
        // below about 1280x720 the fixed 200 cycles of A exceed B.
        if (last_ready_low < expected.last_beat_cycle) begin
            if (expected.deadline > 0 && latency > expected.bound) begin
                error($sformatf("message %0d (frame %0d): latency %0d cycles over the bound of %0d",
                                number, expected.frame, latency, expected.bound));
            end
            if (expected.late && latency > worst_late_latency) begin
                worst_late_latency = latency;
            end
            if (!expected.late && latency > worst_latency) begin
                worst_latency = latency;
            end
            if (latency * 510 / expected.words > worst_scaled_latency) begin
                worst_scaled_latency = latency * 510 / expected.words;
            end
        end

        // Stimulus intent, which states the specification's outcome directly
        if (intent.exists(expected.frame)) begin
            wanted = intent[expected.frame];
            intent_checked++;
            if (wanted.found >= 0 && wanted.found != int'(received[1][16])) begin
                error($sformatf("message %0d (frame %0d): found %0d, the case needs %0d", number, frame, received[1][16], wanted.found));
            end
            if (wanted.late >= 0 && wanted.late != int'(received[1][17])) begin
                error($sformatf("message %0d (frame %0d): late %0d, the case needs %0d", number, frame, received[1][17], wanted.late));
            end
            if (wanted.t >= 0 && wanted.t != int'(received[3][2:0])) begin
                error($sformatf("message %0d (frame %0d): t %0d, the case needs %0d", number, frame, received[3][2:0], wanted.t));
            end
            if (wanted.dy > -99 && wanted.dy != int'($signed(received[3][7:4]))) begin
                error($sformatf("message %0d (frame %0d): dy %0d, the case needs %0d", number, frame, $signed(received[3][7:4]), wanted.dy));
            end
            if (wanted.dx > -99 && wanted.dx != int'($signed(received[3][11:8]))) begin
                error($sformatf("message %0d (frame %0d): dx %0d, the case needs %0d", number, frame, $signed(received[3][11:8]), wanted.dx));
            end
            if (wanted.dropped >= 0 && wanted.dropped != int'(received[2][15:8])) begin
                error($sformatf("message %0d (frame %0d): dropped results %0d, the case needs %0d", number, frame, received[2][15:8], wanted.dropped));
            end
            if (wanted.bad >= 0 && wanted.bad != int'(received[2][31:24])) begin
                error($sformatf("message %0d (frame %0d): bad frames %0d, the case needs %0d", number, frame, received[2][31:24], wanted.bad));
            end
            intent.delete(expected.frame);
        end

        $display("MESSAGE %0d frame %0d found %0d late %0d alarm %0d t %0d dy %0d dx %0d sad %0d score %0d counts %08h latency %0d",
                 number, frame, received[1][16], received[1][17], received[1][18], received[3][2:0],
                 $signed(received[3][7:4]), $signed(received[3][11:8]), received[4][18:0], received[5][7:0],
                 received[2], latency);
    endfunction

    // ========================================================================
    // Run control
    // ========================================================================

    task automatic start_clocks();
        fork
            forever begin
                #(clk_period / 2.0);
                clk = ~clk;
            end
            begin
                #(pix_period * 0.37);
                forever begin
                    #(pix_period / 2.0);
                    pix_clk = ~pix_clk;
                end
            end
        join_none
    endtask

    task automatic arm_watchdog(real limit_ns);
        fork
            begin
                #(limit_ns);
                error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
                $display("BENCH FAIL");
                $finish;
            end
        join_none
    endtask

    // Both resets start high, so the design holds a random state until the
    // falling edge. Registers behind gated clocks take their reset values only
    // on that edge. The stall run releases both resets in test mode, where
    // each follows its pin, and leaves test mode once the synchronisers are
    // high as well.
    task automatic power_on_reset();
        #(5.0 * pix_period);
        assert_core();
        assert_pixel();
        #(reset_hold + 2.0 * pix_period);
        test_mode = (test_name == "stall");
        #(pix_period);
        rst_n     = 1'b1;
        pix_rst_n = 1'b1;
        wait_cycles(4);
        test_mode = 1'b0;
        wait_cycles(4);
    endtask

    function automatic bit model_quiet();
        return !model.armed && !model.running && !model.offer_pending && model.expected.size() == 0
            && model.beats.size() == 0 && model.dones.size() == 0
            && received.size() == 0 && program_stream.idle() && backup_stream.idle() && inbound.size() == 0;
    endfunction

    task automatic drain(int limit_cycles);
        int waited;
        while (!program_stream.idle() || !backup_stream.idle()) begin
            @(pix_tick);
        end
        waited = 0;
        while (!model_quiet() && waited < limit_cycles) begin
            @(core_tick);
            waited++;
        end
        wait_cycles(300);
        foreach (model.expected[i]) begin
            error($sformatf("no message for frame %0d, expected from core cycle %0d on",
                            model.expected[i].frame, model.expected[i].offer_cycle));
        end
        if (model.armed || model.running) begin
            error($sformatf("analysis of frame %0d still open at the end", model.armed ? model.armed_frame : model.started_frame));
        end
    endtask

    task automatic finish_run();
        if (program_stream.missed + backup_stream.missed > 0) begin
            error($sformatf("%0d frames were scheduled in the past", program_stream.missed + backup_stream.missed));
        end
        foreach (intent[frame]) begin
            error($sformatf("case for frame %0d was not checked, no message came", frame));
        end
        $display("SUMMARY test %s: %0d messages, %0d case checks, %0d packets, %0d notes, %0d errors, %0d core cycles",
                 test_name, messages_received, intent_checked, packets_sent, model.notes, errors, core_cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Test: sustained 1920x1080 workload
    // ========================================================================

    // Backup start offsets cover on time, 100 beats behind (a wait of 111
    // cycles against a deadline of 187), one line behind (271 cycles, late),
    // and closing one pix_clk cycle before, with, and after the program. The
    // backup of frame 6 stops inside its last two lines. Content 3 is dark
    // (thumbnail values 0 and 1, some 4x4 blocks all 0) and frame 4 runs with
    // c1 = c2 = 0. DEN is then small enough that every step of the SSIM
    // division shows, and it is 0 in the blank windows.
    task automatic test_workload();
        localparam int FRAMES = 8;
        localparam int LINE   = 244;
        int        pdelay [FRAMES]  = '{0, 1, 0, 2, 1, 0, 1, 2};
        int        offset [FRAMES]  = '{0, 0, 100, LINE, -1, 1, 0, 100};
        int        shift_y [FRAMES];
        int        shift_x [FRAMES];
        longint    period;
        longint    first;
        frame_desc frame;
        frame_desc program_frames [FRAMES];

        period = longint'(1080 + 4) * LINE;
        arm_watchdog((FRAMES + 2) * period * pix_period);

        send_raster(1920, 1080);
        send_search(2, 2, 'b11111);
        send_constants(1665, 14982);
        send_score(64, 96, 96, 179);
        first = pix_edge + 200;

        for (int k = 0; k < FRAMES; k++) begin
            shift_y[k] = random_range(-2, 2);
            shift_x[k] = random_range(-2, 2);
            if (k == 5) begin
                shift_x[k] = 2;
            end
            frame = new_frame(first + k * period, 1920, 1080, LINE - 240, k - pdelay[k]);
            if (k - pdelay[k] == 3) begin
                frame.style = STYLE_DARK;
            end
            program_stream.push(frame);
            program_frames[k] = frame;
            frame = new_frame(first + k * period + offset[k], 1920, 1080, LINE - 240, k);
            frame.shift_y = shift_y[k];
            frame.shift_x = shift_x[k];
            frame.degrade = (k % 3 == 2) ? 24 : 0;
            if (k == 3) begin
                frame.style = STYLE_DARK;
            end
            if (k == 6) begin
                frame.stop_line = 1078;
                frame.stop_beat = 100;
            end
            backup_stream.push(frame);
        end
        for (int k = 0; k < FRAMES; k++) begin
            if (k == 6) begin
                intent[k] = match_intent(1, 0, shift_y[5], shift_x[5]);
            end else if (k == 3) begin
                intent[k] = match_intent(1, pdelay[k] - 1, shift_y[k - pdelay[k]], shift_x[k - pdelay[k]]);
            end else begin
                intent[k] = match_intent(0, pdelay[k], shift_y[k - pdelay[k]], shift_x[k - pdelay[k]]);
            end
        end
        intent[2].t   = -1;
        intent[2].dy  = -99;
        intent[2].dx  = -99;
        // The backup of frame 6 is found bad at the next sof, before the
        // late result of frame 6 takes its counters
        intent[6].bad = 1;
        intent[7].bad = 0;

        // Offset 0 masked for frame 2, zero constants for frame 4, score
        // packet while frame 3 is analysed
        wait_edge(program_frames[1].line_start(500));
        send_search(1, 2, 'b11110);
        wait_edge(program_frames[2].line_start(500));
        send_search(2, 2, 'b11111);
        wait_edge(program_frames[3].line_start(500));
        send_constants(0, 0);
        wait_edge(program_frames[3].last_beat() + 300);
        send_score(128, 64, 64, 200);
        wait_edge(program_frames[5].line_start(500));
        send_constants(6000, 30000);

        // Frame 7 waits for its backup with dx 2 while a short program frame
        // starts and applies a dx limit of 0. The waiting analysis must keep 2.
        wait_edge(program_frames[7].line_start(500));
        send_search(2, 0, 'b11111);
        frame = new_frame(program_frames[7].line_start(1080) + 40, 1920, 1080, LINE - 240, 8);
        frame.stop_line = 0;
        frame.stop_beat = 20;
        program_stream.push(frame);

        drain(20000);
        $display("FIGURE result_latency_scaled_cycles %0d", worst_scaled_latency);
    endtask

    // ========================================================================
    // Test: 3840x2160 after reset
    // ========================================================================

    // Two frames on the defaults after reset. The backup of frame 0 trails by
    // one line (538 cycles against a deadline of 1,068), so the analysis waits
    // for it. The backup is degraded so that the map values spread well below
    // 255. Frame 1 repeats the picture, and its backup trails by three lines,
    // so the analysis starts at the deadline and matches the bank of frame 0.
    // That backup stops after a few lines, because its close would fall
    // inside the analysis and only costs run time.
    task automatic test_uhd();
        localparam int LINE = 484;
        longint    period;
        longint    first;
        longint    backup_last;
        longint    span;
        frame_desc program_frame;
        frame_desc backup_frame;
        frame_desc frame;
        geometry_t geo;

        geo    = geometry(default_config(), P);
        period = longint'(2160 + 4) * LINE;
        arm_watchdog(3 * period * pix_period);
        first = pix_edge + 100;

        program_frame = new_frame(first, 3840, 2160, LINE - 480, 0);
        program_stream.push(program_frame);
        backup_frame = new_frame(first + LINE, 3840, 2160, LINE - 480, 0);
        backup_frame.shift_y = 1;
        backup_frame.shift_x = -2;
        backup_frame.degrade = 64;
        backup_stream.push(backup_frame);
        intent[0] = match_intent(0, 0, 1, -2);

        // Late backup
        frame = new_frame(first + period, 3840, 2160, LINE - 480, 0);
        program_stream.push(frame);
        frame = new_frame(first + period + 3 * LINE, 3840, 2160, LINE - 480, 0);
        frame.stop_line = 8;
        backup_stream.push(frame);
        intent[1] = match_intent(1, 0, 1, -2);

        // Statistics span from the backup close to the first word
        wait_edge(backup_frame.last_beat());
        backup_last = core_cycle;
        while (messages_received == 0 && core_cycle < backup_last + geo.bound) begin
            @(core_tick);
        end
        if (messages_received == 0) begin
            error($sformatf("no message within %0d cycles of the backup close", geo.bound));
        end
        span = header_cycle - backup_last - geo.passes * geo.words;
        $display("FIGURE statistics_span_2160p_cycles %0d", span);
        if (span > 70 + 30 + 1320 + 60) begin
            error($sformatf("%0d cycles from the backup close to the first word, less the search, over 1480", span));
        end

        drain(20000);
        $display("FIGURE result_latency_2160p_cycles %0d", worst_latency);
        $display("FIGURE result_latency_2160p_late_cycles %0d", worst_late_latency);
    endtask

    // ========================================================================
    // Test: resets in mid-traffic
    // ========================================================================

    // Each reset is aimed at the FIFO transfer of a random mid-frame program
    // beat, with the assertion swept over the cycles of that transfer.
    task automatic reset_event(int kind, real phase, ref longint next_start, input bit during_analysis);
        localparam int LINE       = 44;

        // The pixel side leaves reset through its two-stage synchroniser, so
        // the first beat is taken at the third pix_clk edge after both resets
        // are high. The new frame starts on that edge.
        localparam int FIRST_BEAT = 3;

        longint    period;
        longint    target;
        longint    first_edge;
        real       stagger;
        frame_desc frame;
        int        content;

        period = longint'(257 + 8) * LINE;

        // One frame, then one that the reset cuts
        for (int k = 0; k < 2; k++) begin
            content = random_range(0, 'h3FFF);
            frame = new_frame(next_start + k * period, 320, 257, 4, content);
            program_stream.push(frame);
            frame = new_frame(next_start + k * period - LINE - 4, 320, 257, 4, content);
            frame.shift_y = random_range(-2, 2);
            frame.shift_x = random_range(-2, 2);
            backup_stream.push(frame);
        end

        // Random link state: a message stuck after three words, a packet
        // whose payload comes late
        wait_edge(next_start + period - 8 * LINE - 20);
        if (!during_analysis && random_range(0, 1) == 1) begin
            ready_mode        = READY_RANDOM;
            ready_percent     = 50;
            stall_after_words = 3;
        end
        if (random_range(0, 1) == 1) begin
            push_word({8'd4, 8'd0, 16'd1}, 1'b0, 0);
            push_word({8'(random_range(100, 200)), 8'(random_range(0, 255)), 8'(random_range(0, 255)),
                       8'(random_range(0, 255))}, 1'b1, 1600);
            packets_sent++;
        end
        if (during_analysis) begin
            target = next_start + period - 8 * LINE + 80;
        end else begin
            target = next_start + period + random_range(20, 240) * LINE + random_range(0, 39);
        end

        // Assertion phase swept across the transfer of the target beat
        wait_edge(target);
        #(phase);
        stagger    = (kind == RESET_BOTH) ? 14.0 * pix_period : 0.0;
        first_edge = target + $rtoi((phase + reset_hold + stagger) / pix_period) + FIRST_BEAT;
        if (kind == RESET_CORE) begin
            first_edge += 8;
        end
        // After both resets the raster packet drops a leading backup frame, so
        // the program takes the first edge there and the backup trails.
        content = random_range(0, 'h3FFF);
        program_stream.queue.delete();
        backup_stream.queue.delete();
        if (kind == RESET_BOTH) begin
            frame = new_frame(first_edge, 320, 257, 4, content);
            program_stream.push(frame);
            frame = new_frame(first_edge + LINE + 4, 320, 257, 4, content);
            backup_stream.push(frame);
            next_start = first_edge + period;
        end else begin
            frame = new_frame(first_edge, 320, 257, 4, content);
            backup_stream.push(frame);
            frame = new_frame(first_edge + LINE + 4, 320, 257, 4, content);
            program_stream.push(frame);
            next_start = first_edge + LINE + 4 + period;
        end
        $display("RESET kind %0d at %0t ns, phase %0.2f ns, first beat at edge %0d", kind, $realtime, phase, first_edge);
        apply_reset(kind, stagger, 1'b1);
        ready_mode        = READY_HIGH;
        stall_after_words = 0;
    endtask

    task automatic test_resets();
        longint next_start;
        int     phases [3];
        real    fraction [3] = '{0.25, 0.5, 0.75};

        arm_watchdog(50 * 265 * 44 * pix_period);
        for (int j = 0; j < 3; j++) begin
            phases[j] = 2 * j + ((seed % 2 == 1) ? 0 : 1);
        end
        send_raster(320, 257);
        next_start = pix_edge + 300;
        for (int j = 0; j < 3; j++) begin
            for (int kind = 0; kind < 3; kind++) begin
                reset_event(kind, (phases[j] + fraction[kind]) * clk_period, next_start, 1'b0);
            end
        end
        reset_event(RESET_PIXEL, 0.3 * clk_period, next_start, 1'b1);

        // Two clean frames after the last reset
        for (int k = 0; k < 2; k++) begin
            frame_desc frame;
            frame = new_frame(next_start + k * 265 * 44 - 48, 320, 257, 4, 500 + k);
            backup_stream.push(frame);
            frame = new_frame(next_start + k * 265 * 44, 320, 257, 4, 500 + k);
            program_stream.push(frame);
        end
        drain(20000);
    endtask

    // ========================================================================
    // Test: backup ring on a small raster
    // ========================================================================

    // The deadline is 0 at 448x448, so an on-time backup must lead. Part A
    // leads by one line and four beats with the program delayed by 0 to 4
    // frames, part B trails by half a line so that the newest frame closes
    // during the search, part C stops the backup over a still picture. The
    // raster packet drops the backup frame that is open at frame 0, so frame 0
    // has no candidate.
    task automatic test_ring();
        localparam int LINE   = 58;
        localparam int FRAMES = 24;
        int        pdelay_a [11] = '{0, 0, 1, 2, 3, 4, 2, 0, 4, 4, 1};
        int        pdelay_b [4]  = '{1, 2, 3, 4};
        int        shift_y [FRAMES];
        int        shift_x [FRAMES];
        longint    period;
        longint    first;
        longint    start;
        frame_desc frame;

        period = longint'(448 + 8) * LINE;
        arm_watchdog((FRAMES + 3) * period * pix_period);
        send_raster(448, 448);
        first = pix_edge + 300;

        for (int k = 0; k < FRAMES; k++) begin
            start      = first + k * period;
            shift_y[k] = random_range(-2, 2);
            shift_x[k] = random_range(-2, 2);
            if (k < 11) begin
                frame = new_frame(start, 448, 448, 2, k - pdelay_a[k]);
                program_stream.push(frame);
                frame = new_frame(start - LINE - 4, 448, 448, 2, k);
                intent[k] = match_intent(0, pdelay_a[k], shift_y[k - pdelay_a[k]], shift_x[k - pdelay_a[k]]);
            end else if (k < 15) begin
                frame = new_frame(start, 448, 448, 2, k - pdelay_b[k - 11]);
                program_stream.push(frame);
                frame = new_frame(start + LINE / 2, 448, 448, 2, k);
                intent[k] = match_intent(1, pdelay_b[k - 11] - 1, shift_y[k - pdelay_b[k - 11]], shift_x[k - pdelay_b[k - 11]]);
            end else begin
                frame = new_frame(start, 448, 448, 2, 9000);
                program_stream.push(frame);
                frame = new_frame(start - LINE - 4, 448, 448, 2, 9000);
                shift_y[k] = 0;
                shift_x[k] = 0;
                intent[k] = open_intent();
                if (k <= 16 || k >= 23) begin
                    intent[k] = match_intent(0, 0, 0, 0);
                end else begin
                    intent[k].found = (k <= 20) ? 1 : 0;
                    intent[k].late  = 1;
                end
            end
            frame.shift_y = shift_y[k];
            frame.shift_x = shift_x[k];
            if (k < 17 || k >= 23) begin
                backup_stream.push(frame);
            end
        end
        intent[0]       = open_intent();
        intent[0].found = 0;
        drain(20000);
    endtask

    // ========================================================================
    // Test: message link stalled for 1.5 frames
    // ========================================================================

    // The deadline is 0 at 512x449, so the backup leads by a line. Level 1
    // has one window there and level 2 none.
    task automatic test_stall();
        localparam int FRAMES = 3;
        localparam int LINE   = 68;
        longint    period;
        longint    first;
        frame_desc frame;
        frame_desc program_frames [FRAMES];

        period = longint'(449 + 8) * LINE;
        arm_watchdog((FRAMES + 2) * period * pix_period);
        send_raster(512, 449);
        first = pix_edge + 300;
        for (int k = 0; k < FRAMES; k++) begin
            frame = new_frame(first + k * period, 512, 449, 4, 200 + k);
            program_stream.push(frame);
            program_frames[k] = frame;
            frame = new_frame(first + k * period - LINE - 4, 512, 449, 4, 200 + k);
            frame.shift_y = k - 1;
            frame.shift_x = 1 - k;
            frame.degrade = 10 * k;
            backup_stream.push(frame);
        end
        // Frame 0 has no candidate because its backup starts under the
        // default raster and is counted bad. The offsets of the degraded frame
        // 2 are left to the model.
        intent[0]         = open_intent();
        intent[0].found   = 0;
        intent[0].bad     = 1;
        intent[2]         = open_intent();
        intent[2].found   = 1;
        intent[2].late    = 0;
        intent[2].dropped = 1;

        // Ready low from before message 0 until 1.5 frames after it is ready
        ready_mode = READY_LOW;
        wait_edge(program_frames[0].last_beat() + 1000 + period * 3 / 2);
        ready_mode    = READY_RANDOM;
        ready_percent = 40;
        drain(20000);
    endtask

    // ========================================================================
    // Test: message link stalled in the middle of a message
    // ========================================================================

    // The message buffer holds a message until its last word is accepted
    // (specification, Result message). Message 1 stops after its first three
    // words, with msg_out_ready low until half a frame after the end of
    // frame 2, whose result is offered meanwhile: frame 2 is dropped, the
    // rest of message 1 keeps frame 1's fields, and message 2, of frame 3,
    // counts one dropped result. The raster packet drops the backup frame
    // that is open at frame 0, so frame 0 has no candidate (as in test_ring).
    task automatic test_midstall();
        localparam int FRAMES = 4;
        localparam int LINE   = 58;
        int        shift_y [FRAMES] = '{0, 1, -2, 2};
        int        shift_x [FRAMES] = '{0, -1, 2, 1};
        longint    period;
        longint    first;
        frame_desc frame;
        frame_desc program_frames [FRAMES];

        period = longint'(448 + 8) * LINE;
        arm_watchdog((FRAMES + 3) * period * pix_period);
        send_raster(448, 448);
        first = pix_edge + 300;
        for (int k = 0; k < FRAMES; k++) begin
            frame = new_frame(first + k * period, 448, 448, 2, 300 + k);
            program_stream.push(frame);
            program_frames[k] = frame;
            frame = new_frame(first + k * period - LINE - 4, 448, 448, 2, 300 + k);
            frame.shift_y = shift_y[k];
            frame.shift_x = shift_x[k];
            backup_stream.push(frame);
        end
        intent[0]         = open_intent();
        intent[0].found   = 0;
        intent[1]         = match_intent(0, 0, shift_y[1], shift_x[1]);
        intent[1].dropped = 0;
        intent[3]         = match_intent(0, 0, shift_y[3], shift_x[3]);
        intent[3].dropped = 1;

        // Message 0 goes out with msg_out_ready high; message 1 stops after
        // its third word
        while (messages_received < 1) begin
            @(core_tick);
        end
        stall_after_words = 3;
        wait_edge(program_frames[2].last_beat() + 1000 + period / 2);
        if (messages_received != 1 || received.size() != 3 || ready_mode != READY_LOW) begin
            error($sformatf("message 1 not stalled after its third word: %0d messages, %0d words of the next",
                            messages_received, received.size()));
        end
        ready_mode    = READY_RANDOM;
        ready_percent = 40;
        drain(20000);
    endtask

    // ========================================================================
    // Test: frame events back to back and beats after the last line
    // ========================================================================

    // The interior of a 5x5 thumbnail is one pixel, so several offsets can
    // tie on SAD and the winning offset is left to the model
    function automatic intent_t on_time_intent();
        intent_t value;
        value       = open_intent();
        value.found = 1;
        value.late  = 0;
        value.t     = 0;
        return value;
    endfunction

    function automatic frame_desc queue_frame(video_stream stream, longint start, int hblank, int content);
        frame_desc frame;
        frame = new_frame(start, 320, 257, hblank, content);
        if (stream == backup_stream) begin
            frame.shift_y = random_range(-2, 2);
            frame.shift_x = random_range(-2, 2);
        end
        stream.push(frame);
        return frame;
    endfunction

    function automatic frame_desc raster_frame(video_stream stream, longint start, int frame_lines, int content);
        frame_desc frame;
        frame = new_frame(start, 320, frame_lines, (stream == program_stream) ? 2 : 0, content);
        if (stream == backup_stream) begin
            frame.shift_y = random_range(-2, 2);
            frame.shift_x = random_range(-2, 2);
        end
        stream.push(frame);
        return frame;
    endfunction

    // Frames 0 to 29 are 320x257 and frames 30 to 37 alternate with
    // 320x258. The deadline is 0 at both, so an on-time backup closes before
    // its program frame. Frames 0 to 23 have no line blanking, so a
    // frame that starts at the edge after the last beat of the one before
    // follows it with no gap at all. The backup of frame 13 starts after
    // the start of the bad frame 12 and nearer to frame 13, so it carries
    // tag 13, and the same holds for frame 24 after the run of one-beat
    // frames 14 to 23.
    task automatic test_frames();
        localparam longint FRAME      = 257 * 40;
        localparam longint PERIOD     = FRAME + 400;
        localparam longint BLANKED    = 257 * 42 + 400;
        localparam longint WIDE_BLANK = 20800;
        localparam int     FRAMES     = 30;
        localparam int     LAST       = 37;
        longint    program_start [LAST + 1];
        frame_desc program_frames [LAST + 1];
        frame_desc backup_frames [LAST + 1];
        frame_desc frame;

        send_raster(320, 257);
        program_start[0] = pix_edge + 300;

        // Backup frame 1 right after backup frame 0
        program_start[1] = program_start[0] + PERIOD;
        program_start[2] = program_start[1] + PERIOD;
        backup_frames[0]  = queue_frame(backup_stream, program_start[0] + PERIOD / 4, 0, 600);
        backup_frames[1]  = queue_frame(backup_stream, backup_frames[0].last_beat() + 1, 0, 601);
        program_frames[0] = queue_frame(program_stream, program_start[0], 0, 600);
        program_frames[1] = queue_frame(program_stream, program_start[1], 0, 600);
        program_frames[2] = queue_frame(program_stream, program_start[2], 0, 601);
        intent[0]       = open_intent();
        intent[0].found = 0;
        intent[1]       = on_time_intent();
        intent[1].late  = 1;

        // Program frame 5 right after frame 4, and frame 8 right after frame
        // 7 with a new raster
        program_start[3] = program_start[2] + PERIOD;
        program_start[4] = program_start[3] + PERIOD;
        program_start[5] = program_start[4] + FRAME;
        program_start[6] = program_start[5] + PERIOD;
        program_start[7] = program_start[6] + PERIOD;
        program_start[8] = program_start[7] + FRAME;
        for (int k = 3; k <= 7; k++) begin
            backup_frames[k]  = queue_frame(backup_stream, program_start[k] - ((k <= 4) ? 3000 : 2500), 0, 600 + k);
            program_frames[k] = queue_frame(program_stream, program_start[k], 0, 600 + k);
        end
        frame = new_frame(program_start[8], 1280, 520, 0, 608);
        frame.stop_line = 2;
        program_stream.push(frame);
        intent[4] = on_time_intent();
        intent[7] = on_time_intent();

        // Frame 9 returns to 320x257 with every bank invalid, and counts
        // frame 8 as bad
        program_start[9]  = program_start[8] + 4000;
        program_start[10] = program_start[9] + PERIOD;
        program_frames[9] = queue_frame(program_stream, program_start[9], 0, 609);
        intent[9]       = open_intent();
        intent[9].found = 0;
        intent[9].late  = 1;
        intent[9].bad   = 1;

        // Frame 12 right after frame 11, bad at its second beat
        program_start[11] = program_start[10] + PERIOD;
        program_start[12] = program_start[11] + FRAME;
        program_start[13] = program_start[12] + 5600;
        for (int k = 10; k <= 13; k++) begin
            if (k != 12) begin
                backup_frames[k] = queue_frame(backup_stream, program_start[k] - 2500, 0, 600 + k);
                intent[k]        = on_time_intent();
            end
            program_frames[k] = queue_frame(program_stream, program_start[k], 0, 600 + k);
        end
        program_frames[12].short_line  = 0;
        program_frames[12].short_beats = 39;
        program_frames[12].stop_line   = 1;
        program_frames[12].stop_beat   = 3;
        intent[11].bad = 1;

        // One-beat frames 14 to 23 right after frame 13
        for (int k = 14; k <= 23; k++) begin
            program_start[k] = program_start[13] + FRAME + (k - 14);
            frame = new_frame(program_start[k], 8, 1, 0, 600 + k);
            program_stream.push(frame);
        end

        // Frames 14 to 22 are found bad before the message of frame 13 is
        // taken, and frame 23 at the start of frame 24
        intent[13].bad = 9;

        // Line blanking of two beats from frame 24. Frame 25 has a 258th
        // line, frame 26 an extra beat after its last, frame 27 is followed
        // by four lines without sof, and the backup of frame 28 has a 258th
        // line. Each is complete at line 257, so it is analysed as well.
        program_start[24] = program_start[23] + 5600;
        for (int k = 25; k < FRAMES; k++) begin
            program_start[k] = program_start[k - 1] + BLANKED;
        end
        for (int k = 24; k < FRAMES; k++) begin
            backup_frames[k]  = queue_frame(backup_stream, program_start[k] - 2500, 2, 600 + k);
            program_frames[k] = queue_frame(program_stream, program_start[k], 2, 600 + k);
            intent[k]         = on_time_intent();
            intent[k].bad     = (k == FRAMES - 1) ? 0 : 1;
            if (k == 27) begin
                frame = new_frame(program_frames[k].last_beat() + 7, 320, 4, 2, 627);
                frame.omit_sof = 1'b1;
                program_stream.push(frame);
            end
        end
        program_frames[25].lines     = 258;
        program_frames[26].long_line = 256;
        backup_frames[28].lines      = 258;

        // Frames 30 to 37 alternate between 320x258 and 320x257, and each
        // start applies the other raster while a backup frame of the old
        // raster is open. The program frames have two beats of line blanking,
        // so a backup frame that starts up to 500 edges after its program
        // frame still closes first and is analysed on its tag. Offsets are in
        // pix_clk edges from the program sof.
        //
        //   frame  open backup frame                  next backup sof
        //   30     in line 62                         +40
        //   31     last beat at +4                    none
        //   32     last beat at +4                    +5, waits in the event line
        //   33     last beat at -4, so it is kept     none
        //   34     found bad at -6 and counted        +40
        //   35     found bad at +6, not counted       +40
        //   36     last beat at +8, cut by the sof    +5, waits in the event line
        //   37     in line 62                         0, counts after the program
        //
        // Frames 31 and 33 have no valid bank at their analysis, so a bank
        // that a dropped frame left valid would give a match.
        program_start[30] = program_start[29] + BLANKED;
        program_start[31] = program_start[30] + WIDE_BLANK;
        program_start[32] = program_start[31] + BLANKED;
        program_start[33] = program_start[32] + WIDE_BLANK;
        program_start[34] = program_start[33] + BLANKED;
        program_start[35] = program_start[34] + 11400;
        program_start[36] = program_start[35] + WIDE_BLANK;
        program_start[37] = program_start[36] + 12900;
        for (int k = FRAMES; k <= LAST; k++) begin
            int     lines;
            int     old_lines;
            longint start;
            lines     = (k % 2 == 0) ? 258 : 257;
            old_lines = 515 - lines;
            start     = program_start[k];
            program_frames[k] = raster_frame(program_stream, start, lines, 600 + k);

            // Open backup frame of the old raster
            case (k)
                31, 32:  frame = raster_frame(backup_stream, start + 4 - (40 * old_lines - 1), old_lines, 700 + k);
                33:      frame = raster_frame(backup_stream, start - 4 - (40 * old_lines - 1), old_lines, 700 + k);
                35:      frame = raster_frame(backup_stream, start - 1000, old_lines, 700 + k);
                36:      frame = raster_frame(backup_stream, start + 8 - (40 * old_lines - 1), old_lines, 700 + k);
                default: frame = raster_frame(backup_stream, start - 2500, old_lines, 700 + k);
            endcase
            if (k == 34) begin
                frame.short_line  = 62;
                frame.short_beats = 26;
            end
            if (k == 35) begin
                frame.short_line  = 25;
                frame.short_beats = 34;
            end

            // Backup frame of the new raster
            case (k)
                31, 33:  backup_frames[k] = null;
                32, 36:  backup_frames[k] = raster_frame(backup_stream, start + 5, lines, 600 + k);
                37:      backup_frames[k] = raster_frame(backup_stream, start, lines, 600 + k);
                default: backup_frames[k] = raster_frame(backup_stream, start + 40, lines, 600 + k);
            endcase
            if (backup_frames[k] == null) begin
                intent[k]       = open_intent();
                intent[k].found = 0;
                intent[k].late  = 1;
            end else begin
                intent[k] = on_time_intent();
            end
            intent[k].bad = (k == 34) ? 1 : 0;
        end

        arm_watchdog((program_start[LAST] - pix_edge + 2 * PERIOD) * pix_period);

        // Raster packets after the start of frame 7 and of frame 8
        wait_edge(program_start[7] + 1000);
        send_raster(1280, 520);
        wait_edge(program_start[8] + 1000);
        send_raster(320, 257);

        // From frame 30 every program start changes the raster
        for (int k = FRAMES; k <= LAST; k++) begin
            wait_edge(program_start[k - 1] + 1000);
            send_raster(320, program_frames[k].lines);
        end
        drain(20000);
    endtask

    // ========================================================================
    // Test: configuration packets and frame checks
    // ========================================================================

    function automatic void send_malformed();
        // Raster range limits and one step past
        send_raster(256, 257);
        send_raster(3904, 257);
        send_raster(330, 257);
        send_raster(320, 256);
        send_raster(320, 2161);
        send_raster(3840, 2160);
        send_raster(320, 257);

        // Unknown types and wrong counts
        send_packet('h00, 32'h0000_0001);
        send_packet('h05, 32'h0000_0001);
        send_packet('h81, 32'h0000_0001);
        send_packet('hFF, 32'h0000_0001);

        // Unknown types whose payload would pass for the type in [25:24]
        send_packet('h05, {16'd2160, 16'd3840});
        send_packet('h06, 32'h0000_0000);
        send_packet('h07, {16'd1, 16'd1});
        send_packet('h0C, {8'd1, 8'd2, 8'd3, 8'd4});
        send_packet('h14, {8'd1, 8'd2, 8'd3, 8'd4});
        send_packet('h24, {8'd1, 8'd2, 8'd3, 8'd4});
        send_packet('h44, {8'd1, 8'd2, 8'd3, 8'd4});
        send_packet('h84, {8'd1, 8'd2, 8'd3, 8'd4});
        push_word({8'd4, 8'd0, 16'd0}, 1'b0, 0);
        push_word(32'h1234_5678, 1'b1, 0);
        push_word({8'd4, 8'd0, 16'd2}, 1'b0, 0);
        push_word(32'h1234_5678, 1'b0, 0);
        push_word(32'h1234_5678, 1'b1, 0);

        // Early and missing last
        push_word({8'd3, 8'd0, 16'd1}, 1'b1, 0);
        push_word({8'd3, 8'd0, 16'd1}, 1'b0, 0);
        push_word(32'h0000_0000, 1'b0, 0);
        push_word(32'h0000_0000, 1'b1, 3);

        // Search limits
        send_search(3, 2, 'b11111);
        send_search(2, 3, 'b11111);

        // Ignored reserved and unused bits
        push_word({8'd2, 8'hA5, 16'd1}, 1'b0, 0);
        push_word({19'h7FFFF & 19'h5A5A5, 5'b11111, 2'b11, 2'd2, 2'b11, 2'd2}, 1'b1, 0);
        packets_sent += 5;
    endfunction

    task automatic test_config();
        localparam int LINE = 44;
        longint    period;
        longint    start;
        frame_desc frame;
        frame_desc program_frame;
        int        content;
        int        tie_shift_y [3][2] = '{'{-1, 0}, '{1, -1}, '{0, 0}};
        int        tie_shift_x [3][2] = '{'{-1, 1}, '{0, 0}, '{1, -1}};

        period = longint'(257 + 8) * LINE;
        arm_watchdog(40 * period * pix_period + 8 * 480 * 265 * pix_period);
        send_malformed();
        wait_inbound_empty();
        start = pix_edge + 300;

        // Frame 0 carries the drop count, frames 1 to 3 see the later packet win
        for (int k = 0; k < 9; k++) begin
            content = 300 + k;
            program_frame = new_frame(start, 320, 257, 4, content);
            frame = new_frame(start - LINE - 4, 320, 257, 4, content);
            frame.shift_y = random_range(-2, 2);
            frame.shift_x = random_range(-2, 2);
            case (k)
                2: program_frame.short_line = 100;
                3: frame.long_line = 50;
                4: program_frame.lines = 200;
                5: frame.style = STYLE_FLAT;
                6: begin
                    frame.lines           = 250;
                    frame.style           = STYLE_FLAT;
                    program_frame.style   = STYLE_FLAT;
                    program_frame.content = 305;
                end
                7: begin
                    frame.style         = STYLE_FLAT;
                    program_frame.style = STYLE_FLAT;
                end
                8: begin
                    frame.style         = STYLE_FLAT;
                    frame.noise         = 0;
                    frame.shift_y       = 0;
                    frame.shift_x       = 0;
                    program_frame.style = STYLE_FLAT;
                    program_frame.noise = 0;
                end
                default: ;
            endcase
            program_stream.push(program_frame);
            backup_stream.push(frame);
            if (k == 1) begin
                wait_edge(start + 50 * LINE);
                send_search(1, 0, 'b11111);
                send_search(0, 1, 'b10111);
                send_score(255, 255, 255, 255);
            end
            if (k == 5) begin
                wait_edge(start + 50 * LINE);
                send_constants(0, 0);
                send_score(200, 10, 10, 0);
                send_search(2, 2, 'b11111);
            end
            if (k == 6) begin
                wait_edge(program_frame.last_beat() + 60);
                send_constants(1665, 14982);
            end
            start += (k == 4) ? longint'(200 + 8) * LINE : period;
        end

        // Flat frame 8 ties every candidate of t = 0 on SAD
        intent[8] = match_intent(0, 0, 0, 0);

        // Two backup frames co-timed with one slow program frame share its
        // tag, so both banks reach the selector with t = 0 and an SAD of 0.
        // Frame 9 must pick (0, 1) over (-1, -1) on distance, frame 10 the
        // smaller dy and frame 11 the smaller dx.
        for (int tie = 0; tie < 3; tie++) begin
            program_frame = new_frame(start, 320, 257, 60, 420 + 4 * tie);
            program_frame.noise = 0;
            program_stream.push(program_frame);
            for (int copy = 0; copy < 2; copy++) begin
                frame = new_frame(start - LINE - 4 + copy * 258 * LINE, 320, 257, 4, 420 + 4 * tie);
                frame.noise   = 0;
                frame.shift_y = tie_shift_y[tie][copy];
                frame.shift_x = tie_shift_x[tie][copy];
                backup_stream.push(frame);
            end
            intent[9 + tie] = match_intent(0, 0, tie_shift_y[tie][1], tie_shift_x[tie][1]);
            start += longint'(257 + 8) * 100;
        end

        // Widest raster with the fewest lines, backup just behind
        wait_edge(start - 100 * LINE);
        send_raster(3840, 257);
        program_frame = new_frame(start, 3840, 257, 8, 400);
        program_stream.push(program_frame);
        frame = new_frame(start + 2, 3840, 257, 8, 400);
        frame.shift_x = 2;
        backup_stream.push(frame);
        intent[12] = match_intent(0, 0, 0, 2);
        start += longint'(257 + 8) * 488;

        // Narrowest raster with the most lines
        wait_edge(start - 100 * 488);
        send_raster(320, 2160);
        program_frame = new_frame(start, 320, 2160, 2, 410);
        program_stream.push(program_frame);
        frame = new_frame(start + 3, 320, 2160, 2, 410);
        frame.shift_y = -2;
        backup_stream.push(frame);
        intent[13] = match_intent(0, 0, -2, 0);
        drain(20000);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        clk           = 1'b0;
        pix_clk       = 1'b0;
        rst_n         = 1'b1;
        pix_rst_n     = 1'b1;
        pgm_data      = '0;
        pgm_valid     = 1'b0;
        pgm_sof       = 1'b0;
        pgm_sol       = 1'b0;
        bkp_data      = '0;
        bkp_valid     = 1'b0;
        bkp_sof       = 1'b0;
        bkp_sol       = 1'b0;
        msg_in_data   = '0;
        msg_in_valid  = 1'b0;
        msg_in_last   = 1'b0;
        msg_out_ready = 1'b1;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = '0;

        core_cycle           = 0;
        pix_edge             = 0;
        errors               = 0;
        reset_seen           = 1'b0;
        inbound_loaded       = 1'b0;
        inbound_gap          = 0;
        packets_sent         = 0;
        ready_mode           = READY_HIGH;
        ready_percent        = 100;
        stall_after_words    = 0;
        last_ready_low       = -1;
        header_cycle         = 0;
        messages_received    = 0;
        release_edges        = 0;
        previous_valid       = 1'b0;
        previous_ready       = 1'b1;
        previous_data        = '0;
        previous_last        = 1'b0;
        worst_latency        = 0;
        worst_late_latency   = 0;
        worst_scaled_latency = 0;
        intent_checked       = 0;

        // Run options; pix_clk keeps its ratio to the core clock
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 12.12;
        end
        pix_period   = clk_period * 13.47 / 12.12;
        reset_hold   = 216.0 * clk_period / 12.12;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);

        model          = new(P);
        model.verbose  = $test$plusargs("verbose");
        program_stream = new("program", seed);
        backup_stream  = new("backup", seed + 1000);

        $display("RUN test %s seed %0d clk %0.3f ns pix_clk %0.3f ns P %0d", test_name, seed, clk_period, pix_period, P);
        start_clocks();
        power_on_reset();

        case (test_name)
            "workload": test_workload();
            "uhd":      test_uhd();
            "resets":   test_resets();
            "ring":     test_ring();
            "stall":    test_stall();
            "midstall": test_midstall();
            "config":   test_config();
            "frames":   test_frames();
            default:    error($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
