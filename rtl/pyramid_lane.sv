// ============================================================================
// pyramid_lane.sv
// Squared sums and differences of pixel pairs
// ============================================================================

module pyramid_lane #(
    parameter int PIXELS = 4
) (
    input  logic [PIXELS-1:0][8:0] sums,
    input  logic [PIXELS-1:0][7:0] folds,
    input  logic [PIXELS-1:0]      negatives,
    output logic [19:0]            square_sum_s,
    output logic [19:0]            square_sum_c,
    output logic [17:0]            square_diff_s,
    output logic [17:0]            square_diff_c
);

    logic [5*PIXELS-1:0][19:0] sum_rows;
    logic [6*PIXELS-1:0][17:0] diff_rows;

    for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
        logic [4:0][17:0] sum_square;
        logic [4:0][15:0] fold_square;

        pyramid_square_rows #(.BITS(9)) u_sum_square (
            .value (sums[pixel]),
            .rows  (sum_square)
        );

        pyramid_square_rows #(.BITS(8)) u_fold_square (
            .value (folds[pixel]),
            .rows  (fold_square)
        );

        for (genvar row = 0; row < 5; row++) begin : g_row
            assign sum_rows[5*pixel+row] = {2'b0, sum_square[row]};
            assign diff_rows[6*pixel+row] = {2'b0, fold_square[row]};
        end

        // (f + 1)^2 = f^2 + 2f + 1 for a negative difference
        assign diff_rows[6*pixel+5] = negatives[pixel] ? {9'b0, folds[pixel], 1'b1} : 18'b0;
    end

    pyramid_csa_tree #(.ROWS(5 * PIXELS), .WIDTH(20)) u_sum_tree (
        .rows  (sum_rows),
        .sum   (square_sum_s),
        .carry (square_sum_c)
    );

    pyramid_csa_tree #(.ROWS(6 * PIXELS), .WIDTH(18)) u_diff_tree (
        .rows  (diff_rows),
        .sum   (square_diff_s),
        .carry (square_diff_c)
    );

endmodule
