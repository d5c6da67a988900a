// ============================================================================
// pyramid_statistics.sv
// Three-level window statistics, SSIM map and score
// ============================================================================

module pyramid_statistics (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [5:0]  thumb_width,
    input  logic [5:0]  thumb_height,
    input  logic [15:0] ssim_c1,
    input  logic [15:0] ssim_c2,
    input  logic [7:0]  weight0,
    input  logic [7:0]  weight1,
    input  logic [7:0]  weight2,

    input  logic        pair_valid,
    output logic        pair_ready,
    input  logic [31:0] pair_program,
    input  logic [31:0] pair_backup,

    output logic        map_valid,
    output logic [6:0]  map_index,
    output logic [7:0]  map_value,
    output logic        done,
    output logic [7:0]  score,
    output logic [7:0]  mean0,
    output logic [7:0]  mean1,
    output logic [7:0]  mean2
);

    logic        busy;
    logic        gated_clk;

    logic [3:0]  across0;
    logic [2:0]  across1;
    logic [1:0]  across2;
    logic [6:0]  window_count0;
    logic [4:0]  window_count1;
    logic [2:0]  window_count2;

    logic        accept;
    logic [3:0]  word;
    logic        level0_add;
    logic        level0_first;
    logic        level0_last;
    logic        level1_store;
    logic        level1_add;
    logic        level1_first;
    logic        level1_last;
    logic        level2_store;
    logic        level2_add;
    logic        level2_first;
    logic        level2_last;
    logic        input_done;

    logic [14:0] full0;
    logic [6:0]  full1;
    logic [2:0]  full2;
    logic [2:0]  ready;
    logic [2:0]  take;
    logic [2:0][11:0] held_x;
    logic [2:0][11:0] held_y;
    logic [2:0][21:0] held_square_sum;
    logic [2:0][19:0] held_square_diff;

    logic        result_valid;
    logic [1:0]  result_level;
    logic [7:0]  result_value;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The enable stays up through the cycle of done. The last gated edge then
    // clears the pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= start || (busy && !done);
        end
    end

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (start || busy),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Window geometry
    // ------------------------------------------------------------------------

    assign across0 = thumb_width[5:2];
    assign across1 = thumb_width[5:3];
    assign across2 = thumb_width[5:4];
    assign window_count0 = across0 * thumb_height[5:2];
    assign window_count1 = across1 * thumb_height[5:3];
    assign window_count2 = across2 * thumb_height[5:4];

    // ------------------------------------------------------------------------
    // Stage 1: input word
    // ------------------------------------------------------------------------

    pyramid_scan u_scan (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .start        (start),
        .thumb_width  (thumb_width),
        .thumb_height (thumb_height),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .full0        (full0),
        .full1        (full1),
        .full2        (full2),
        .accept       (accept),
        .word         (word),
        .level0_add   (level0_add),
        .level0_first (level0_first),
        .level0_last  (level0_last),
        .level1_store (level1_store),
        .level1_add   (level1_add),
        .level1_first (level1_first),
        .level1_last  (level1_last),
        .level2_store (level2_store),
        .level2_add   (level2_add),
        .level2_first (level2_first),
        .level2_last  (level2_last),
        .input_done   (input_done)
    );

    logic [3:0][8:0] split0_sum;
    logic [3:0][7:0] split0_fold;
    logic [3:0]      split0_negative;
    logic [1:0][8:0] pair0_x;
    logic [1:0][8:0] pair0_y;

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_split0
        pyramid_pixel_split u_split (
            .x        (pair_program[8*pixel+:8]),
            .y        (pair_backup[8*pixel+:8]),
            .sum      (split0_sum[pixel]),
            .fold     (split0_fold[pixel]),
            .negative (split0_negative[pixel])
        );
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair0
        assign pair0_x[pair] = {1'b0, pair_program[16*pair+:8]} + {1'b0, pair_program[16*pair+8+:8]};
        assign pair0_y[pair] = {1'b0, pair_backup[16*pair+:8]} + {1'b0, pair_backup[16*pair+8+:8]};
    end

    logic [3:0][8:0] stage1_sum;
    logic [3:0][7:0] stage1_fold;
    logic [3:0]      stage1_negative;
    logic [1:0][8:0] stage1_pair_x;
    logic [1:0][8:0] stage1_pair_y;
    logic [3:0]      stage1_word;
    logic            stage1_add0;
    logic            stage1_first0;
    logic            stage1_last0;
    logic            stage1_store1;
    logic            stage1_add1;
    logic            stage1_first1;
    logic            stage1_last1;
    logic            stage1_store2;
    logic            stage1_add2;
    logic            stage1_first2;
    logic            stage1_last2;

    always_ff @(posedge gated_clk) begin
        stage1_sum <= split0_sum;
        stage1_fold <= split0_fold;
        stage1_negative <= split0_negative;
        stage1_pair_x <= pair0_x;
        stage1_pair_y <= pair0_y;
        stage1_word <= word;
        stage1_first0 <= level0_first;
        stage1_last0 <= level0_last;
        stage1_first1 <= level1_first;
        stage1_last1 <= level1_last;
        stage1_first2 <= level2_first;
        stage1_last2 <= level2_last;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_add0 <= 1'b0;
            stage1_store1 <= 1'b0;
            stage1_add1 <= 1'b0;
            stage1_store2 <= 1'b0;
            stage1_add2 <= 1'b0;
        end else begin
            stage1_add0 <= accept && level0_add;
            stage1_store1 <= accept && level1_store;
            stage1_add1 <= accept && level1_add;
            stage1_store2 <= accept && level2_store;
            stage1_add2 <= accept && level2_add;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: level-0 squares, level-1 pixels
    // ------------------------------------------------------------------------

    logic [19:0]     lane0_sum_s;
    logic [19:0]     lane0_sum_c;
    logic [17:0]     lane0_diff_s;
    logic [17:0]     lane0_diff_c;
    logic [1:0][7:0] level1_x;
    logic [1:0][7:0] level1_y;

    pyramid_lane #(.PIXELS(4)) u_lane0 (
        .sums          (stage1_sum),
        .folds         (stage1_fold),
        .negatives     (stage1_negative),
        .square_sum_s  (lane0_sum_s),
        .square_sum_c  (lane0_sum_c),
        .square_diff_s (lane0_diff_s),
        .square_diff_c (lane0_diff_c)
    );

    // The upper row is stored a cycle after the accept, from the stage 1
    // registers, to keep the stall logic off the entry enables. The entry is
    // next read a row later.
    pyramid_downsample #(.ENTRIES(14), .PAIRS(2), .INDEX_BITS(4)) u_downsample1 (
        .clk          (gated_clk),
        .store        (stage1_store1),
        .store_index  (stage1_word),
        .store_x      (stage1_pair_x),
        .store_y      (stage1_pair_y),
        .lookup_index (word),
        .pair_x       (stage1_pair_x),
        .pair_y       (stage1_pair_y),
        .mean_x       (level1_x),
        .mean_y       (level1_y)
    );

    logic [19:0]     stage2_sum_s;
    logic [19:0]     stage2_sum_c;
    logic [17:0]     stage2_diff_s;
    logic [17:0]     stage2_diff_c;
    logic [9:0]      stage2_x0;
    logic [9:0]      stage2_y0;
    logic [1:0][7:0] stage2_x1;
    logic [1:0][7:0] stage2_y1;
    logic [3:0]      stage2_word;
    logic            stage2_add0;
    logic            stage2_first0;
    logic            stage2_last0;
    logic            stage2_add1;
    logic            stage2_first1;
    logic            stage2_last1;
    logic            stage2_store2;
    logic            stage2_add2;
    logic            stage2_first2;
    logic            stage2_last2;

    always_ff @(posedge gated_clk) begin
        stage2_sum_s <= lane0_sum_s;
        stage2_sum_c <= lane0_sum_c;
        stage2_diff_s <= lane0_diff_s;
        stage2_diff_c <= lane0_diff_c;
        stage2_x0 <= {1'b0, stage1_pair_x[0]} + {1'b0, stage1_pair_x[1]};
        stage2_y0 <= {1'b0, stage1_pair_y[0]} + {1'b0, stage1_pair_y[1]};
        stage2_x1 <= level1_x;
        stage2_y1 <= level1_y;
        stage2_word <= stage1_word;
        stage2_first0 <= stage1_first0;
        stage2_last0 <= stage1_last0;
        stage2_first1 <= stage1_first1;
        stage2_last1 <= stage1_last1;
        stage2_first2 <= stage1_first2;
        stage2_last2 <= stage1_last2;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_add0 <= 1'b0;
            stage2_add1 <= 1'b0;
            stage2_store2 <= 1'b0;
            stage2_add2 <= 1'b0;
        end else begin
            stage2_add0 <= stage1_add0;
            stage2_add1 <= stage1_add1;
            stage2_store2 <= stage1_store2;
            stage2_add2 <= stage1_add2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: level-0 increments, level-1 split
    // ------------------------------------------------------------------------

    logic [19:0] stage3_square_sum0;
    logic [17:0] stage3_square_diff0;
    logic [9:0]  stage3_x0;
    logic [9:0]  stage3_y0;

    always_ff @(posedge gated_clk) begin
        stage3_square_sum0 <= stage2_sum_s + stage2_sum_c;
        stage3_square_diff0 <= stage2_diff_s + stage2_diff_c;
        stage3_x0 <= stage2_x0;
        stage3_y0 <= stage2_y0;
    end

    logic [1:0][8:0] split1_sum;
    logic [1:0][7:0] split1_fold;
    logic [1:0]      split1_negative;
    logic [8:0]      pair1_x;
    logic [8:0]      pair1_y;

    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_split1
        pyramid_pixel_split u_split (
            .x        (stage2_x1[pixel]),
            .y        (stage2_y1[pixel]),
            .sum      (split1_sum[pixel]),
            .fold     (split1_fold[pixel]),
            .negative (split1_negative[pixel])
        );
    end

    assign pair1_x = {1'b0, stage2_x1[0]} + {1'b0, stage2_x1[1]};
    assign pair1_y = {1'b0, stage2_y1[0]} + {1'b0, stage2_y1[1]};

    logic [1:0][8:0] stage3_sum;
    logic [1:0][7:0] stage3_fold;
    logic [1:0]      stage3_negative;
    logic [8:0]      stage3_pair_x;
    logic [8:0]      stage3_pair_y;
    logic [2:0]      stage3_slot1;
    logic            stage3_add1;
    logic            stage3_first1;
    logic            stage3_last1;
    logic            stage3_add2;
    logic            stage3_first2;
    logic            stage3_last2;

    always_ff @(posedge gated_clk) begin
        stage3_sum <= split1_sum;
        stage3_fold <= split1_fold;
        stage3_negative <= split1_negative;
        stage3_pair_x <= pair1_x;
        stage3_pair_y <= pair1_y;
        stage3_slot1 <= stage2_word[3:1];
        stage3_first1 <= stage2_first1;
        stage3_last1 <= stage2_last1;
        stage3_first2 <= stage2_first2;
        stage3_last2 <= stage2_last2;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_add1 <= 1'b0;
            stage3_add2 <= 1'b0;
        end else begin
            stage3_add1 <= stage2_add1;
            stage3_add2 <= stage2_add2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: level-0 windows, level-1 squares, level-2 pixels
    // ------------------------------------------------------------------------

    pyramid_window_bank #(.SLOTS(15), .INDEX_BITS(4)) u_bank0 (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .slots_used        (across0),
        .lookup_valid      (stage2_add0),
        .lookup_first      (stage2_first0),
        .lookup_last       (stage2_last0),
        .lookup_slot       (stage2_word),
        .add_sum_x         (stage3_x0),
        .add_sum_y         (stage3_y0),
        .add_square_sum    (stage3_square_sum0),
        .add_square_diff   (stage3_square_diff0),
        .full              (full0),
        .ready             (ready[0]),
        .take              (take[0]),
        .sum_x             (held_x[0]),
        .sum_y             (held_y[0]),
        .square_sum        (held_square_sum[0]),
        .square_diff       (held_square_diff[0])
    );

    logic [19:0] lane1_sum_s;
    logic [19:0] lane1_sum_c;
    logic [17:0] lane1_diff_s;
    logic [17:0] lane1_diff_c;
    logic [7:0]  level2_x;
    logic [7:0]  level2_y;

    pyramid_lane #(.PIXELS(2)) u_lane1 (
        .sums          (stage3_sum),
        .folds         (stage3_fold),
        .negatives     (stage3_negative),
        .square_sum_s  (lane1_sum_s),
        .square_sum_c  (lane1_sum_c),
        .square_diff_s (lane1_diff_s),
        .square_diff_c (lane1_diff_c)
    );

    pyramid_downsample #(.ENTRIES(12), .PAIRS(1), .INDEX_BITS(4)) u_downsample2 (
        .clk          (gated_clk),
        .store        (stage2_store2),
        .store_index  (stage2_word),
        .store_x      (pair1_x),
        .store_y      (pair1_y),
        .lookup_index (stage2_word),
        .pair_x       (stage3_pair_x),
        .pair_y       (stage3_pair_y),
        .mean_x       (level2_x),
        .mean_y       (level2_y)
    );

    logic [19:0] stage4_sum_s;
    logic [19:0] stage4_sum_c;
    logic [17:0] stage4_diff_s;
    logic [17:0] stage4_diff_c;
    logic [8:0]  stage4_x1;
    logic [8:0]  stage4_y1;
    logic [2:0]  stage4_slot1;
    logic        stage4_add1;
    logic        stage4_first1;
    logic        stage4_last1;
    logic [7:0]  stage4_x2;
    logic [7:0]  stage4_y2;
    logic        stage4_add2;
    logic        stage4_first2;
    logic        stage4_last2;

    always_ff @(posedge gated_clk) begin
        stage4_sum_s <= lane1_sum_s;
        stage4_sum_c <= lane1_sum_c;
        stage4_diff_s <= lane1_diff_s;
        stage4_diff_c <= lane1_diff_c;
        stage4_x1 <= stage3_pair_x;
        stage4_y1 <= stage3_pair_y;
        stage4_slot1 <= stage3_slot1;
        stage4_first1 <= stage3_first1;
        stage4_last1 <= stage3_last1;
        stage4_x2 <= level2_x;
        stage4_y2 <= level2_y;
        stage4_first2 <= stage3_first2;
        stage4_last2 <= stage3_last2;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_add1 <= 1'b0;
            stage4_add2 <= 1'b0;
        end else begin
            stage4_add1 <= stage3_add1;
            stage4_add2 <= stage3_add2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: level-1 increments, level-2 split
    // ------------------------------------------------------------------------

    logic [8:0] split2_sum;
    logic [7:0] split2_fold;
    logic       split2_negative;

    pyramid_pixel_split u_split2 (
        .x        (stage4_x2),
        .y        (stage4_y2),
        .sum      (split2_sum),
        .fold     (split2_fold),
        .negative (split2_negative)
    );

    logic [19:0] stage5_square_sum1;
    logic [17:0] stage5_square_diff1;
    logic [8:0]  stage5_x1;
    logic [8:0]  stage5_y1;

    always_ff @(posedge gated_clk) begin
        stage5_square_sum1 <= stage4_sum_s + stage4_sum_c;
        stage5_square_diff1 <= stage4_diff_s + stage4_diff_c;
        stage5_x1 <= stage4_x1;
        stage5_y1 <= stage4_y1;
    end

    logic [8:0] stage5_sum;
    logic [7:0] stage5_fold;
    logic       stage5_negative;
    logic [7:0] stage5_x2;
    logic [7:0] stage5_y2;
    logic [1:0] stage5_slot;
    logic       stage5_add2;
    logic       stage5_first2;
    logic       stage5_last2;

    always_ff @(posedge gated_clk) begin
        stage5_sum <= split2_sum;
        stage5_fold <= split2_fold;
        stage5_negative <= split2_negative;
        stage5_x2 <= stage4_x2;
        stage5_y2 <= stage4_y2;
        stage5_slot <= stage4_slot1[2:1];
        stage5_first2 <= stage4_first2;
        stage5_last2 <= stage4_last2;
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_add2 <= 1'b0;
        end else begin
            stage5_add2 <= stage4_add2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: level-1 windows, level-2 increments
    // ------------------------------------------------------------------------

    pyramid_window_bank #(.SLOTS(7), .INDEX_BITS(3)) u_bank1 (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .slots_used        (across1),
        .lookup_valid      (stage4_add1),
        .lookup_first      (stage4_first1),
        .lookup_last       (stage4_last1),
        .lookup_slot       (stage4_slot1),
        .add_sum_x         ({1'b0, stage5_x1}),
        .add_sum_y         ({1'b0, stage5_y1}),
        .add_square_sum    (stage5_square_sum1),
        .add_square_diff   (stage5_square_diff1),
        .full              (full1),
        .ready             (ready[1]),
        .take              (take[1]),
        .sum_x             (held_x[1]),
        .sum_y             (held_y[1]),
        .square_sum        (held_square_sum[1]),
        .square_diff       (held_square_diff[1])
    );

    logic [19:0] lane2_sum_s;
    logic [19:0] lane2_sum_c;
    logic [17:0] lane2_diff_s;
    logic [17:0] lane2_diff_c;

    pyramid_lane #(.PIXELS(1)) u_lane2 (
        .sums          (stage5_sum),
        .folds         (stage5_fold),
        .negatives     (stage5_negative),
        .square_sum_s  (lane2_sum_s),
        .square_sum_c  (lane2_sum_c),
        .square_diff_s (lane2_diff_s),
        .square_diff_c (lane2_diff_c)
    );

    logic [19:0] stage6_square_sum;
    logic [17:0] stage6_square_diff;
    logic [7:0]  stage6_x2;
    logic [7:0]  stage6_y2;

    always_ff @(posedge gated_clk) begin
        stage6_square_sum <= lane2_sum_s + lane2_sum_c;
        stage6_square_diff <= lane2_diff_s + lane2_diff_c;
        stage6_x2 <= stage5_x2;
        stage6_y2 <= stage5_y2;
    end

    // ------------------------------------------------------------------------
    // Stage 7: level-2 windows
    // ------------------------------------------------------------------------

    pyramid_window_bank #(.SLOTS(3), .INDEX_BITS(2)) u_bank2 (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .slots_used        (across2),
        .lookup_valid      (stage5_add2),
        .lookup_first      (stage5_first2),
        .lookup_last       (stage5_last2),
        .lookup_slot       (stage5_slot),
        .add_sum_x         ({2'b0, stage6_x2}),
        .add_sum_y         ({2'b0, stage6_y2}),
        .add_square_sum    (stage6_square_sum),
        .add_square_diff   (stage6_square_diff),
        .full              (full2),
        .ready             (ready[2]),
        .take              (take[2]),
        .sum_x             (held_x[2]),
        .sum_y             (held_y[2]),
        .square_sum        (held_square_sum[2]),
        .square_diff       (held_square_diff[2])
    );

    // ------------------------------------------------------------------------
    // Evaluation, map and score
    // ------------------------------------------------------------------------

    pyramid_evaluator u_evaluator (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .ssim_c1      (ssim_c1),
        .ssim_c2      (ssim_c2),
        .ready        (ready),
        .take         (take),
        .sum_x        (held_x),
        .sum_y        (held_y),
        .square_sum   (held_square_sum),
        .square_diff  (held_square_diff),
        .result_valid (result_valid),
        .result_level (result_level),
        .result_value (result_value)
    );

    pyramid_score u_score (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .start         (start),
        .window_count0 (window_count0),
        .window_count1 (window_count1),
        .window_count2 (window_count2),
        .weight0       (weight0),
        .weight1       (weight1),
        .weight2       (weight2),
        .input_done    (input_done),
        .result_valid  (result_valid),
        .result_level  (result_level),
        .result_value  (result_value),
        .map_count     (map_index),
        .done          (done),
        .score         (score),
        .mean0         (mean0),
        .mean1         (mean1),
        .mean2         (mean2)
    );

    assign map_valid = result_valid && (result_level == 2'd0);
    assign map_value = result_value;

endmodule
