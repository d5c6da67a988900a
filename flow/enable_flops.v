// ============================================================================
// enable_flops.v
// Mapped enable flops back to generic enable flops
// ============================================================================

module sky130_fd_sc_hd__edfxtp_1 (input CLK, input D, input DE, output Q);
    \$_DFFE_PP_ _TECHMAP_REPLACE_ (
        .C(CLK),
        .D(D),
        .E(DE),
        .Q(Q)
    );
endmodule
