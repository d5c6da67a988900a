// ============================================================================
// analysis_sequencer.sv
// Frame events, backup ring, tags, wait and passes
// ============================================================================

module analysis_sequencer #(
    parameter int P = 5
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              program_frame_start,
    input  logic              program_frame_done,
    input  logic              program_frame_bad,
    input  logic              program_write_valid,
    input  logic              program_write_row_first,
    input  logic              backup_frame_start,
    input  logic              backup_frame_done,
    input  logic              backup_frame_bad,
    input  logic              backup_write_valid,
    input  logic              backup_write_row_first,
    output logic              backup_abort,

    output logic              config_apply,
    input  logic              config_raster_changed,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]       config_line_pixels,
    input  logic [15:0]       config_frame_lines,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]        config_dy_max,
    input  logic [1:0]        config_dx_max,
    input  logic [4:0]        config_offset_mask,
    input  logic [15:0]       config_c1,
    input  logic [15:0]       config_c2,
    input  logic [7:0]        config_weight0,
    input  logic [7:0]        config_weight1,
    input  logic [7:0]        config_weight2,
    input  logic [7:0]        config_threshold,

    output logic [1:0]        program_write_enable,
    output logic [5:0]        backup_write_enable,
    output logic [1:0]        program_held,
    output logic [5:0]        backup_held,
    output logic              program_bank_select,
    output logic [1:0]        program_read_enable,
    output logic              program_read_load,
    output logic              program_read_step,
    output logic [8:0]        program_read_address,
    output logic [5:0]        backup_read_enable,
    output logic              backup_read_load,
    output logic              backup_read_step,
    output logic [8:0]        backup_read_address,

    output logic              lane_enable,
    output logic              lane_clear,
    output logic [4:0]        lane_bank_shift,
    output logic              word_first,
    output logic              word_last,
    output logic [3:0]        word_mask,
    output logic [2:0]        pass_dy,
    output logic              pass_upper,
    output logic [1:0]        dy_max,
    output logic [1:0]        dx_max,
    output logic              chain_shift,
    output logic [4:0]        lane_winner,

    output logic              selector_enable,
    output logic              selector_clear,
    output logic              entry_take,
    output logic              entry_candidate,
    output logic [2:0]        entry_t,
    output logic [2:0]        entry_rank,
    output logic [2:0]        entry_lane,
    input  logic              selection_found,
    input  logic [18:0]       selection_sad,
    input  logic [2:0]        selection_t,
    input  logic [2:0]        selection_dy,
    input  logic [2:0]        selection_dx,
    input  logic [2:0]        selection_lane,

    output logic              statistics_start,
    output logic [5:0]        thumb_width,
    output logic [5:0]        thumb_height,
    output logic [3:0]        words_per_row,
    output logic [8:0]        thumb_words,
    output logic [15:0]       ssim_c1,
    output logic [15:0]       ssim_c2,
    output logic [7:0]        weight0,
    output logic [7:0]        weight1,
    output logic [7:0]        weight2,
    input  logic              aligner_program_load,
    input  logic [8:0]        aligner_program_address,
    input  logic              aligner_backup_load,
    input  logic [8:0]        aligner_backup_address,
    input  logic              aligner_reads_done,
    input  logic              statistics_done,
    input  logic [7:0]        statistics_score,
    input  logic [23:0]       statistics_means,

    output logic              count_skipped,
    output logic              count_refused,
    output logic [1:0]        count_bad,
    output logic              result_offer,
    input  logic              result_taken,
    output logic [15:0]       result_frame,
    output logic              result_found,
    output logic              result_late,
    output logic [11:0]       result_offset,
    output logic [18:0]       result_sad,
    output logic [6:0]        result_map_count,
    output logic              result_complete,
    output logic [7:0]        result_score,
    output logic [23:0]       result_means,
    output logic              result_alarm
);

    localparam int PASSES       = (P == 5) ? 5 : 10;
    localparam int DRAIN_CYCLES = 7 + P;

    // ========================================================================
    // Raster parameters
    // ========================================================================

    typedef enum logic [1:0] {
        RASTER_START,
        RASTER_WORDS,
        RASTER_WINDOWS,
        RASTER_IDLE
    } raster_state_t;

    raster_state_t      raster_state;
    logic [5:0]         raster_width;
    logic [5:0]         raster_height;
    logic [3:0]         raster_words_per_row;
    logic [3:0]         size_across;
    logic [5:0]         size_height;
    logic [3:0]         size_words_per_row;
    logic [5:0]         raster_row;
    logic [3:0]         raster_word;
    logic               raster_last;
    logic [8:0]         raster_words;
    logic [6:0]         raster_windows0;
    logic [7:0]         raster_windows;
    logic [7:0]         raster_row_windows;
    logic [6:0]         bound_step;
    logic [6:0]         margin_step;
    logic [5:0]         bound_remainder;
    logic [5:0]         margin_remainder;
    logic               bound_carry;
    logic               margin_carry;
    logic signed [13:0] raster_slack;
    logic [10:0]        statistics_cycles;
    logic [12:0]        raster_deadline;

    assign raster_width         = config_line_pixels[11:6];
    assign raster_height        = config_frame_lines[11:6] + 6'(|config_frame_lines[5:0]);
    assign raster_words_per_row = config_line_pixels[11:8] + 4'(|config_line_pixels[7:6]);
    assign raster_last          = raster_row == size_height - 6'd1 && raster_word == size_words_per_row - 4'd1;

    // The count starts two cycles after a change of raster, so it can work
    // from registered sizes. This keeps the configuration registers of the
    // message unit out of its adders.
    always_ff @(posedge clk) begin
        size_across        <= raster_width[5:2];
        size_height        <= raster_height;
        size_words_per_row <= raster_words_per_row;
    end

    // Summing NWX over the first NWY rows of each level gives NW
    always_comb begin
        raster_row_windows = 8'd0;
        if (raster_row < 6'(size_height[5:2])) begin
            raster_row_windows = 8'(size_across);
        end
        if (raster_row < 6'(size_height[5:3])) begin
            raster_row_windows = raster_row_windows + 8'(size_across[3:1]);
        end
        if (raster_row < 6'(size_height[5:4])) begin
            raster_row_windows = raster_row_windows + 8'(size_across[3:2]);
        end
    end

    // The deadline D = B - floor(B / 20) - A is built up one word at a time.
    // With 800 = 15 x 51 + 35, B grows by 15 a word plus one for every carry
    // of a remainder that gains 35 modulo 51, and floor(B / 20), which equals
    // floor(40 x WORDS / 51), grows by the carries of a remainder that gains
    // 40. A starts at 200, takes PASSES a word, and the larger of WORDS and
    // 8 x NW at the end.
    assign bound_step   = 7'(bound_remainder) + 7'd35;
    assign margin_step  = 7'(margin_remainder) + 7'd40;
    assign bound_carry  = bound_step >= 7'd51;
    assign margin_carry = margin_step >= 7'd51;

    assign statistics_cycles = ({raster_windows, 3'b000} > 11'(raster_words))
                             ? {raster_windows, 3'b000}
                             : 11'(raster_words);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raster_state <= RASTER_START;
        end else if (config_raster_changed) begin
            raster_state <= RASTER_START;
        end else begin
            case (raster_state)
                RASTER_START: begin
                    raster_state <= RASTER_WORDS;
                end
                RASTER_WORDS: begin
                    if (raster_last) begin
                        raster_state <= RASTER_WINDOWS;
                    end
                end
                RASTER_WINDOWS: begin
                    raster_state <= RASTER_IDLE;
                end
                RASTER_IDLE: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (raster_state)
            RASTER_START: begin
                raster_row       <= 6'd0;
                raster_word      <= 4'd0;
                raster_words     <= 9'd0;
                raster_windows0  <= 7'd0;
                raster_windows   <= 8'd0;
                bound_remainder  <= 6'd0;
                margin_remainder <= 6'd0;
                raster_slack     <= -14'sd200;
            end
            RASTER_WORDS: begin
                raster_words     <= raster_words + 9'd1;
                bound_remainder  <= bound_carry ? 6'(bound_step - 7'd51) : 6'(bound_step);
                margin_remainder <= margin_carry ? 6'(margin_step - 7'd51) : 6'(margin_step);
                raster_slack     <= raster_slack + 14'sd15 - 14'(PASSES)
                                  + 14'(bound_carry) - 14'(margin_carry);
                if (raster_word == size_words_per_row - 4'd1) begin
                    raster_word <= 4'd0;
                    raster_row  <= raster_row + 6'd1;
                end else begin
                    raster_word <= raster_word + 4'd1;
                end
                if (raster_word == 4'd0) begin
                    raster_windows <= raster_windows + raster_row_windows;
                    if (raster_row < 6'(size_height[5:2])) begin
                        raster_windows0 <= raster_windows0 + 7'(size_across);
                    end
                end
            end
            RASTER_WINDOWS: begin
                raster_slack <= raster_slack - 14'(statistics_cycles);
            end
            RASTER_IDLE: begin
                raster_deadline <= raster_slack[13] ? 13'd0 : 13'(raster_slack);
            end
        endcase
    end

    // ========================================================================
    // Frame numbers and tags
    // ========================================================================

    logic [15:0] frame_number;
    logic [15:0] next_frame_number;
    logic [21:0] program_elapsed;
    logic [21:0] tag_remaining;
    logic [15:0] backup_tag;
    logic        tag_open;

    assign next_frame_number = frame_number + 16'd1;
    assign config_apply      = program_frame_start;

    // The number starts at all ones, so the first frame after reset is 0, and
    // the elapsed count starts saturated, so no program start is taken as
    // infinitely far back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number    <= '1;
            program_elapsed <= '1;
        end else if (program_frame_start) begin
            frame_number    <= next_frame_number;
            program_elapsed <= 22'd1;
        end else if (!(&program_elapsed)) begin
            program_elapsed <= program_elapsed + 22'd1;
        end
    end

    // A program start in the backup start cycle counts first, with db = 0.
    // The count is loaded with db and reads db - da + 1 at the next program
    // start, so da < db while it is above one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_open      <= 1'b0;
            tag_remaining <= '0;
        end else if (backup_frame_start) begin
            tag_open      <= 1'b1;
            tag_remaining <= program_frame_start ? 22'd0 : program_elapsed;
        end else begin
            if (program_frame_start) begin
                tag_open <= 1'b0;
            end
            if (tag_remaining != 22'd0) begin
                tag_remaining <= tag_remaining - 22'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (backup_frame_start) begin
            backup_tag <= program_frame_start ? next_frame_number : frame_number;
        end else if (program_frame_start && tag_open && tag_remaining > 22'd1) begin
            backup_tag <= next_frame_number;
        end
    end

    // ========================================================================
    // Raster change
    // ========================================================================

    // The change is known a cycle after the program start that applies it.
    // Only a backup frame already open at that start is dropped, because a
    // backup start in the same cycle counts after the program start. Its
    // events from the start's cycle on are not counted, and a backup frame
    // that started in that cycle or since stays open.
    logic backup_open;
    logic backup_open_at_apply;
    logic backup_started_last;
    logic backup_dropped_now;

    assign backup_abort       = config_raster_changed && backup_open_at_apply;
    assign backup_dropped_now = backup_abort && !backup_started_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backup_open          <= 1'b0;
            backup_open_at_apply <= 1'b0;
            backup_started_last  <= 1'b0;
        end else begin
            if (backup_frame_start) begin
                backup_open <= 1'b1;
            end else if (backup_frame_done || backup_frame_bad || backup_dropped_now) begin
                backup_open <= 1'b0;
            end
            if (program_frame_start) begin
                backup_open_at_apply <= backup_open;
            end
            backup_started_last <= backup_frame_start;
        end
    end

    // ========================================================================
    // Streams
    // ========================================================================

    logic       program_bank;
    logic [2:0] filling;
    logic       program_spoiled;
    logic       backup_spoiled;
    logic       program_row_refused;
    logic       backup_row_refused;
    logic       program_refused;
    logic       backup_refused;
    logic       program_band_refused;
    logic       backup_band_refused;
    logic       refused_pending;
    logic       program_bad_found;
    logic       backup_bad_found;
    logic       program_done_good;
    logic       backup_done_good;

    assign program_refused      = program_write_valid && program_held[program_bank];
    assign backup_refused       = backup_write_valid && backup_held[filling];
    assign program_band_refused = program_refused && (program_write_row_first || !program_row_refused);
    assign backup_band_refused  = backup_refused && (backup_write_row_first || !backup_row_refused);
    assign program_bad_found    = (program_frame_bad || program_refused) && !program_spoiled;
    assign backup_bad_found     = (backup_frame_bad || backup_refused) && !backup_spoiled;
    assign program_done_good    = program_frame_done && !program_spoiled;
    assign backup_done_good     = backup_frame_done && !backup_spoiled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_spoiled     <= 1'b0;
            backup_spoiled      <= 1'b0;
            program_row_refused <= 1'b0;
            backup_row_refused  <= 1'b0;
        end else begin
            if (program_frame_start) begin
                program_spoiled <= 1'b0;
            end else if (program_bad_found) begin
                program_spoiled <= 1'b1;
            end
            if (backup_frame_start) begin
                backup_spoiled <= 1'b0;
            end else if (backup_bad_found) begin
                backup_spoiled <= 1'b1;
            end
            if (program_write_valid) begin
                program_row_refused <= program_refused || (program_row_refused && !program_write_row_first);
            end
            if (backup_write_valid) begin
                backup_row_refused <= backup_refused || (backup_row_refused && !backup_write_row_first);
            end
        end
    end

    // Bands of one stream are at least TW cycles apart, so one pending bit
    // holds the second of two bands refused in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_pending <= 1'b0;
        end else begin
            refused_pending <= program_band_refused && backup_band_refused;
        end
    end

    // A backup bad frame is counted a cycle late, so that the abort of a
    // raster change can still cancel one found in the cycle of the program
    // start, which belongs to the dropped frame
    logic backup_bad_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backup_bad_pending <= 1'b0;
        end else begin
            backup_bad_pending <= backup_bad_found && !backup_dropped_now;
        end
    end

    assign count_refused = program_band_refused || backup_band_refused || refused_pending;
    assign count_bad     = 2'(program_bad_found) + 2'(backup_bad_pending && !backup_abort);

    // ========================================================================
    // Backup ring
    // ========================================================================

    logic [5:0]  bank_valid;
    logic [15:0] bank_tag [6];
    logic [5:0]  aged_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_bank <= 1'b0;
            filling      <= 3'd0;
        end else begin
            if (program_done_good) begin
                program_bank <= !program_bank;
            end
            if (backup_done_good) begin
                filling <= (filling == 3'd5) ? 3'd0 : filling + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid <= '0;
        end else if (config_raster_changed) begin
            bank_valid <= '0;
        end else begin
            for (int b = 0; b < 6; b++) begin
                if (backup_done_good && filling == 3'(b)) begin
                    bank_valid[b] <= 1'b1;
                end else if (aged_clear[b]) begin
                    bank_valid[b] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (backup_done_good) begin
            bank_tag[filling] <= backup_tag;
        end
    end

    // ========================================================================
    // Analysis control
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE,
        ARMED,
        SEARCH,
        DRAIN,
        SELECT,
        OFFER,
        STATS,
        SCORE
    } state_t;

    state_t      state;
    logic [15:0] analysis_frame;
    logic        analysis_bank;
    logic [12:0] wait_count;
    logic        late;
    logic        start_now;
    logic        match_now;
    logic        scan_round_done;
    logic [2:0]  ring_filling;
    logic [5:0]  ring_valid;
    logic [5:0]  ring_members;
    logic [4:0]  drain_count;
    logic [2:0]  select_lane;
    logic [4:0]  offset_mask;
    logic [6:0]  analysis_windows0;
    logic [5:0]  statistics_bank;
    logic [7:0]  result_threshold;
    logic        search_done;

    for (genvar b = 0; b < 6; b++) begin : g_members
        assign ring_members[b] = ring_filling != 3'(b);
    end

    // The deadline waits for one full round of the tag scan, so a bank that
    // already carries tag n at arming is never taken as late
    assign start_now = state == ARMED && (match_now || (wait_count == 13'd0 && scan_round_done));

    assign count_skipped = program_done_good && state != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (program_done_good) begin
                        state <= ARMED;
                    end
                end
                ARMED: begin
                    if (start_now) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (search_done) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_count == 5'd0) begin
                        state <= SELECT;
                    end
                end
                SELECT: begin
                    if (select_lane == 3'd0) begin
                        state <= OFFER;
                    end
                end
                OFFER: begin
                    if (!result_taken) begin
                        state <= IDLE;
                    end else if (!selection_found) begin
                        state <= SCORE;
                    end else begin
                        state <= STATS;
                    end
                end
                STATS: begin
                    if (aligner_reads_done) begin
                        state <= SCORE;
                    end
                end
                SCORE: begin
                    if (result_complete) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Latched copy at arming
    always_ff @(posedge clk) begin
        if (state == IDLE && program_done_good) begin
            analysis_frame    <= frame_number;
            analysis_bank     <= program_bank;
            thumb_width       <= raster_width;
            thumb_height      <= raster_height;
            words_per_row     <= raster_words_per_row;
            thumb_words       <= raster_words;
            analysis_windows0 <= raster_windows0;
            dy_max            <= config_dy_max;
            dx_max            <= config_dx_max;
            offset_mask       <= config_offset_mask;
            ssim_c1           <= config_c1;
            ssim_c2           <= config_c2;
            weight0           <= config_weight0;
            weight1           <= config_weight1;
            weight2           <= config_weight2;
            result_threshold  <= config_threshold;
            wait_count        <= raster_deadline;
        end else if (state == ARMED && wait_count != 13'd0) begin
            wait_count <= wait_count - 13'd1;
        end
    end

    // The ring is copied every cycle until the start, so the analysis keeps
    // the state that its start decision saw
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_filling <= 3'd0;
            ring_valid   <= '0;
            late         <= 1'b0;
        end else if (start_now) begin
            late <= !match_now;
        end else if (state == IDLE || state == ARMED) begin
            ring_filling <= filling;
            ring_valid   <= bank_valid;
        end
    end

    // ========================================================================
    // Holds
    // ========================================================================

    logic release_banks;

    assign release_banks = (state == OFFER && !(result_taken && selection_found))
                        || (state == STATS && aligner_reads_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_held <= '0;
            backup_held  <= '0;
        end else if (start_now) begin
            program_held <= analysis_bank ? 2'b10 : 2'b01;
            backup_held  <= ring_members;
        end else if (release_banks) begin
            program_held <= '0;
            backup_held  <= '0;
        end
    end

    for (genvar b = 0; b < 6; b++) begin : g_backup_write
        assign backup_write_enable[b] = filling == 3'(b) && !backup_held[b];
    end

    assign program_write_enable[0] = !program_bank && !program_held[0];
    assign program_write_enable[1] = program_bank && !program_held[1];
    assign program_bank_select     = analysis_bank;

    // ========================================================================
    // Ring sweep
    // ========================================================================

    // While armed, the ring is scanned from the newest bank for tag n. Two
    // sweeps follow at the start of the search: the first ages the banks
    // and finds the reference, the second gives each lane its temporal
    // offset. One subtractor serves all three, a cycle behind the tag fetch.
    logic        fetch_active;
    logic        fetch_second;
    logic [2:0]  fetch_position;
    logic [2:0]  fetch_bank;
    logic        fetch_wrap;
    logic [2:0]  newest_bank;
    logic        scan_active;
    logic        sweep_active;
    logic        sweep_second;
    logic [2:0]  sweep_position;
    logic [2:0]  sweep_bank;
    logic [2:0]  sweep_lane;
    logic [15:0] sweep_tag;
    logic [15:0] age;
    logic        aged;
    logic [5:0]  searchable;
    logic        reference_found;
    logic [15:0] reference_tag;
    logic [2:0]  lane_t [5];
    logic [2:0]  lane_rank [5];
    logic [4:0]  lane_candidate;
    logic [7:0]  offset_mask_wide;

    assign newest_bank      = (ring_filling == 3'd0) ? 3'd5 : ring_filling - 3'd1;
    assign fetch_wrap       = fetch_position == 3'd5;
    assign sweep_lane       = (sweep_bank > ring_filling) ? sweep_bank - 3'd1 : sweep_bank;
    assign age              = (sweep_second ? reference_tag : analysis_frame) - sweep_tag;
    assign aged             = !age[15] && age > 16'd4;
    assign offset_mask_wide = {3'b000, offset_mask};
    assign match_now        = scan_active && ring_valid[sweep_bank] && sweep_tag == analysis_frame;

    always_comb begin
        aged_clear = '0;
        if (sweep_active && !sweep_second && ring_valid[sweep_bank] && aged) begin
            aged_clear[sweep_bank] = 1'b1;
        end
    end

    // Tag fetch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active    <= 1'b0;
            fetch_second    <= 1'b0;
            fetch_position  <= 3'd1;
            sweep_active    <= 1'b0;
            scan_active     <= 1'b0;
            scan_round_done <= 1'b0;
        end else begin
            sweep_active <= fetch_active;
            scan_active  <= state == ARMED && !start_now;
            if (start_now) begin
                fetch_active   <= 1'b1;
                fetch_second   <= 1'b0;
                fetch_position <= 3'd1;
            end else if (state == IDLE) begin
                fetch_position  <= 3'd1;
                fetch_second    <= 1'b0;
                scan_round_done <= 1'b0;
            end else if (state == ARMED || fetch_active) begin
                fetch_position <= fetch_wrap ? 3'd1 : fetch_position + 3'd1;
                if (fetch_active && fetch_wrap) begin
                    fetch_second <= 1'b1;
                    fetch_active <= !fetch_second;
                end
            end
            if (scan_active && sweep_position == 3'd5) begin
                scan_round_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_now || state == IDLE || fetch_wrap) begin
            fetch_bank <= newest_bank;
        end else begin
            fetch_bank <= (fetch_bank == 3'd0) ? 3'd5 : fetch_bank - 3'd1;
        end
        sweep_second   <= fetch_second;
        sweep_position <= fetch_position;
        sweep_bank     <= fetch_bank;
        sweep_tag      <= bank_tag[fetch_bank];
    end

    // Evaluation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_found <= 1'b0;
        end else if (start_now) begin
            reference_found <= 1'b0;
        end else if (sweep_active && !sweep_second && ring_valid[sweep_bank] && !aged
                     && (late || age == 16'd0)) begin
            reference_found <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_active && !sweep_second) begin
            searchable[sweep_bank] <= ring_valid[sweep_bank] && !age[15] && !aged;
            if (!reference_found) begin
                reference_tag <= sweep_tag;
            end
        end
        if (sweep_active && sweep_second) begin
            lane_t[sweep_lane]         <= age[2:0];
            lane_rank[sweep_lane]      <= sweep_position - 3'd1;
            lane_candidate[sweep_lane] <= reference_found && searchable[sweep_bank]
                                       && age <= 16'd4 && offset_mask_wide[age[2:0]];
        end
    end

    // ========================================================================
    // Search passes
    // ========================================================================

    logic              issue_active;
    logic              issue_first;
    logic [3:0]        issue_pass;
    logic [5:0]        issue_row;
    logic [3:0]        issue_word;
    logic signed [6:0] column_left;
    logic [8:0]        pass_base;
    logic signed [2:0] issue_dy;
    logic              issue_upper;
    logic              next_row_offset;
    logic              issue_last;
    logic              row_inside;
    logic [3:0]        issue_mask;
    logic [2:0]        delay_first;
    logic [2:0]        delay_last;
    logic [11:0]       delay_mask;

    assign issue_last  = issue_row == thumb_height - 6'd1 && issue_word == words_per_row - 4'd1;
    assign search_done = issue_active && issue_last && issue_pass == 4'(PASSES - 1);
    assign row_inside  = issue_row >= 6'd2 && issue_row <= thumb_height - 6'd3;

    // Column 4w + j is inside when it lies from 2 to TW - 3
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic signed [6:0] column_byte;

            column_byte   = 7'(j);
            issue_mask[j] = row_inside && (issue_word != 4'd0 || j >= 2) && column_left >= column_byte;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_first  <= 1'b0;
        end else if (start_now) begin
            issue_active <= 1'b1;
            issue_first  <= 1'b1;
        end else if (issue_active) begin
            issue_first <= issue_last;
            if (search_done) begin
                issue_active <= 1'b0;
            end
        end
    end

    // Every backup bank reads the program address plus dy x WPR, so a pass
    // needs only its base address
    always_ff @(posedge clk) begin
        if (start_now) begin
            issue_pass  <= 4'd0;
            issue_row   <= 6'd0;
            issue_word  <= 4'd0;
            column_left <= 7'(thumb_width) - 7'sd3;
            pass_base   <= 9'd0 - 9'({words_per_row, 1'b0});
            issue_dy    <= -3'sd2;
        end else if (issue_active) begin
            if (issue_word == words_per_row - 4'd1) begin
                issue_word  <= 4'd0;
                column_left <= 7'(thumb_width) - 7'sd3;
                issue_row   <= issue_last ? 6'd0 : issue_row + 6'd1;
            end else begin
                issue_word  <= issue_word + 4'd1;
                column_left <= column_left - 7'sd4;
            end
            if (issue_last) begin
                issue_pass <= issue_pass + 4'd1;
            end
            if (issue_last && next_row_offset) begin
                issue_dy  <= issue_dy + 3'sd1;
                pass_base <= pass_base + 9'(words_per_row);
            end
        end
    end

    // With P below 5 each dy takes a lower and an upper pass
    if (P == 5) begin : g_one_pass
        assign issue_upper     = 1'b0;
        assign next_row_offset = 1'b1;
    end else begin : g_two_passes
        always_ff @(posedge clk) begin
            if (start_now) begin
                issue_upper <= 1'b0;
            end else if (issue_active && issue_last) begin
                issue_upper <= !issue_upper;
            end
        end

        assign next_row_offset = issue_upper;
    end

    // Lane markers follow the words through the bank pipeline, three cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_first <= '0;
            delay_last  <= '0;
        end else begin
            delay_first <= {delay_first[1:0], issue_active && issue_first};
            delay_last  <= {delay_last[1:0], issue_active && issue_last};
        end
    end

    always_ff @(posedge clk) begin
        delay_mask <= {delay_mask[7:0], issue_mask};
        if (delay_first[1]) begin
            pass_dy    <= issue_dy;
            pass_upper <= issue_upper;
        end
    end

    assign word_first = delay_first[2];
    assign word_last  = delay_last[2];
    assign word_mask  = delay_mask[11:8];

    // ========================================================================
    // Selection
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_clear  <= 1'b0;
            drain_count <= '0;
            select_lane <= '0;
        end else begin
            lane_clear <= start_now;
            if (search_done) begin
                drain_count <= 5'(DRAIN_CYCLES - 1);
            end else if (state == DRAIN) begin
                drain_count <= drain_count - 5'd1;
            end
            if (state == DRAIN) begin
                select_lane <= 3'd4;
            end else if (state == SELECT) begin
                select_lane <= select_lane - 3'd1;
            end
        end
    end

    for (genvar k = 0; k < 5; k++) begin : g_shift
        assign lane_bank_shift[k] = 3'(k) >= ring_filling;
    end

    assign selector_clear  = lane_clear;
    assign selector_enable = lane_clear || state == SELECT;
    assign entry_take      = state == SELECT;
    assign chain_shift     = state == SELECT;
    assign entry_lane      = select_lane;
    assign entry_t         = lane_t[select_lane];
    assign entry_rank      = lane_rank[select_lane];
    assign entry_candidate = lane_candidate[select_lane];

    // ========================================================================
    // Result and statistics pass
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            statistics_start <= 1'b0;
            lane_winner      <= '0;
            statistics_bank  <= '0;
        end else begin
            statistics_start <= state == OFFER && result_taken && selection_found;
            if (state == OFFER && result_taken && selection_found) begin
                lane_winner     <= 5'b00001 << selection_lane;
                statistics_bank <= 6'b000001 << (3'(selection_lane) + 3'(lane_bank_shift[selection_lane]));
            end else if (release_banks) begin
                lane_winner     <= '0;
                statistics_bank <= '0;
            end
        end
    end

    assign lane_enable = state == SEARCH || state == DRAIN || state == SELECT || state == STATS;

    assign result_offer     = state == OFFER;
    assign result_frame     = analysis_frame;
    assign result_found     = selection_found;
    assign result_late      = late;
    assign result_offset    = {selection_dx[2], selection_dx, selection_dy[2], selection_dy, 1'b0, selection_t};
    assign result_sad       = selection_sad;
    assign result_map_count = analysis_windows0;

    // Without a candidate the result completes in the cycle after the offer
    assign result_complete = state == SCORE && (statistics_done || !selection_found);
    assign result_score    = selection_found ? statistics_score : 8'd0;
    assign result_means    = selection_found ? statistics_means : 24'd0;
    assign result_alarm    = !selection_found || statistics_score < result_threshold;

    // ========================================================================
    // Bank reads
    // ========================================================================

    assign program_read_enable  = program_held;
    assign backup_read_enable   = (state == STATS) ? statistics_bank : backup_held;
    assign program_read_load    = (issue_active && issue_first) || aligner_program_load;
    assign program_read_step    = issue_active && !issue_first;
    assign program_read_address = (state == STATS) ? aligner_program_address : 9'd0;
    assign backup_read_load     = (issue_active && issue_first) || aligner_backup_load;
    assign backup_read_step     = issue_active && !issue_first;
    assign backup_read_address  = (state == STATS) ? aligner_backup_address : pass_base;

    // ========================================================================
    // Checks
    // ========================================================================

    for (genvar k = 0; k < 4; k++) begin : g_lane_check
        lanes_read_distinct_banks: assert property (@(posedge clk)
            backup_held == '0 || !(lane_bank_shift[k] && !lane_bank_shift[k + 1]));
    end

    for (genvar k = 0; k < 5; k++) begin : g_bank_check
        lane_reads_held_bank: assert property (@(posedge clk)
            backup_held == '0 || backup_held[k + int'(lane_bank_shift[k])]);
        statistics_bank_of_winner: assert property (@(posedge clk)
            !(state == STATS && lane_winner[k]) || statistics_bank[k + int'(lane_bank_shift[k])]);
    end

    filling_bank_not_read: assert property (@(posedge clk)
        backup_held == '0 || !backup_read_enable[ring_filling]);

    // The match compares with the analysis frame directly, which holds
    // because the second sweep never overlaps the scan
    scan_outside_second_sweep: assert property (@(posedge clk)
        !(scan_active && sweep_second));

endmodule
