// ============================================================================
// parisol_cmp.sv
// Dual-stream perceptual compare engine, top level
// ============================================================================

module parisol_cmp #(
    parameter int P = 3
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic [79:0] pgm_data,
    input  logic        pgm_valid,
    input  logic        pgm_sof,
    input  logic        pgm_sol,
    input  logic [79:0] bkp_data,
    input  logic        bkp_valid,
    input  logic        bkp_sof,
    input  logic        bkp_sol,

    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] msg_in_data,
    input  logic        msg_in_valid,
    input  logic        msg_in_last,
    output logic        msg_in_ready,
    output logic [31:0] msg_out_data,
    output logic        msg_out_valid,
    output logic        msg_out_last,
    input  logic        msg_out_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    // The flow stitches the chains and drives these outputs
    assign scan_out = 8'd0;

    // ========================================================================
    // Resets
    // ========================================================================

    logic core_rst_n;
    logic bridge_rst_n;
    logic pixel_reset_seen_n;
    logic bridge_core_rst_n;
    logic bridge_pixel_rst_n;

    assign bridge_rst_n = rst_n & pix_rst_n;

    reset_sync u_core_reset (
        .clk        (clk),
        .arst_n     (rst_n),
        .request_n  (1'b1),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n      (core_rst_n)
    );

    // A lone pix_rst_n reaches the core half of the bridge through a
    // synchroniser on clk, so it asserts at a clk edge. The core registers
    // that take frame events and writes from the front ends are reset by
    // rst_n alone and keep running.
    sync_2ff #(
        .WIDTH (1)
    ) u_pixel_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pix_rst_n),
        .q     (pixel_reset_seen_n)
    );

    reset_sync u_bridge_core_reset (
        .clk        (clk),
        .arst_n     (rst_n),
        .request_n  (pixel_reset_seen_n),
        .test_rst_n (bridge_rst_n),
        .test_mode  (test_mode),
        .rst_n      (bridge_core_rst_n)
    );

    // Every pixel-domain register sits behind the bridge, so pix_rst_n needs
    // no synchroniser of its own there
    reset_sync u_bridge_pixel_reset (
        .clk        (pix_clk),
        .arst_n     (bridge_rst_n),
        .request_n  (1'b1),
        .test_rst_n (bridge_rst_n),
        .test_mode  (test_mode),
        .rst_n      (bridge_pixel_rst_n)
    );

    // ========================================================================
    // Nets between units
    // ========================================================================

    // Write buses and frame events
    logic       program_write_valid;
    logic       program_write_frame_first;
    logic       program_write_row_first;
    logic       program_write_row_last;
    logic [7:0] program_write_pixel;
    logic       program_frame_start;
    logic       program_frame_done;
    logic       program_frame_bad;
    logic       backup_write_valid;
    logic       backup_write_frame_first;
    logic       backup_write_row_first;
    logic       backup_write_row_last;
    logic [7:0] backup_write_pixel;
    logic       backup_frame_start;
    logic       backup_frame_done;
    logic       backup_frame_bad;
    logic       backup_abort;

    // Configuration
    logic        config_apply;
    logic [15:0] config_line_pixels;
    logic [15:0] config_frame_lines;
    logic [1:0]  config_dy_max;
    logic [1:0]  config_dx_max;
    logic [4:0]  config_offset_mask;
    logic [15:0] config_c1;
    logic [15:0] config_c2;
    logic [7:0]  config_weight0;
    logic [7:0]  config_weight1;
    logic [7:0]  config_weight2;
    logic [7:0]  config_threshold;
    logic        config_raster_changed;

    // Banks
    logic [1:0]  program_write_enable;
    logic [5:0]  backup_write_enable;
    logic [1:0]  program_held;
    logic [5:0]  backup_held;
    logic        program_bank_select;
    logic [1:0]  program_read_enable;
    logic        program_read_load;
    logic        program_read_step;
    logic [8:0]  program_read_address;
    logic [5:0]  backup_read_enable;
    logic        backup_read_load;
    logic        backup_read_step;
    logic [8:0]  backup_read_address;
    logic [31:0] program_bank_word [2];
    logic [31:0] backup_bank_word [6];
    logic [31:0] program_word;

    // Lanes and selection
    logic        lane_enable;
    logic        lane_clear;
    logic [4:0]  lane_bank_shift;
    logic        word_first;
    logic        word_last;
    logic [3:0]  word_mask;
    logic [2:0]  pass_dy;
    logic        pass_upper;
    logic [1:0]  dy_max;
    logic [1:0]  dx_max;
    logic        chain_shift;
    logic [4:0]  lane_winner;
    logic [24:0] selection_chain [6];
    logic [31:0] backup_chain [6];
    logic [31:0] lane_program_word [5];
    logic        selector_enable;
    logic        selector_clear;
    logic        entry_take;
    logic        entry_candidate;
    logic [2:0]  entry_t;
    logic [2:0]  entry_rank;
    logic [2:0]  entry_lane;
    logic        selection_found;
    logic [18:0] selection_sad;
    logic [2:0]  selection_t;
    logic [2:0]  selection_dy;
    logic [2:0]  selection_dx;
    logic [2:0]  selection_lane;

    // Statistics pass
    logic        statistics_start;
    logic [5:0]  thumb_width;
    logic [5:0]  thumb_height;
    logic [3:0]  words_per_row;
    logic [8:0]  thumb_words;
    logic [15:0] ssim_c1;
    logic [15:0] ssim_c2;
    logic [7:0]  weight0;
    logic [7:0]  weight1;
    logic [7:0]  weight2;
    logic        aligner_program_load;
    logic [8:0]  aligner_program_address;
    logic        aligner_backup_load;
    logic [8:0]  aligner_backup_address;
    logic        aligner_reads_done;
    logic        pair_valid;
    logic        pair_ready;
    logic [31:0] pair_program;
    logic [31:0] pair_backup;
    logic        map_valid;
    logic [6:0]  map_index;
    logic [7:0]  map_value;
    logic        statistics_done;
    logic [7:0]  statistics_score;
    logic [7:0]  statistics_mean0;
    logic [7:0]  statistics_mean1;
    logic [7:0]  statistics_mean2;

    // Results
    logic        count_skipped;
    logic        count_refused;
    logic [1:0]  count_bad;
    logic        result_offer;
    logic        result_taken;
    logic [15:0] result_frame;
    logic        result_found;
    logic        result_late;
    logic [11:0] result_offset;
    logic [18:0] result_sad;
    logic [6:0]  result_map_count;
    logic        result_complete;
    logic [7:0]  result_score;
    logic [23:0] result_means;
    logic        result_alarm;

    // ========================================================================
    // Front ends
    // ========================================================================

    stream_front_end u_program_front_end (
        .pix_clk            (pix_clk),
        .bridge_pixel_rst_n (bridge_pixel_rst_n),
        .clk                (clk),
        .bridge_core_rst_n  (bridge_core_rst_n),
        .scan_en            (scan_en),
        .video_data         (pgm_data),
        .video_valid        (pgm_valid),
        .video_sof          (pgm_sof),
        .video_sol          (pgm_sol),
        .config_line_pixels (config_line_pixels),
        .config_frame_lines (config_frame_lines),
        .abort              (1'b0),
        .write_valid        (program_write_valid),
        .write_frame_first  (program_write_frame_first),
        .write_row_first    (program_write_row_first),
        .write_row_last     (program_write_row_last),
        .write_pixel        (program_write_pixel),
        .frame_start        (program_frame_start),
        .frame_done         (program_frame_done),
        .frame_bad          (program_frame_bad)
    );

    stream_front_end u_backup_front_end (
        .pix_clk            (pix_clk),
        .bridge_pixel_rst_n (bridge_pixel_rst_n),
        .clk                (clk),
        .bridge_core_rst_n  (bridge_core_rst_n),
        .scan_en            (scan_en),
        .video_data         (bkp_data),
        .video_valid        (bkp_valid),
        .video_sof          (bkp_sof),
        .video_sol          (bkp_sol),
        .config_line_pixels (config_line_pixels),
        .config_frame_lines (config_frame_lines),
        .abort              (backup_abort),
        .write_valid        (backup_write_valid),
        .write_frame_first  (backup_write_frame_first),
        .write_row_first    (backup_write_row_first),
        .write_row_last     (backup_write_row_last),
        .write_pixel        (backup_write_pixel),
        .frame_start        (backup_frame_start),
        .frame_done         (backup_frame_done),
        .frame_bad          (backup_frame_bad)
    );

    // ========================================================================
    // Banks
    // ========================================================================

    for (genvar b = 0; b < 2; b++) begin : g_program_bank
        bank_port u_bank (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .test_mode         (test_mode),
            .scan_en           (scan_en),
            .write_valid       (program_write_valid),
            .write_frame_first (program_write_frame_first),
            .write_row_last    (program_write_row_last),
            .write_pixel       (program_write_pixel),
            .write_enable      (program_write_enable[b]),
            .held              (program_held[b]),
            .read_enable       (program_read_enable[b]),
            .read_load         (program_read_load),
            .read_step         (program_read_step),
            .read_address      (program_read_address),
            .read_data         (program_bank_word[b])
        );
    end

    for (genvar b = 0; b < 6; b++) begin : g_backup_bank
        bank_port u_bank (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .test_mode         (test_mode),
            .scan_en           (scan_en),
            .write_valid       (backup_write_valid),
            .write_frame_first (backup_write_frame_first),
            .write_row_last    (backup_write_row_last),
            .write_pixel       (backup_write_pixel),
            .write_enable      (backup_write_enable[b]),
            .held              (backup_held[b]),
            .read_enable       (backup_read_enable[b]),
            .read_load         (backup_read_load),
            .read_step         (backup_read_step),
            .read_address      (backup_read_address),
            .read_data         (backup_bank_word[b])
        );
    end

    assign program_word = program_bank_select ? program_bank_word[1] : program_bank_word[0];

    // ========================================================================
    // Search lanes and selection
    // ========================================================================

    assign selection_chain[0] = '0;
    assign backup_chain[0]    = '0;

    for (genvar k = 0; k < 5; k++) begin : g_lane
        search_lane #(
            .P (P)
        ) u_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .enable           (lane_enable),
            .bank_shift       (lane_bank_shift[k]),
            .bank_word_low    (backup_bank_word[k]),
            .bank_word_high   (backup_bank_word[k + 1]),
            .program_word     (program_word),
            .program_out      (lane_program_word[k]),
            .clear            (lane_clear),
            .word_first       (word_first),
            .word_last        (word_last),
            .word_mask        (word_mask),
            .pass_dy          (pass_dy),
            .pass_upper       (pass_upper),
            .dy_max           (dy_max),
            .dx_max           (dx_max),
            .chain_shift      (chain_shift),
            .chain_in         (selection_chain[k]),
            .chain_out        (selection_chain[k + 1]),
            .winner           (lane_winner[k]),
            .backup_chain_in  (backup_chain[k]),
            .backup_chain_out (backup_chain[k + 1])
        );
    end

    offset_selector u_selector (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (selector_enable),
        .clear           (selector_clear),
        .entry_take      (entry_take),
        .entry           (selection_chain[5]),
        .entry_candidate (entry_candidate),
        .entry_t         (entry_t),
        .entry_rank      (entry_rank),
        .entry_lane      (entry_lane),
        .found           (selection_found),
        .best_sad        (selection_sad),
        .best_t          (selection_t),
        .best_dy         (selection_dy),
        .best_dx         (selection_dx),
        .best_lane       (selection_lane)
    );

    // ========================================================================
    // Statistics
    // ========================================================================

    pair_aligner u_aligner (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .start           (statistics_start),
        .thumb_width     (thumb_width),
        .thumb_height    (thumb_height),
        .words_per_row   (words_per_row),
        .thumb_words     (thumb_words),
        .offset_dy       (selection_dy),
        .offset_dx       (selection_dx),
        .backup_lane     (selection_lane),
        .program_load    (aligner_program_load),
        .program_address (aligner_program_address),
        .backup_load     (aligner_backup_load),
        .backup_address  (aligner_backup_address),
        .program_word    (lane_program_word[4]),
        .backup_word     (backup_chain[5]),
        .pair_valid      (pair_valid),
        .pair_ready      (pair_ready),
        .pair_program    (pair_program),
        .pair_backup     (pair_backup),
        .reads_done      (aligner_reads_done)
    );

    pyramid_statistics u_statistics (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .start        (statistics_start),
        .thumb_width  (thumb_width),
        .thumb_height (thumb_height),
        .ssim_c1      (ssim_c1),
        .ssim_c2      (ssim_c2),
        .weight0      (weight0),
        .weight1      (weight1),
        .weight2      (weight2),
        .pair_valid   (pair_valid),
        .pair_ready   (pair_ready),
        .pair_program (pair_program),
        .pair_backup  (pair_backup),
        .map_valid    (map_valid),
        .map_index    (map_index),
        .map_value    (map_value),
        .done         (statistics_done),
        .score        (statistics_score),
        .mean0        (statistics_mean0),
        .mean1        (statistics_mean1),
        .mean2        (statistics_mean2)
    );

    // ========================================================================
    // Message link and configuration
    // ========================================================================

    message_unit u_message (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .msg_in_data           (msg_in_data),
        .msg_in_valid          (msg_in_valid),
        .msg_in_last           (msg_in_last),
        .msg_in_ready          (msg_in_ready),
        .msg_out_data          (msg_out_data),
        .msg_out_valid         (msg_out_valid),
        .msg_out_last          (msg_out_last),
        .msg_out_ready         (msg_out_ready),
        .config_apply          (config_apply),
        .config_line_pixels    (config_line_pixels),
        .config_frame_lines    (config_frame_lines),
        .config_dy_max         (config_dy_max),
        .config_dx_max         (config_dx_max),
        .config_offset_mask    (config_offset_mask),
        .config_c1             (config_c1),
        .config_c2             (config_c2),
        .config_weight0        (config_weight0),
        .config_weight1        (config_weight1),
        .config_weight2        (config_weight2),
        .config_threshold      (config_threshold),
        .config_raster_changed (config_raster_changed),
        .count_skipped         (count_skipped),
        .count_refused         (count_refused),
        .count_bad             (count_bad),
        .result_offer          (result_offer),
        .result_taken          (result_taken),
        .result_frame          (result_frame),
        .result_found          (result_found),
        .result_late           (result_late),
        .result_offset         (result_offset),
        .result_sad            (result_sad),
        .result_map_count      (result_map_count),
        .map_valid             (map_valid),
        .map_index             (map_index),
        .map_value             (map_value),
        .result_complete       (result_complete),
        .result_score          (result_score),
        .result_means          (result_means),
        .result_alarm          (result_alarm)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    analysis_sequencer #(
        .P (P)
    ) u_sequencer (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .program_frame_start     (program_frame_start),
        .program_frame_done      (program_frame_done),
        .program_frame_bad       (program_frame_bad),
        .program_write_valid     (program_write_valid),
        .program_write_row_first (program_write_row_first),
        .backup_frame_start      (backup_frame_start),
        .backup_frame_done       (backup_frame_done),
        .backup_frame_bad        (backup_frame_bad),
        .backup_write_valid      (backup_write_valid),
        .backup_write_row_first  (backup_write_row_first),
        .backup_abort            (backup_abort),
        .config_apply            (config_apply),
        .config_raster_changed   (config_raster_changed),
        .config_line_pixels      (config_line_pixels),
        .config_frame_lines      (config_frame_lines),
        .config_dy_max           (config_dy_max),
        .config_dx_max           (config_dx_max),
        .config_offset_mask      (config_offset_mask),
        .config_c1               (config_c1),
        .config_c2               (config_c2),
        .config_weight0          (config_weight0),
        .config_weight1          (config_weight1),
        .config_weight2          (config_weight2),
        .config_threshold        (config_threshold),
        .program_write_enable    (program_write_enable),
        .backup_write_enable     (backup_write_enable),
        .program_held            (program_held),
        .backup_held             (backup_held),
        .program_bank_select     (program_bank_select),
        .program_read_enable     (program_read_enable),
        .program_read_load       (program_read_load),
        .program_read_step       (program_read_step),
        .program_read_address    (program_read_address),
        .backup_read_enable      (backup_read_enable),
        .backup_read_load        (backup_read_load),
        .backup_read_step        (backup_read_step),
        .backup_read_address     (backup_read_address),
        .lane_enable             (lane_enable),
        .lane_clear              (lane_clear),
        .lane_bank_shift         (lane_bank_shift),
        .word_first              (word_first),
        .word_last               (word_last),
        .word_mask               (word_mask),
        .pass_dy                 (pass_dy),
        .pass_upper              (pass_upper),
        .dy_max                  (dy_max),
        .dx_max                  (dx_max),
        .chain_shift             (chain_shift),
        .lane_winner             (lane_winner),
        .selector_enable         (selector_enable),
        .selector_clear          (selector_clear),
        .entry_take              (entry_take),
        .entry_candidate         (entry_candidate),
        .entry_t                 (entry_t),
        .entry_rank              (entry_rank),
        .entry_lane              (entry_lane),
        .selection_found         (selection_found),
        .selection_sad           (selection_sad),
        .selection_t             (selection_t),
        .selection_dy            (selection_dy),
        .selection_dx            (selection_dx),
        .selection_lane          (selection_lane),
        .statistics_start        (statistics_start),
        .thumb_width             (thumb_width),
        .thumb_height            (thumb_height),
        .words_per_row           (words_per_row),
        .thumb_words             (thumb_words),
        .ssim_c1                 (ssim_c1),
        .ssim_c2                 (ssim_c2),
        .weight0                 (weight0),
        .weight1                 (weight1),
        .weight2                 (weight2),
        .aligner_program_load    (aligner_program_load),
        .aligner_program_address (aligner_program_address),
        .aligner_backup_load     (aligner_backup_load),
        .aligner_backup_address  (aligner_backup_address),
        .aligner_reads_done      (aligner_reads_done),
        .statistics_done         (statistics_done),
        .statistics_score        (statistics_score),
        .statistics_means        ({statistics_mean2, statistics_mean1, statistics_mean0}),
        .count_skipped           (count_skipped),
        .count_refused           (count_refused),
        .count_bad               (count_bad),
        .result_offer            (result_offer),
        .result_taken            (result_taken),
        .result_frame            (result_frame),
        .result_found            (result_found),
        .result_late             (result_late),
        .result_offset           (result_offset),
        .result_sad              (result_sad),
        .result_map_count        (result_map_count),
        .result_complete         (result_complete),
        .result_score            (result_score),
        .result_means            (result_means),
        .result_alarm            (result_alarm)
    );

endmodule
