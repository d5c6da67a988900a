// ============================================================================
// parisol_cmp_reset_tb.sv
// Core-side reset bridge edges under pixel reset
// ============================================================================

`timescale 1ns/1ps

module parisol_cmp_reset_tb;

    localparam real CLK_PERIOD    = 12.12;
    localparam real PIX_PERIOD    = 13.47;
    localparam int  RESET_CYCLES  = 18;
    localparam int  SETTLE_CYCLES = 16;
    localparam int  LINE_PIXELS   = 320;
    localparam int  FRAME_LINES   = 257;
    localparam int  LINE_BEATS    = LINE_PIXELS / 8;
    localparam int  LINE_BLANK    = 4;
    localparam int  EVENT_MARGIN  = 400;
    localparam real WATCHDOG_NS   = 2.0e6;

    // Trials per event, each at its own phase inside the event's core cycle
    localparam int START_TRIALS = 40;
    localparam int WRITE_TRIALS = 6;
    localparam int DONE_TRIALS  = 2;

    typedef enum int {
        FRAME_START,
        WRITE_VALID,
        FRAME_DONE
    } event_t;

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

    parisol_cmp dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        pix_clk = 1'b0;
        forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
    end

    // ------------------------------------------------------------------------
    // Event monitors
    // ------------------------------------------------------------------------

    longint  core_cycles;
    realtime clk_edge_time;
    int      rises [3];

    always @(posedge clk) begin
        core_cycles++;
        clk_edge_time = $realtime;
    end

    always @(posedge dut.u_program_front_end.frame_start) rises[FRAME_START]++;
    always @(posedge dut.u_program_front_end.write_valid) rises[WRITE_VALID]++;
    always @(posedge dut.u_program_front_end.frame_done)  rises[FRAME_DONE]++;

    function automatic logic event_level(event_t watched);
        case (watched)
            FRAME_START: return dut.u_program_front_end.frame_start;
            WRITE_VALID: return dut.u_program_front_end.write_valid;
            default:     return dut.u_program_front_end.frame_done;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Edge check
    // ------------------------------------------------------------------------

    // While rst_n is high, the core half of the bridge and the front ends'
    // event flops it clears may change only in the time step of a clk edge
    string event_names [3] = '{"frame_start", "write_valid", "frame_done"};
    string trial_name;
    int    edge_changes;
    int    violations;

    function automatic void check_edge(string name, logic value);
        if (rst_n !== 1'b1) begin
            return;
        end
        if ($realtime == clk_edge_time) begin
            edge_changes++;
        end else begin
            violations++;
            $display("RESET FAIL %s to %b at %0.3f ns, %0.3f ns after the clk edge, %s",
                     name, value, $realtime, $realtime - clk_edge_time, trial_name);
        end
    endfunction

    always @(dut.bridge_core_rst_n)                check_edge("bridge_core_rst_n", dut.bridge_core_rst_n);
    always @(dut.u_program_front_end.frame_start)  check_edge("program frame_start", dut.u_program_front_end.frame_start);
    always @(dut.u_program_front_end.frame_bad)    check_edge("program frame_bad", dut.u_program_front_end.frame_bad);
    always @(dut.u_program_front_end.write_valid)  check_edge("program write_valid", dut.u_program_front_end.write_valid);
    always @(dut.u_program_front_end.frame_done)   check_edge("program frame_done", dut.u_program_front_end.frame_done);
    always @(dut.u_backup_front_end.frame_start)   check_edge("backup frame_start", dut.u_backup_front_end.frame_start);
    always @(dut.u_backup_front_end.frame_bad)     check_edge("backup frame_bad", dut.u_backup_front_end.frame_bad);
    always @(dut.u_backup_front_end.write_valid)   check_edge("backup write_valid", dut.u_backup_front_end.write_valid);
    always @(dut.u_backup_front_end.frame_done)    check_edge("backup frame_done", dut.u_backup_front_end.frame_done);

    // ------------------------------------------------------------------------
    // Static inputs
    // ------------------------------------------------------------------------

    bit force_clear;

    initial begin
        force_clear   = $test$plusargs("force_bridge_clear");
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
    end

    // ------------------------------------------------------------------------
    // Message link
    // ------------------------------------------------------------------------

    task automatic send_word(logic [31:0] data, bit last);
        @(negedge clk);
        msg_in_data  = data;
        msg_in_last  = last;
        msg_in_valid = 1'b1;
        do @(posedge clk); while (!msg_in_ready);
        @(negedge clk);
        msg_in_valid = 1'b0;
        msg_in_last  = 1'b0;
    endtask

    task automatic send_raster();
        send_word({8'h01, 8'h00, 16'd1}, 1'b0);
        send_word({16'(FRAME_LINES), 16'(LINE_PIXELS)}, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Video
    // ------------------------------------------------------------------------

    // Both streams carry the same flat frame. A frame ends early when the
    // pixel reset is asserted.
    task automatic send_video(int lines);
        for (int line = 0; line < lines; line++) begin
            for (int position = 0; position < LINE_BEATS + LINE_BLANK; position++) begin
                @(negedge pix_clk);
                if (!pix_rst_n) begin
                    pgm_valid = 1'b0;
                    bkp_valid = 1'b0;
                    return;
                end
                pgm_valid = position < LINE_BEATS;
                pgm_sof   = line == 0 && position == 0;
                pgm_sol   = position == 0;
                pgm_data  = {8{10'd512}};
                bkp_valid = pgm_valid;
                bkp_sof   = pgm_sof;
                bkp_sol   = pgm_sol;
                bkp_data  = pgm_data;
            end
        end
        @(negedge pix_clk);
        pgm_valid = 1'b0;
        bkp_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------

    int trials [3];
    int missed;

    // The pixel reset falls at the given phase after the clk edge that
    // raised the watched event. With +force_bridge_clear the bridge's own
    // asynchronous clear is pulled low at the same instant, so that run must
    // fail on any RTL.
    task automatic trial(event_t watched, int number, real phase, int lines);
        int     rises_before;
        longint timeout;
        longint cycles_before;

        rises_before  = rises[watched];
        cycles_before = core_cycles;
        timeout       = longint'(lines * (LINE_BEATS + LINE_BLANK) * PIX_PERIOD / CLK_PERIOD) + EVENT_MARGIN;
        $sformat(trial_name, "%s trial %0d, phase %0.3f ns", event_names[watched], number, phase);

        fork
            send_video(lines);
            begin
                wait (rises[watched] != rises_before || core_cycles - cycles_before > timeout);
                if (rises[watched] != rises_before) begin
                    #(phase);
                end
                if (rises[watched] == rises_before || event_level(watched) !== 1'b1) begin
                    missed++;
                    $display("RESET FAIL %s missed its event cycle", trial_name);
                end else begin
                    if (force_clear) begin
                        force dut.u_bridge_core_reset.arst_n = 1'b0;
                    end
                    pix_rst_n = 1'b0;
                    trials[watched]++;
                end
            end
        join

        pix_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge pix_clk);
        release dut.u_bridge_core_reset.arst_n;
        pix_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge pix_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        trial_name = "power-on reset";
        rst_n      = 1'b0;
        pix_rst_n  = 1'b0;
        repeat (RESET_CYCLES) @(posedge pix_clk);
        rst_n     = 1'b1;
        pix_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge pix_clk);

        // The raster takes effect at the first program frame start
        send_raster();

        for (int k = 0; k < START_TRIALS; k++) begin
            trial(FRAME_START, k, CLK_PERIOD * (k + 0.5) / START_TRIALS, 1);
        end
        for (int k = 0; k < WRITE_TRIALS; k++) begin
            trial(WRITE_VALID, k, CLK_PERIOD * (k + 0.3) / WRITE_TRIALS, FRAME_LINES);
        end
        for (int k = 0; k < DONE_TRIALS; k++) begin
            trial(FRAME_DONE, k, CLK_PERIOD * (k + 0.7) / DONE_TRIALS, FRAME_LINES);
        end

        $display("trials: %0d frame_start, %0d write_valid, %0d frame_done, %0d missed",
                 trials[FRAME_START], trials[WRITE_VALID], trials[FRAME_DONE], missed);
        $display("changes under rst_n: %0d at clk edges, %0d between", edge_changes, violations);

        // The releases alone give edge changes, so none means the monitor saw nothing
        if (violations == 0 && missed == 0 && edge_changes > 0) begin
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("RESET FAIL watchdog at %0.0f ns", $realtime);
        $finish;
    end

endmodule
