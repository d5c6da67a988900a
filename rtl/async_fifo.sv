// ============================================================================
// async_fifo.sv
// Eight-entry asynchronous FIFO with Gray pointers
// ============================================================================

module async_fifo #(
    parameter int WIDTH = 82
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             scan_en,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [3:0] write_pointer;
    logic [3:0] write_gray;
    logic [3:0] read_pointer;
    logic [3:0] read_gray;
    logic [3:0] read_gray_synced;
    logic       full;
    logic       write_accept;
    logic [3:0] write_pointer_next;

    assign full               = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
    assign write_accept       = write_enable & ~full;
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    sync_2ff #(
        .WIDTH (4)
    ) u_read_gray_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Storage, one clock gate per entry
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] entry [8];

    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk     (write_clk),
            .enable  (write_accept && write_pointer[2:0] == 3'(index)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= write_data;
        end

        assign entry[index] = stored;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [3:0] write_gray_synced;
    logic [3:0] read_pointer_next;

    sync_2ff #(
        .WIDTH (4)
    ) u_write_gray_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // The entry under the read pointer is stable once the synchronised write
    // pointer has passed it, so the word is taken in the cycle it is seen.
    assign read_valid        = read_gray != write_gray_synced;
    assign read_data         = entry[read_pointer[2:0]];
    assign read_pointer_next = read_pointer + {3'd0, read_valid};

    // The pointer is written as an add of the valid bit rather than an
    // enabled increment, which keeps the read mux on mux4 cells in synthesis.
    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

endmodule
