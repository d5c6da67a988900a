// ============================================================================
// box_averager.sv
// Beat sums, segment sums and column accumulators
// ============================================================================

module box_averager #(
    parameter int COLUMNS = 60
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        capture,
    input  logic [79:0] pixels,
    input  logic        advance,
    input  logic        beat_valid,
    input  logic        segment_first,
    input  logic        segment_last,
    input  logic        band_first_line,
    input  logic [5:0]  column,
    input  logic [5:0]  read_column,
    output logic        column_valid,
    output logic [21:0] column_sum
);

    // Carry-save adder, carry already shifted to its weight
    function automatic logic [43:0] compress(input logic [21:0] first, input logic [21:0] second,
                                             input logic [21:0] third);
        logic [20:0] majority;
        majority = (first[20:0] & second[20:0]) | (first[20:0] & third[20:0])
                 | (second[20:0] & third[20:0]);
        return {majority, 1'b0, first ^ second ^ third};
    endfunction

    // ------------------------------------------------------------------------
    // Eight pixels to four vectors, taken with the FIFO word
    // ------------------------------------------------------------------------

    // The carry-save vectors are wider than the values they carry
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] pixel [8];
    logic [43:0] group_a;
    logic [43:0] group_b;
    logic [43:0] group_c;
    logic [43:0] group_d;
    logic [43:0] beat_a;
    logic [43:0] beat_b;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        capture_clk;
    logic [10:0] vector [4];

    for (genvar index = 0; index < 8; index++) begin : g_pixel
        assign pixel[index] = {12'd0, pixels[10*index +: 10]};
    end

    assign group_a = compress(pixel[0], pixel[1], pixel[2]);
    assign group_b = compress(pixel[3], pixel[4], pixel[5]);
    assign group_c = compress(group_a[21:0], group_a[43:22], group_b[21:0]);
    assign group_d = compress(group_b[43:22], pixel[6], pixel[7]);

    clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    // Carries are kept without their zero least significant bit
    always_ff @(posedge capture_clk) begin
        vector[0] <= group_c[10:0];
        vector[1] <= group_c[33:23];
        vector[2] <= group_d[10:0];
        vector[3] <= group_d[33:23];
    end

    // ------------------------------------------------------------------------
    // Beat sum in carry-save form, and the accumulator read-ahead
    // ------------------------------------------------------------------------

    logic        advance_clk;
    logic [12:0] beat_sum;
    logic [12:0] beat_carry;
    logic [21:0] accumulator_read;
    logic [21:0] accumulator [COLUMNS];

    assign beat_a = compress({11'd0, vector[0]}, {10'd0, vector[1], 1'b0}, {11'd0, vector[2]});
    assign beat_b = compress(beat_a[21:0], beat_a[43:22], {10'd0, vector[3], 1'b0});

    clock_gate u_advance_gate (
        .clk     (clk),
        .enable  (advance),
        .scan_en (scan_en),
        .gclk    (advance_clk)
    );

    // The read column runs one segment ahead, so the column total is waiting
    // when the first beat of its segment arrives.
    always_ff @(posedge advance_clk) begin
        beat_sum         <= beat_b[12:0];
        beat_carry       <= beat_b[35:23];
        accumulator_read <= accumulator[read_column];
    end

    // ------------------------------------------------------------------------
    // Running column sum in carry-save form
    // ------------------------------------------------------------------------

    logic        running_clk;
    logic [21:0] running_sum;
    logic [21:0] running_carry;
    logic [21:0] base_sum;
    logic [21:0] base_carry;
    logic [43:0] level_a;
    logic [43:0] level_b;

    // The first line of a band loads, later lines add to the stored total
    assign base_sum   = !segment_first  ? running_sum
                      : band_first_line ? '0
                      :                   accumulator_read;
    assign base_carry = segment_first ? '0 : running_carry;

    assign level_a = compress(base_sum, base_carry, {9'd0, beat_sum});
    assign level_b = compress(level_a[21:0], level_a[43:22], {8'd0, beat_carry, 1'b0});

    clock_gate u_running_gate (
        .clk     (clk),
        .enable  (beat_valid),
        .scan_en (scan_en),
        .gclk    (running_clk)
    );

    always_ff @(posedge running_clk) begin
        running_sum   <= level_b[21:0];
        running_carry <= level_b[43:22];
    end

    // ------------------------------------------------------------------------
    // Segment end, resolved eight bits per cycle
    // ------------------------------------------------------------------------

    logic        segment_done;
    logic        middle_due;
    logic        close_clk;
    logic        low_clk;
    logic        middle_clk;
    logic [5:0]  write_column;
    logic [8:0]  low_part;
    logic [13:0] upper_sum;
    logic [13:0] upper_carry;
    logic [8:0]  middle_part;
    logic [5:0]  top_part;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_done <= 1'b0;
            middle_due   <= 1'b0;
            column_valid <= 1'b0;
        end else begin
            segment_done <= beat_valid & segment_last;
            middle_due   <= segment_done;
            column_valid <= middle_due;
        end
    end

    clock_gate u_close_gate (
        .clk     (clk),
        .enable  (beat_valid & segment_last),
        .scan_en (scan_en),
        .gclk    (close_clk)
    );

    always_ff @(posedge close_clk) begin
        write_column <= column;
    end

    clock_gate u_low_gate (
        .clk     (clk),
        .enable  (segment_done),
        .scan_en (scan_en),
        .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_part    <= {1'b0, running_sum[7:0]} + {1'b0, running_carry[7:0]};
        upper_sum   <= running_sum[21:8];
        upper_carry <= running_carry[21:8];
    end

    clock_gate u_middle_gate (
        .clk     (clk),
        .enable  (middle_due),
        .scan_en (scan_en),
        .gclk    (middle_clk)
    );

    always_ff @(posedge middle_clk) begin
        middle_part <= {1'b0, upper_sum[7:0]} + {1'b0, upper_carry[7:0]} + {8'd0, low_part[8]};
    end

    assign top_part   = upper_sum[13:8] + upper_carry[13:8] + {5'd0, middle_part[8]};
    assign column_sum = {top_part, middle_part[7:0], low_part[7:0]};

    // ------------------------------------------------------------------------
    // Column accumulators
    // ------------------------------------------------------------------------

    for (genvar index = 0; index < COLUMNS; index++) begin : g_column
        logic        column_clk;
        logic [21:0] stored;

        clock_gate u_column_gate (
            .clk     (clk),
            .enable  (column_valid && write_column == 6'(index)),
            .scan_en (scan_en),
            .gclk    (column_clk)
        );

        always_ff @(posedge column_clk) begin
            stored <= column_sum;
        end

        assign accumulator[index] = stored;
    end

endmodule
