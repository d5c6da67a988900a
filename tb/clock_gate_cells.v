// ============================================================================
// clock_gate_cells.v
// Zero-delay models of the sky130 scan clock gates
// ============================================================================

// Liberty describes these cells only as clock-gating state tables, which
// yosys read_liberty leaves out, so they are modelled here. The enable latch
// is open while CLK is low.

module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (output GCLK, input SCE, input GATE, input CLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
    reg enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
