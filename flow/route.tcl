# ============================================================================
# route.tcl
# Detailed route and antenna check
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $results_dir/5_1_grt.odb

# Detailed routing depends on the thread count, so it is fixed here rather
# than taken from the command line
set_thread_count 4

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer met1 \
    -top_routing_layer $max_routing_layer \
    -output_drc $reports_dir/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A violation left after routing gets one round of diodes and a reroute
if {[check_antennas -report_file $reports_dir/route_antennas.rpt] > 0} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_options
    check_antennas -report_file $reports_dir/route_antennas.rpt
}
global_connect

write_db $results_dir/5_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers "no report"
if {[file exists $reports_dir/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports_dir/route_drc.rpt]]]
}
set report [open $reports_dir/route.rpt w]
puts $report [format "%-28s %12s" "router violations" $markers]
close $report

utl::teeFileAppendBegin $reports_dir/route.rpt
report_design_area
utl::teeFileEnd
