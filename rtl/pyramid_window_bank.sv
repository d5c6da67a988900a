// ============================================================================
// pyramid_window_bank.sv
// Window accumulators and holding buffer of one level
// ============================================================================

module pyramid_window_bank #(
    parameter int SLOTS      = 15,
    parameter int INDEX_BITS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [INDEX_BITS-1:0] slots_used,

    input  logic                  add_valid,
    input  logic                  add_first,
    input  logic                  add_last,
    input  logic [INDEX_BITS-1:0] add_slot,
    input  logic [9:0]            add_sum_x,
    input  logic [9:0]            add_sum_y,
    input  logic [19:0]           add_square_sum,
    input  logic [17:0]           add_square_diff,

    output logic [SLOTS-1:0]      full,
    output logic                  ready,
    input  logic                  take,
    output logic [11:0]           sum_x,
    output logic [11:0]           sum_y,
    output logic [21:0]           square_sum,
    output logic [19:0]           square_diff
);

    // A window is kept as a low half {B[9:0], A[10:0], Sy[5:0], Sx[5:0]} and a
    // high half of the same layout. The high half is added one cycle later,
    // which keeps every adder behind the slot multiplexer at 11 bits or less.
    localparam int HALF = 33;

    logic [SLOTS-1:0][HALF-1:0] active_low;
    logic [SLOTS-1:0][HALF-1:0] active_high;
    logic [SLOTS-1:0][HALF-1:0] held_low;
    logic [SLOTS-1:0][HALF-1:0] held_high;

    logic [HALF-1:0]       base_low;
    logic [HALF-1:0]       next_low;
    logic [3:0]            carries;

    logic                  high_valid;
    logic                  high_first;
    logic                  high_last;
    logic [INDEX_BITS-1:0] high_slot;
    logic [3:0]            high_carries;
    logic [3:0]            high_x;
    logic [3:0]            high_y;
    logic [8:0]            high_sum;
    logic [7:0]            high_diff;
    logic [HALF-1:0]       base_high;
    logic [HALF-1:0]       next_high;

    logic [SLOTS-1:0]      filled;
    logic [SLOTS-1:0]      emptied;
    logic [INDEX_BITS-1:0] read_slot;
    logic [HALF-1:0]       read_low;
    logic [HALF-1:0]       read_high;

    // ------------------------------------------------------------------------
    // Low half
    // ------------------------------------------------------------------------

    pyramid_select #(.WIDTH(HALF), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_active_low (
        .inputs   (active_low),
        .index    (add_slot),
        .selected (base_low)
    );

    always_comb begin
        logic [HALF-1:0] start_value;
        logic [6:0]      low_x;
        logic [6:0]      low_y;
        logic [11:0]     low_sum;
        logic [10:0]     low_diff;

        start_value = add_first ? '0 : base_low;
        low_x = {1'b0, start_value[5:0]} + {1'b0, add_sum_x[5:0]};
        low_y = {1'b0, start_value[11:6]} + {1'b0, add_sum_y[5:0]};
        low_sum = {1'b0, start_value[22:12]} + {1'b0, add_square_sum[10:0]};
        low_diff = {1'b0, start_value[32:23]} + {1'b0, add_square_diff[9:0]};
        next_low = {low_diff[9:0], low_sum[10:0], low_y[5:0], low_x[5:0]};
        carries = {low_diff[10], low_sum[11], low_y[6], low_x[6]};
    end

    always_ff @(posedge clk) begin
        high_first <= add_first;
        high_last <= add_last;
        high_slot <= add_slot;
        high_carries <= carries;
        high_x <= add_sum_x[9:6];
        high_y <= add_sum_y[9:6];
        high_sum <= add_square_sum[19:11];
        high_diff <= add_square_diff[17:10];
    end

    // ------------------------------------------------------------------------
    // High half
    // ------------------------------------------------------------------------

    pyramid_select #(.WIDTH(HALF), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_active_high (
        .inputs   (active_high),
        .index    (high_slot),
        .selected (base_high)
    );

    always_comb begin
        logic [HALF-1:0] start_value;

        start_value = high_first ? '0 : base_high;
        next_high[5:0] = start_value[5:0] + {2'b0, high_x} + {5'b0, high_carries[0]};
        next_high[11:6] = start_value[11:6] + {2'b0, high_y} + {5'b0, high_carries[1]};
        next_high[22:12] = start_value[22:12] + {2'b0, high_sum} + {10'b0, high_carries[2]};
        next_high[32:23] = start_value[32:23] + {2'b0, high_diff} + {9'b0, high_carries[3]};
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic select_low;
        logic select_high;

        assign select_low = add_valid && (add_slot == INDEX_BITS'(slot));
        assign select_high = high_valid && (high_slot == INDEX_BITS'(slot));

        always_ff @(posedge clk) begin
            if (select_low && !add_last) begin
                active_low[slot] <= next_low;
            end
            if (select_low && add_last) begin
                held_low[slot] <= next_low;
            end
            if (select_high && !high_last) begin
                active_high[slot] <= next_high;
            end
            if (select_high && high_last) begin
                held_high[slot] <= next_high;
            end
        end

        assign filled[slot] = select_high && high_last;
        assign emptied[slot] = take && (read_slot == INDEX_BITS'(slot));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
            full <= '0;
        end else begin
            high_valid <= add_valid;
            full <= (full & ~emptied) | filled;
        end
    end

    // ------------------------------------------------------------------------
    // Holding buffer read
    // ------------------------------------------------------------------------

    // Windows of a band are taken in slot order, and a full pass leaves the
    // pointer at slot 0 again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= '0;
        end else if (take) begin
            if (read_slot == slots_used - 1'b1) begin
                read_slot <= '0;
            end else begin
                read_slot <= read_slot + 1'b1;
            end
        end
    end

    pyramid_select #(.WIDTH(HALF), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_held_low (
        .inputs   (held_low),
        .index    (read_slot),
        .selected (read_low)
    );

    pyramid_select #(.WIDTH(HALF), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_held_high (
        .inputs   (held_high),
        .index    (read_slot),
        .selected (read_high)
    );

    assign ready = full[read_slot];
    assign sum_x = {read_high[5:0], read_low[5:0]};
    assign sum_y = {read_high[11:6], read_low[11:6]};
    assign square_sum = {read_high[22:12], read_low[22:12]};
    assign square_diff = {read_high[32:23], read_low[32:23]};

endmodule
