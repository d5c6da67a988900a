# ============================================================================
# regions.tcl
# Region boxes, unit assignment and spreading into regions
# ============================================================================

# Global placement in this OpenROAD counts every fixed instance of the die
# (the SRAMs alone are 2.3 mm2) against each region's free area, so fences
# get a negative target density and diverge (GPL-0307). Units are therefore
# held in their regions by script: a plain global placement gives each cell
# its place relative to its neighbours, and the cells of each region are then
# spread into that region by recursive bisection, which keeps their order in
# x and y and fills the region evenly.

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# Boxes of each region in DBU, from the SRAM columns and rows. The central
# channel's ends, over the outer columns, go to the two regions named.
proc region_boxes {block halo_um end_regions} {
    set dbu  [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set core [$block getCoreArea]

    set columns {}
    set row_top 0
    set row_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        if {[$box yMin] == [$core yMin]} {
            set row_top [expr {max($row_top, [$box yMax])}]
        } else {
            set row_bottom [expr {min($row_bottom, [$box yMin])}]
        }
    }
    set columns [lsort -unique -integer -index 0 $columns]
    if {[llength $columns] != 4} {
        error "expected four SRAM columns, found [llength $columns]"
    }
    lassign $columns c0 c1 c2 c3

    set y_low  [expr {$row_top + $halo}]
    set y_high [expr {$row_bottom - $halo}]
    set c0_west [expr {[lindex $c0 0] - $halo}]
    set c0_east [expr {[lindex $c0 1] + $halo}]
    set c1_west [expr {[lindex $c1 0] - $halo}]
    set c2_east [expr {[lindex $c2 1] + $halo}]
    set c3_west [expr {[lindex $c3 0] - $halo}]
    set c3_east [expr {[lindex $c3 1] + $halo}]

    set boxes [dict create \
        west    [list [list [$core xMin] [$core yMin] $c0_west [$core yMax]]] \
        channel [list [list $c1_west $y_low $c2_east $y_high]] \
        east    [list [list $c3_east [$core yMin] [$core xMax] [$core yMax]]]]

    # G1 and G3 stop at the central channel where its crossings are kept empty
    foreach {region x0 x1} [list g1 $c0_east $c1_west g3 $c2_east $c3_west] {
        if {$::channel_crossings_empty} {
            dict set boxes $region [list \
                [list $x0 [$core yMin] $x1 $y_low] \
                [list $x0 $y_high $x1 [$core yMax]]]
        } else {
            dict set boxes $region [list [list $x0 [$core yMin] $x1 [$core yMax]]]
        }
    }
    lassign $end_regions west_end east_end
    dict lappend boxes $west_end [list $c0_west $y_low $c0_east $y_high]
    dict lappend boxes $east_end [list $c3_west $y_low $c3_east $y_high]
    return $boxes
}

# ----------------------------------------------------------------------------
# Unit assignment
# ----------------------------------------------------------------------------

# Region of every movable standard cell. Cells of a listed unit go by name.
# Cells outside every unit (top-level gates, tie cells) go where most of
# their nets lead, each net sharing one vote among the regions of its other
# cells, and the rest to the default region. Counted by pins, the program
# word's multiplexer went to the five lanes it feeds rather than the two
# bank ports it reads, and both bank words then crossed the channel.
proc region_assign {block region_units default} {
    set assigned [dict create]
    set unassigned {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set region ""
        dict for {candidate patterns} $region_units {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set region $candidate
                    break
                }
            }
            if {$region ne ""} {
                break
            }
        }
        if {$region eq "" && [string match */* $name]} {
            set region $default
        }
        if {$region eq ""} {
            lappend unassigned $inst
        } else {
            dict set assigned $inst $region
        }
    }

    foreach inst $unassigned {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] > 64} {
                continue
            }
            set regions {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[dict exists $assigned $other_inst]} {
                    lappend regions [dict get $assigned $other_inst]
                }
            }
            foreach region $regions {
                if {![dict exists $votes $region]} {
                    dict set votes $region 0.0
                }
                dict set votes $region [expr {[dict get $votes $region] + 1.0 / [llength $regions]}]
            }
        }
        set region $default
        set best 0
        dict for {candidate count} $votes {
            if {$count > $best} {
                set region $candidate
                set best $count
            }
        }
        dict set assigned $inst $region
    }
    return $assigned
}

# ----------------------------------------------------------------------------
# Spreading
# ----------------------------------------------------------------------------

proc box_overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0
    }
    return [expr {double($dx) * $dy}]
}

# A region box may carry a fifth element, the share of its area that
# counts, so that a part of a region is filled more thinly than the rest
proc region_capacity {box boxes} {
    set area 0.0
    foreach region_box $boxes {
        set weight [expr {[llength $region_box] > 4 ? [lindex $region_box 4] : 1.0}]
        set area [expr {$area + $weight * [box_overlap $box $region_box]}]
    }
    return $area
}

# The parts of a region's box as the spreading counts them. A strip's mouth,
# the part beside the channel's end over the channel's height and some
# reach either side, is filled at a share of the strip's density, since the
# east-west wiring of the channel turns there (settings: strip_mouth).
proc region_parts {region index boxes} {
    global channel_end_regions strip_mouth
    set box [lindex [dict get $boxes $region] $index]
    set end [lsearch -exact $channel_end_regions $region]
    lassign $strip_mouth depth reach weight
    if {$end < 0 || $index != 0 || [llength [dict get $boxes $region]] < 2 || $weight >= 1.0} {
        return [list $box]
    }
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set depth [expr {round($depth * $dbu)}]
    set reach [expr {round($reach * $dbu)}]
    lassign $box x1 y1 x2 y2
    lassign [lindex [dict get $boxes $region] 1] ex1 ey1 ex2 ey2
    set my1 [expr {max($y1, $ey1 - $reach)}]
    set my2 [expr {min($y2, $ey2 + $reach)}]
    if {$end == 0} {
        set mx1 [expr {$x2 - $depth}]
        set mouth [list $mx1 $my1 $x2 $my2 $weight]
        set side  [list $x1 $my1 $mx1 $my2]
    } else {
        set mx2 [expr {$x1 + $depth}]
        set mouth [list $x1 $my1 $mx2 $my2 $weight]
        set side  [list $mx2 $my1 $x2 $my2]
    }
    return [list [list $x1 $y1 $x2 $my1] [list $x1 $my2 $x2 $y2] $side $mouth]
}

# Cells are {inst x y area}. The box is cut at its middle across its longer
# side, and the cells, in order along that side, are shared between the
# halves in proportion to the free area of each half.
proc region_spread {cells box boxes leaf_cells} {
    lassign $box x1 y1 x2 y2
    if {[llength $cells] <= $leaf_cells || ($x2 - $x1 < 2000 && $y2 - $y1 < 2000)} {
        region_place_leaf $cells $box $boxes
        return
    }

    if {$x2 - $x1 >= $y2 - $y1} {
        set middle [expr {($x1 + $x2) / 2}]
        set first  [list $x1 $y1 $middle $y2]
        set second [list $middle $y1 $x2 $y2]
        set key 1
    } else {
        set middle [expr {($y1 + $y2) / 2}]
        set first  [list $x1 $y1 $x2 $middle]
        set second [list $x1 $middle $x2 $y2]
        set key 2
    }
    set first_capacity  [region_capacity $first $boxes]
    set second_capacity [region_capacity $second $boxes]
    if {$first_capacity == 0} {
        region_spread $cells $second $boxes $leaf_cells
        return
    }
    if {$second_capacity == 0} {
        region_spread $cells $first $boxes $leaf_cells
        return
    }

    set cells [lsort -real -index $key $cells]
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 3]}]
    }
    set share [expr {$total * $first_capacity / ($first_capacity + $second_capacity)}]
    set sum 0.0
    set split 0
    foreach cell $cells {
        if {$sum + [lindex $cell 3] / 2.0 > $share} {
            break
        }
        set sum [expr {$sum + [lindex $cell 3]}]
        incr split
    }
    region_spread [lrange $cells 0 [expr {$split - 1}]] $first $boxes $leaf_cells
    region_spread [lrange $cells $split end] $second $boxes $leaf_cells
}

# A leaf's cells go into the largest free part of the leaf box, keeping
# their order in x and in y
proc region_place_leaf {cells box boxes} {
    if {[llength $cells] == 0} {
        return
    }
    set target ""
    set best 0.0
    foreach region_box $boxes {
        set area [box_overlap $box $region_box]
        if {$area > $best} {
            set best $area
            set target [list \
                [expr {max([lindex $box 0], [lindex $region_box 0])}] \
                [expr {max([lindex $box 1], [lindex $region_box 1])}] \
                [expr {min([lindex $box 2], [lindex $region_box 2])}] \
                [expr {min([lindex $box 3], [lindex $region_box 3])}]]
        }
    }
    lassign $target x1 y1 x2 y2
    set count [llength $cells]

    set rank 0
    foreach cell [lsort -real -index 1 $cells] {
        set new_x([lindex $cell 0]) [expr {$x1 + ($x2 - $x1) * ($rank + 0.5) / $count}]
        incr rank
    }
    set rank 0
    foreach cell [lsort -real -index 2 $cells] {
        set inst [lindex $cell 0]
        set y [expr {$y1 + ($y2 - $y1) * ($rank + 0.5) / $count}]
        set master [$inst getMaster]
        set x [expr {round($new_x($inst) - [$master getWidth] / 2.0)}]
        set y [expr {round($y - [$master getHeight] / 2.0)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr rank
    }
}

# Global placement can leave two units of one region interleaved in long
# bands, each stretched over the whole region, and their own nets then fill
# the channel's tracks. Cells of the units named for a region are given
# positions along the region's length in consecutive bands, one unit a band
# in the order given and each as long as its share of their area. Inside a
# band they keep their placed order, or take their netlist's spectral order.
# Other cells keep their positions. The spread that follows sorts by these
# positions.
proc region_band {cells box bands} {
    set axis [lindex $bands 0]
    set order [lindex $bands 1]
    set bands [lreplace $bands 1 1]
    set key  [expr {$axis eq "x" ? 1 : 2}]
    set low  [lindex $box [expr {$key - 1}]]
    set high [lindex $box [expr {$key + 1}]]

    set group_cells {}
    set others {}
    set group_area {}
    set total 0.0
    foreach patterns [lrange $bands 1 end] {
        lappend group_cells {}
        lappend group_area 0.0
    }
    foreach cell $cells {
        set name [string map {\\ {}} [[lindex $cell 0] getName]]
        set group -1
        set index 0
        foreach patterns [lrange $bands 1 end] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $index
                }
            }
            incr index
        }
        if {$group < 0} {
            lappend others $cell
            continue
        }
        lset group_cells $group [concat [lindex $group_cells $group] [list $cell]]
        lset group_area $group [expr {[lindex $group_area $group] + [lindex $cell 3]}]
        set total [expr {$total + [lindex $cell 3]}]
    }
    if {$total == 0} {
        return $cells
    }

    set result $others
    set start $low
    foreach members $group_cells area $group_area {
        set length [expr {($high - $low) * $area / $total}]
        set sum 0.0
        if {$order eq "spectral"} {
            set members [spectral_sort $members $key]
        } else {
            set members [lsort -real -index $key $members]
        }
        foreach cell $members {
            set position [expr {$start + $length * ($sum + [lindex $cell 3] / 2.0) / $area}]
            lappend result [lreplace $cell $key $key $position]
            set sum [expr {$sum + [lindex $cell 3]}]
        }
        set start [expr {$start + $length}]
    }
    return $result
}

# A unit's cells in the order of its own netlist's Fiedler vector, turned to
# follow their placed coordinate. Global placement had left a lane's cells in
# an order that cut 268 of its nets at the middle, and this order cuts 106.
# Nets with more than 40 of the unit's pins are left out.
proc spectral_sort {cells key} {
    global flow_dir results_dir
    set index 0
    set nets [dict create]
    foreach cell $cells {
        set inst [lindex $cell 0]
        set index_of($inst) $index
        incr index
    }
    foreach cell $cells {
        set inst [lindex $cell 0]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            dict lappend nets [$net getId] $index_of($inst)
        }
    }

    set graph_file $results_dir/spectral_graph.txt
    set order_file $results_dir/spectral_order.txt
    set graph [open $graph_file w]
    puts $graph [llength $cells]
    foreach cell $cells {
        puts $graph [lindex $cell $key]
    }
    dict for {id members} $nets {
        if {[llength $members] >= 2 && [llength $members] <= 40} {
            puts $graph $members
        }
    }
    close $graph
    exec python3 $flow_dir/spectral_order.py $graph_file $order_file

    set order [open $order_file]
    set keyed {}
    foreach cell $cells {
        lappend keyed [list [gets $order] $cell]
    }
    close $order
    set sorted {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Distance from a point to a box, zero inside it
proc box_distance {x y box} {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $x, 0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    return [expr {hypot($dx, $dy)}]
}

# Every region's cells, from their global placement, spread into the region.
# A region of two boxes first shares its cells between them in proportion to
# their free area, the cells nearest to the second box going there, so that
# a cut across both boxes never carries cells from one end of the strip into
# the channel.
proc region_place {block boxes assigned leaf_cells} {
    global region_max_utilization region_bands channel_end_regions channel_end_weights channel_end_units
    global region_second_box_units
    dict for {inst region} $assigned {
        lassign [box_centre [$inst getBBox]] x y
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend members($region) [list $inst $x $y $area]
    }
    dict for {region bands} $region_bands {
        if {[info exists members($region)]} {
            set outline [lindex [dict get $boxes $region] 0]
            foreach box [dict get $boxes $region] {
                set outline [list \
                    [expr {min([lindex $outline 0], [lindex $box 0])}] [expr {min([lindex $outline 1], [lindex $box 1])}] \
                    [expr {max([lindex $outline 2], [lindex $box 2])}] [expr {max([lindex $outline 3], [lindex $box 3])}]]
            }
            set members($region) [region_band $members($region) $outline $bands]
        }
    }
    dict for {region region_boxes} $boxes {
        if {![info exists members($region)]} {
            continue
        }
        if {[llength $region_boxes] == 1} {
            set cells($region,0) $members($region)
            continue
        }
        lassign $region_boxes first second
        # A channel end takes its units first, and the rest of its share at
        # its weight times the strip's density
        set end [lsearch -exact $channel_end_regions $region]
        set weight 1.0
        set end_units {}
        if {$end >= 0} {
            set weight [lindex $channel_end_weights $end]
            set end_units [lindex $channel_end_units $end]
        }
        # Units named for a region's second box go there whole, on top of
        # its share of the rest
        set whole_units {}
        if {[dict exists $region_second_box_units $region]} {
            set whole_units [dict get $region_second_box_units $region]
        }
        set keyed {}
        set total 0.0
        set sum 0.0
        set cells($region,0) {}
        set cells($region,1) {}
        foreach cell $members($region) {
            lassign $cell inst x y area
            set name [string map {\\ {}} [$inst getName]]
            set whole 0
            foreach pattern $whole_units {
                if {[string match $pattern $name]} {
                    set whole 1
                }
            }
            if {$whole} {
                lappend cells($region,1) $cell
                continue
            }
            set total [expr {$total + $area}]
            set pinned 0
            foreach pattern $end_units {
                if {[string match $pattern $name]} {
                    set pinned 1
                }
            }
            if {$pinned} {
                lappend cells($region,1) $cell
                set sum [expr {$sum + $area}]
                continue
            }
            set key [expr {[box_distance $x $y $second] - [box_distance $x $y $first]}]
            lappend keyed [list $key $cell]
        }
        set first_free  [region_capacity $first [region_parts $region 0 $boxes]]
        set second_free [expr {$weight * [region_capacity $second [list $second]]}]
        set share [expr {$total * $second_free / ($first_free + $second_free)}]
        foreach entry [lsort -real -index 0 $keyed] {
            set cell [lindex $entry 1]
            if {$sum < $share} {
                lappend cells($region,1) $cell
                set sum [expr {$sum + [lindex $cell 3]}]
            } else {
                lappend cells($region,0) $cell
            }
        }
    }
    dict for {region region_boxes} $boxes {
        set index 0
        foreach box $region_boxes {
            if {![info exists cells($region,$index)]} {
                incr index
                continue
            }
            set area 0.0
            foreach cell $cells($region,$index) {
                set area [expr {$area + [lindex $cell 3]}]
            }
            set free [region_capacity $box [list $box]]
            puts [format "region %-8s box %d  cells %6d  cell area %10.0f um2  free %10.0f um2  utilization %.3f" \
                $region $index [llength $cells($region,$index)] [expr {$area / 1e6}] [expr {$free / 1e6}] [expr {$area / $free}]]
            if {$area > $region_max_utilization * $free} {
                error "region $region box $index would be [format %.2f [expr {$area / $free}]] full"
            }
            region_spread $cells($region,$index) $box [region_parts $region $index $boxes] $leaf_cells
            incr index
        }
    }
}
