// ============================================================================
// parisol_stimulus_pkg.sv
// Video frame generators and picture content
// ============================================================================

package parisol_stimulus_pkg;

    // ========================================================================
    // Content
    // ========================================================================

    localparam int STYLE_RANDOM   = 0;
    localparam int STYLE_GRADIENT = 1;
    localparam int STYLE_PATCHES  = 2;
    localparam int STYLE_EXTREMES = 3;
    localparam int STYLE_FLAT     = 4;
    localparam int STYLE_DARK     = 5;

    function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
        int unsigned h;
        h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
        h = h ^ (h >> 15);
        h = h * 32'h2C1B3C6D;
        h = h ^ (h >> 12);
        h = h * 32'h297A2D39;
        return h ^ (h >> 15);
    endfunction

    // Scene value of thumbnail cell (row, column) for a content number
    function automatic int scene(int content, int style, int row, int column);
        int unsigned h;
        h = mix(content, row, column);
        case (style)
            STYLE_GRADIENT: return ((row * 23 + column * 11 + content * 37) & 255) ^ int'(h & 31);
            STYLE_PATCHES:  return int'(mix(content, row >>> 1, column >>> 1) & 248) | int'(h & 7);
            STYLE_FLAT:     return ((mix(content, row >>> 3, column >>> 3) & 1) != 0) ? 255 : 0;
            STYLE_EXTREMES: return (h[0] ? 255 : 0) ^ (h[8] ? 0 : int'(h[7:4]));
            STYLE_DARK:     return ((mix(content, row >>> 2, column >>> 2) & 3) == 0) ? 0 : int'(h & 1);
            default:        return int'(h & 255);
        endcase
    endfunction

    // ========================================================================
    // Frame description
    // ========================================================================

    class frame_desc;
        longint start;
        int     lines;
        int     line_beats;
        int     hblank;
        int     content;
        int     style;
        int     shift_y;
        int     shift_x;
        int     degrade;
        int     noise;
        int     short_line;
        int     short_beats;
        int     long_line;
        int     stop_line;
        int     stop_beat;
        bit     omit_sof;

        function new(longint start_edge, int line_pixels, int frame_lines, int blank_beats,
                     int content_number, int content_style);
            start       = start_edge;
            lines       = frame_lines;
            line_beats  = line_pixels / 8;
            hblank      = blank_beats;
            content     = content_number;
            style       = content_style;
            shift_y     = 0;
            shift_x     = 0;
            degrade     = 0;
            noise       = 6;
            short_line  = -1;
            short_beats = 1;
            long_line   = -1;
            stop_line   = -1;
            stop_beat   = 0;
            omit_sof    = 1'b0;
        endfunction

        function longint period();
            return longint'(lines) * (line_beats + hblank);
        endfunction

        // Sample edge of the first beat of a given line
        function longint line_start(int line);
            return start + longint'(line) * (line_beats + hblank);
        endfunction

        function longint last_beat();
            return start + longint'(lines - 1) * (line_beats + hblank) + line_beats - 1;
        endfunction
    endclass

    // ========================================================================
    // Stream generator, one beat per pix_clk sample edge
    // ========================================================================

    class video_stream;
        string           name;
        frame_desc       queue [$];
        bit              active;
        int              missed;
        longint unsigned noise_state;

        // Frame in progress, copied out of its description
        int lines;
        int line_beats;
        int hblank;
        int content;
        int style;
        int shift_y;
        int shift_x;
        int degrade;
        int short_line;
        int short_beats;
        int long_line;
        int stop_line;
        int stop_beat;
        bit omit_sof;
        int noise_offset [256];

        // Position
        int line;
        int position;
        int line_length;
        int block_column;
        int block_base;

        function new(string stream_name, int seed);
            name        = stream_name;
            active      = 1'b0;
            missed      = 0;
            noise_state = 64'h243F_6A88_85A3_08D3 ^ longint'(seed);
        endfunction

        function void push(frame_desc frame);
            queue.push_back(frame);
        endfunction

        function bit idle();
            return !active && queue.size() == 0;
        endfunction

        function longint unsigned next_noise();
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 7;
            noise_state ^= noise_state << 17;
            return noise_state;
        endfunction

        function int cell_value(int row, int column);
            int value;
            value = scene(content, style, row - shift_y, column - shift_x);
            if (degrade > 0) begin
                value += int'(mix(content + 7777, row, column) % (2 * degrade + 1)) - degrade;
            end
            return (value < 0) ? 0 : (value > 255) ? 255 : value;
        endfunction

        function void begin_frame(frame_desc frame);
            lines       = frame.lines;
            line_beats  = frame.line_beats;
            hblank      = frame.hblank;
            content     = frame.content;
            style       = frame.style;
            shift_y     = frame.shift_y;
            shift_x     = frame.shift_x;
            degrade     = frame.degrade;
            short_line  = frame.short_line;
            short_beats = frame.short_beats;
            long_line   = frame.long_line;
            stop_line   = frame.stop_line;
            stop_beat   = frame.stop_beat;
            omit_sof    = frame.omit_sof;
            for (int i = 0; i < 256; i++) begin
                noise_offset[i] = 1 + (i % (2 * frame.noise + 1)) - frame.noise;
            end
            active   = 1'b1;
            line     = 0;
            position = 0;
            start_line();
        endfunction

        function void start_line();
            line_length  = line_beats + ((line == long_line) ? 1 : 0) - ((line == short_line) ? short_beats : 0);
            block_column = -1;
        endfunction

        // Beat for the given sample edge; a frame whose start has come replaces
        // the one in progress
        function void next(longint sample_edge, output bit valid, output bit sof, output bit sol, output logic [79:0] data);
            longint unsigned random;
            int              pixel;

            valid = 1'b0;
            sof   = 1'b0;
            sol   = 1'b0;
            data  = '0;
            while (queue.size() > 0 && queue[0].start < sample_edge) begin
                void'(queue.pop_front());
                missed++;
            end
            if (queue.size() > 0 && queue[0].start == sample_edge) begin
                begin_frame(queue.pop_front());
            end
            if (!active) begin
                return;
            end

            if (position < line_length) begin
                valid = 1'b1;
                sof   = (line == 0) && (position == 0) && !omit_sof;
                sol   = (position == 0);
                if (block_column != position / 8) begin
                    block_column = position / 8;
                    block_base   = 4 * cell_value(line / 64, block_column);
                end
                random = next_noise();
                for (int i = 0; i < 8; i++) begin
                    pixel = block_base + noise_offset[random[8 * i +: 8]];
                    pixel = (pixel < 0) ? 0 : (pixel > 1023) ? 1023 : pixel;
                    data[10 * i +: 10] = 10'(pixel);
                end
            end

            if (line == stop_line && position == stop_beat) begin
                active = 1'b0;
            end
            position++;
            if (position == line_length + hblank) begin
                position = 0;
                line++;
                start_line();
                if (line == lines) begin
                    active = 1'b0;
                end
            end
        endfunction
    endclass

endpackage
