// ============================================================================
// parisol_cmp_xsim_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module parisol_cmp_xsim_tb;

    localparam real CLK_PERIOD     = 12.12;
    localparam real PIX_PERIOD     = 13.47;
    localparam int  RESET_CYCLES   = 16;
    localparam int  CHECKED_CYCLES = 400;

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
    // Idle inputs in mode func
    // ------------------------------------------------------------------------

    initial begin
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
    // Resets
    // ------------------------------------------------------------------------

    // +undriven=NAME leaves that reset floating, the input the check must catch
    string undriven;

    initial begin
        if (!$value$plusargs("undriven=%s", undriven)) begin
            undriven = "";
        end
        rst_n     = (undriven == "rst_n")     ? 1'bz : 1'b0;
        pix_rst_n = (undriven == "pix_rst_n") ? 1'bz : 1'b0;
        repeat (RESET_CYCLES) @(posedge pix_clk);
        if (undriven != "rst_n") begin
            rst_n = 1'b1;
        end
        if (undriven != "pix_rst_n") begin
            pix_rst_n = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int unknown_cycles [4];
    string output_names [4] = '{"msg_in_ready", "msg_out_valid", "msg_out_last", "scan_out"};
    int failures;

    initial begin
        repeat (RESET_CYCLES) @(posedge pix_clk);

        // Sampled on the falling edge, away from the clock-to-output change
        repeat (CHECKED_CYCLES) begin
            @(negedge clk);
            if ($isunknown(msg_in_ready)) unknown_cycles[0]++;
            if ($isunknown(msg_out_valid)) unknown_cycles[1]++;
            if ($isunknown(msg_out_last)) unknown_cycles[2]++;
            if ($isunknown(scan_out)) unknown_cycles[3]++;
        end

        failures = 0;
        foreach (output_names[index]) begin
            $display("%-14s %4d of %0d cycles X or Z", output_names[index], unknown_cycles[index], CHECKED_CYCLES);
            failures += unknown_cycles[index];
        end
        if (failures == 0) begin
            $display("XSIM PASS");
        end else begin
            $display("XSIM FAIL");
        end
        $finish;
    end

endmodule
