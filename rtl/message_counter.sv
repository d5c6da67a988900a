// ============================================================================
// message_counter.sv
// Saturating event counter for the result message
// ============================================================================

module message_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] events,
    input  logic       take,
    output logic [7:0] count
);

    logic [8:0] sum;

    assign sum = {1'b0, count} + {7'd0, events};

    // An event in the taking cycle belongs to the next message
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (take) begin
            count <= {6'd0, events};
        end else begin
            count <= sum[7:0] | {8{sum[8]}};
        end
    end

endmodule
