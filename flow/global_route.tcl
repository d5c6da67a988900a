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

# Half of met1 is held back for pin access in the full-height parts of the
# west and east strips, the dense regions, and nothing elsewhere. Held back
# over the whole block with a third of met2 (run 28), the share left the
# data channels G1 and G3 too few tracks for the SRAM data nets and the
# channel too few for its crossings, and 10,226 of 12,164 units of overflow
# lay over the SRAMs, where the detailed router has no track. Held back in
# the channel's ends as well, it left 1,172 units, against 312 for the
# strips alone (quick global routes of run 28's tree). Without any
# adjustment the guides put 3.4 m of the 4.3 m of wire on met1 and met2, and
# the detailed router's first two passes ended at 94,888 and 60,673
# violations (run 26).
if {[llength $grt_layer_adjustment] > 0} {
    foreach {layer adjustment} $grt_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Each box is taken in by one global-route cell. On its outer cells the
# router lowers every edge's capacity, and an edge already at zero there
# wraps round to 65,5xx tracks (GRT-0113 and GRT-0114). Quick global routes
# of run 34's tree gave 230 such edges with the strips' full boxes and 2
# with the boxes taken in, at 737 and 774 units of overflow.
set boxes [region_boxes $block $macro_halo $channel_end_regions]
foreach region $grt_dense_regions {
    lassign [lmap value [lindex [dict get $boxes $region] 0] {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
        [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
    foreach {layer adjustment} $grt_dense_adjustment {
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}

# G3 may be held back in both its boxes (grt_data_adjustment), since its
# north box holds lanes 2 and 3 and the ports of B2 and B3 at about half of
# its area, like the strips. From run 59's tree, met1 at 0.5 there cut G3's
# router markers after pass 2 from 4,932 to 3,774 (run 63, trial t65).
foreach {layer adjustment} $grt_data_adjustment {
    foreach box [dict get $boxes g3] {
        lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
        set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
            [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}

# The channel's ends are held back as well, since their cells use met1 as
# the strips' do. On run 39's tree that raised the first global route's
# overflow from 238 to 1,327 units, in the ends where its detailed route
# left most markers, and with the thinner east end it is 186 (run 41).
foreach region $channel_end_regions {
    set region_boxes [dict get $boxes $region]
    if {[llength $grt_end_adjustment] == 0 || [llength $region_boxes] < 2} {
        continue
    }
    lassign [lmap value [lindex $region_boxes 1] {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
        [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
    foreach {layer adjustment} $grt_end_adjustment {
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}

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
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $setup_margin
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
