// ============================================================================
// pyramid_pixel_split.sv
// Sum and folded difference of a pixel pair
// ============================================================================

module pyramid_pixel_split (
    input  logic [7:0] x,
    input  logic [7:0] y,
    output logic [8:0] sum,
    output logic [7:0] fold,
    output logic       negative
);

    logic [8:0] difference;

    assign sum = {1'b0, x} + {1'b0, y};
    assign difference = {1'b0, x} - {1'b0, y};
    assign negative = difference[8];

    // A negative difference is kept in ones' complement (|x - y| - 1) to avoid
    // a carry chain here. The square rows add the missing 2 fold + 1.
    assign fold = difference[7:0] ^ {8{negative}};

endmodule
