# ============================================================================
# route.tcl
# Detailed route and antenna check (the antenna round follows the repair
# stage: antennas.tcl)
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_schedule.tcl

# The route stage runs the router's schedule (route_schedule.tcl) row by
# row in one router session from the global route: rows 0 to 2 route every
# net and rip up all nets of each clip, and rows 3 to ROUTE_LAST_ROW work
# on the markers, until ROUTE_STALL_ROWS rows one after another have left
# no fewer violations than the best (route_rows). On a small block (sky130hd's gcd)
# the rows so run gave the router's own counts pass for pass. In the
# router's source, each of its own passes after one whose count fell
# little has a clip two gcells wider, up to 18 gcells more, and the passes
# run on to the last whatever the count does: with the markers in one
# congested area (G3's north box), passes 12 to 16 of run 91's route stage
# took up to 37 minutes each on 8 threads with about two threads busy, and
# passes 0 to 18 took 5 hours 8 minutes, for 517 violations after pass 16
# and 805 after pass 18. Each row here runs at its table's clip size.
#
# A route may run in parts: a part routes on from the wires that the last
# one saved (ROUTE_CONTINUE), from row ROUTE_CONTINUE_ROW after an
# incremental pass, and a part may stop once it has saved them
# (ROUTE_DETAILED_ONLY).
set route_continue      [setting_from_env ROUTE_CONTINUE 0]
set route_detailed_only [setting_from_env ROUTE_DETAILED_ONLY 0]
set route_last_row      [setting_from_env ROUTE_LAST_ROW 19]
read_db $results_dir/[expr {$route_continue ? "5_2_route" : "5_1_grt"}].odb

# Nets named in ROUTE_CLEAR_NETS, and the trunk nets of saved wires, lose
# their wires before a part and are routed again from their guides
# (route_schedule.tcl)
route_clear_nets route

# Detailed routing depends on the thread count, so it is fixed here rather
# than taken from the command line. A trial beside another run may set its
# own, and its record names it.
set_thread_count [setting_from_env ROUTE_THREADS 8]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]
set route_options [list \
    -output_drc $reports_dir/[setting_from_env ROUTE_DRC_REPORT route_drc.rpt] \
    -droute_end_iter $route_last_row \
    -verbose 1]
set first_row [expr {$route_continue ? [setting_from_env ROUTE_CONTINUE_ROW 3] : 0}]
route_rows $route_options $first_row $route_last_row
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
