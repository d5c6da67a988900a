# ============================================================================
# report_synth_timing.tcl
# Ideal-clock timing of the synthesised netlist
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning in OpenSTA, so the messages
# are kept and searched
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -unconstrained_endpoints -loops -generated_clocks
set setup_messages [sta::redirect_string_end]

# A clock pin tied to a constant, such as the clock of the SRAMs' unused
# second port, starts no path. Only other unclocked pins are reported.
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_messages [sta::redirect_string_end]
set tied_clock_pins {}
foreach line [split $clock_messages "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
        lappend tied_clock_pins $name
    } else {
        append setup_messages "unclocked register pin $name\n"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report $::env(REPORT)
set channel [open $report w]
puts $channel "SDC $::env(SDC)"
puts $channel "\ncheck_setup"
puts $channel [expr {[string trim $setup_messages] eq "" ? "clean" : $setup_messages}]
puts $channel "[llength $tied_clock_pins] clock pins tied to a constant: [lsort $tied_clock_pins]"
close $channel

report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_tns >> $report
report_wns >> $report

set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
    error "$unmatched names in $::env(SDC) match nothing"
}
if {[string trim $setup_messages] ne ""} {
    error "check_setup is not clean, see $report"
}
