// ============================================================================
// offset_selector.sv
// Best candidate over the lane results of the chain
// ============================================================================

module offset_selector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,

    input  logic        clear,
    input  logic        entry_take,
    input  logic [24:0] entry,
    input  logic        entry_candidate,
    input  logic [2:0]  entry_t,
    input  logic [2:0]  entry_rank,
    input  logic [2:0]  entry_lane,

    output logic        found,
    output logic [18:0] best_sad,
    output logic [2:0]  best_t,
    output logic signed [2:0] best_dy,
    output logic signed [2:0] best_dx,
    output logic [2:0]  best_lane
);

    logic gclk;

    logic [18:0]       entry_sad;
    logic signed [2:0] entry_dy;
    logic signed [2:0] entry_dx;
    logic              entry_valid;
    logic [2:0]        entry_distance;
    logic [2:0]        best_distance;
    logic [2:0]        best_rank;
    logic              better;

    function automatic logic [1:0] magnitude(input logic signed [2:0] value);
        magnitude = value[2] ? 2'(-value) : 2'(value);
    endfunction

    clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // ------------------------------------------------------------------------
    // Ordering
    // ------------------------------------------------------------------------

    assign entry_sad = entry[24:6];
    assign entry_dy  = entry[5:3];
    assign entry_dx  = entry[2:0];

    // A lane that found no valid slot still shows its cleared SAD of all ones
    assign entry_valid = entry_candidate && !(&entry_sad);

    assign entry_distance = {1'b0, magnitude(entry_dy)} + {1'b0, magnitude(entry_dx)};
    assign best_distance  = {1'b0, magnitude(best_dy)} + {1'b0, magnitude(best_dx)};

    // The rank counts ring positions from the newest bank, so the smaller
    // rank wins the last tie
    always_comb begin
        if (entry_sad != best_sad) begin
            better = entry_sad < best_sad;
        end else if (entry_t != best_t) begin
            better = entry_t < best_t;
        end else if (entry_distance != best_distance) begin
            better = entry_distance < best_distance;
        end else if (entry_dy != best_dy) begin
            better = entry_dy < best_dy;
        end else if (entry_dx != best_dx) begin
            better = entry_dx < best_dx;
        end else begin
            better = entry_rank < best_rank;
        end
    end

    // ------------------------------------------------------------------------
    // Best candidate
    // ------------------------------------------------------------------------

    // Clearing to an SAD of all ones and a zero offset gives the fields of a
    // result without a valid candidate
    always_ff @(posedge gclk) begin
        if (clear) begin
            best_sad <= '1;
            best_t   <= '0;
            best_dy  <= '0;
            best_dx  <= '0;
        end else if (entry_take && entry_valid && better) begin
            best_sad  <= entry_sad;
            best_t    <= entry_t;
            best_dy   <= entry_dy;
            best_dx   <= entry_dx;
            best_rank <= entry_rank;
            best_lane <= entry_lane;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 1'b0;
        end else if (clear) begin
            found <= 1'b0;
        end else if (entry_take && entry_valid) begin
            found <= 1'b1;
        end
    end

endmodule
