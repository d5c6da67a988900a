// ============================================================================
// reset_sync.sv
// Reset synchroniser with test-mode bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic request_n,
    input  logic test_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= request_n;
            stage2 <= stage1;
        end
    end

    // Test mode hands reset control to the pins, so scan capture sees a plain reset
    assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
