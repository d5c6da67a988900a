// ============================================================================
// scan_flops.v
// Scan twins of the mapped and gated flops
// ============================================================================

// SCD and SCE are tied low until global placement, where the chains are
// stitched by location. Enable flops arrive as generic cells, those that
// clock gating took without their enable.

module sky130_fd_sc_hd__dfxtp_1 (input CLK, input D, output Q);
    sky130_fd_sc_hd__sdfxtp_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule

module \$_DFF_P_ (input C, input D, output Q);
    sky130_fd_sc_hd__sdfxtp_1 _TECHMAP_REPLACE_ (
        .CLK(C),
        .D(D),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule

module \$_DFFE_PP_ (input C, input D, input E, output Q);
    sky130_fd_sc_hd__sedfxtp_1 _TECHMAP_REPLACE_ (
        .CLK(C),
        .D(D),
        .DE(E),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule

module sky130_fd_sc_hd__dfrtp_1 (input CLK, input D, input RESET_B, output Q);
    sky130_fd_sc_hd__sdfrtp_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .RESET_B(RESET_B),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule

module sky130_fd_sc_hd__dfstp_1 (input CLK, input D, input SET_B, output Q);
    sky130_fd_sc_hd__sdfstp_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .SET_B(SET_B),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule
