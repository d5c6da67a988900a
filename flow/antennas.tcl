# ============================================================================
# antennas.tcl
# Antenna round on the repaired, routed block
# ============================================================================
#
# The round follows the repair stage, since the repair stage routes the
# nets of every cell that it changes again and a rerouted long net can break
# the rule anew. A violation left gets one round of diodes and a reroute,
# and no cell moves. The diodes go into free sites under wires of the
# lowest layer on which their gate breaks the rule, wires that reach the
# gate through that layer and those below, and their nets get guides down
# to li1 there (antenna_diodes.tcl), so that the router joins each diode to
# the wire above it: diodes beside the gates, which the router joined
# through upper layers, left all 691 nets of run 73's wires over the rule
# (run 76). The router then connects the diodes on the saved wires by rows
# 3 to ANTENNA_ROUTE_LAST of its schedule (route_schedule.tcl).
#
# The router's own repair (repair_antennas), which legalises its diodes
# among the routed cells, put 3,240 diodes into run 59's routed wires and
# left 25,086 router violations after its next pass. Its jumpers after
# routing (-jumper_only) marked no net on run 73's wires beyond the 731
# that the global route's jumpers had marked, and the router had not kept
# to those.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/route_schedule.tcl
source $flow_dir/antenna_diodes.tcl
source $flow_dir/guide_edits.tcl

set antennas_input [setting_from_env ANTENNAS_INPUT 5_3_eco]
read_db $results_dir/$antennas_input.odb

# The route stage's thread count and layers
set_thread_count [setting_from_env ROUTE_THREADS 8]
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]
set route_options [list \
    -output_drc $reports_dir/antennas_drc.rpt \
    -droute_end_iter 40 \
    -verbose 1]

set report [open $reports_dir/antennas.rpt w]
# Hand edits of a few nets' guides (guide_edits.tcl), routed with the
# diodes
set edited 0
set guide_edits [setting_from_env ANTENNAS_GUIDE_EDITS {}]
if {$guide_edits ne ""} {
    set edited [apply_guide_edits $guide_edits]
    puts $report [format "%-28s %8d" "nets with edited guides" $edited]
}
set before [check_antennas -report_file $reports_dir/antennas_before.rpt]
puts $report [format "%-28s %8d" "nets over the rule before" $before]
set markers 0
if {$before > 0} {
    set padded [concat [split [string trim [read [open $padding_cells]]] "\n"] $spacing_masters]
    set counts [place_antenna_diodes $reports_dir/antennas_before.rpt $padded]
    puts "antenna diodes: $counts"
    dict for {key value} $counts {
        puts $report [format "%-28s %8d" "diodes: $key" $value]
    }
}
if {$before > 0 || $edited > 0} {
    global_connect
    # Nets named in ROUTE_CLEAR_NETS are routed again from their guides
    # (route_schedule.tcl)
    route_clear_nets antennas
    set markers [route_rows $route_options 3 [setting_from_env ANTENNA_ROUTE_LAST 40]]
}
set after [check_antennas -report_file $reports_dir/antennas_after.rpt]
puts $report [format "%-28s %8d" "router violations" $markers]
puts $report [format "%-28s %8d" "nets over the rule after" $after]
close $report
global_connect
write_db $results_dir/5_4_antennas.odb
