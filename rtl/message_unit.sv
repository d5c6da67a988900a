// ============================================================================
// message_unit.sv
// Message link, configuration, counters and result buffer
// ============================================================================

module message_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] msg_in_data,
    input  logic        msg_in_valid,
    input  logic        msg_in_last,
    output logic        msg_in_ready,
    output logic [31:0] msg_out_data,
    output logic        msg_out_valid,
    output logic        msg_out_last,
    input  logic        msg_out_ready,
    input  logic        config_apply,
    output logic [15:0] config_line_pixels,
    output logic [15:0] config_frame_lines,
    output logic [1:0]  config_dy_max,
    output logic [1:0]  config_dx_max,
    output logic [4:0]  config_offset_mask,
    output logic [15:0] config_c1,
    output logic [15:0] config_c2,
    output logic [7:0]  config_weight0,
    output logic [7:0]  config_weight1,
    output logic [7:0]  config_weight2,
    output logic [7:0]  config_threshold,
    output logic        config_raster_changed,
    input  logic        count_skipped,
    input  logic        count_refused,
    input  logic [1:0]  count_bad,
    input  logic        result_offer,
    output logic        result_taken,
    input  logic [15:0] result_frame,
    input  logic        result_found,
    input  logic        result_late,
    input  logic [11:0] result_offset,
    input  logic [18:0] result_sad,
    input  logic [6:0]  result_map_count,
    input  logic        map_valid,
    input  logic [6:0]  map_index,
    input  logic [7:0]  map_value,
    input  logic        result_complete,
    input  logic [7:0]  result_score,
    input  logic [23:0] result_means,
    input  logic        result_alarm
);

    // ------------------------------------------------------------------------
    // Inbound link and configuration
    // ------------------------------------------------------------------------

    logic packet_dropped;

    message_receiver u_receiver (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .msg_in_data           (msg_in_data),
        .msg_in_valid          (msg_in_valid),
        .msg_in_last           (msg_in_last),
        .msg_in_ready          (msg_in_ready),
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
        .packet_dropped        (packet_dropped)
    );

    // ------------------------------------------------------------------------
    // Offer and event counters
    // ------------------------------------------------------------------------

    logic       held;
    logic       result_dropped;
    logic [7:0] skipped_count;
    logic [7:0] dropped_count;
    logic [7:0] result_dropped_count;
    logic [7:0] refused_count;
    logic [7:0] bad_count;

    assign result_taken   = result_offer & ~held;
    assign result_dropped = result_offer & held;

    message_counter u_skipped (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, count_skipped}),
        .take   (result_taken),
        .count  (skipped_count)
    );

    message_counter u_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, packet_dropped}),
        .take   (result_taken),
        .count  (dropped_count)
    );

    message_counter u_result_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, result_dropped}),
        .take   (result_taken),
        .count  (result_dropped_count)
    );

    message_counter u_refused (
        .clk    (clk),
        .rst_n  (rst_n),
        .events ({1'b0, count_refused}),
        .take   (result_taken),
        .count  (refused_count)
    );

    message_counter u_bad (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (count_bad),
        .take   (result_taken),
        .count  (bad_count)
    );

    // ------------------------------------------------------------------------
    // Result buffer and outbound link
    // ------------------------------------------------------------------------

    message_sender u_sender (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .take             (result_taken),
        .result_frame     (result_frame),
        .result_found     (result_found),
        .result_late      (result_late),
        .skipped          (skipped_count),
        .counters         ({bad_count, refused_count, result_dropped_count, dropped_count}),
        .result_offset    (result_offset),
        .result_sad       (result_sad),
        .result_map_count (result_map_count),
        .map_valid        (map_valid),
        .map_index        (map_index),
        .map_value        (map_value),
        .result_complete  (result_complete),
        .result_score     (result_score),
        .result_means     (result_means),
        .result_alarm     (result_alarm),
        .held             (held),
        .msg_out_data     (msg_out_data),
        .msg_out_valid    (msg_out_valid),
        .msg_out_last     (msg_out_last),
        .msg_out_ready    (msg_out_ready)
    );

endmodule
