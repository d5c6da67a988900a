// ============================================================================
// parisol_arith_pkg.sv
// Thumbnail, search and statistics arithmetic of the compare engine
// ============================================================================

package parisol_arith_pkg;

    // ========================================================================
    // Sizes and constants
    // ========================================================================

    localparam int MAX_WIDTH     = 60;
    localparam int MAX_HEIGHT    = 34;
    localparam int MAX_WINDOWS   = 120;
    localparam int MAX_MAP_WORDS = 30;
    localparam int BANKS         = 6;
    localparam int NO_SAD        = 'h7FFFF;
    localparam int TYPE_RESULT   = 'h81;

    // ========================================================================
    // Configuration and derived sizes
    // ========================================================================

    typedef struct {
        int line_pixels;
        int frame_lines;
        int dy_max;
        int dx_max;
        int offset_mask;
        int c1;
        int c2;
        int weight0;
        int weight1;
        int weight2;
        int threshold;
    } config_t;

    typedef struct {
        int width;
        int height;
        int last_lines;
        int words_per_row;
        int words;
        int width1;
        int height1;
        int width2;
        int height2;
        int windows_x0;
        int windows_x1;
        int windows_x2;
        int windows0;
        int windows1;
        int windows2;
        int map_words;
        int passes;
        int bound;
        int analysis;
        int deadline;
    } geometry_t;

    function automatic config_t default_config();
        config_t cfg;
        cfg.line_pixels = 3840;
        cfg.frame_lines = 2160;
        cfg.dy_max      = 2;
        cfg.dx_max      = 2;
        cfg.offset_mask = 'b11111;
        cfg.c1          = 1665;
        cfg.c2          = 14982;
        cfg.weight0     = 64;
        cfg.weight1     = 96;
        cfg.weight2     = 96;
        cfg.threshold   = 179;
        return cfg;
    endfunction

    function automatic int passes_for(int search_width);
        return (search_width == 5) ? 5 : 10;
    endfunction

    function automatic geometry_t geometry(config_t cfg, int search_width);
        geometry_t geo;
        int windows;
        int evaluation;

        geo.width         = cfg.line_pixels / 64;
        geo.height        = (cfg.frame_lines + 63) / 64;
        geo.last_lines    = cfg.frame_lines - 64 * (geo.height - 1);
        geo.words_per_row = (geo.width + 3) / 4;
        geo.words         = geo.height * geo.words_per_row;

        // Pyramid levels and windows
        geo.width1     = geo.width / 2;
        geo.height1    = geo.height / 2;
        geo.width2     = geo.width1 / 2;
        geo.height2    = geo.height1 / 2;
        geo.windows_x0 = geo.width / 4;
        geo.windows_x1 = geo.width1 / 4;
        geo.windows_x2 = geo.width2 / 4;
        geo.windows0   = geo.windows_x0 * (geo.height / 4);
        geo.windows1   = geo.windows_x1 * (geo.height1 / 4);
        geo.windows2   = geo.windows_x2 * (geo.height2 / 4);
        geo.map_words  = (geo.windows0 + 3) / 4;

        // Latency bound and backup deadline
        windows      = geo.windows0 + geo.windows1 + geo.windows2;
        evaluation   = (geo.words > 8 * windows) ? geo.words : 8 * windows;
        geo.passes   = passes_for(search_width);
        geo.bound    = (800 * geo.words) / 51;
        geo.analysis = geo.passes * geo.words + evaluation + 200;
        geo.deadline = geo.bound - geo.analysis - geo.bound / 20;
        if (geo.deadline < 0) begin
            geo.deadline = 0;
        end
        return geo;
    endfunction

    function automatic bit raster_supported(int line_pixels, int frame_lines);
        return (line_pixels % 64 == 0) && (line_pixels >= 320) && (line_pixels <= 3840)
            && (frame_lines >= 257) && (frame_lines <= 2160);
    endfunction

    // ========================================================================
    // Thumbnail
    // ========================================================================

    class thumbnail;
        logic [7:0] pixel [MAX_HEIGHT][MAX_WIDTH];

        function new();
            foreach (pixel[row, column]) begin
                pixel[row][column] = 8'd0;
            end
        endfunction
    endclass

    function automatic longint norm_factor(int lines);
        return ((longint'(1) << 19) + lines) / (2 * lines);
    endfunction

    function automatic int box_value(longint block_sum, int lines);
        longint mean;
        mean = (block_sum * norm_factor(lines) + (longint'(1) << 23)) >>> 24;
        return int'(mean >>> 2);
    endfunction

    // ========================================================================
    // Search
    // ========================================================================

    function automatic int block_sad(thumbnail program_thumb, thumbnail backup_thumb,
                                     geometry_t geo, int dy, int dx);
        int sum;
        int difference;
        sum = 0;
        for (int row = 2; row <= geo.height - 3; row++) begin
            for (int column = 2; column <= geo.width - 3; column++) begin
                difference = int'(program_thumb.pixel[row][column])
                           - int'(backup_thumb.pixel[row + dy][column + dx]);
                sum += (difference < 0) ? -difference : difference;
            end
        end
        return sum;
    endfunction

    typedef struct {
        bit found;
        int t;
        int dy;
        int dx;
        int sad;
        int bank;
        int recency;
    } candidate_t;

    function automatic int magnitude(int value);
        return (value < 0) ? -value : value;
    endfunction

    // Tie order: smaller t, then |dy| + |dx|, then dy, then dx, then the newer bank
    function automatic bit better_candidate(candidate_t challenger, candidate_t best);
        if (!best.found) begin
            return 1'b1;
        end
        if (challenger.sad != best.sad) begin
            return challenger.sad < best.sad;
        end
        if (challenger.t != best.t) begin
            return challenger.t < best.t;
        end
        if (magnitude(challenger.dy) + magnitude(challenger.dx) != magnitude(best.dy) + magnitude(best.dx)) begin
            return magnitude(challenger.dy) + magnitude(challenger.dx) < magnitude(best.dy) + magnitude(best.dx);
        end
        if (challenger.dy != best.dy) begin
            return challenger.dy < best.dy;
        end
        if (challenger.dx != best.dx) begin
            return challenger.dx < best.dx;
        end
        return challenger.recency < best.recency;
    endfunction

    // ========================================================================
    // Statistics
    // ========================================================================

    function automatic int ssim_value(longint sum_x, longint sum_y, longint sum_xx,
                                      longint sum_yy, longint sum_xy, int c1, int c2);
        longint luma_num;
        longint luma_den;
        longint struct_num;
        longint struct_den;
        longint numerator;
        longint denominator;
        longint value;

        luma_num    = 2 * sum_x * sum_y + c1;
        luma_den    = sum_x * sum_x + sum_y * sum_y + c1;
        struct_num  = 2 * (16 * sum_xy - sum_x * sum_y) + c2;
        struct_den  = (16 * sum_xx - sum_x * sum_x) + (16 * sum_yy - sum_y * sum_y) + c2;
        numerator   = luma_num * struct_num;
        denominator = luma_den * struct_den;

        if (denominator == 0) begin
            return 255;
        end
        if (numerator <= 0) begin
            return 0;
        end
        value = (256 * numerator) / denominator;
        return (value > 255) ? 255 : int'(value);
    endfunction

    typedef struct {
        int map [MAX_WINDOWS];
        int mean0;
        int mean1;
        int mean2;
        int score;
    } statistics_t;

    typedef int plane_t [MAX_HEIGHT][MAX_WIDTH];

    function automatic void halve(ref plane_t source, ref plane_t target, input int width, input int height);
        for (int row = 0; row < height; row++) begin
            for (int column = 0; column < width; column++) begin
                target[row][column] = (source[2 * row][2 * column] + source[2 * row][2 * column + 1]
                                     + source[2 * row + 1][2 * column] + source[2 * row + 1][2 * column + 1] + 2) / 4;
            end
        end
    endfunction

    // Sum of q over the level's windows, level-0 values also go to the map
    function automatic int level_windows(ref plane_t x, ref plane_t y, input int windows_x, input int windows_y,
                                         input int c1, input int c2, input bit keep_map, ref statistics_t stats);
        longint sum_x;
        longint sum_y;
        longint sum_xx;
        longint sum_yy;
        longint sum_xy;
        int q;
        int total;
        total = 0;
        for (int i = 0; i < windows_y; i++) begin
            for (int j = 0; j < windows_x; j++) begin
                sum_x  = 0;
                sum_y  = 0;
                sum_xx = 0;
                sum_yy = 0;
                sum_xy = 0;
                for (int row = 4 * i; row < 4 * i + 4; row++) begin
                    for (int column = 4 * j; column < 4 * j + 4; column++) begin
                        sum_x  += x[row][column];
                        sum_y  += y[row][column];
                        sum_xx += x[row][column] * x[row][column];
                        sum_yy += y[row][column] * y[row][column];
                        sum_xy += x[row][column] * y[row][column];
                    end
                end
                q = ssim_value(sum_x, sum_y, sum_xx, sum_yy, sum_xy, c1, c2);
                if (keep_map) begin
                    stats.map[i * windows_x + j] = q;
                end
                total += q;
            end
        end
        return total;
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low) begin
            return low;
        end
        if (value > high) begin
            return high;
        end
        return value;
    endfunction

    function automatic statistics_t pyramid_statistics(thumbnail program_thumb, thumbnail backup_thumb,
                                                       int dy, int dx, config_t cfg, geometry_t geo);
        statistics_t stats;
        plane_t x0;
        plane_t y0;
        plane_t x1;
        plane_t y1;
        plane_t x2;
        plane_t y2;
        int total0;
        int total1;
        int total2;
        longint weighted;

        foreach (stats.map[k]) begin
            stats.map[k] = 0;
        end

        // Aligned pair, backup clamped at the edges
        for (int row = 0; row < geo.height; row++) begin
            for (int column = 0; column < geo.width; column++) begin
                x0[row][column] = program_thumb.pixel[row][column];
                y0[row][column] = backup_thumb.pixel[clamp(row + dy, 0, geo.height - 1)][clamp(column + dx, 0, geo.width - 1)];
            end
        end

        // Levels 1 and 2
        halve(x0, x1, geo.width1, geo.height1);
        halve(y0, y1, geo.width1, geo.height1);
        halve(x1, x2, geo.width2, geo.height2);
        halve(y1, y2, geo.width2, geo.height2);

        // Window values and level means
        total0 = level_windows(x0, y0, geo.windows_x0, geo.height / 4, cfg.c1, cfg.c2, 1'b1, stats);
        total1 = level_windows(x1, y1, geo.windows_x1, geo.height1 / 4, cfg.c1, cfg.c2, 1'b0, stats);
        total2 = level_windows(x2, y2, geo.windows_x2, geo.height2 / 4, cfg.c1, cfg.c2, 1'b0, stats);
        stats.mean0 = total0 / geo.windows0;
        stats.mean1 = (geo.windows1 == 0) ? stats.mean0 : total1 / geo.windows1;
        stats.mean2 = (geo.windows2 == 0) ? stats.mean1 : total2 / geo.windows2;

        // Score
        weighted = longint'(cfg.weight0) * stats.mean0 + longint'(cfg.weight1) * stats.mean1
                 + longint'(cfg.weight2) * stats.mean2 + 128;
        stats.score = (weighted / 256 > 255) ? 255 : int'(weighted / 256);
        return stats;
    endfunction

endpackage
