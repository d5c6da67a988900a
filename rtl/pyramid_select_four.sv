// ============================================================================
// pyramid_select_four.sv
// One-of-four multiplexer stage
// ============================================================================

module pyramid_select_four #(
    parameter int WIDTH = 8,
    parameter int COUNT = 4
) (
    input  logic [COUNT-1:0][WIDTH-1:0] inputs,
    input  logic [1:0]                  index,
    output logic [WIDTH-1:0]            selected
);

    // Index values past the last entry never select this stage's output.
    if (COUNT == 1) begin : g_single
        assign selected = inputs[0];
    end else if (COUNT == 2) begin : g_pair
        assign selected = index[0] ? inputs[1] : inputs[0];
    end else if (COUNT == 3) begin : g_three
        always_comb begin
            case (index)
                2'd0: selected = inputs[0];
                2'd1: selected = inputs[1];
                default: selected = inputs[2];
            endcase
        end
    end else begin : g_four
        always_comb begin
            case (index)
                2'd0: selected = inputs[0];
                2'd1: selected = inputs[1];
                2'd2: selected = inputs[2];
                default: selected = inputs[3];
            endcase
        end
    end

endmodule
