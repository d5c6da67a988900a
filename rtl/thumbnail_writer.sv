// ============================================================================
// thumbnail_writer.sv
// Column normalisation and the thumbnail write bus
// ============================================================================

module thumbnail_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [5:0]  last_lines_index,
    input  logic        start,
    input  logic        cancel,
    input  logic [21:0] column_sum,
    input  logic        last_band,
    input  logic        frame_first,
    input  logic        frame_last,
    input  logic        row_first,
    input  logic        row_last,
    output logic        write_valid,
    output logic        write_frame_first,
    output logic        write_row_first,
    output logic        write_row_last,
    output logic [7:0]  write_pixel,
    output logic        frame_done
);

    // ------------------------------------------------------------------------
    // Gain table, Q(n) for n = 1 to 64 lines
    // ------------------------------------------------------------------------

    typedef logic [18:0] gain_table_t [64];

    function automatic gain_table_t make_gain_table();
        gain_table_t gains;
        for (int lines = 1; lines <= 64; lines++) begin
            gains[lines - 1] = 19'(((1 << 19) + lines) / (2 * lines));
        end
        return gains;
    endfunction

    localparam gain_table_t GAIN = make_gain_table();

    function automatic logic [45:0] compress(input logic [22:0] first, input logic [22:0] second,
                                             input logic [22:0] third);
        logic [21:0] majority;
        majority = (first[21:0] & second[21:0]) | (first[21:0] & third[21:0])
                 | (second[21:0] & third[21:0]);
        return {majority, 1'b0, first ^ second ^ third};
    endfunction

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic       busy;
    logic [2:0] step;
    logic       last_step;
    logic       finishing;
    logic       rounding;
    logic       frame_last_out;
    logic       multiply_clk;
    logic       finish_clk;
    logic       round_clk;

    assign last_step = step == 3'd5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            finishing   <= 1'b0;
            rounding    <= 1'b0;
            write_valid <= 1'b0;
            frame_done  <= 1'b0;
        end else begin
            busy        <= ~cancel & (start | (busy & ~last_step));
            finishing   <= ~cancel & busy & last_step;
            rounding    <= ~cancel & finishing;
            write_valid <= ~cancel & rounding;
            frame_done  <= ~cancel & write_valid & frame_last_out;
        end
    end

    clock_gate u_multiply_gate (
        .clk     (clk),
        .enable  (start | busy),
        .scan_en (scan_en),
        .gclk    (multiply_clk)
    );

    always_ff @(posedge multiply_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (start) begin
            step <= '0;
        end else begin
            step <= step + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier, two radix-4 digits of the column sum per cycle
    // ------------------------------------------------------------------------

    logic [18:0] table_gain;
    logic [10:0] triple_low;
    logic [9:0]  triple_high;
    logic [21:0] multiplier;
    logic [18:0] partial_sum;
    logic [18:0] partial_carry;
    logic        pending;
    logic        band_is_last;
    logic        pixel_frame_first;
    logic        pixel_frame_last;
    logic        pixel_row_first;
    logic        pixel_row_last;

    // The gain and its triple follow the configuration while the unit runs,
    // the triple in two halves over two cycles. The last band is never the
    // first band after a raster change, so all are settled before use.
    always_ff @(posedge multiply_clk) begin
        table_gain  <= GAIN[last_lines_index];
        triple_low  <= {1'b0, table_gain[9:0]} + {1'b0, table_gain[8:0], 1'b0};
        triple_high <= {1'b0, table_gain[18:10]} + table_gain[18:9] + {9'd0, triple_low[10]};
    end

    logic [18:0] gain;
    logic [19:0] gain_triple;
    logic [19:0] multiple_low;
    logic [19:0] multiple_high;
    logic [45:0] stage_a;
    logic [45:0] stage_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]  slice;
    /* verilator lint_on UNUSEDSIGNAL */

    // Full bands use Q(64) = 4096
    assign gain        = band_is_last ? table_gain : 19'd4096;
    assign gain_triple = band_is_last ? {triple_high, triple_low[9:0]} : 20'd12288;

    assign multiple_low  = ({20{multiplier[1:0] == 2'd1}} & {1'b0, gain})
                         | ({20{multiplier[1:0] == 2'd2}} & {gain, 1'b0})
                         | ({20{multiplier[1:0] == 2'd3}} & gain_triple);
    assign multiple_high = ({20{multiplier[3:2] == 2'd1}} & {1'b0, gain})
                         | ({20{multiplier[3:2] == 2'd2}} & {gain, 1'b0})
                         | ({20{multiplier[3:2] == 2'd3}} & gain_triple);

    // The rounding term 2^23 takes the place of the empty upper digit of the
    // last step, where the weight is 2^20.
    assign stage_a = compress({4'd0, partial_sum}, {4'd0, partial_carry}, {3'd0, multiple_low});
    assign stage_b = compress(stage_a[22:0], stage_a[45:23],
                              {1'b0, multiple_high, 2'b0} | {19'd0, last_step, 3'd0});
    assign slice   = {1'b0, stage_b[3:0]} + {1'b0, stage_b[26:23]} + {4'd0, pending};

    always_ff @(posedge multiply_clk) begin
        if (start) begin
            multiplier        <= column_sum;
            partial_sum       <= '0;
            partial_carry     <= '0;
            pending           <= 1'b0;
            band_is_last      <= last_band;
            pixel_frame_first <= frame_first;
            pixel_frame_last  <= frame_last;
            pixel_row_first   <= row_first;
            pixel_row_last    <= row_last;
        end else begin
            multiplier    <= multiplier >> 4;
            partial_sum   <= stage_b[22:4];
            partial_carry <= stage_b[45:27];
            pending       <= slice[4];
        end
    end

    // ------------------------------------------------------------------------
    // Final sum over two cycles, then the write bus
    // ------------------------------------------------------------------------

    logic [3:0] final_low;
    logic [4:0] final_sum;
    logic [4:0] final_carry;

    // Only the carry and bits 4 to 2 of the low half reach the pixel
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] low_total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_total = {1'b0, partial_sum[4:0]} + {1'b0, partial_carry[4:0]} + {5'd0, pending};

    clock_gate u_finish_gate (
        .clk     (clk),
        .enable  (finishing),
        .scan_en (scan_en),
        .gclk    (finish_clk)
    );

    always_ff @(posedge finish_clk) begin
        final_low   <= low_total[5:2];
        final_sum   <= partial_sum[9:5];
        final_carry <= partial_carry[9:5];
    end

    clock_gate u_round_gate (
        .clk     (clk),
        .enable  (rounding),
        .scan_en (scan_en),
        .gclk    (round_clk)
    );

    always_ff @(posedge round_clk) begin
        write_pixel       <= {final_sum + final_carry + {4'd0, final_low[3]}, final_low[2:0]};
        write_frame_first <= pixel_frame_first;
        write_row_first   <= pixel_row_first;
        write_row_last    <= pixel_row_last;
        frame_last_out    <= pixel_frame_last;
    end

endmodule
