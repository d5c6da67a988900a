// ============================================================================
// pyramid_scan.sv
// Raster position, window membership and input stall
// ============================================================================

module pyramid_scan (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [5:0]  thumb_width,
    input  logic [5:0]  thumb_height,
    input  logic        pair_valid,
    output logic        pair_ready,
    input  logic [14:0] full0,
    input  logic [6:0]  full1,
    input  logic [2:0]  full2,

    output logic        accept,
    output logic [3:0]  word,
    output logic        level0_add,
    output logic        level0_first,
    output logic        level0_last,
    output logic        level1_store,
    output logic        level1_add,
    output logic        level1_first,
    output logic        level1_last,
    output logic        level2_store,
    output logic        level2_add,
    output logic        level2_first,
    output logic        level2_last,
    output logic        input_done
);

    logic       active;
    logic [5:0] row;
    logic [3:0] last_word;
    logic       row_end;
    logic       frame_end;
    logic       columns1;
    logic       columns2;
    logic       bands1;
    logic       bands2;
    logic       blocked;

    // ------------------------------------------------------------------------
    // Window membership
    // ------------------------------------------------------------------------

    assign level0_add = (word < thumb_width[5:2]) && (row[5:2] < thumb_height[5:2]);
    assign level0_first = row[1:0] == 2'd0;
    assign level0_last = row[1:0] == 2'd3;

    assign columns1 = word[3:1] < thumb_width[5:3];
    assign bands1 = row[5:3] < thumb_height[5:3];
    assign level1_store = !row[0] && columns1 && bands1;
    assign level1_add = row[0] && columns1 && bands1;
    assign level1_first = (row[2:1] == 2'd0) && !word[0];
    assign level1_last = (row[2:1] == 2'd3) && word[0];

    assign columns2 = word[3:2] < thumb_width[5:4];
    assign bands2 = row[5:4] < thumb_height[5:4];
    assign level2_store = (row[1:0] == 2'd1) && columns2 && bands2;
    assign level2_add = (row[1:0] == 2'd3) && columns2 && bands2;
    assign level2_first = (row[3:2] == 2'd0) && (word[1:0] == 2'd0);
    assign level2_last = (row[3:2] == 2'd3) && (word[1:0] == 2'd3);

    // ------------------------------------------------------------------------
    // Stall
    // ------------------------------------------------------------------------

    // A word that completes a window waits until the evaluator has taken the
    // holding slot that the window will fill.
    assign blocked = (level0_add && level0_last && full0[word])
                  || (level1_add && level1_last && full1[word[3:1]])
                  || (level2_add && level2_last && full2[word[3:2]]);

    assign pair_ready = active && !blocked;
    assign accept = pair_valid && pair_ready;
    assign input_done = !active;

    // ------------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------------

    assign last_word = 4'((thumb_width - 6'd1) >> 2);
    assign row_end = word == last_word;
    assign frame_end = row_end && (row == thumb_height - 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            word <= '0;
            row <= '0;
        end else if (start) begin
            active <= 1'b1;
            word <= '0;
            row <= '0;
        end else if (accept) begin
            if (frame_end) begin
                active <= 1'b0;
            end
            if (row_end) begin
                word <= '0;
                row <= row + 1'b1;
            end else begin
                word <= word + 1'b1;
            end
        end
    end

endmodule
