// ============================================================================
// message_receiver.sv
// Inbound packet parser and configuration registers
// ============================================================================

module message_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] msg_in_data,
    input  logic        msg_in_valid,
    input  logic        msg_in_last,
    output logic        msg_in_ready,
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
    output logic        packet_dropped
);

    // ------------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------------

    logic       transfer;
    logic       payload_due;
    logic       discarding;
    logic [1:0] kind;
    logic       header;
    logic       header_good;
    logic       payload;
    logic       payload_good;
    logic       raster_good;
    logic       search_good;

    logic [15:0] payload_line_pixels;
    logic [15:0] payload_frame_lines;

    assign transfer = msg_in_valid & msg_in_ready;
    assign header   = transfer & ~payload_due & ~discarding;
    assign payload  = transfer & payload_due;

    // Types 0x01 to 0x04 with one payload word
    assign header_good = msg_in_data[31:27] == 5'd0
                       && msg_in_data[26:24] != 3'd0
                       && (msg_in_data[26:24] == 3'd4 || !msg_in_data[26])
                       && msg_in_data[15:0] == 16'd1
                       && !msg_in_last;

    assign payload_line_pixels = msg_in_data[15:0];
    assign payload_frame_lines = msg_in_data[31:16];

    assign raster_good = payload_line_pixels[5:0] == 6'd0
                      && payload_line_pixels >= 16'd320
                      && payload_line_pixels <= 16'd3840
                      && payload_frame_lines >= 16'd257
                      && payload_frame_lines <= 16'd2160;

    assign search_good = msg_in_data[1:0] != 2'd3 && msg_in_data[5:4] != 2'd3;

    assign payload_good = msg_in_last
                       && (kind != 2'd0 || raster_good)
                       && (kind != 2'd1 || search_good);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_in_ready   <= 1'b0;
            payload_due    <= 1'b0;
            discarding     <= 1'b0;
            kind           <= '0;
            packet_dropped <= 1'b0;
        end else begin
            msg_in_ready   <= 1'b1;
            packet_dropped <= (header & ~header_good) | (payload & ~payload_good);

            if (header) begin
                payload_due <= header_good;
                discarding  <= ~header_good & ~msg_in_last;
                kind        <= msg_in_data[25:24] - 2'd1;
            end else if (payload) begin
                payload_due <= 1'b0;
                discarding  <= ~msg_in_last;
            end else if (transfer & msg_in_last) begin
                discarding  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending configuration, one clock gate per packet type
    // ------------------------------------------------------------------------

    logic [3:0]  pending_clk;
    logic [15:0] pending_line_pixels;
    logic [15:0] pending_frame_lines;
    logic [1:0]  pending_dy_max;
    logic [1:0]  pending_dx_max;
    logic [4:0]  pending_offset_mask;
    logic [15:0] pending_c1;
    logic [15:0] pending_c2;
    logic [7:0]  pending_weight0;
    logic [7:0]  pending_weight1;
    logic [7:0]  pending_weight2;
    logic [7:0]  pending_threshold;

    for (genvar index = 0; index < 4; index++) begin : g_pending_gate
        clock_gate u_pending_gate (
            .clk     (clk),
            .enable  (payload && payload_good && kind == 2'(index)),
            .scan_en (scan_en),
            .gclk    (pending_clk[index])
        );
    end

    always_ff @(posedge pending_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            pending_line_pixels <= 16'd3840;
            pending_frame_lines <= 16'd2160;
        end else begin
            pending_line_pixels <= payload_line_pixels;
            pending_frame_lines <= payload_frame_lines;
        end
    end

    always_ff @(posedge pending_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            pending_dy_max      <= 2'd2;
            pending_dx_max      <= 2'd2;
            pending_offset_mask <= 5'b11111;
        end else begin
            pending_dy_max      <= msg_in_data[1:0];
            pending_dx_max      <= msg_in_data[5:4];
            pending_offset_mask <= msg_in_data[12:8];
        end
    end

    always_ff @(posedge pending_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            pending_c1 <= 16'd1665;
            pending_c2 <= 16'd14982;
        end else begin
            pending_c1 <= msg_in_data[15:0];
            pending_c2 <= msg_in_data[31:16];
        end
    end

    always_ff @(posedge pending_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            pending_weight0   <= 8'd64;
            pending_weight1   <= 8'd96;
            pending_weight2   <= 8'd96;
            pending_threshold <= 8'd179;
        end else begin
            pending_weight0   <= msg_in_data[7:0];
            pending_weight1   <= msg_in_data[15:8];
            pending_weight2   <= msg_in_data[23:16];
            pending_threshold <= msg_in_data[31:24];
        end
    end

    // ------------------------------------------------------------------------
    // Active configuration
    // ------------------------------------------------------------------------

    logic active_clk;

    clock_gate u_active_gate (
        .clk     (clk),
        .enable  (config_apply),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_line_pixels <= 16'd3840;
            config_frame_lines <= 16'd2160;
            config_dy_max      <= 2'd2;
            config_dx_max      <= 2'd2;
            config_offset_mask <= 5'b11111;
            config_c1          <= 16'd1665;
            config_c2          <= 16'd14982;
            config_weight0     <= 8'd64;
            config_weight1     <= 8'd96;
            config_weight2     <= 8'd96;
            config_threshold   <= 8'd179;
        end else begin
            config_line_pixels <= pending_line_pixels;
            config_frame_lines <= pending_frame_lines;
            config_dy_max      <= pending_dy_max;
            config_dx_max      <= pending_dx_max;
            config_offset_mask <= pending_offset_mask;
            config_c1          <= pending_c1;
            config_c2          <= pending_c2;
            config_weight0     <= pending_weight0;
            config_weight1     <= pending_weight1;
            config_weight2     <= pending_weight2;
            config_threshold   <= pending_threshold;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_raster_changed <= 1'b0;
        end else begin
            config_raster_changed <= config_apply
                                   & ({pending_line_pixels, pending_frame_lines}
                                      != {config_line_pixels, config_frame_lines});
        end
    end

endmodule
