// ============================================================================
// stream_front_end.sv
// Video input, frame checks and thumbnail reduction
// ============================================================================

module stream_front_end (
    input  logic        pix_clk,
    input  logic        bridge_pixel_rst_n,
    input  logic        clk,
    input  logic        bridge_core_rst_n,
    input  logic        scan_en,
    input  logic [79:0] video_data,
    input  logic        video_valid,
    input  logic        video_sof,
    input  logic        video_sol,
    // Supported rasters leave the upper bits of both fields at zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] config_line_pixels,
    input  logic [15:0] config_frame_lines,
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic        write_valid,
    output logic        write_frame_first,
    output logic        write_row_first,
    output logic        write_row_last,
    output logic [7:0]  write_pixel,
    output logic        frame_start,
    output logic        frame_done,
    output logic        frame_bad
);

    // ------------------------------------------------------------------------
    // Pixel side
    // ------------------------------------------------------------------------

    logic [79:0] input_data;
    logic        input_sof;
    logic        input_sol;
    logic        input_valid;

    always_ff @(posedge pix_clk) begin
        input_data <= video_data;
        input_sof  <= video_sof;
        input_sol  <= video_sol;
    end

    always_ff @(posedge pix_clk or negedge bridge_pixel_rst_n) begin
        if (!bridge_pixel_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= video_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    logic        read_valid;
    logic [81:0] read_data;

    async_fifo #(
        .WIDTH (82)
    ) u_fifo (
        .write_clk    (pix_clk),
        .write_rst_n  (bridge_pixel_rst_n),
        .write_enable (input_valid),
        .write_data   ({input_sof, input_sol, input_data}),
        .read_clk     (clk),
        .read_rst_n   (bridge_core_rst_n),
        .scan_en      (scan_en),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    logic beat_valid;
    logic beat_sof;
    logic beat_sol;

    always_ff @(posedge clk or negedge bridge_core_rst_n) begin
        if (!bridge_core_rst_n) begin
            beat_valid <= 1'b0;
            beat_sof   <= 1'b0;
            beat_sol   <= 1'b0;
        end else begin
            beat_valid <= read_valid;
            if (read_valid) begin
                beat_sof <= read_data[81];
                beat_sol <= read_data[80];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------

    logic        in_frame;
    logic        complete;
    logic [11:0] line;
    logic [5:0]  segment;
    logic [2:0]  beat;
    logic        last_column;
    logic        last_line;
    logic        last_band;
    logic        line_end;
    logic        frame_close;
    logic        overrun;
    logic        bad;
    logic        accept;
    logic        accepted;
    logic        start_pending;
    logic        start_left;
    logic        drop;
    logic [5:0]  next_segment;
    logic [5:0]  read_column;
    logic [11:0] frame_lines_minus_one;

    assign frame_lines_minus_one = config_frame_lines[11:0] - 12'd1;

    // The position registers hold the last accepted beat, so a line has
    // ended when they point at its last beat. The frame closes as the last
    // beat of its last line is accepted. Any beat after that and before the
    // next sof makes the complete frame bad once.
    assign line_end     = last_column & (beat == 3'd7);
    assign overrun      = beat_valid & complete & ~beat_sof;
    assign bad          = (beat_valid & in_frame & (beat_sof | (beat_sol ^ line_end))) | overrun;
    assign accept       = beat_valid & (beat_sof | (in_frame & ~(beat_sol ^ line_end)));
    assign frame_close  = accept & ~beat_sol & last_line & last_column & (beat == 3'd6);
    assign next_segment = last_column ? 6'd0 : segment + 6'd1;

    // An abort drops the frame that the sequencer saw open at the program
    // start a cycle before. A frame whose start still waits in the event
    // line, or left it in that cycle, is a later one and runs on.
    assign drop = abort & ~start_pending & ~start_left;

    always_ff @(posedge clk or negedge bridge_core_rst_n) begin
        if (!bridge_core_rst_n) begin
            in_frame <= 1'b0;
            complete <= 1'b0;
            line     <= '0;
            segment  <= '0;
            beat     <= '0;
        end else begin
            if (accept & beat_sof) begin
                in_frame <= 1'b1;
            end else if (drop | bad | frame_close) begin
                in_frame <= 1'b0;
            end

            if (frame_close) begin
                complete <= 1'b1;
            end else if ((accept & beat_sof) | overrun | drop) begin
                complete <= 1'b0;
            end

            if (accept) begin
                if (beat_sof) begin
                    line <= '0;
                end else if (beat_sol) begin
                    line <= line + 12'd1;
                end

                if (beat_sof | beat_sol) begin
                    segment <= '0;
                end else if (beat == 3'd7) begin
                    segment <= segment + 6'd1;
                end

                if (beat_sof | beat_sol) begin
                    beat <= '0;
                end else begin
                    beat <= beat + 3'd1;
                end
            end
        end
    end

    // Decodes against the live raster, registered off the beat path. Each
    // is read at least seven beats after its inputs last changed, and so is
    // the read column, which runs one segment ahead. A raster change reaches
    // a frame up to EVENT_DELAY cycles after its sof, while its position is
    // still in the first two segments of line 0, where no decode is true for
    // any supported raster.
    always_ff @(posedge clk or negedge bridge_core_rst_n) begin
        if (!bridge_core_rst_n) begin
            last_column <= 1'b0;
            last_line   <= 1'b0;
            last_band   <= 1'b0;
            read_column <= '0;
        end else begin
            last_column <= segment == config_line_pixels[11:6] - 6'd1;
            last_line   <= line == frame_lines_minus_one;
            last_band   <= line[11:6] == frame_lines_minus_one[11:6];
            read_column <= next_segment;
        end
    end

    // ------------------------------------------------------------------------
    // Frame events
    // ------------------------------------------------------------------------

    // Starts and bad frames wait as long as frame_done takes from the last
    // beat through the averager and the writer, so every event reaches the
    // sequencer in the order of its beats. A sof read in the cycle after a
    // last beat then follows that frame's frame_done by one cycle.
    localparam int EVENT_DELAY = 14;

    logic [EVENT_DELAY-1:0] start_line;
    logic [EVENT_DELAY-1:0] bad_line;
    logic [EVENT_DELAY-1:0] start_older;

    assign start_pending = |start_line;

    // An abort also drops the bad events of the aborted frame, which are the
    // ones older than the first start after the program start and the one
    // beside it
    assign start_older[EVENT_DELAY-1] = 1'b0;
    for (genvar stage = 0; stage < EVENT_DELAY - 1; stage++) begin : g_start_older
        assign start_older[stage] = start_older[stage + 1] | start_line[stage + 1];
    end

    always_ff @(posedge clk or negedge bridge_core_rst_n) begin
        if (!bridge_core_rst_n) begin
            accepted   <= 1'b0;
            start_line <= '0;
            start_left <= 1'b0;
            bad_line   <= '0;
        end else begin
            accepted   <= accept;
            start_line <= {start_line[EVENT_DELAY-2:0], beat_valid & beat_sof};
            start_left <= start_line[EVENT_DELAY-1];
            bad_line   <= {bad_line[EVENT_DELAY-2:0]
                           & ~({EVENT_DELAY-1{abort & ~start_left}} & ~start_older[EVENT_DELAY-2:0]),
                           bad & ~drop};
        end
    end

    assign frame_start = start_line[EVENT_DELAY-1];
    assign frame_bad   = bad_line[EVENT_DELAY-1];

    // ------------------------------------------------------------------------
    // Averager
    // ------------------------------------------------------------------------

    logic        segment_last;
    logic        segment_close;
    logic [21:0] column_sum;
    logic        column_valid;

    assign segment_last  = beat == 3'd7;
    assign segment_close = accepted & segment_last;

    box_averager #(
        .COLUMNS (60)
    ) u_averager (
        .clk             (clk),
        .rst_n           (bridge_core_rst_n),
        .scan_en         (scan_en),
        .capture         (read_valid),
        .pixels          (read_data[79:0]),
        .advance         (beat_valid),
        .beat_valid      (accepted),
        .segment_first   (beat == 3'd0),
        .segment_last    (segment_last),
        .band_first_line (line[5:0] == 6'd0),
        .column          (segment),
        .read_column     (read_column),
        .column_valid    (column_valid),
        .column_sum      (column_sum)
    );

    // ------------------------------------------------------------------------
    // Pixel position, held until the column sum is resolved
    // ------------------------------------------------------------------------

    logic emit;
    logic pixel_last_band;
    logic pixel_frame_first;
    logic pixel_frame_last;
    logic pixel_row_first;
    logic pixel_row_last;

    always_ff @(posedge clk or negedge bridge_core_rst_n) begin
        if (!bridge_core_rst_n) begin
            emit <= 1'b0;
        end else if (segment_close | abort) begin
            emit <= ~abort & ((line[5:0] == 6'd63) | last_line);
        end
    end

    always_ff @(posedge clk) begin
        if (segment_close) begin
            pixel_last_band   <= last_band;
            pixel_frame_first <= (line[11:6] == 6'd0) & (segment == 6'd0);
            pixel_frame_last  <= last_line & last_column;
            pixel_row_first   <= segment == 6'd0;
            pixel_row_last    <= last_column;
        end
    end

    thumbnail_writer u_writer (
        .clk               (clk),
        .rst_n             (bridge_core_rst_n),
        .scan_en           (scan_en),
        .last_lines_index  (frame_lines_minus_one[5:0]),
        .start             (column_valid & emit),
        .cancel            (abort),
        .column_sum        (column_sum),
        .last_band         (pixel_last_band),
        .frame_first       (pixel_frame_first),
        .frame_last        (pixel_frame_last),
        .row_first         (pixel_row_first),
        .row_last          (pixel_row_last),
        .write_valid       (write_valid),
        .write_frame_first (write_frame_first),
        .write_row_first   (write_row_first),
        .write_row_last    (write_row_last),
        .write_pixel       (write_pixel),
        .frame_done        (frame_done)
    );

endmodule
