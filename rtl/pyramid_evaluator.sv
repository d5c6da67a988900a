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
    logic [23:0] token;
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
    logic        shift;
    logic [16:0] addend;
    logic [48:0] product;

    logic [8:0]  constant_low;
    logic [8:0]  constant_high;
    logic [17:0] constant_twice;
    logic [1:0][25:0] structure_base;
    logic [24:0] luminance_base;
    logic [25:0] structure_num_base;
    logic [25:0] structure_den_base;
    logic [25:0] structure_den_twice;
    logic [13:0] luminance_num_low;
    logic [13:0] structure_num_low;
    logic        luminance_num_borrow;
    logic        structure_num_borrow;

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
    logic [49:0] remainder;
    logic [50:0] remainder_next;
    logic [50:0] divisor_term;
    logic        subtract;
    logic [7:0]  quotient;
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
            token <= {token[22:0], |take};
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

    // The passes are (Sx + Sy)^2 + 2 c1, then (Sx - Sy)^2 added onto it, then
    // DEN and NUM in two 12-bit halves of the multiplier. The low half
    // accumulates onto the high one.
    assign pair_sum = {1'b0, window_x} + {1'b0, window_y};
    assign difference_up = {1'b0, window_x} - {1'b0, window_y};
    assign difference_down = {1'b0, window_y} - {1'b0, window_x};
    assign difference_magnitude = difference_up[12] ? difference_down[11:0] : difference_up[11:0];

    assign accumulate = token[1] || token[6] || token[11];
    assign shift = !token[1];
    assign addend = token[0] ? {ssim_c1, 1'b0} : '0;

    always_comb begin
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
        .shift        (shift),
        .addend       (addend),
        .product      (product)
    );

    // ------------------------------------------------------------------------
    // Luminance and structure terms
    // ------------------------------------------------------------------------

    // With P = (Sx + Sy)^2, M = (Sx - Sy)^2, A = sum (x + y)^2 and
    // B = sum (x - y)^2, the multiplier gives P + 2 c1, then 2 LD = P + M + 2 c1.
    // The terms follow from these, modulo their widths:
    //   K  = 16 (A -+ B) + 2 c2 + 2 c1
    //   LN = (P + 2 c1) - LD    SD = K_D / 2 - LD    SN = K_N / 2 - LN
    // Every add that the schedule allows is split over two or three cycles,
    // to keep the carry chains short.

    // The sum of the constants settles two cycles after they change, which
    // is long before the first window of a pass.
    always_ff @(posedge clk) begin
        constant_low <= {1'b0, ssim_c1[7:0]} + {1'b0, ssim_c2[7:0]};
        constant_high <= {1'b0, ssim_c1[15:8]} + {1'b0, ssim_c2[15:8]} + 9'(constant_low[8]);
    end

    assign constant_twice = {constant_high, constant_low[7:0], 1'b0};

    // Bases K in parts of 9, 9 and 8 bits, each loaded with 16 (A -+ B) and
    // then offset by 2 (c1 + c2) one cycle later, from token 0 to token 3
    for (genvar term = 0; term < 2; term++) begin : g_base
        logic [21:0] diff_operand;
        logic [5:0]  load_low;
        logic [9:0]  load_middle;
        logic [7:0]  load_high;
        logic [9:0]  offset_low;
        logic [9:0]  offset_middle;
        logic        load_carry;
        logic        offset_carry;

        // Term 0 takes A - B as A + ~B + 1
        assign diff_operand = (term == 0) ? ~22'(window_square_diff) : 22'(window_square_diff);
        assign load_low = {1'b0, window_square_sum[4:0]} + {1'b0, diff_operand[4:0]} + 6'(term == 0);
        assign load_middle = {1'b0, window_square_sum[13:5]} + {1'b0, diff_operand[13:5]} + 10'(load_carry);
        assign load_high = window_square_sum[21:14] + diff_operand[21:14] + 8'(load_carry);
        assign offset_low = {1'b0, structure_base[term][8:0]} + {1'b0, constant_twice[8:0]};
        assign offset_middle = {1'b0, structure_base[term][17:9]} + {1'b0, constant_twice[17:9]} + 10'(offset_carry);

        always_ff @(posedge clk) begin
            if (token[0]) begin
                structure_base[term][8:0] <= {load_low[4:0], 4'b0};
            end else if (token[1]) begin
                structure_base[term][8:0] <= offset_low[8:0];
            end
            if (token[1]) begin
                structure_base[term][17:9] <= load_middle[8:0];
            end else if (token[2]) begin
                structure_base[term][17:9] <= offset_middle[8:0];
            end
            if (token[2]) begin
                structure_base[term][25:18] <= load_high;
            end else if (token[3]) begin
                structure_base[term][25:18] <= structure_base[term][25:18] + 8'(offset_carry);
            end
            load_carry <= token[0] ? load_low[5] : load_middle[9];
            offset_carry <= token[1] ? offset_low[9] : offset_middle[9];
        end
    end

    assign structure_num_base = structure_base[0];
    assign structure_den_base = structure_base[1];

    always_ff @(posedge clk) begin
        if (token[3]) begin
            luminance_base <= product[24:0];
        end
    end

    // Terms: DEN at token 4, LN at tokens 5 and 6, SN at tokens 6 and 7
    assign structure_den_twice = structure_den_base - product[25:0];
    assign luminance_num_low = {1'b0, luminance_base[12:0]} - {1'b0, luminance_den[12:0]};
    assign structure_num_low = {1'b0, structure_num_base[13:1]} - {1'b0, luminance_num[12:0]};

    always_ff @(posedge clk) begin
        if (token[4]) begin
            luminance_den <= product[25:1];
            structure_den <= structure_den_twice[24:1];
            terms_level <= window_level;
        end
        if (token[5]) begin
            luminance_num[12:0] <= luminance_num_low[12:0];
        end
        if (token[6]) begin
            luminance_num[24:13] <= luminance_base[24:13] - luminance_den[24:13] - 12'(luminance_num_borrow);
            structure_num[12:0] <= structure_num_low[12:0];
        end
        if (token[7]) begin
            structure_num[24:13] <= structure_num_base[25:14] - luminance_num[24:13] - 12'(structure_num_borrow);
        end
        luminance_num_borrow <= luminance_num_low[13];
        structure_num_borrow <= structure_num_low[13];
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

    // NUM is loaded at token 14 and the steps run from token 15 to 22, so that
    // neither the load nor the step direction sits in front of the adder. A
    // window taken 8 cycles later reloads the divisor at the end of the last
    // step and the flags at the end of the result cycle.
    always_ff @(posedge clk) begin
        if (token[9]) begin
            denominator <= product;
        end
        if (token[14]) begin
            divisor <= denominator;
        end
        if (token[15]) begin
            denominator_zero <= zero_pending;
            numerator_low <= low_pending;
            division_level <= level_pending;
        end
    end

    // NUM never exceeds DEN, because LN <= LD and SN <= SD, and NUM = DEN gives
    // all ones, so the clamp to 255 needs no compare. The remainder stays in
    // [-DEN, DEN], and its sign picks subtract or add for the next step.
    assign divisor_term = subtract ? ~{2'b0, divisor} : {2'b0, divisor};
    assign remainder_next = {remainder, 1'b0} + divisor_term + {50'b0, subtract};
    assign quotient_bit = !remainder_next[50];

    always_ff @(posedge clk) begin
        if (token[14]) begin
            remainder <= {1'b0, product};
        end else begin
            remainder <= remainder_next[49:0];
        end
        quotient <= {quotient[6:0], quotient_bit};
        subtract <= token[14] || quotient_bit;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= token[23];
        end
    end

    always_ff @(posedge clk) begin
        if (token[23]) begin
            result_level <= division_level;
            if (denominator_zero) begin
                result_value <= 8'd255;
            end else if (numerator_low) begin
                result_value <= 8'd0;
            end else begin
                result_value <= quotient;
            end
        end
    end

endmodule
