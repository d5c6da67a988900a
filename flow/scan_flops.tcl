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

# A group of enable flops on one clock and one enable gets its own gate
# when it holds more registers than the clock stage gives a gate
# (clock_gate_sinks), so that the stage always copies the gate and places
# every copy at its registers. A gate it does not copy stays where global
# placement put it: with groups of 4 or more, 12 of 32 such gates lay over
# 40 um from their registers, and one at 141 um gave 158 ps of clock slew at
# tt_025C_1v80 (run 50). Each flop saves 10.01 um2, against 22.52 um2 for
# the gate and 6.26 um2 for an and2_1 behind an RTL gate.
set settings [open [file join [file dirname [file normalize [info script]]] settings.tcl]]
if {![regexp -line {^set clock_gate_sinks\s+(\d+)} [read $settings] -> gate_sinks]} {
    error "clock_gate_sinks not found in settings.tcl"
}
close $settings
set gate_min_flops [expr {$gate_sinks + 1}]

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

# ----------------------------------------------------------------------------
# Buffers of constants
# ----------------------------------------------------------------------------

# Each bit of scan_out, which the RTL ties low until the scan stage
# (flow/scan.tcl) connects it to its chain's last Q and frees its tie cell,
# and each unit's output that a tie drives, come out of synthesis behind a
# buffer of the tie, which no later stage frees. flow/tie_buffers.py makes
# each such buffer a tie cell.
set pruned_in  $::env(NETLIST_OUT).unpruned.json
set pruned_out $::env(NETLIST_OUT).pruned.json
write_json $pruned_in
yosys log [exec python3 $::env(TIE_BUFFERS_SCRIPT) $::env(DESIGN) $pruned_in $pruned_out {*}$::env(LIBERTY_FILES)]
design -reset
foreach lib $::env(LIBERTY_FILES) {
    read_liberty -lib $lib
}
read_json $pruned_out
hierarchy -check -top $::env(DESIGN)
file delete $pruned_in $pruned_out

# A flop without a scan twin stops the build here
select -assert-none t:sky130_fd_sc_hd__dfxtp_* t:sky130_fd_sc_hd__edfxtp_* \
    t:sky130_fd_sc_hd__dfrtp_* t:sky130_fd_sc_hd__dfstp_* t:sky130_fd_sc_hd__dfbbp_* t:\$_*
check -assert -mapped

write_verilog -nohex -nodec $::env(NETLIST_OUT)
