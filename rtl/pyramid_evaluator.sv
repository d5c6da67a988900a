// ============================================================================
// pyramid_evaluator.sv
// SSIM value of one window every eight cycles
// ============================================================================

module pyramid_evaluator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [15:0]      ssim_c1,
    input  logic [15:0]      ssim_c2,

    input  logic [2:0]       ready,
    output logic [2:0]       take,
    input  logic [2:0][11:0] sum_x,
    input  logic [2:0][11:0] sum_y,
    input  logic [2:0][21:0] square_sum,
    input  logic [2:0][19:0] square_diff,

    output logic             result_valid,
    output logic [1:0]       result_level,
    output logic [7:0]       result_value
);

    // token[k] is set k + 1 cycles after a window was taken
    logic [21:0] token;
    logic        free;
    logic [1:0]  chosen_level;

    logic [11:0] window_x;
    logic [11:0] window_y;
    logic [21:0] window_square_sum;
    logic [19:0] window_square_diff;
    logic [1:0]  window_level;

    logic [12:0] pair_sum;
    logic [12:0] difference_up;
    logic [12:0] difference_down;
    logic [11:0] difference_magnitude;
    logic [24:0] multiplicand;
    logic [12:0] multiplier;
    logic        accumulate;
    logic [48:0] product;

    logic [25:0] c1_twice;
    logic [25:0] c2_twice;
    logic [25:0] sum_square;
    logic [25:0] difference_square;
    logic [25:0] luminance_base;
    logic [25:0] structure_num_base;
    logic [25:0] structure_den_base;
    logic [25:0] luminance_num_twice;
    logic [25:0] luminance_den_twice;
    logic [25:0] structure_num_twice;
    logic [25:0] structure_den_twice;

    logic [24:0] luminance_num;
    logic [24:0] luminance_den;
    logic [24:0] structure_num;
    logic [23:0] structure_den;
    logic [1:0]  terms_level;
    logic        zero_pending;
    logic        low_pending;
    logic [1:0]  level_pending;

    logic [48:0] denominator;
    logic [48:0] divisor;
    logic        denominator_zero;
    logic        numerator_low;
    logic [1:0]  division_level;
    logic [50:0] remainder;
    logic [50:0] remainder_in;
    logic [50:0] remainder_next;
    logic [50:0] divisor_term;
    logic        subtract;
    logic [6:0]  quotient;
    logic        quotient_bit;

    // ------------------------------------------------------------------------
    // Window selection
    // ------------------------------------------------------------------------

    // A window is taken exactly 8 cycles after the previous one, or 12 or more
    // cycles after it. A gap of 9 to 11 would put its squares on the NUM passes.
    assign free = ~|token[6:0] && ~|token[10:8];
    assign take[2] = free & ready[2];
    assign take[1] = free & ready[1] & ~ready[2];
    assign take[0] = free & ready[0] & ~ready[1] & ~ready[2];

    always_comb begin
        if (ready[2]) begin
            chosen_level = 2'd2;
        end else if (ready[1]) begin
            chosen_level = 2'd1;
        end else begin
            chosen_level = 2'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= '0;
        end else begin
            token <= {token[20:0], |take};
        end
    end

    always_ff @(posedge clk) begin
        if (|take) begin
            window_x <= sum_x[chosen_level];
            window_y <= sum_y[chosen_level];
            window_square_sum <= square_sum[chosen_level];
            window_square_diff <= square_diff[chosen_level];
            window_level <= chosen_level;
        end
    end

    // ------------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------------

    // The passes are (Sx + Sy)^2, (Sx - Sy)^2, then DEN and NUM in two 12-bit
    // halves of the multiplier. The low half accumulates onto the high one.
    assign pair_sum = {1'b0, window_x} + {1'b0, window_y};
    assign difference_up = {1'b0, window_x} - {1'b0, window_y};
    assign difference_down = {1'b0, window_y} - {1'b0, window_x};
    assign difference_magnitude = difference_up[12] ? difference_down[11:0] : difference_up[11:0];

    always_comb begin
        accumulate = token[6] || token[11];
        if (token[0]) begin
            multiplicand = 25'(pair_sum);
            multiplier = pair_sum;
        end else if (token[1]) begin
            multiplicand = 25'(difference_magnitude);
            multiplier = {1'b0, difference_magnitude};
        end else if (token[5]) begin
            multiplicand = luminance_den;
            multiplier = {1'b0, structure_den[23:12]};
        end else if (token[6]) begin
            multiplicand = luminance_den;
            multiplier = {1'b0, structure_den[11:0]};
        end else if (token[10]) begin
            multiplicand = luminance_num;
            multiplier = {1'b0, structure_num[23:12]};
        end else begin
            multiplicand = luminance_num;
            multiplier = {1'b0, structure_num[11:0]};
        end
    end

    pyramid_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .accumulate   (accumulate),
        .product      (product)
    );

    // ------------------------------------------------------------------------
    // Luminance and structure terms
    // ------------------------------------------------------------------------

    // With P = (Sx + Sy)^2, M = (Sx - Sy)^2, A = sum (x + y)^2 and
    // B = sum (x - y)^2, every term is formed doubled, modulo 2^26:
    //   2 LN = P - M + 2 c1                2 LD = P + M + 2 c1
    //   2 SN = 16 (A - B) + 2 c2 - P + M   2 SD = 16 (A + B) + 2 c2 - P - M
    // The bases are built up by one two-input add a cycle.
    assign c1_twice = {9'b0, ssim_c1, 1'b0};
    assign c2_twice = {9'b0, ssim_c2, 1'b0};
    assign sum_square = product[25:0];
    assign difference_square = {2'b0, product[23:0]};

    always_ff @(posedge clk) begin
        if (token[0]) begin
            structure_num_base <= {window_square_sum - 22'(window_square_diff), 4'b0};
            structure_den_base <= {window_square_sum + 22'(window_square_diff), 4'b0};
        end else if (token[1]) begin
            structure_num_base <= structure_num_base + c2_twice;
            structure_den_base <= structure_den_base + c2_twice;
        end else if (token[3]) begin
            structure_num_base <= structure_num_base - sum_square;
            structure_den_base <= structure_den_base - sum_square;
        end
        if (token[3]) begin
            luminance_base <= sum_square + c1_twice;
        end
    end

    assign luminance_num_twice = luminance_base - difference_square;
    assign luminance_den_twice = luminance_base + difference_square;
    assign structure_num_twice = structure_num_base + difference_square;
    assign structure_den_twice = structure_den_base - difference_square;

    always_ff @(posedge clk) begin
        if (token[4]) begin
            luminance_num <= luminance_num_twice[25:1];
            luminance_den <= luminance_den_twice[25:1];
            structure_num <= structure_num_twice[25:1];
            structure_den <= structure_den_twice[24:1];
            terms_level <= window_level;
        end
    end

    // Flags for DEN = 0 and NUM <= 0
    always_ff @(posedge clk) begin
        if (token[9]) begin
            zero_pending <= (luminance_den == '0) || (structure_den == '0);
            low_pending <= structure_num[24] || (structure_num == '0) || (luminance_num == '0);
            level_pending <= terms_level;
        end
    end

    // ------------------------------------------------------------------------
    // Non-restoring division, 8 quotient bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (token[9]) begin
            denominator <= product;
        end
        if (token[13]) begin
            divisor <= denominator;
            denominator_zero <= zero_pending;
            numerator_low <= low_pending;
            division_level <= level_pending;
        end
    end

    // NUM never exceeds DEN, because LN <= LD and SN <= SD, and NUM = DEN gives
    // all ones, so the clamp to 255 needs no compare. The remainder stays in
    // [-DEN, DEN], and its sign picks subtract or add.
    assign remainder_in = token[14] ? {2'b0, product} : remainder;
    assign subtract = token[14] || !remainder[50];
    assign divisor_term = subtract ? ~{2'b0, divisor} : {2'b0, divisor};
    assign remainder_next = {remainder_in[49:0], 1'b0} + divisor_term + {50'b0, subtract};
    assign quotient_bit = !remainder_next[50];

    always_ff @(posedge clk) begin
        remainder <= remainder_next;
        quotient <= {quotient[5:0], quotient_bit};
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= token[21];
        end
    end

    always_ff @(posedge clk) begin
        if (token[21]) begin
            result_level <= division_level;
            if (denominator_zero) begin
                result_value <= 8'd255;
            end else if (numerator_low) begin
                result_value <= 8'd0;
            end else begin
                result_value <= {quotient, quotient_bit};
            end
        end
    end

endmodule
