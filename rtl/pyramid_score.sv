// ============================================================================
// pyramid_score.sv
// Level sums, level means and the weighted score
// ============================================================================

module pyramid_score (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic [6:0] window_count0,
    input  logic [4:0] window_count1,
    input  logic [2:0] window_count2,
    input  logic [7:0] weight0,
    input  logic [7:0] weight1,
    input  logic [7:0] weight2,
    input  logic       input_done,

    input  logic       result_valid,
    input  logic [1:0] result_level,
    input  logic [7:0] result_value,

    output logic [6:0] map_count,
    output logic       done,
    output logic [7:0] score,
    output logic [7:0] mean0,
    output logic [7:0] mean1,
    output logic [7:0] mean2
);

    logic [14:0] level_sum     [3];
    logic [6:0]  level_count   [3];
    logic [6:0]  level_windows [3];
    logic [2:0]  complete;
    logic [2:0]  pending;
    logic [2:0]  waiting;
    logic [2:0]  outstanding;
    logic [2:0]  launch;
    logic [2:0]  retire;

    logic        dividing;
    logic        last_step;
    logic [1:0]  divide_level;
    logic [1:0]  divide_step;
    logic [1:0]  next_level;
    logic [6:0]  divisor;
    logic [8:0]  divisor_triple;
    logic [14:0] dividend;
    logic [8:0]  partial;
    logic [9:0]  less_one;
    logic [9:0]  less_two;
    logic [9:0]  less_three;
    logic [1:0]  digit;
    logic [6:0]  partial_next;
    logic [14:0] dividend_next;
    logic [7:0]  mean_value;

    logic [9:0]  level_weight;
    logic        applying;
    logic [1:0]  applied_digit;
    logic [15:0] weight_single;
    logic [17:0] weight_triple;
    logic [17:0] weight_term;
    logic [17:0] total;
    logic [17:0] total_next;

    logic        armed;
    logic        finish;

    assign map_count = level_count[0];

    // The counts are copied at the start, which keeps the window-count
    // multipliers off the divisor and weight paths.
    always_ff @(posedge clk) begin
        if (start) begin
            level_windows[0] <= window_count0;
            level_windows[1] <= {2'b0, window_count1};
            level_windows[2] <= {4'b0, window_count2};
        end
    end

    // ------------------------------------------------------------------------
    // Level sums
    // ------------------------------------------------------------------------

    for (genvar level = 0; level < 3; level++) begin : g_level
        logic add;
        logic divide;

        assign add = result_valid && (result_level == 2'(level));
        assign divide = dividing && (divide_level == 2'(level));
        assign complete[level] = add && (level_count[level] + 1'b1 == level_windows[level]);
        assign launch[level] = !dividing && (next_level == 2'(level)) && (|waiting);
        assign retire[level] = last_step && (divide_level == 2'(level));

        always_ff @(posedge clk) begin
            if (start) begin
                level_sum[level] <= '0;
            end else if (add) begin
                level_sum[level] <= level_sum[level] + {7'b0, result_value};
            end else if (divide) begin
                level_sum[level] <= dividend_next;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                level_count[level] <= '0;
            end else if (start) begin
                level_count[level] <= '0;
            end else if (add) begin
                level_count[level] <= level_count[level] + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Mean division, two bits a step
    // ------------------------------------------------------------------------

    assign waiting = pending | complete;

    always_comb begin
        if (waiting[0]) begin
            next_level = 2'd0;
        end else if (waiting[1]) begin
            next_level = 2'd1;
        end else begin
            next_level = 2'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            outstanding <= '0;
            dividing <= 1'b0;
            divide_level <= 2'd0;
            divide_step <= 2'd0;
            applying <= 1'b0;
        end else if (start) begin
            pending <= '0;
            outstanding <= {window_count2 != '0, window_count1 != '0, 1'b1};
        end else begin
            pending <= waiting & ~launch;
            outstanding <= outstanding & ~retire;
            applying <= dividing;
            if (|launch) begin
                dividing <= 1'b1;
                divide_level <= next_level;
            end else if (last_step) begin
                dividing <= 1'b0;
            end
            if (dividing) begin
                divide_step <= divide_step + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (|launch) begin
            divisor <= level_windows[next_level];
            divisor_triple <= {2'b0, level_windows[next_level]} + {1'b0, level_windows[next_level], 1'b0};
        end
    end

    // The sum is divided in place. The partial remainder sits above the
    // dividend bits still to come, and mean digits enter at the bottom.
    assign dividend = level_sum[divide_level];
    assign partial = dividend[14:6];
    assign less_one = {1'b0, partial} - {3'b0, divisor};
    assign less_two = {1'b0, partial} - {2'b0, divisor, 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, divisor_triple};

    // The digit is written as gates, not as a mux of constants, because
    // Yosys otherwise takes applied_digit for a state register and recodes it.
    assign digit[1] = !less_three[9] || !less_two[9];
    assign digit[0] = !less_three[9] || (less_two[9] && !less_one[9]);

    always_comb begin
        if (!less_three[9]) begin
            partial_next = less_three[6:0];
        end else if (!less_two[9]) begin
            partial_next = less_two[6:0];
        end else if (!less_one[9]) begin
            partial_next = less_one[6:0];
        end else begin
            partial_next = partial[6:0];
        end
    end

    assign dividend_next = {partial_next, dividend[5:0], digit};
    assign mean_value = {dividend[5:0], digit};
    assign last_step = dividing && (divide_step == 2'd3);

    always_ff @(posedge clk) begin
        if (retire[0]) begin
            mean0 <= mean_value;
        end
        if (retire[1] || (retire[0] && level_windows[1] == '0)) begin
            mean1 <= mean_value;
        end
        if (retire[2] || (retire[1] && level_windows[2] == '0) || (retire[0] && level_windows[1] == '0)) begin
            mean2 <= mean_value;
        end
    end

    // ------------------------------------------------------------------------
    // Weighted score
    // ------------------------------------------------------------------------

    // An empty level takes the mean of the level above, and its weight is
    // added to that level's weight.
    always_comb begin
        if (next_level == 2'd0) begin
            level_weight = {2'b0, weight0};
            if (level_windows[1] == '0) begin
                level_weight = level_weight + {2'b0, weight1} + {2'b0, weight2};
            end
        end else if (next_level == 2'd1) begin
            level_weight = {2'b0, weight1};
            if (level_windows[2] == '0) begin
                level_weight = level_weight + {2'b0, weight2};
            end
        end else begin
            level_weight = {2'b0, weight2};
        end
    end

    // Each mean digit adds digit x weight at its place one cycle later, from
    // shifted copies of the weight and of three times the weight.
    always_ff @(posedge clk) begin
        if (|launch) begin
            weight_single <= {level_weight, 6'b0};
        end else if (applying) begin
            weight_single <= weight_single >> 2;
        end
        if (dividing && !applying) begin
            weight_triple <= {2'b0, weight_single} + {1'b0, weight_single, 1'b0};
        end else if (applying) begin
            weight_triple <= weight_triple >> 2;
        end
        applied_digit <= digit;
    end

    always_comb begin
        case (applied_digit)
            2'd0: weight_term = '0;
            2'd1: weight_term = {2'b0, weight_single};
            2'd2: weight_term = {1'b0, weight_single, 1'b0};
            2'd3: weight_term = weight_triple;
        endcase
    end

    assign total_next = applying ? total + weight_term : total;

    // The total starts at 128 for the rounding of the score.
    always_ff @(posedge clk) begin
        if (start) begin
            total <= 18'd128;
        end else begin
            total <= total_next;
        end
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    // The pass waits for the last digit to reach the total, so that the
    // score is taken from a register and not from the adder.
    assign finish = armed && (outstanding == '0) && !dividing && !applying && input_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            done <= 1'b0;
        end else begin
            armed <= start || (armed && !finish);
            done <= finish && !start;
        end
    end

    always_ff @(posedge clk) begin
        if (finish) begin
            score <= (total[17:16] != 2'b0) ? 8'd255 : total[15:8];
        end
    end

endmodule
