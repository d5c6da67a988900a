// ============================================================================
// pyramid_select.sv
// Register-file read multiplexer of up to sixteen entries
// ============================================================================

module pyramid_select #(
    parameter int WIDTH      = 8,
    parameter int INPUTS     = 16,
    parameter int INDEX_BITS = 4
) (
    input  logic [INPUTS-1:0][WIDTH-1:0] inputs,
    input  logic [INDEX_BITS-1:0]        index,
    output logic [WIDTH-1:0]             selected
);

    localparam int GROUPS = (INPUTS + 3) / 4;

    logic [3:0]                   wide_index;
    logic [GROUPS-1:0][WIDTH-1:0] grouped;

    assign wide_index = 4'(index);

    // Four entries a group on the low index bits, then the groups
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int COUNT = (INPUTS - 4 * group < 4) ? INPUTS - 4 * group : 4;

        pyramid_select_four #(.WIDTH(WIDTH), .COUNT(COUNT)) u_group (
            .inputs   (inputs[4*group+:COUNT]),
            .index    (wide_index[1:0]),
            .selected (grouped[group])
        );
    end

    pyramid_select_four #(.WIDTH(WIDTH), .COUNT(GROUPS)) u_final (
        .inputs   (grouped),
        .index    (wide_index[3:2]),
        .selected (selected)
    );

endmodule
