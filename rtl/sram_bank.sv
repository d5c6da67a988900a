// ============================================================================
// sram_bank.sv
// Thumbnail bank around one 512x32 SRAM macro
// ============================================================================

module sram_bank (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        select,
    input  logic        write,
    input  logic [3:0]  byte_mask,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] unused_port1;

    // Test mode keeps the macro deselected, so scan capture never writes it.
    // Port 1 is unused and every input is held high. The macro enables its
    // word lines and sense amplifiers only while the clock is low, so a high
    // clock keeps the port idle whatever its select flop holds at power-up,
    // and one tie net can serve all eleven pins.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~select | test_mode),
        .web0   (~write),
        .wmask0 (byte_mask),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b1),
        .csb1   (1'b1),
        .addr1  ({9{1'b1}}),
        .dout1  (unused_port1)
    );

endmodule
