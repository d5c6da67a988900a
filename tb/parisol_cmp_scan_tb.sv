// ============================================================================
// parisol_cmp_scan_tb.sv
// Shift through all eight scan chains of a netlist
// ============================================================================

`timescale 1ns/1ps

module parisol_cmp_scan_tb;

    localparam real SHIFT_PERIOD = 50.0;
    localparam int  CHAINS       = 8;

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
    // Shift clocks, both in phase
    // ------------------------------------------------------------------------

    initial begin
        clk     = 1'b0;
        pix_clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD / 2.0);
            clk     = ~clk;
            pix_clk = ~pix_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Mode shift
    // ------------------------------------------------------------------------

    initial begin
        rst_n         = 1'b1;
        pix_rst_n     = 1'b1;
        scan_en       = 1'b1;
        test_mode     = 1'b1;
        scan_in       = '0;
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
        msg_out_ready = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Pattern and compare
    // ------------------------------------------------------------------------

    // Chain lengths arrive as +lengthN=FLOPS, traced from the database
    int lengths [CHAINS];
    int mismatches [CHAINS];
    int compared [CHAINS];
    int first_mismatch [CHAINS];
    int length;
    int longest;
    int cycles;
    int failures;
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] expected;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
                $display("chain %0d: no +length%0d given", chain, chain);
                $display("SCAN FAIL");
                $finish;
            end
            lengths[chain] = length;
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
            first_mismatch[chain] = -1;
        end

        // Twice the longest chain, so every flop carries both values and
        // each chain compares at least its own length of bits
        cycles  = 2 * longest + 16;
        pattern = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            pattern[cycle] = CHAINS'($urandom());
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= lengths[chain]) begin
                    compared[chain]++;
                    expected = pattern[cycle - lengths[chain]];
                    if (scan_out[chain] !== expected[chain]) begin
                        mismatches[chain]++;
                        if (first_mismatch[chain] < 0) begin
                            first_mismatch[chain] = cycle;
                        end
                    end
                end
            end
            scan_in = pattern[cycle];
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && compared[chain] > lengths[chain]) begin
                $display("chain %0d  %5d flops  %5d bits compared  PASS", chain, lengths[chain], compared[chain]);
            end else begin
                $display("chain %0d  %5d flops  %5d bits compared  %5d wrong from cycle %0d  FAIL",
                         chain, lengths[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
