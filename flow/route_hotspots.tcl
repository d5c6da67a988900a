# ============================================================================
# route_hotspots.tcl
# Hot-spot ECO on the detailed router's saved wires
# ============================================================================
#
# Late in a long route the router's markers gather in a few places where
# too many wires turn beside dense cells (run 59 after its pass 14: 104 of
# 231 markers within 10 um of one SRAM corner, where the cells stood at
# 0.76 of their area). The router's own passes there take up to 51 minutes
# each and gain a few markers a pass. This stage works on the cause: it
# reads the last part's marker report, takes each window of the grid that
# holds at least HOTSPOT_MIN_MARKERS markers as a hot spot, moves the cells
# that stand in a hot spot (with a margin round it) out of it by
# legalisation, clears the wires of their nets and of the nets that the
# markers there name, and routes on. Every other cell stays where it is.
#
# As it stands the round sets a route back: from run 59's pass 4 (562
# cells moved, 1,166 nets cleared) the router's next passes ended at
# 37,289 and 35,327 violations (runs 67 and 68) against 4,659 for a part
# without it, because the incremental global route gives about one cleared
# net in eight guides inside a macro. The report counts those guides.
#
# In:  5_2_route.odb and the marker report HOTSPOT_DRC_REPORT (a report of
#      detailed_route -output_drc, as the route parts write them)
# Out: 5_2_route.odb (written aside and renamed, as a route part does), so
#      that a route part may go on from it, and reports/route_hotspots.rpt

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set drc_report  [setting_from_env HOTSPOT_DRC_REPORT {}]
set bin_size    [setting_from_env HOTSPOT_BIN 10.0]
set min_markers [setting_from_env HOTSPOT_MIN_MARKERS 8]
set margin      [setting_from_env HOTSPOT_MARGIN 6.0]
set max_moved   [setting_from_env HOTSPOT_MAX_MOVED 400]
set end_iter    [setting_from_env ROUTE_END_ITERATION 20]
set place_only  [setting_from_env HOTSPOT_PLACE_ONLY 0]
# Whether the nets that the markers name lose their wires too, or only
# the nets of moved cells
set marker_nets [setting_from_env HOTSPOT_MARKER_NETS 1]

if {$drc_report eq "" || ![file readable $drc_report]} {
    error "route_hotspots: HOTSPOT_DRC_REPORT names no readable marker report ('$drc_report')"
}

read_db $results_dir/5_2_route.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count [setting_from_env ROUTE_THREADS 8]
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]
# The incremental global route keeps the first route's shares: without
# them, a trial round from run 59's pass 4 put its 1,166 nets' new guides
# on met1 in the strips, and the router's next pass ended at 37,289
# violations against 4,659 for a part with no round (run 67, trial t61h4)
source $flow_dir/grt_adjustments.tcl

set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

set report [open $reports_dir/route_hotspots.rpt w]

# ----------------------------------------------------------------------------
# Markers and hot spots
# ----------------------------------------------------------------------------

# Each marker is one "violation type" record with its sources and a bbox
# line. A record without a bbox is an unparsed record and stops the stage.
set stream [open $drc_report]
set text [read $stream]
close $stream
set records [regexp -all -inline -line {^\s*violation type.*$} $text]
set boxes   [regexp -all -inline -line {^\s*bbox = .*$} $text]
if {[llength $records] != [llength $boxes]} {
    error "route_hotspots: [llength $records] markers but [llength $boxes] bbox lines in $drc_report"
}
set bins [dict create]
set bin_nets [dict create]
set record_starts [regexp -all -inline -indices -line {^\s*violation type.*$} $text]
for {set i 0} {$i < [llength $boxes]} {incr i} {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
              [lindex $boxes $i] -> x0 y0 x1 y1]} {
        error "route_hotspots: unparsed bbox line '[lindex $boxes $i]'"
    }
    set key [list [expr {int(floor(($x0 + $x1) / 2.0 / $bin_size))}] \
                  [expr {int(floor(($y0 + $y1) / 2.0 / $bin_size))}]]
    dict incr bins $key
    # The nets that the record names
    set start [lindex [lindex $record_starts $i] 0]
    set end [expr {$i + 1 < [llength $record_starts] ? [lindex [lindex $record_starts [expr {$i + 1}]] 0] : [string length $text]}]
    set record [string range $text $start $end]
    foreach {- name} [regexp -all -inline {net:(\S+)} $record] {
        dict lappend bin_nets $key $name
    }
}

set hot {}
dict for {key count} $bins {
    if {$count >= $min_markers} {
        lappend hot $key
    }
}
puts $report [format "%-34s %s" "marker report" [file tail $drc_report]]
puts $report [format "%-34s %8d" "markers" [llength $boxes]]
puts $report [format "%-34s %8.1f um, at least %d markers" "hot-spot window" $bin_size $min_markers]
puts $report [format "%-34s %8d" "hot-spot windows" [llength $hot]]

# Each hot window, widened by the margin, in database units
set hot_rects {}
set hot_markers 0
foreach key $hot {
    lassign $key bx by
    incr hot_markers [dict get $bins $key]
    lappend hot_rects [list \
        [expr {int((($bx * $bin_size) - $margin) * $dbu)}] \
        [expr {int((($by * $bin_size) - $margin) * $dbu)}] \
        [expr {int(((($bx + 1) * $bin_size) + $margin) * $dbu)}] \
        [expr {int(((($by + 1) * $bin_size) + $margin) * $dbu)}]]
    puts $report [format "  window at %7.1f %7.1f um: %4d markers" \
        [expr {$bx * $bin_size}] [expr {$by * $bin_size}] [dict get $bins $key]]
}
puts $report [format "%-34s %8d" "markers in hot-spot windows" $hot_markers]

proc overlaps_hot {bbox} {
    global hot_rects
    foreach rect $hot_rects {
        lassign $rect x0 y0 x1 y1
        if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Cells out of the hot spots
# ----------------------------------------------------------------------------

# Cells that stand in a hot spot are left PLACED, every other placed cell
# is held FIRM, and the hot spots become hard placement blockages for the
# legalisation, which moves the free cells to the nearest legal sites
# outside them. Fixed cells (taps, macros) stay.
global_route -start_incremental
set moving {}
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[overlaps_hot [$inst getBBox]]} {
        lappend moving $inst
    } else {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
if {[llength $moving] > $max_moved} {
    error "route_hotspots: [llength $moving] cells in hot spots, more than HOTSPOT_MAX_MOVED ($max_moved)"
}
set before [dict create]
foreach inst $moving {
    dict set before [$inst getId] [$inst getLocation]
}
set blockages {}
foreach rect $hot_rects {
    lappend blockages [odb::dbBlockage_create $block {*}$rect]
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set moved {}
set moved_distance 0.0
foreach inst $moving {
    lassign [dict get $before [$inst getId]] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
        lappend moved $inst
        set moved_distance [expr {max($moved_distance, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
}
puts $report [format "%-34s %8d" "cells in hot spots" [llength $moving]]
puts $report [format "%-34s %8d" "cells moved" [llength $moved]]
puts $report [format "%-34s %8.1f um" "largest move" $moved_distance]

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# The nets of moved cells lose their wires, as do the nets that the markers
# in hot spots name, so that the global router gives them new guides round
# the cleared cells
set nets [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getId] $net
        }
    }
}
set named 0
foreach key [expr {$marker_nets ? $hot : {}}] {
    if {![dict exists $bin_nets $key]} {
        continue
    }
    foreach name [lsort -unique [dict get $bin_nets $key]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "route_hotspots: marker names net $name, which the block does not have"
        }
        if {![$net isSpecial] && ![dict exists $nets [$net getId]]} {
            dict set nets [$net getId] $net
            incr named
        }
    }
}
dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report [format "%-34s %8d" "nets routed again" [dict size $nets]]
puts $report [format "%-34s %8d" "  of them named by markers only" $named]
flush $report

global_route -end_incremental -allow_congestion

# New guides inside a macro, on any layer: the macros block met1 and met2
# whole and most of met3 and met4, so each such guide is a short that the
# detailed router can only mend by a detour. The first global route had
# one such net of 60,139; a round from run 59's pass 4 gave 115 of its
# 1,166 nets such guides (943 on met1 and met2).
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set over_nets 0
set over_guides 0
dict for {id net} $nets {
    set over 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        foreach macro $macro_boxes {
            if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax] &&
                [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
                incr over_guides
                set over 1
                break
            }
        }
    }
    incr over_nets $over
}
puts $report [format "%-34s %8d nets, %d guides" "new guides inside a macro" $over_nets $over_guides]
flush $report

if {$place_only} {
    close $report
    write_db $results_dir/5_2_hotspots_placed.odb
    exit
}

detailed_route \
    -output_drc $reports_dir/[setting_from_env ROUTE_DRC_REPORT route_drc_hotspots.rpt] \
    -drc_report_iter_step 2 \
    -droute_end_iter $end_iter \
    -verbose 1
write_db $results_dir/5_2_route.odb.part
file rename -force $results_dir/5_2_route.odb.part $results_dir/5_2_route.odb

set stream [open $reports_dir/[setting_from_env ROUTE_DRC_REPORT route_drc_hotspots.rpt]]
set after [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts $report [format "%-34s %8d" "router violations after" $after]
close $report
