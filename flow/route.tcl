# ============================================================================
# route.tcl
# Detailed route and antenna check (the antenna round follows the repair
# stage: antennas.tcl)
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_schedule.tcl

# A route longer than a working session runs in parts: each part routes on
# from the wires that the last one saved (ROUTE_CONTINUE), and a part may
# stop once it has saved them (ROUTE_DETAILED_ONLY). The router keeps the
# saved wires and works only where markers are left: on a small block, a
# part started from 112 violations spent 4 s on its first pass, against
# 27 s for the first pass from the global route.
set route_continue      [setting_from_env ROUTE_CONTINUE 0]
set route_detailed_only [setting_from_env ROUTE_DETAILED_ONLY 0]
read_db $results_dir/[expr {$route_continue ? "5_2_route" : "5_1_grt"}].odb

# Nets named in ROUTE_CLEAR_NETS lose their wires before a part and are
# routed again from their guides (route_schedule.tcl)
route_clear_nets route

# Detailed routing depends on the thread count, so it is fixed here rather
# than taken from the command line. A trial beside another run may set its
# own, and its record names it.
set_thread_count [setting_from_env ROUTE_THREADS 8]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Repair passes are bounded so that a congested block still finishes. A
# trial on a block far from routable may bound them further.
set route_end_iteration [setting_from_env ROUTE_END_ITERATION 20]
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]
set route_options [list \
    -output_drc $reports_dir/[setting_from_env ROUTE_DRC_REPORT route_drc.rpt] \
    -drc_report_iter_step 2 \
    -droute_end_iter $route_end_iteration \
    -verbose 1]
detailed_route {*}$route_options
# Written aside and renamed, so that a part stopped while writing leaves
# the last part's wires
write_db $results_dir/5_2_route.odb.part
file rename -force $results_dir/5_2_route.odb.part $results_dir/5_2_route.odb
if {$route_detailed_only} {
    exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Checked here for the record; the round of diodes follows the repair stage
# (antennas.tcl)
check_antennas -report_file $reports_dir/route_antennas.rpt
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
