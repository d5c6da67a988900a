// ============================================================================
// pyramid_multiplier.sv
// Three-stage 25 x 13 multiplier with carry-save accumulate
// ============================================================================

module pyramid_multiplier (
    input  logic        clk,
    input  logic [24:0] multiplicand,
    input  logic [12:0] multiplier,
    input  logic        accumulate,
    input  logic        shift,
    input  logic [16:0] addend,
    output logic [48:0] product
);

    logic [24:0]       operand_a;
    logic [12:0]       operand_b;
    logic              operand_accumulate;
    logic              operand_shift;
    logic [16:0]       operand_addend;
    logic [48:0]       previous_s;
    logic [48:0]       previous_c;
    logic [14:0][48:0] rows;
    logic [48:0]       reduced_s;
    logic [48:0]       reduced_c;
    logic [48:0]       saved_s;
    logic [48:0]       saved_c;

    // Operand registers
    always_ff @(posedge clk) begin
        operand_a <= multiplicand;
        operand_b <= multiplier;
        operand_accumulate <= accumulate;
        operand_shift <= shift;
        operand_addend <= addend;
    end

    // Partial products, plus the previous pass, 12 bits up or in place, or
    // else the addend
    for (genvar row = 0; row < 13; row++) begin : g_row
        assign rows[row] = operand_b[row] ? (49'(operand_a) << row) : 49'd0;
    end

    assign previous_s = operand_shift ? (saved_s << 12) : saved_s;
    assign previous_c = operand_shift ? (saved_c << 12) : saved_c;
    assign rows[13] = operand_accumulate ? previous_s : 49'(operand_addend);
    assign rows[14] = operand_accumulate ? previous_c : 49'd0;

    pyramid_csa_tree #(.ROWS(15), .WIDTH(49)) u_tree (
        .rows  (rows),
        .sum   (reduced_s),
        .carry (reduced_c)
    );

    always_ff @(posedge clk) begin
        saved_s <= reduced_s;
        saved_c <= reduced_c;
    end

    // Carry-propagate add
    always_ff @(posedge clk) begin
        product <= saved_s + saved_c;
    end

endmodule
