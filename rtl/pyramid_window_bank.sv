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

    input  logic                  lookup_valid,
    input  logic                  lookup_first,
    input  logic                  lookup_last,
    input  logic [INDEX_BITS-1:0] lookup_slot,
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

    // A window is kept in three parts of the layout {B, A, Sy[3:0], Sx[3:0]},
    // with A in 7, 7 and 8 bits and B in 7, 7 and 6 bits. Each part is added
    // one cycle after the part below it, onto a base that was read in the
    // cycle before, so no carry chain is longer than 8 bits.
    localparam int PART  = 22;
    localparam int PARTS = 3;

    logic [PARTS-1:0][SLOTS-1:0][PART-1:0] active;
    logic [PARTS-1:0][SLOTS-1:0][PART-1:0] held;

    logic [SLOTS-1:0]                lookup_hot;
    logic                            lookup_repeat;
    logic [PART-1:0]                 lookup_stored;
    logic [PARTS-1:0][SLOTS-1:0]     stage_hot;
    logic [PARTS-2:0]                stage_first;
    logic [PARTS-1:0]                stage_last;
    logic [PARTS-2:0]                stage_repeat;
    logic [PARTS-1:0][PART-1:0]      base;
    logic [PARTS-1:0][PART-1:0]      next;
    logic [PARTS-1:0][PART-1:0]      addend;
    logic [PARTS-1:1][3:0]           carry_in;
    logic [PARTS-2:0][3:0]           carry_out;

    logic [PART-1:0]                 part1_data;
    logic [13:0]                     part2_early;
    logic [13:0]                     part2_data;

    logic [SLOTS-1:0]                filled;
    logic [SLOTS-1:0]                emptied;
    logic [INDEX_BITS-1:0]           read_slot;
    logic [PARTS-1:0][PART-1:0]      read_part;

    // ------------------------------------------------------------------------
    // Lookup stage
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_lookup
        assign lookup_hot[slot] = lookup_valid && (lookup_slot == INDEX_BITS'(slot));
    end

    // A word that follows another word of the same slot in the next cycle
    // takes each part from the adder instead of the slot register.
    assign lookup_repeat = |(lookup_hot & stage_hot[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_hot <= '0;
        end else begin
            stage_hot <= {stage_hot[PARTS-2:0], lookup_hot};
        end
    end

    always_ff @(posedge clk) begin
        stage_first <= {stage_first[PARTS-3:0], lookup_first};
        stage_last <= {stage_last[PARTS-2:0], lookup_last};
        stage_repeat <= {stage_repeat[PARTS-3:0], lookup_repeat};
    end

    // ------------------------------------------------------------------------
    // Addends
    // ------------------------------------------------------------------------

    assign addend[0] = {add_square_diff[6:0], add_square_sum[6:0], add_sum_y[3:0], add_sum_x[3:0]};
    assign addend[1] = part1_data;
    assign addend[2] = {2'b0, part2_data[13:10], 2'b0, part2_data[9:4], 2'b0, part2_data[3:2], 2'b0, part2_data[1:0]};

    always_ff @(posedge clk) begin
        part1_data <= {add_square_diff[13:7], add_square_sum[13:7], add_sum_y[7:4], add_sum_x[7:4]};
        part2_early <= {add_square_diff[17:14], add_square_sum[19:14], add_sum_y[9:8], add_sum_x[9:8]};
        part2_data <= part2_early;
        carry_in <= carry_out;
    end

    // ------------------------------------------------------------------------
    // Parts
    // ------------------------------------------------------------------------

    pyramid_select #(.WIDTH(PART), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_lookup (
        .inputs   (active[0]),
        .index    (lookup_slot),
        .selected (lookup_stored)
    );

    for (genvar part = 0; part < PARTS; part++) begin : g_part
        localparam int SUM_BITS = (part == PARTS - 1) ? 8 : 7;
        localparam int DIFF_LOW = 8 + SUM_BITS;

        logic [PART-1:0] stored;
        logic            first;
        logic            repeated;
        logic [3:0]      carry;

        // The lowest part is read with the binary slot, the others with the
        // one-hot slot of the stage below.
        if (part == 0) begin : g_bottom
            assign stored = lookup_stored;
            assign first = lookup_first;
            assign repeated = lookup_repeat;
            assign carry = '0;
        end else begin : g_upper
            always_comb begin
                stored = '0;
                for (int slot = 0; slot < SLOTS; slot++) begin
                    stored = stored | (active[part][slot] & {PART{stage_hot[part-1][slot]}});
                end
            end

            assign first = stage_first[part-1];
            assign repeated = stage_repeat[part-1];
            assign carry = carry_in[part];
        end

        always_ff @(posedge clk) begin
            if (first) begin
                base[part] <= '0;
            end else if (repeated) begin
                base[part] <= next[part];
            end else begin
                base[part] <= stored;
            end
        end

        // Field adds with the carries of the part below
        if (part < PARTS - 1) begin : g_carry
            logic [4:0]          field_x;
            logic [4:0]          field_y;
            logic [SUM_BITS:0]   field_sum;
            logic [PART-DIFF_LOW:0] field_diff;

            assign field_x = {1'b0, base[part][3:0]} + {1'b0, addend[part][3:0]} + 5'(carry[0]);
            assign field_y = {1'b0, base[part][7:4]} + {1'b0, addend[part][7:4]} + 5'(carry[1]);
            assign field_sum = {1'b0, base[part][DIFF_LOW-1:8]} + {1'b0, addend[part][DIFF_LOW-1:8]}
                             + (SUM_BITS + 1)'(carry[2]);
            assign field_diff = {1'b0, base[part][PART-1:DIFF_LOW]} + {1'b0, addend[part][PART-1:DIFF_LOW]}
                              + (PART - DIFF_LOW + 1)'(carry[3]);
            assign next[part] = {field_diff[PART-DIFF_LOW-1:0], field_sum[SUM_BITS-1:0], field_y[3:0], field_x[3:0]};
            assign carry_out[part] = {field_diff[PART-DIFF_LOW], field_sum[SUM_BITS], field_y[4], field_x[4]};
        end else begin : g_top
            assign next[part][3:0] = base[part][3:0] + addend[part][3:0] + 4'(carry[0]);
            assign next[part][7:4] = base[part][7:4] + addend[part][7:4] + 4'(carry[1]);
            assign next[part][DIFF_LOW-1:8] = base[part][DIFF_LOW-1:8] + addend[part][DIFF_LOW-1:8]
                                            + SUM_BITS'(carry[2]);
            assign next[part][PART-1:DIFF_LOW] = base[part][PART-1:DIFF_LOW] + addend[part][PART-1:DIFF_LOW]
                                               + (PART - DIFF_LOW)'(carry[3]);
        end

        // Slot registers
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            always_ff @(posedge clk) begin
                if (stage_hot[part][slot] && !stage_last[part]) begin
                    active[part][slot] <= next[part];
                end
                if (stage_hot[part][slot] && stage_last[part]) begin
                    held[part][slot] <= next[part];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Holding buffer
    // ------------------------------------------------------------------------

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_full
        assign filled[slot] = stage_hot[PARTS-1][slot] && stage_last[PARTS-1];
        assign emptied[slot] = take && (read_slot == INDEX_BITS'(slot));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= '0;
        end else begin
            full <= (full & ~emptied) | filled;
        end
    end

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

    for (genvar part = 0; part < PARTS; part++) begin : g_read
        pyramid_select #(.WIDTH(PART), .INPUTS(SLOTS), .INDEX_BITS(INDEX_BITS)) u_held (
            .inputs   (held[part]),
            .index    (read_slot),
            .selected (read_part[part])
        );
    end

    assign ready = full[read_slot];
    assign sum_x = {read_part[2][3:0], read_part[1][3:0], read_part[0][3:0]};
    assign sum_y = {read_part[2][7:4], read_part[1][7:4], read_part[0][7:4]};
    assign square_sum = {read_part[2][15:8], read_part[1][14:8], read_part[0][14:8]};
    assign square_diff = {read_part[2][21:16], read_part[1][21:15], read_part[0][21:15]};

endmodule
