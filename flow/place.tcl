# ============================================================================
# place.tcl
# Repair, detailed placement and placed reports
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $results_dir/4_1_global_place.odb
source $flow_dir/corners.tcl
source $rc_file
foreach sdc $sdc_files {
    read_sdc $sdc
}

set block [ord::get_db_block]

# Padding goes back on before every legalisation
set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Sign-off wants a buffer or pad at every port: 54 inputs (msg_in_data and
# others) met logic directly in run 80, and with the inputs buffered 35
# outputs (msg_out_data, msg_out_valid, msg_out_last, msg_in_ready) did in
# run 85. On run 83's global placement the output buffers (43, the scan
# outputs too) left setup and hold at placement unchanged (trial t87p)
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair, both corners loaded
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Timing repair and legalisation leave a few pins just over the slew limit
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $results_dir/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $reports_dir/place.rpt w]

# Worst and total negative slack per capture clock, setup at the slow corner
# and hold at the fast one
puts $report [format "%-10s %-6s %-14s %10s %12s %10s" clock check corner wns_ns tns_ns failing]
foreach {check corner} [list max $slow_corner min $fast_corner] {
    foreach clock {clk pix_clk} {
        set worst($clock) INF
        set total($clock) 0.0
        set failing($clock) 0
    }
    foreach path [find_timing_paths -path_delay $check -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![info exists worst($clock)]} {
            continue
        }
        if {$worst($clock) eq "INF" || $slack < $worst($clock)} {
            set worst($clock) $slack
        }
        if {$slack < 0} {
            set total($clock) [expr {$total($clock) + $slack}]
            incr failing($clock)
        }
    }
    foreach clock {clk pix_clk} {
        puts $report [format "%-10s %-6s %-14s %10s %12.3f %10d" $clock \
            [expr {$check eq "max" ? "setup" : "hold"}] $corner \
            [expr {$worst($clock) eq "INF" ? "INF" : [format %.3f $worst($clock)]}] \
            $total($clock) $failing($clock)]
    }
}
puts $report ""
close $report

utl::teeFileAppendBegin $reports_dir/place.rpt
report_checks -path_delay max -corner $slow_corner -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -corner $fast_corner -group_path_count 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
