// ============================================================================
// bank_port.sv
// Thumbnail bank with local write and read counters
// ============================================================================

module bank_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic        write_frame_first,
    input  logic        write_row_last,
    input  logic [7:0]  write_pixel,
    input  logic        write_enable,
    input  logic        held,

    input  logic        read_enable,
    input  logic        read_load,
    input  logic        read_step,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [8:0] write_word;
    logic [1:0] write_byte;
    logic [8:0] pixel_word;
    logic [1:0] pixel_byte;
    logic       write_request;
    logic       read_request;
    logic [8:0] read_counter;
    logic [8:0] read_next;

    logic        macro_select;
    logic        macro_write;
    logic [3:0]  macro_mask;
    logic [8:0]  macro_address;
    logic [7:0]  macro_pixel;
    logic [31:0] macro_data;
    logic        read_pending;
    logic        read_clk;

    // ------------------------------------------------------------------------
    // Write address
    // ------------------------------------------------------------------------

    assign pixel_word = write_frame_first ? 9'd0 : write_word;
    assign pixel_byte = write_frame_first ? 2'd0 : write_byte;

    // Every port follows the bus, so the counter is right whichever bank the
    // frame lands in
    always_ff @(posedge clk) begin
        if (write_valid) begin
            if (write_row_last || pixel_byte == 2'd3) begin
                write_word <= pixel_word + 9'd1;
                write_byte <= 2'd0;
            end else begin
                write_word <= pixel_word;
                write_byte <= pixel_byte + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    assign write_request = write_valid && write_enable;
    assign read_request  = read_enable && (read_load || read_step);
    assign read_next     = read_load ? read_address : read_counter;

    always_ff @(posedge clk) begin
        if (read_request) begin
            read_counter <= read_next + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macro inputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_select <= 1'b0;
            macro_write  <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            macro_select <= write_request || read_request;
            macro_write  <= write_request;
            read_pending <= macro_select && !macro_write;
        end
    end

    always_ff @(posedge clk) begin
        if (write_request) begin
            macro_address <= pixel_word;
            macro_mask    <= 4'b0001 << pixel_byte;
            macro_pixel   <= write_pixel;
        end else if (read_request) begin
            macro_address <= read_next;
        end
    end

    sram_bank u_bank (
        .clk        (clk),
        .test_mode  (test_mode),
        .select     (macro_select),
        .write      (macro_write),
        .byte_mask  (macro_mask),
        .address    (macro_address),
        .write_data ({4{macro_pixel}}),
        .read_data  (macro_data)
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // The register only clocks after a read, so the word stays put between
    // reads and no cycle captures the macro's undefined output
    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    held_bank_write: assert property (@(posedge clk) !(macro_select && macro_write && held));
    read_while_filling: assert property (@(posedge clk) !(write_request && read_request));

endmodule
