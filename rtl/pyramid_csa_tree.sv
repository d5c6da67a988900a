// ============================================================================
// pyramid_csa_tree.sv
// Carry-save reduction of many rows to two
// ============================================================================

module pyramid_csa_tree #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    if (ROWS == 2) begin : g_done
        assign sum = rows[0];
        assign carry = rows[1];
    end else begin : g_level
        localparam int GROUPS = ROWS / 3;
        localparam int NEXT = ROWS - GROUPS;

        logic [NEXT-1:0][WIDTH-1:0] reduced;

        // One level of 3:2 compressors
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            logic [WIDTH-1:0] majority;

            assign a = rows[3*group];
            assign b = rows[3*group+1];
            assign c = rows[3*group+2];
            assign majority = (a & b) | (a & c) | (b & c);
            assign reduced[2*group] = a ^ b ^ c;
            assign reduced[2*group+1] = majority << 1;
        end

        for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
            assign reduced[row-GROUPS] = rows[row];
        end

        pyramid_csa_tree #(.ROWS(NEXT), .WIDTH(WIDTH)) u_next (
            .rows  (reduced),
            .sum   (sum),
            .carry (carry)
        );
    end

endmodule
