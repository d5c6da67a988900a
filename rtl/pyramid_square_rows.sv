// ============================================================================
// pyramid_square_rows.sv
// Partial-product rows of an unsigned square
// ============================================================================

module pyramid_square_rows #(
    parameter int BITS = 9
) (
    input  logic [BITS-1:0]          value,
    output logic [4:0][2*BITS-1:0]   rows
);

    // Row i spans bits 2i to i + BITS, which leaves room for row i + 5 in the
    // same vector.
    always_comb begin
        rows = '0;
        for (int i = 0; i < BITS; i++) begin
            rows[i%5][2*i] = value[i];
            for (int j = i + 1; j < BITS; j++) begin
                rows[i%5][i+j+1] = value[i] & value[j];
            end
        end
    end

endmodule
