# ============================================================================
# global_route.tcl
# Global route, antenna repair and routed-estimate timing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

read_db $results_dir/4_cts.odb
source $flow_dir/corners.tcl
source $rc_file
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# OpenROAD has no routing layer range on a single net. The router gives the
# -clock range to every clock net that drives no register clock pin, which
# are exactly the trunk nets above the leaf buffers, and keeps leaf nets on
# the signal range. Pins below the range are reached by via stacks.
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]

source $flow_dir/grt_adjustments.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stage goes on past overflow, so that the block reaches GDS and a full
# sign-off run lists the routing misses. congestion.rpt shows where.
# A region adjustment on an edge that blockages have already taken to zero
# wraps it round to 65,5xx tracks (GRT-0113), and the router then sends
# wires through it as if it were free. Runs 41, 42, 49 and 51 had one to
# four such met1 edges, which also raised the layer's reported capacity
# above its original; the stage's report counts them.
set grt_first_log $reports_dir/global_route_first.log
utl::teeFileBegin $grt_first_log
set grt_congestion_iterations 10
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion \
    -congestion_iterations $grt_congestion_iterations -verbose
utl::teeFileEnd
set stream [open $grt_first_log]
set wrapped_edges [regexp -all -line {GRT-0113} [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------------

# Routed estimates lost 0.45 to 0.75 ns of setup and up to 0.22 ns of hold
# against the tree stage's placement estimates (runs 20 and 22), so both are
# repaired again here and the moved cells routed again. Placement estimates
# take no detour round the SRAM columns, so nets across a column come here
# with drivers sized for half their length (a nor2b_4 at 7.4 ns of slew on
# 1 mm in run 34), and slew is repaired first. A second round follows the
# reroute of the moved cells, which changed the routes of their nets.
# Extraction after detailed routing read 0.925 ns less setup than this
# stage and 1,223 pins over the slew limit (runs 73 and 80), and a repair
# after routing sends its new nets round the macros (run 79), so setup and
# slew are repaired here with margins.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design -slew_margin $grt_electrical_margin -cap_margin $grt_electrical_margin
    repair_timing -setup -setup_margin $grt_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement -max_displacement {600 600}
    global_route -end_incremental -allow_congestion
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each SRAM's port-1 inputs share one tie net, whose diode beside the tie
# protects the wire round the macro (global placement). A repair with diodes
# once put eleven of them on one such pin, all over the macro, and stopped
# (DPL-0036), so those pins still leave their nets during the repair, and
# check_antennas judges them.
set block [ord::get_db_block]
set tie_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} {
                lappend tie_pins [list $sink $net]
            }
        }
    }
}
foreach pin $tie_pins {
    [lindex $pin 0] disconnect
}

# Jumpers only. Diodes moved cells by legalisation, and the incremental
# route of the 25,220 nets that they touched ran for over 45 minutes on run
# 16's tree, so diodes wait for the round after detailed routing.
repair_antennas -jumper_only -ratio_margin 30

global_route -start_incremental
foreach pin $tie_pins {
    [lindex $pin 0] connect [lindex $pin 1]
}
global_route -end_incremental -allow_congestion
puts "antenna repair: [llength $tie_pins] SRAM tie pins held out"
check_placement -verbose
global_connect
check_antennas -report_file $reports_dir/grt_antennas.rpt

write_db $results_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $reports_dir/global_route.rpt w]
write_slack_table $report
write_clock_table $report

# Trunk nets by layer, from their guides
set block [ord::get_db_block]
set trunk_nets 0
set guide_length {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        continue
    }
    incr trunk_nets
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        dict incr guide_length $layer [expr {max([$box dx], [$box dy])}]
    }
}
puts $report [format "%-24s %8d" "edges wrapped (GRT-0113)" $wrapped_edges]
puts $report [format "%-24s %8d" "clock trunk nets" $trunk_nets]
dict for {layer length} $guide_length {
    puts $report [format "%-24s %8s %12.1f um of guide" "" $layer [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
close $report

utl::teeFileAppendBegin $reports_dir/global_route.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
