# ============================================================================
# scan_flops.tcl
# Enable clock gates and scan twins of every flop
# ============================================================================

yosys -import

foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_verilog $::env(NETLIST_IN)
hierarchy -check -top $::env(DESIGN)

# ----------------------------------------------------------------------------
# Enable flops behind RTL gates
# ----------------------------------------------------------------------------

# A group of this many enable flops or more, on one clock and one enable,
# gets its own gate. A group saves 10.01 um2 a flop (sedfxtp_1 to sdfxtp_1)
# against 22.52 um2 of sdlclkp_4 and, behind an RTL gate, 6.26 um2 of
# and2_1, so three is the break-even and four leaves a margin.
set gate_min_flops 4

# A new gate behind an RTL gate would put its registers two cells below the
# trunk, against one for every other register. Such a group moves to the
# RTL gate's own clock instead, with the RTL enable folded into its own.
set unfolded $::env(NETLIST_OUT).unfolded.json
set folded   $::env(NETLIST_OUT).folded.json
write_json $unfolded
yosys log [exec python3 $::env(FOLD_SCRIPT) $unfolded $folded $gate_min_flops]
design -reset
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_json $folded
hierarchy -check -top $::env(DESIGN)
file delete $unfolded $folded

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

techmap -map $::env(ENABLE_MAP)
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_flops
yosys rename -enumerate -pattern enable_gate_% t:sky130_fd_sc_hd__sdlclkp_*

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

techmap -map $::env(FLOP_MAP)
hilomap -singleton -locell sky130_fd_sc_hd__conb_1 LO -hicell sky130_fd_sc_hd__conb_1 HI

# A flop without a scan twin stops the build here
select -assert-none t:sky130_fd_sc_hd__dfxtp_* t:sky130_fd_sc_hd__edfxtp_* \
    t:sky130_fd_sc_hd__dfrtp_* t:sky130_fd_sc_hd__dfstp_* t:sky130_fd_sc_hd__dfbbp_* t:\$_*
check -assert -mapped

write_verilog -nohex -nodec $::env(NETLIST_OUT)
