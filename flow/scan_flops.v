// Scan twins of the flops that synthesis maps to. SCD and SCE are tied low
// until global placement, where the chains are stitched by location.

module sky130_fd_sc_hd__dfxtp_1 (input CLK, input D, output Q);
    sky130_fd_sc_hd__sdfxtp_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .SCD(1'b0),
        .SCE(1'b0),
        .Q(Q)
    );
endmodule

module sky130_fd_sc_hd__edfxtp_1 (input CLK, input D, input DE, output Q);
    sky130_fd_sc_hd__sedfxtp_1 _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .D(D),
        .DE(DE),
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
