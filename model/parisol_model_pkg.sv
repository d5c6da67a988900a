// ============================================================================
// parisol_model_pkg.sv
// Reference model of frames, ring, analyses and messages
// ============================================================================

package parisol_model_pkg;

    import parisol_arith_pkg::*;

    // ========================================================================
    // Streams, states and timing estimates
    // ========================================================================

    localparam int PROGRAM = 0;
    localparam int BACKUP  = 1;

    localparam int WAITING  = 0;
    localparam int ACTIVE   = 1;
    localparam int COMPLETE = 2;

    localparam int HEADER  = 0;
    localparam int PAYLOAD = 1;
    localparam int DISCARD = 2;

    // The ports do not show the internal pipelines, so the model places each
    // event at an estimated core cycle. Decisions that fall within the matching
    // tolerance of an estimate are reported as notes, because either outcome
    // is then legal for the design. A beat's start or bad-frame event reaches
    // the sequencer 18 cycles after the pix_clk edge that samples it, and the
    // close of a frame comes with the events of its last beat.
    localparam int FRONT_END_LATENCY  = 18;
    localparam int CLOSE_LATENCY      = 0;
    localparam int DRAIN_LATENCY      = 30;
    localparam int STREAM_TOLERANCE   = 3;
    localparam int DEADLINE_TOLERANCE = 8;
    localparam int START_TOLERANCE    = 12;
    localparam int OFFER_TOLERANCE    = 80;

    localparam longint NEVER      = 64'h0000_1000_0000_0000;
    localparam longint SATURATION = (64'd1 << 22) - 1;

    // ========================================================================
    // Records
    // ========================================================================

    class expected_message;
        int unsigned word [$];
        int     frame;
        bit     found;
        bit     late;
        bit     alarm;
        int     t;
        int     dy;
        int     dx;
        int     sad;
        int     score;
        int     words;
        int     bound;
        int     deadline;
        longint last_beat_cycle;
        longint offer_cycle;
    endclass

    typedef struct {
        longint cycle;
        int     stream;
        bit     sof;
        bit     sol;
        int     pixel_sum;
    } beat_t;

    class done_event;
        longint   cycle;
        int       stream;
        thumbnail thumb;
        int       frame_number;
        config_t  cfg;
        longint   last_beat_cycle;
    endclass

    function automatic int signed16(int value);
        return int'(shortint'(value));
    endfunction

    function automatic longint saturate(longint value);
        return (value > SATURATION) ? SATURATION : value;
    endfunction

    // ========================================================================
    // Model
    // ========================================================================

    class parisol_model;

        int search_width;
        int notes;
        bit verbose;

        // Configuration and inbound parser
        config_t active;
        config_t pending;
        longint  pending_cycle;
        int      parse_state;
        int      parse_type;

        // Frame numbers and backup tags
        int     frame_number;
        bit     program_started;
        longint program_start_cycle;
        bit     backup_open;
        int     backup_n0;
        longint backup_db;
        longint backup_start_cycle;
        bit     backup_da_set;
        longint backup_da;
        longint backup_event_cycle;

        // Front ends and their pipelines
        int        fe_state [2];
        int        fe_line [2];
        int        fe_beat [2];
        bit        fe_bad [2];
        longint    fe_sum [2][MAX_WIDTH];
        thumbnail  fe_thumb [2];
        int        fe_frame_number [2];
        config_t   fe_cfg [2];
        int        fe_line_beats [2];
        beat_t     beats [$];
        done_event dones [$];

        // Banks
        thumbnail bank [BANKS];
        bit       bank_valid [BANKS];
        int       bank_tag [BANKS];
        int       filling;
        int       program_next;

        // Sequencer
        bit        armed;
        int        armed_frame;
        longint    armed_cycle;
        longint    deadline_cycle;
        config_t   armed_cfg;
        geometry_t armed_geo;
        thumbnail  armed_thumb;
        longint    armed_last_beat;
        int        armed_program_bank;
        bit        running;
        bit        offer_pending;
        longint    offer_cycle;
        longint    release_cycle;
        bit        held_backup [BANKS];
        int        held_program;
        int        started_frame;
        bit        started_late;
        longint    started_cycle;
        expected_message result;

        // Event counters since the last taken message
        int     count_skipped;
        int     count_config;
        int     count_result;
        int     count_refused;
        int     count_bad;
        longint last_event_cycle;
        longint last_take_cycle;
        longint last_drop_cycle;

        // Message buffer
        bit     buffer_busy;
        longint buffer_free_cycle;
        expected_message expected [$];
        int     taken_messages;

        function new(int search_width_value);
            search_width = search_width_value;
            notes        = 0;
            verbose      = 1'b0;
            reset_core(0);
        endfunction

        function void note(string text);
            notes++;
            $display("BENCH NOTE %s", text);
        endfunction

        function void close_call(string what, longint first, longint second, int tolerance);
            longint distance;
            distance = (first > second) ? first - second : second - first;
            if (distance <= tolerance) begin
                note($sformatf("%s: %0d and %0d are within %0d cycles, either order is legal", what, first, second, tolerance));
            end
        endfunction

        // ====================================================================
        // Resets
        // ====================================================================

        function void reset_core(longint cycle);
            active        = default_config();
            pending       = default_config();
            pending_cycle = -NEVER;
            parse_state   = HEADER;
            parse_type    = 0;

            frame_number        = 'hFFFF;
            program_started     = 1'b0;
            program_start_cycle = 0;
            backup_open         = 1'b0;
            backup_event_cycle  = -NEVER;

            foreach (bank[b]) begin
                bank[b]        = new();
                bank_valid[b]  = 1'b0;
                bank_tag[b]    = 0;
                held_backup[b] = 1'b0;
            end
            filling      = 0;
            program_next = 0;

            armed         = 1'b0;
            running       = 1'b0;
            offer_pending = 1'b0;
            held_program  = -1;
            started_frame = -1;
            started_late  = 1'b0;
            started_cycle = -NEVER;

            count_skipped    = 0;
            count_config     = 0;
            count_result     = 0;
            count_refused    = 0;
            count_bad        = 0;
            last_event_cycle = -NEVER;
            last_take_cycle  = -NEVER;
            last_drop_cycle  = -NEVER;

            buffer_busy       = 1'b0;
            buffer_free_cycle = -NEVER;
            expected.delete();

            drop_front_ends();
        endfunction

        function void reset_pixel(longint cycle);
            if (dones.size() > 0) begin
                note($sformatf("pixel reset at %0d while a frame closes at %0d", cycle, dones[0].cycle));
            end
            drop_front_ends();
        endfunction

        function void drop_front_ends();
            beats.delete();
            dones.delete();
            fe_state[PROGRAM] = WAITING;
            fe_state[BACKUP]  = WAITING;
            backup_open       = 1'b0;
        endfunction

        // ====================================================================
        // Inputs from the testbench
        // ====================================================================

        function void beat(int stream, longint cycle, bit sof, bit sol, logic [79:0] data);
            beat_t entry;
            entry.cycle     = cycle + FRONT_END_LATENCY;
            entry.stream    = stream;
            entry.sof       = sof;
            entry.sol       = sol;
            entry.pixel_sum = 0;
            for (int i = 0; i < 8; i++) begin
                entry.pixel_sum += int'(data[10 * i +: 10]);
            end
            beats.push_back(entry);
        endfunction

        function void link_word(longint cycle, logic [31:0] data, bit last);
            int kind;
            int count;
            bit accepted;

            tick(cycle);
            case (parse_state)
                HEADER: begin
                    kind  = int'(data[31:24]);
                    count = int'(data[15:0]);
                    if (kind < 1 || kind > 4 || count != 1 || last) begin
                        drop_packet(cycle);
                        parse_state = last ? HEADER : DISCARD;
                    end else begin
                        parse_type  = kind;
                        parse_state = PAYLOAD;
                    end
                end
                PAYLOAD: begin
                    if (!last) begin
                        drop_packet(cycle);
                        parse_state = DISCARD;
                    end else begin
                        accepted    = apply_payload(data);
                        parse_state = HEADER;
                        if (accepted) begin
                            pending_cycle = cycle;
                            if (program_started) begin
                                close_call("packet and program frame start", cycle, program_start_cycle, START_TOLERANCE);
                            end
                        end else begin
                            drop_packet(cycle);
                        end
                    end
                end
                default: begin
                    if (last) begin
                        parse_state = HEADER;
                    end
                end
            endcase
        endfunction

        function bit apply_payload(logic [31:0] data);
            case (parse_type)
                1: begin
                    if (!raster_supported(int'(data[15:0]), int'(data[31:16]))) begin
                        return 1'b0;
                    end
                    pending.line_pixels = int'(data[15:0]);
                    pending.frame_lines = int'(data[31:16]);
                end
                2: begin
                    if (data[1:0] > 2 || data[5:4] > 2) begin
                        return 1'b0;
                    end
                    pending.dy_max      = int'(data[1:0]);
                    pending.dx_max      = int'(data[5:4]);
                    pending.offset_mask = int'(data[12:8]);
                end
                3: begin
                    pending.c1 = int'(data[15:0]);
                    pending.c2 = int'(data[31:16]);
                end
                default: begin
                    pending.weight0   = int'(data[7:0]);
                    pending.weight1   = int'(data[15:8]);
                    pending.weight2   = int'(data[23:16]);
                    pending.threshold = int'(data[31:24]);
                end
            endcase
            return 1'b1;
        endfunction

        function void drop_packet(longint cycle);
            count_config = bump(count_config);
            counter_event("dropped packet", cycle);
        endfunction

        function void message_sent(longint cycle);
            tick(cycle);
            buffer_busy       = 1'b0;
            buffer_free_cycle = cycle;
            if (cycle - last_drop_cycle <= OFFER_TOLERANCE) begin
                note($sformatf("buffer freed at %0d just after a result was dropped at %0d", cycle, last_drop_cycle));
            end
        endfunction

        // ====================================================================
        // Event loop
        // ====================================================================

        // At equal cycles an offer goes first, so an event in the cycle of a
        // take is counted in the following message.
        function void tick(longint now);
            longint next;
            int     what;
            forever begin
                next = NEVER;
                what = 0;
                if (offer_pending && offer_cycle < next) begin
                    next = offer_cycle;
                    what = 1;
                end
                if (running && !offer_pending && release_cycle < next) begin
                    next = release_cycle;
                    what = 2;
                end
                if (dones.size() > 0 && dones[0].cycle < next) begin
                    next = dones[0].cycle;
                    what = 3;
                end
                if (beats.size() > 0 && beats[0].cycle < next) begin
                    next = beats[0].cycle;
                    what = 4;
                end
                if (armed && deadline_cycle < next) begin
                    next = deadline_cycle;
                    what = 5;
                end
                if (what == 0 || next > now) begin
                    break;
                end
                case (what)
                    1: offer(next);
                    2: release_banks(next);
                    3: frame_done(dones.pop_front());
                    4: front_end_beat(beats.pop_front());
                    default: start_analysis(next, 1'b1);
                endcase
            end
        endfunction

        // ====================================================================
        // Front ends
        // ====================================================================

        function void front_end_beat(beat_t entry);
            geometry_t geo;
            int        stream;
            int        band;
            int        lines;

            stream = entry.stream;
            if (entry.sof) begin
                close_before_start(stream, entry.cycle);
                if (fe_state[stream] == ACTIVE && !fe_bad[stream]) begin
                    frame_bad(entry.cycle);
                end
                if (stream == PROGRAM) begin
                    program_start(entry.cycle);
                end else begin
                    backup_start(entry.cycle);
                end
                fe_state[stream]        = ACTIVE;
                fe_line[stream]         = 1;
                fe_beat[stream]         = 0;
                fe_bad[stream]          = 1'b0;
                fe_thumb[stream]        = new();
                fe_frame_number[stream] = frame_number;
                fe_cfg[stream]          = active;
                fe_line_beats[stream]   = active.line_pixels / 8;
                for (int x = 0; x < MAX_WIDTH; x++) begin
                    fe_sum[stream][x] = 0;
                end
            end else if (fe_state[stream] == COMPLETE && !fe_bad[stream]) begin
                // Beats after line H count one bad frame. The bank was made
                // valid at the last beat and stays so.
                mark_bad(stream, entry.cycle);
                return;
            end else if (fe_state[stream] != ACTIVE || fe_bad[stream]) begin
                return;
            end else if (entry.sol) begin
                if (fe_beat[stream] != fe_line_beats[stream]) begin
                    mark_bad(stream, entry.cycle);
                    return;
                end
                fe_line[stream]++;
                fe_beat[stream] = 0;
            end

            // Beat count and column sums
            fe_beat[stream]++;
            if (fe_beat[stream] > fe_line_beats[stream]) begin
                mark_bad(stream, entry.cycle);
                return;
            end
            fe_sum[stream][(fe_beat[stream] - 1) / 8] += entry.pixel_sum;
            if (fe_beat[stream] != fe_line_beats[stream]) begin
                return;
            end
            if (fe_line[stream] % 64 != 0 && fe_line[stream] != fe_cfg[stream].frame_lines) begin
                return;
            end

            // Band end
            geo   = geometry(fe_cfg[stream], search_width);
            band  = (fe_line[stream] - 1) / 64;
            lines = (band == geo.height - 1) ? geo.last_lines : 64;
            for (int x = 0; x < geo.width; x++) begin
                fe_thumb[stream].pixel[band][x] = 8'(box_value(fe_sum[stream][x], lines));
                fe_sum[stream][x]               = 0;
            end
            if (write_refused(stream)) begin
                count_refused = bump(count_refused);
                counter_event("refused band", entry.cycle);
                mark_bad(stream, entry.cycle);
                return;
            end

            // Frame complete
            if (fe_line[stream] == fe_cfg[stream].frame_lines) begin
                done_event done;
                done                 = new();
                done.cycle           = entry.cycle + CLOSE_LATENCY;
                done.stream          = stream;
                done.thumb           = fe_thumb[stream];
                done.frame_number    = fe_frame_number[stream];
                done.cfg             = fe_cfg[stream];
                done.last_beat_cycle = entry.cycle - FRONT_END_LATENCY;
                dones.push_back(done);
                fe_state[stream] = COMPLETE;
            end
        endfunction

        // A close still queued when the next frame of its stream starts is
        // taken at that start, with the closes queued before it, so the
        // events of both frames keep the order of their beats whatever
        // CLOSE_LATENCY is.
        function void close_before_start(int stream, longint cycle);
            int        last;
            done_event done;

            last = -1;
            foreach (dones[i]) begin
                if (dones[i].stream == stream) begin
                    last = i;
                end
            end
            for (int i = 0; i <= last; i++) begin
                done = dones.pop_front();
                if (done.cycle > cycle) begin
                    done.cycle = cycle;
                end
                frame_done(done);
            end
            if (armed && deadline_cycle <= cycle) begin
                start_analysis(cycle, 1'b1);
            end
        endfunction

        function bit write_refused(int stream);
            if (!running) begin
                return 1'b0;
            end
            if (stream == PROGRAM) begin
                return held_program == program_next;
            end
            return held_backup[filling];
        endfunction

        function void mark_bad(int stream, longint cycle);
            fe_bad[stream] = 1'b1;
            if (stream == BACKUP) begin
                backup_event_cycle = cycle;
            end
            frame_bad(cycle);
        endfunction

        function void frame_bad(longint cycle);
            count_bad = bump(count_bad);
            counter_event("bad frame", cycle);
        endfunction

        function void program_start(longint cycle);
            bit raster_changed;

            if (cycle - pending_cycle <= START_TOLERANCE) begin
                close_call("program frame start and packet", cycle, pending_cycle, START_TOLERANCE);
            end

            // Pending configuration becomes active
            raster_changed = (pending.line_pixels != active.line_pixels) || (pending.frame_lines != active.frame_lines);
            active = pending;
            if (raster_changed) begin
                raster_change_notes(cycle);
                foreach (bank_valid[b]) begin
                    bank_valid[b] = 1'b0;
                end
                if (fe_state[BACKUP] == ACTIVE) begin
                    fe_state[BACKUP] = WAITING;
                end
                foreach (dones[i]) begin
                    if (dones[i].stream == BACKUP) begin
                        note($sformatf("raster change at %0d while a backup frame closes", cycle));
                    end
                end
                backup_open = 1'b0;
            end

            // Frame number and tag distance
            frame_number        = (frame_number + 1) & 'hFFFF;
            program_started     = 1'b1;
            program_start_cycle = cycle;
            if (backup_open && !backup_da_set) begin
                backup_da_set = 1'b1;
                backup_da     = cycle - backup_start_cycle;
                if (backup_da - backup_db <= STREAM_TOLERANCE && backup_db - backup_da <= STREAM_TOLERANCE) begin
                    note($sformatf("backup tag: da %0d and db %0d nearly equal", backup_da, backup_db));
                end
            end
        endfunction

        // A raster change drops the backup frame in progress. Where that
        // frame closes, is found bad or gives way to the next start within
        // the stream tolerance of the change, either side is legal. The
        // waiting beats are replayed to find the next such event, except a
        // start in the same cycle, which counts after the program start.
        function void raster_change_notes(longint cycle);
            int position;
            int line;

            if (cycle - backup_event_cycle <= STREAM_TOLERANCE) begin
                note($sformatf("raster change at %0d just after a backup event at %0d", cycle, backup_event_cycle));
            end
            if (fe_state[BACKUP] != ACTIVE || fe_bad[BACKUP]) begin
                return;
            end

            position = fe_beat[BACKUP];
            line     = fe_line[BACKUP];
            foreach (beats[i]) begin
                if (beats[i].cycle > cycle + STREAM_TOLERANCE) begin
                    break;
                end
                if (beats[i].stream != BACKUP || (beats[i].sof && beats[i].cycle == cycle)) begin
                    continue;
                end
                if (beats[i].sof || (beats[i].sol && position != fe_line_beats[BACKUP])) begin
                    note($sformatf("raster change at %0d just before a backup start or bad line at %0d", cycle, beats[i].cycle));
                    return;
                end
                if (beats[i].sol) begin
                    line++;
                    position = 0;
                end
                position++;
                if (position > fe_line_beats[BACKUP]
                    || (line == fe_cfg[BACKUP].frame_lines && position == fe_line_beats[BACKUP])) begin
                    note($sformatf("raster change at %0d just before the backup frame closes at %0d", cycle, beats[i].cycle));
                    return;
                end
            end
        endfunction

        function void backup_start(longint cycle);
            backup_event_cycle = cycle;
            backup_open        = 1'b1;
            backup_n0          = frame_number;
            backup_db          = program_started ? saturate(cycle - program_start_cycle) : SATURATION;
            backup_start_cycle = cycle;
            backup_da_set      = 1'b0;
        endfunction

        // ====================================================================
        // Frame completion and the ring
        // ====================================================================

        function void frame_done(done_event done);
            int tag;

            if (done.stream == PROGRAM) begin
                program_bank_written(done);
                return;
            end

            tag = backup_n0;
            if (backup_da_set && saturate(backup_da) < backup_db) begin
                tag = (backup_n0 + 1) & 'hFFFF;
            end
            backup_open           = 1'b0;
            backup_event_cycle    = done.cycle;
            bank[filling]         = done.thumb;
            bank_valid[filling]   = 1'b1;
            bank_tag[filling]     = tag;
            filling               = (filling + 1) % BANKS;
            if (verbose) begin
                $display("MODEL backup frame tag %0d done at %0d, filling %0d", tag, done.cycle, filling);
            end

            if (armed && tag == armed_frame) begin
                close_call("backup frame and deadline", done.cycle, deadline_cycle, DEADLINE_TOLERANCE);
                start_analysis(done.cycle, 1'b0);
            end else if (started_late && tag == started_frame) begin
                close_call("backup frame and deadline", done.cycle, started_cycle, DEADLINE_TOLERANCE);
            end
        endfunction

        function void program_bank_written(done_event done);
            int written;
            written      = program_next;
            program_next = 1 - program_next;
            if (verbose) begin
                $display("MODEL program frame %0d done at %0d", done.frame_number, done.cycle);
            end

            if (armed || running) begin
                count_skipped = bump(count_skipped);
                counter_event("skipped frame", done.cycle);
                if (running) begin
                    close_call("program frame and analysis end", done.cycle, release_cycle, OFFER_TOLERANCE);
                end
                return;
            end

            // Arm, and start at once when the co-timed backup is already in
            armed              = 1'b1;
            armed_frame        = done.frame_number;
            armed_cycle        = done.cycle;
            armed_cfg          = done.cfg;
            armed_geo          = geometry(done.cfg, search_width);
            armed_thumb        = done.thumb;
            armed_last_beat    = done.last_beat_cycle;
            armed_program_bank = written;
            deadline_cycle     = done.cycle + armed_geo.deadline;
            for (int k = 1; k < BANKS; k++) begin
                int b;
                b = (filling - k + BANKS) % BANKS;
                if (bank_valid[b] && bank_tag[b] == armed_frame) begin
                    start_analysis(done.cycle, 1'b0);
                    return;
                end
            end
        endfunction

        // ====================================================================
        // Analysis
        // ====================================================================

        function void start_analysis(longint cycle, bit late);
            int          n;
            int          reference;
            int          age;
            int          t;
            int          b;
            candidate_t  best;
            candidate_t  challenger;
            statistics_t stats;

            n = armed_frame;

            // Age out, then find the reference bank
            foreach (bank_valid[i]) begin
                if (bank_valid[i] && signed16(n - bank_tag[i]) > 4) begin
                    bank_valid[i] = 1'b0;
                end
            end
            reference = -1;
            for (int k = 1; k < BANKS; k++) begin
                b = (filling - k + BANKS) % BANKS;
                if (reference < 0 && bank_valid[b] && (late || bank_tag[b] == n)) begin
                    reference = b;
                end
            end

            // Search over the candidate banks
            best.found = 1'b0;
            for (int k = 1; k < BANKS && reference >= 0; k++) begin
                b   = (filling - k + BANKS) % BANKS;
                age = signed16(n - bank_tag[b]);
                t   = signed16(bank_tag[reference] - bank_tag[b]);
                if (!bank_valid[b] || age < 0 || age > 4 || t < 0 || t > 4 || !armed_cfg.offset_mask[t]) begin
                    continue;
                end
                for (int dy = -armed_cfg.dy_max; dy <= armed_cfg.dy_max; dy++) begin
                    for (int dx = -armed_cfg.dx_max; dx <= armed_cfg.dx_max; dx++) begin
                        challenger.found   = 1'b1;
                        challenger.t       = t;
                        challenger.dy      = dy;
                        challenger.dx      = dx;
                        challenger.bank    = b;
                        challenger.recency = k;
                        challenger.sad     = block_sad(armed_thumb, bank[b], armed_geo, dy, dx);
                        if (better_candidate(challenger, best)) begin
                            best = challenger;
                        end
                    end
                end
            end

            // Result without its counters
            result                 = new();
            result.frame           = n;
            result.found           = best.found;
            result.late            = late;
            result.words           = armed_geo.words;
            result.bound           = armed_geo.bound;
            result.deadline        = armed_geo.deadline;
            result.last_beat_cycle = armed_last_beat;
            if (best.found) begin
                stats        = pyramid_statistics(armed_thumb, bank[best.bank], best.dy, best.dx, armed_cfg, armed_geo);
                result.t     = best.t;
                result.dy    = best.dy;
                result.dx    = best.dx;
                result.sad   = best.sad;
                result.score = stats.score;
                result.alarm = stats.score < armed_cfg.threshold;
            end else begin
                foreach (stats.map[k]) begin
                    stats.map[k] = 0;
                end
                stats.mean0  = 0;
                stats.mean1  = 0;
                stats.mean2  = 0;
                result.t     = 0;
                result.dy    = 0;
                result.dx    = 0;
                result.sad   = NO_SAD;
                result.score = 0;
                result.alarm = 1'b1;
            end
            build_words(result, stats, armed_geo);
            if (verbose) begin
                $display("MODEL analysis of frame %0d at %0d late %0d reference %0d found %0d t %0d dy %0d dx %0d sad %0d",
                         n, cycle, late, reference, best.found, result.t, result.dy, result.dx, result.sad);
            end

            // Held banks and the phase times
            foreach (held_backup[i]) begin
                held_backup[i] = (i != filling);
            end
            held_program  = armed_program_bank;
            armed         = 1'b0;
            running       = 1'b1;
            started_frame = n;
            started_late  = late;
            started_cycle = cycle;
            offer_pending = 1'b1;
            offer_cycle   = cycle + armed_geo.passes * armed_geo.words + DRAIN_LATENCY;
            release_cycle = offer_cycle + (best.found ? statistics_cycles(armed_geo) : 1);
        endfunction

        function int statistics_cycles(geometry_t geo);
            int windows;
            windows = geo.windows0 + geo.windows1 + geo.windows2;
            return ((geo.words > 8 * windows) ? geo.words : 8 * windows) + 20;
        endfunction

        function void build_words(expected_message message, statistics_t stats, geometry_t geo);
            int unsigned word;
            message.word.delete();
            message.word.push_back((TYPE_RESULT << 24) | (5 + geo.map_words));
            message.word.push_back(message.frame | (message.found << 16) | (message.late << 17) | (message.alarm << 18));
            message.word.push_back(0);
            if (message.found) begin
                message.word.push_back(message.t | ((message.dy & 15) << 4) | ((message.dx & 15) << 8));
            end else begin
                message.word.push_back(0);
            end
            message.word.push_back(message.sad);
            message.word.push_back(message.score | (stats.mean0 << 8) | (stats.mean1 << 16) | (stats.mean2 << 24));
            for (int w = 0; w < geo.map_words; w++) begin
                word = 0;
                for (int j = 0; j < 4; j++) begin
                    if (4 * w + j < geo.windows0) begin
                        word |= (stats.map[4 * w + j] & 255) << (8 * j);
                    end
                end
                message.word.push_back(word);
            end
        endfunction

        // The result asks for the buffer when its statistics pass would start
        function void offer(longint cycle);
            offer_pending = 1'b0;
            if (buffer_busy) begin
                count_result    = bump(count_result);
                last_drop_cycle = cycle;
                counter_event("dropped result", cycle);
                if (verbose) begin
                    $display("MODEL result of frame %0d dropped at %0d", result.frame, cycle);
                end
                return;
            end
            close_call("buffer release and result offer", cycle, buffer_free_cycle, OFFER_TOLERANCE);
            if (cycle - last_event_cycle <= OFFER_TOLERANCE) begin
                note($sformatf("counter event at %0d close to the take at %0d", last_event_cycle, cycle));
            end

            // Counters are copied and cleared
            result.word[1] |= count_skipped << 24;
            result.word[2]  = count_config | (count_result << 8) | (count_refused << 16) | (count_bad << 24);
            count_skipped   = 0;
            count_config    = 0;
            count_result    = 0;
            count_refused   = 0;
            count_bad       = 0;
            result.offer_cycle = cycle;
            last_take_cycle = cycle;
            buffer_busy     = 1'b1;
            taken_messages++;
            expected.push_back(result);
        endfunction

        function void release_banks(longint cycle);
            running      = 1'b0;
            held_program = -1;
            foreach (held_backup[i]) begin
                held_backup[i] = 1'b0;
            end
        endfunction

        // ====================================================================
        // Counters
        // ====================================================================

        function int bump(int count);
            return (count < 255) ? count + 1 : 255;
        endfunction

        function void counter_event(string what, longint cycle);
            if (cycle - last_take_cycle <= OFFER_TOLERANCE) begin
                note($sformatf("%s at %0d close to the take at %0d", what, cycle, last_take_cycle));
            end
            last_event_cycle = cycle;
        endfunction

    endclass

endpackage
