# ============================================================================
# route_escalate.tcl
# A part of a long detailed route that takes the router's later rows
# ============================================================================
#
# Each part of a route that runs in parts (route.tcl with ROUTE_CONTINUE)
# starts the router's schedule again at its first row, and so never reaches
# the later rows that clear what a stalled part leaves (see
# route_schedule.tcl). This stage reads the saved wires and runs the rows
# ROUTE_ESCALATE_FIRST to ROUTE_ESCALATE_LAST of the schedule one pass each,
# after one incremental pass that checks them, and saves the wires.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_schedule.tcl

set first_row [setting_from_env ROUTE_ESCALATE_FIRST 18]
set last_row  [setting_from_env ROUTE_ESCALATE_LAST 40]
read_db $results_dir/5_2_route.odb

# Nets named in ROUTE_CLEAR_NETS lose their wires first and are routed
# again from their guides (route_schedule.tcl)
route_clear_nets route_escalate

set_thread_count [setting_from_env ROUTE_THREADS 8]
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]

set count [route_rows [list \
    -output_drc $reports_dir/[setting_from_env ROUTE_DRC_REPORT route_drc.rpt] \
    -droute_end_iter $last_row \
    -verbose 1] $first_row $last_row]
puts "route_escalate: $count violations after the last row"

# Written aside and renamed, so that a stage stopped while writing leaves
# the last part's wires
write_db $results_dir/5_2_route.odb.part
file rename -force $results_dir/5_2_route.odb.part $results_dir/5_2_route.odb
