// ============================================================================
// pyramid_downsample.sv
// Row buffer and 2:1 rounded means of one level
// ============================================================================

module pyramid_downsample #(
    parameter int ENTRIES    = 14,
    parameter int PAIRS      = 2,
    parameter int INDEX_BITS = 4
) (
    input  logic                       clk,
    input  logic                       store,
    input  logic [INDEX_BITS-1:0]      store_index,
    input  logic [PAIRS-1:0][8:0]      store_x,
    input  logic [PAIRS-1:0][8:0]      store_y,
    input  logic [INDEX_BITS-1:0]      lookup_index,
    input  logic [PAIRS-1:0][8:0]      pair_x,
    input  logic [PAIRS-1:0][8:0]      pair_y,
    output logic [PAIRS-1:0][7:0]      mean_x,
    output logic [PAIRS-1:0][7:0]      mean_y
);

    logic [PAIRS-1:0][8:0] upper_x [ENTRIES];
    logic [PAIRS-1:0][8:0] upper_y [ENTRIES];
    logic [ENTRIES-1:0]    read_hot;
    logic [PAIRS-1:0][8:0] read_x;
    logic [PAIRS-1:0][8:0] read_y;

    // Pair sums of the upper row
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (store && (store_index == INDEX_BITS'(entry))) begin
                upper_x[entry] <= store_x;
                upper_y[entry] <= store_y;
            end
        end
    end

    // The read entry is decoded a cycle ahead, so that the index register
    // drives a few decoder gates instead of the whole read multiplexer.
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_hot[entry] <= lookup_index == INDEX_BITS'(entry);
        end
    end

    always_comb begin
        read_x = '0;
        read_y = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_x = read_x | (upper_x[entry] & {PAIRS * 9{read_hot[entry]}});
            read_y = read_y | (upper_y[entry] & {PAIRS * 9{read_hot[entry]}});
        end
    end

    // Rounded means with the lower row
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        logic [9:0] total_x;
        logic [9:0] total_y;

        assign total_x = {1'b0, read_x[pair]} + {1'b0, pair_x[pair]} + 10'd2;
        assign total_y = {1'b0, read_y[pair]} + {1'b0, pair_y[pair]} + 10'd2;
        assign mean_x[pair] = total_x[9:2];
        assign mean_y[pair] = total_y[9:2];
    end

endmodule
