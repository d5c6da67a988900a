# ============================================================================
# scan_flops.tcl
# Test-ready netlist: every flop of the synthesized netlist becomes its scan
# twin, so that the synthesized area that sizes the outline holds the cells
# that the block is built from
# ============================================================================

yosys -import

foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_verilog $::env(NETLIST_IN)
hierarchy -check -top $::env(DESIGN)

techmap -map $::env(FLOP_MAP)
hilomap -singleton -locell sky130_fd_sc_hd__conb_1 LO -hicell sky130_fd_sc_hd__conb_1 HI

# A flop without a scan twin stops the build here
select -assert-none t:sky130_fd_sc_hd__dfxtp_* t:sky130_fd_sc_hd__edfxtp_* \
    t:sky130_fd_sc_hd__dfrtp_* t:sky130_fd_sc_hd__dfstp_* t:sky130_fd_sc_hd__dfbbp_*
check -assert -mapped

write_verilog -nohex -nodec $::env(NETLIST_OUT)
