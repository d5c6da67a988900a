# ============================================================================
# finish.tcl
# Fill, final database, netlists and reports
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

# The unrouted variant finishes the clock-tree database instead, for a
# sign-off run that can judge everything but the wires
set finish_input [setting_from_env FINISH_INPUT 5_route]
set final_name   [setting_from_env FINAL_NAME 6_final]
read_db $results_dir/$finish_input.odb
source $flow_dir/corners.tcl
source $rc_file
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Decap and filler cells
# ----------------------------------------------------------------------------

# Decaps take every gap of three sites or more, plain fillers the rest. Both
# carry only their rails on met1, so they are placed around the routed wires.
set fill_masters {}
foreach width {12 8 6 4 3} {
    lappend fill_masters sky130_fd_sc_hd__decap_$width
}
foreach width {8 4 2 1} {
    lappend fill_masters sky130_fd_sc_hd__fill_$width
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database and netlists
# ----------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, and the resizer and the
# clock stage name some buffers after their output nets, so such instances
# get a suffix before the netlist is written
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "finish: $renamed instances renamed apart from their nets"

write_db      $results_dir/$final_name.odb
write_def     $results_dir/$final_name.def
write_verilog $results_dir/$final_name.v
write_verilog -include_pwr_gnd $results_dir/${final_name}_pg.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slack here rests on placement estimates. Each corner's extracted timing is
# reported with its views, one corner to a session.
estimate_parasitics -placement
set report [open $reports_dir/$final_name.rpt w]
puts $report "Estimated parasitics"
write_slack_table $report
write_clock_table $report

set markers "no report"
if {[file exists $reports_dir/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports_dir/route_drc.rpt]]]
}
puts $report [format "%-28s %12s" "router violations" $markers]

# Utilization counts logic, buffers, taps and SRAMs, and leaves fill out
set dbu  [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts $report [format "%-28s %12.1f um2" "cell area without fill" $used]
puts $report [format "%-28s %12.3f" "utilization" [expr {$used / $core_area}]]
puts $report ""
close $report

utl::teeFileAppendBegin $reports_dir/$final_name.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -setup -scenes $corner
}
report_checks -path_delay max -corner $slow_corner -group_path_count 1
report_checks -path_delay min -corner $fast_corner -group_path_count 1
utl::teeFileEnd
