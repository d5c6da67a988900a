# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

set check_db [setting_from_env CHECK_DB $results_dir/4_1_global_place.odb]
read_db $check_db

set db    [ord::get_db]
set tech  [$db getTech]
set reserved_met4_width [expr {[[$tech findLayer $reserved_layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set failures 0
set open_items 0

# Open items of this check stand in signoff/pending as floorplan/ITEM, or
# floorplan_final/ITEM for the final database, with the item's words joined
# by underscores
set pending {}
set pending_prefix [expr {[string match 6_* [file tail $check_db]] ? "floorplan_final" : "floorplan"}]
set pending_file [file join $project_dir signoff pending]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp "^$pending_prefix/(\\S+)\\s+\\S" $line -> key]} {
            lappend pending $key
        }
    }
    close $stream
}

proc result {ok item detail} {
    global failures open_items pending
    set listed [expr {[string map {" " _} $item] in $pending}]
    if {$ok && $listed} {
        puts [format "%-5s %-36s %s" FAIL $item "$detail (listed as open, but met: remove the row)"]
        incr failures
    } elseif {$ok} {
        puts [format "%-5s %-36s %s" PASS $item $detail]
    } elseif {$listed} {
        puts [format "%-5s %-36s %s" OPEN $item $detail]
        incr open_items
    } else {
        puts [format "%-5s %-36s %s" FAIL $item $detail]
        incr failures
    }
}

proc property {name} {
    set found [odb::dbDoubleProperty_find [ord::get_db_block] $name]
    if {$found eq "NULL"} {
        error "$name is not in the database; it was not made by flow/floorplan.tcl"
    }
    return [$found getValue]
}

# ============================================================================
# Outline
# ============================================================================

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# Keep-out rings clipped to the core
set keepout 0.0
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}]
    set y0 [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}]
    set x1 [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}]
    set y1 [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]
    set keepout [expr {$keepout + ($x1 - $x0) * ($y1 - $y0)}]
}

set aspect [expr {$core_w / $core_h}]
result [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] "core aspect ratio" \
    [format "%.3f (target %.2f +- %.2f)" $aspect $aspect_ratio $aspect_tolerance]

# The rule sizes the outline of the netlist at RTL freeze. A later netlist
# keeps that outline, and its utilization is only reported.
set utilization [expr {[property synthesized_area] / ($core_w * $core_h - $keepout)}]
if {[llength $frozen_core] == 2} {
    lassign $frozen_core frozen_w frozen_h
    result [expr {abs($core_w - $frozen_w) < 0.005 && abs($core_h - $frozen_h) < 0.005}] "frozen outline" \
        [format "core %.2f x %.2f um (frozen %.2f x %.2f), starting utilization %.4f" \
            $core_w $core_h $frozen_w $frozen_h $utilization]
} else {
    result [expr {abs($utilization - $start_utilization) <= 0.005}] "starting utilization" \
        [format "%.4f (target %.2f +- 0.005)" $utilization $start_utilization]
}

# ============================================================================
# SRAM rows and orientation
# ============================================================================

result [expr {[llength $srams] == [dict size $bank_patterns]}] "SRAM count" \
    "[llength $srams] (expected [dict size $bank_patterns])"

foreach {bank column row side} $bank_slots {
    set matches {}
    foreach sram $srams {
        if {[string match [dict get $bank_patterns $bank] [plain [$sram getName]]]} {
            lappend matches $sram
        }
    }
    if {[llength $matches] != 1} {
        result 0 "bank $bank" "matches [llength $matches] SRAMs"
        continue
    }
    set sram [lindex $matches 0]
    set sram_of($bank) $sram
    set box [$sram getBBox]
    lappend column_boxes($column) $box
    lappend row_boxes($row) $box

    set expected [dict get $bank_orient $row,$side]
    result [expr {[$sram getOrient] eq $expected}] "bank $bank orientation" \
        "[$sram getOrient] (expected $expected)"

    # Data pins face the data channel, port 0 controls the central channel
    set data [[$sram findITerm {dout0[0]}] getBBox]
    set control [[$sram findITerm csb0] getBBox]
    set data_side [expr {[$data xMax] == [$box xMax] ? "east" : ([$data xMin] == [$box xMin] ? "west" : "none")}]
    set control_end [expr {[$control yMin] == [$box yMin] ? 0 : ([$control yMax] == [$box yMax] ? 1 : -1)}]
    result [expr {$data_side eq $side && $control_end == 1 - $row}] "bank $bank pin sides" \
        "data $data_side, controls toward the [expr {$control_end == 1 - $row ? "central channel" : "core edge"}]"

    set flush [expr {$row == 0 ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    result $flush "bank $bank flush with core edge" \
        [format "y %.3f to %.3f um" [microns [$box yMin]] [microns [$box yMax]]]

    set status [$sram getPlacementStatus]
    result [expr {$status in {FIRM LOCKED}}] "bank $bank fixed" $status
}

# Columns and rows line up, so the regions below are rectangles
foreach column {0 1 2 3} {
    set xs [lsort -unique [lmap box $column_boxes($column) {$box xMin}]]
    result [expr {[llength $xs] == 1}] "column $column aligned" "x [lmap x $xs {microns $x}]"
    set column_x0($column) [microns [lindex $xs 0]]
    set column_x1($column) [microns [[lindex $column_boxes($column) 0] xMax]]
    set into_west [expr {$gcell_size * ceil($column_x0($column) / $gcell_size - 1e-9) - $column_x0($column)}]
    set into_east [expr {$column_x1($column) - $gcell_size * floor($column_x1($column) / $gcell_size + 1e-9)}]
    result [expr {max($into_west, $into_east) <= $gcell_reach_limit + 1e-6}] "column $column on the route grid" \
        [format "edges %.2f and %.2f um into a global-route cell (at most %.1f)" $into_west $into_east $gcell_reach_limit]
}
set channel_y0 [microns [[lindex $row_boxes(0) 0] yMax]]
set channel_y1 [microns [[lindex $row_boxes(1) 0] yMin]]

# Reserved tracks stay clear of every data-pin edge
foreach {bank column row side} $bank_slots {
    set box [$sram_of($bank) getBBox]
    if {$side eq "east"} {
        set edge [microns [$box xMax]]
        set track [expr {$reserved_met4_offset + ceil(($edge - $reserved_met4_offset) / $reserved_met4_pitch) * $reserved_met4_pitch}]
        set clearance [expr {$track - $edge}]
    } else {
        set edge [microns [$box xMin]]
        set track [expr {$reserved_met4_offset + floor(($edge - $reserved_met4_offset) / $reserved_met4_pitch) * $reserved_met4_pitch}]
        set clearance [expr {$edge - $track}]
    }
    result [expr {$clearance >= $reserved_clearance - 1e-6}] "bank $bank reserved-track clearance" \
        [format "%.2f um (at least %.1f)" $clearance $reserved_clearance]
}

# ============================================================================
# SRAM stripes under the dedicated met5 pairs
# ============================================================================

# met5 wires and via4 cuts of each supply net
foreach net_name {VDD VSS} {
    set met5($net_name) {}
    set vias($net_name) {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getTopLayer] getName] eq $grid_layer} {
                    lappend vias($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq $grid_layer} {
                lappend met5($net_name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

foreach sram $srams {
    set box [$sram getBBox]
    set master [$sram getMaster]
    set covered 0
    set stripes 0
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $reserved_layer || [$shape getDX] > [$shape getDY]} {
                    continue
                }
                # Stripes sit at the same offset from either short end
                set from_end [$shape xMin]
                if {$from_end > [$master getWidth] / 2} {
                    continue
                }
                foreach low [list [expr {[$box yMin] + $from_end}] [expr {[$box yMax] - $from_end - [$shape getDX]}]] {
                    set high [expr {$low + [$shape getDX]}]
                    incr stripes
                    set strap_ok 0
                    foreach wire $met5($net_name) {
                        lassign $wire x0 y0 x1 y1
                        if {$y0 <= $low && $y1 >= $high && $x0 <= [$box xMin] && $x1 >= [$box xMax]} {
                            set strap_ok 1
                        }
                    }
                    set via_ok 0
                    foreach via $vias($net_name) {
                        lassign $via x0 y0 x1 y1
                        if {$y0 >= $low && $y1 <= $high && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
                            set via_ok 1
                        }
                    }
                    incr covered [expr {$strap_ok && $via_ok}]
                }
            }
        }
    }
    result [expr {$stripes == 4 && $covered == $stripes}] "[plain [$sram getName]] stripes" \
        "$covered of $stripes under a $grid_layer strap of their net with via4"
}

# ============================================================================
# Regions
# ============================================================================

# Side strips run the full core height. The channel's ends, over the outer
# SRAM columns, count with the regions that the settings name, and its
# middle, over B1 and B2, is the lane region.
set strip(west) [list $core_x0 [expr {$column_x0(0) - $macro_halo}]]
set strip(g1)   [list [expr {$column_x1(0) + $macro_halo}] [expr {$column_x0(1) - $macro_halo}]]
set strip(g3)   [list [expr {$column_x1(2) + $macro_halo}] [expr {$column_x0(3) - $macro_halo}]]
set strip(east) [list [expr {$column_x1(3) + $macro_halo}] $core_x1]
set segment_owner [list 0 [lindex $channel_end_regions 0] 1 channel 2 channel 3 [lindex $channel_end_regions 1]]
set segment_h [expr {$channel_y1 - $channel_y0 - 2 * $macro_halo}]

foreach region {west g1 channel g3 east empty} {
    set free($region) 0.0
}
foreach region {west g1 g3 east} {
    lassign $strip($region) x0 x1
    set free($region) [expr {($x1 - $x0) * $core_h}]
}
dict for {column owner} $segment_owner {
    set free($owner) [expr {$free($owner) + ($column_x1($column) - $column_x0($column) + 2 * $macro_halo) * $segment_h}]
}
if {$channel_crossings_empty} {
    foreach region {g1 g3} {
        lassign $strip($region) x0 x1
        set free($region) [expr {$free($region) - ($x1 - $x0) * $segment_h}]
    }
}

proc region_of {x y} {
    global strip segment_owner column_x0 column_x1 channel_y0 channel_y1 macro_halo
    foreach region {west g1 g3 east} {
        lassign $strip($region) x0 x1
        if {$x >= $x0 && $x < $x1} {
            return $region
        }
    }
    if {$y > $channel_y0 + $macro_halo && $y < $channel_y1 - $macro_halo} {
        dict for {column owner} $segment_owner {
            if {$x >= $column_x0($column) - $macro_halo && $x < $column_x1($column) + $macro_halo} {
                return $owner
            }
        }
    }
    return ""
}

# Placed standard-cell area by region
foreach region {west g1 channel g3 east empty} {
    set placed($region) 0.0
}
set placed_total 0.0
set crossing_cells 0
set keepout_hits 0
set off_rows 0
set row_origins {}
foreach row [$block getRows] {
    dict set row_origins [[$row getBBox] yMin] 1
}
# Filler and decap cells of the final database fill what is left, so they
# do not count as used
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"
            || [string match *decap* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lassign [box_centre $box] x y
    set x [microns $x]
    set y [microns $y]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_total [expr {$placed_total + $area}]
    if {![dict exists $row_origins [$box yMin]]} {
        incr off_rows
    }
    set region [region_of $x $y]
    if {$region ne ""} {
        set placed($region) [expr {$placed($region) + $area}]
    }
    if {$region in {g1 g3} && $y > $channel_y0 + $macro_halo && $y < $channel_y1 - $macro_halo} {
        incr crossing_cells
    }
    foreach sram $srams {
        set ring [$sram getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] > [$ring xMin] - $halo && [$box xMin] < [$ring xMax] + $halo &&
            [$box yMax] > [$ring yMin] - $halo && [$box yMin] < [$ring yMax] + $halo} {
            incr keepout_hits
        }
    }
}
# Rings hold no row and carry a placement blockage; placed cells are judged
# once they sit on rows, since global placement alone is not legal
set row_hits 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach sram $srams {
        set ring [$sram getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] > [$ring xMin] - $halo && [$box xMin] < [$ring xMax] + $halo &&
            [$box yMax] > [$ring yMin] - $halo && [$box yMin] < [$ring yMax] + $halo} {
            incr row_hits
        }
    }
}
result [expr {$row_hits == 0}] "keep-out rings free of rows" "$row_hits row segments inside a ring"

set blocked 0
foreach sram $srams {
    set ring [$sram getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= max([$core xMin], [$ring xMin] - $halo) && [$box xMax] >= min([$core xMax], [$ring xMax] + $halo) &&
            [$box yMin] <= max([$core yMin], [$ring yMin] - $halo) && [$box yMax] >= min([$core yMax], [$ring yMax] + $halo) &&
            ![$blockage isSoft]} {
            incr blocked
            break
        }
    }
}
result [expr {$blocked == [llength $srams]}] "keep-out rings blocked" "$blocked of [llength $srams] SRAMs"

if {$channel_crossings_empty && $off_rows == 0} {
    result [expr {$crossing_cells == 0}] "channel crossings empty" \
        "$crossing_cells cells where G1 and G3 cross the central channel"
} elseif {$channel_crossings_empty} {
    puts [format "%-5s %-36s %s" "NOTE" "channel crossings empty" \
        "$crossing_cells cells, judged after legalisation"]
}

if {$off_rows == 0} {
    result [expr {$keepout_hits == 0}] "keep-out rings free of cells" "$keepout_hits cells inside a ${macro_halo} um ring"
} else {
    puts [format "%-5s %-36s %s" "NOTE" "keep-out rings free of cells" "$off_rows cells off the rows, judged after legalisation"]
}

set placed_average [expr {$placed_total / ($core_w * $core_h - $keepout)}]
# The strips share what G1 and G3 leave at one utilization, which the wider
# data channels raise above the starting utilization
foreach region {west east} {
    set strip_planned($region) [expr {[property synthesized_area_$region] / $free($region)}]
}
foreach region {west east} {
    set other [expr {$region eq "west" ? "east" : "west"}]
    set planned $strip_planned($region)
    result [expr {$planned <= 1.3 * $start_utilization && abs($planned / $strip_planned($other) - 1.0) <= 0.1}] \
        "region $region planned" \
        [format "%.3f (at most 1.3 times %.2f, within 10%% of the other strip)" $planned $start_utilization]
}

# G1 and G3 are sized by their area or by the data nets, whichever is wider
set data_width [property data_channel_width]
foreach region {g1 g3} {
    lassign $strip($region) x0 x1
    set planned [expr {[property synthesized_area_$region] / $free($region)}]
    result [expr {$planned <= 1.15 * $start_utilization}] "region $region planned" \
        [format "%.3f (at most 1.15 times %.2f)" $planned $start_utilization]
    result [expr {$x1 - $x0 >= $data_width - 0.005}] "region $region width" \
        [format "%.2f um (data nets need %.2f)" [expr {$x1 - $x0}] $data_width]
}
set planned [expr {[property synthesized_area_channel] / $free(channel)}]
result [expr {$planned <= $start_utilization}] "region channel planned" \
    [format "%.3f (at most %.2f)" $planned $start_utilization]
foreach region {west g1 channel g3 east} {
    set measured [expr {$placed($region) / $free($region)}]
    result [expr {$measured <= 1.3 * $placed_average && $measured <= $region_utilization_limit}] \
        "region $region placed" \
        [format "%.3f (block %.3f, at most 1.3 times and %.2f)" $measured $placed_average $region_utilization_limit]
}
if {$free(empty) > 0.0} {
    puts [format "%-5s %-36s %.3f (taps and cells left by the spreading)" "NOTE" "empty channel end placed" \
        [expr {$placed(empty) / $free(empty)}]]
}

# ============================================================================
# Central channel
# ============================================================================

# Every net spanning an SRAM column's centre line has to cross the central
# channel, since the columns run from core edge to core edge
set tracks_per_um 0.0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel] &&
        [$layer getDirection] eq "HORIZONTAL" && [$layer getName] ne "li1"} {
        set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [$layer getPitch]]}]
    }
}
set channel_h [expr {$channel_y1 - $channel_y0}]
set capacity [expr {$channel_track_share * $channel_h * $tracks_per_um}]

foreach column {0 1 2 3} {
    set cut($column) [expr {round(($column_x0($column) + $column_x1($column)) / 2.0 * $dbu)}]
    set crossing($column) 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lappend xs [lindex [box_centre [[$iterm getInst] getBBox]] 0]
    }
    foreach bterm [$net getBTerms] {
        lappend xs [lindex [box_centre [$bterm getBBox]] 0]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach column {0 1 2 3} {
        if {$low < $cut($column) && $high > $cut($column)} {
            incr crossing($column)
        }
    }
}
set worst 0
foreach column {0 1 2 3} {
    set worst [expr {max($worst, $crossing($column))}]
}
result [expr {$capacity >= $channel_nets}] "central channel planned" \
    [format "%.1f um holds %.0f nets (%d planned)" $channel_h $capacity $channel_nets]
set allowed [expr {floor($channel_crossing_share * $capacity)}]
result [expr {$worst <= $allowed}] "central channel nets" \
    [format "%d nets cross (columns %d %d %d %d), at most %.0f (%.0f%% of %.0f)" $worst \
        $crossing(0) $crossing(1) $crossing(2) $crossing(3) $allowed \
        [expr {100 * $channel_crossing_share}] $capacity]

# ============================================================================
# Pins
# ============================================================================

set listed {}
foreach {edge groups} [list west $west_pins east $east_pins] {
    set previous {}
    set order_ok 1
    set side_ok 1
    set layer_ok 1
    set count 0
    foreach name [concat {*}[expand_pins $groups]] {
        lappend listed $name
        incr count
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            set side_ok 0
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set die [$block getDieArea]
        if {($edge eq "west" && [$box xMin] != [$die xMin]) || ($edge eq "east" && [$box xMax] != [$die xMax])} {
            set side_ok 0
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met2 met3}} {
            set layer_ok 0
        }
        if {$layer eq $reserved_layer} {
            set centre [microns [lindex [box_centre $box] 0]]
            set phase [expr {fmod($centre - $reserved_met4_offset + 1000 * $reserved_met4_pitch, $reserved_met4_pitch)}]
            if {min($phase, $reserved_met4_pitch - $phase) < $reserved_met4_width} {
                set layer_ok 0
            }
        }
        set y [lindex [box_centre $box] 1]
        if {$previous ne "" && $y >= $previous} {
            set order_ok 0
        }
        set previous $y
    }
    result $side_ok "pins on the $edge edge" "$count pins"
    result $layer_ok "pins on $edge layers" "met2 or met3, off reserved tracks"
    result $order_ok "pins in $edge order" "north to south as listed"
}
set unlisted {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
result [expr {[llength $unlisted] == 0}] "every port has an edge" "[llength $unlisted] unlisted [lrange $unlisted 0 4]"

# ============================================================================
# Reserved tracks and routing layers
# ============================================================================

set obstructions 0
set reserved_layer_db [$tech findLayer $reserved_layer]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved_layer_db} {
        incr obstructions
    }
}
set die_w [microns [[$block getDieArea] dx]]
set track_count [expr {int(floor(($die_w - $reserved_met4_offset) / $reserved_met4_pitch)) + 1}]
result [expr {$obstructions >= $track_count}] "reserved track obstructions" \
    "$obstructions on $reserved_layer for $track_count tracks"

set strap_hits 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $reserved_layer} {
                continue
            }
            set x0 [microns [$sbox xMin]]
            set x1 [microns [$sbox xMax]]
            set first [expr {ceil(($x0 - $reserved_met4_width / 2.0 - $reserved_met4_offset) / $reserved_met4_pitch)}]
            if {$reserved_met4_offset + $first * $reserved_met4_pitch < $x1 + $reserved_met4_width / 2.0} {
                incr strap_hits
            }
        }
    }
}
result [expr {$strap_hits == 0}] "grid off reserved tracks" "$strap_hits $reserved_layer supply shapes on a reserved track"

set top_level [$block getMaxRoutingLayer]
set top_layer [$tech findRoutingLayer $top_level]
set top_name [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
result [expr {$max_routing_layer eq "met4" && $top_name eq $max_routing_layer}] "maximum routing layer" \
    "$top_name (rules $max_routing_layer)"

# Wire segments of signal nets, read by the wire decoder, since the Tcl
# binding of dbWire has no shape list
set high_wires 0
set limit_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
                && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] "signal wires above $max_routing_layer" $high_wires

# ============================================================================
# Scan chains
# ============================================================================

# Repair puts buffers and delay cells on scan paths, so each link of a chain
# is followed through them
proc through_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|dly)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# The scan enable reaches the flops through a buffer tree
set enable_nets [through_buffers [[$block findBTerm scan_en] getNet]]
set scan_flops 0
set plain_flops 0
set enable_open 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {__e?df} $master_name]} {
        incr plain_flops
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
        if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
            incr enable_open
        }
    }
}
result [expr {$plain_flops == 0}] "flops without scan" $plain_flops
result [expr {$enable_open == 0}] "scan enable" "$enable_open scan flops off scan_en"

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next {}
        foreach reached [through_buffers $net] {
            if {"scan_out\[$chain\]" in [lmap bterm [$reached getBTerms] {$bterm getName}]} {
                set ends 1
            }
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {$ends || [llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
        incr length
        set clock [scan_clock_port $last]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    set chain_length($chain) $length
    set expected [expr {$chain == $scan_pixel_chain ? "pix_clk" : "clk"}]
    set sync_end [expr {$last ne "" && [string match $sync_first_stage [plain [$last getName]]]}]
    result [expr {$ends && $clocks eq $expected && !$sync_end}] "scan chain $chain" \
        "$length flops on {$clocks}, [expr {$ends ? "reaches" : "misses"}] scan_out, [expr {$sync_end ? "ends on a first stage" : "clean end"}]"
}
result [expr {$chained == $scan_flops}] "every scan flop chained" "$chained of $scan_flops"

set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_pixel_chain} {
        lappend core_lengths $chain_length($chain)
    }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result [expr {$spread <= $scan_balance}] "core chain balance" \
    [format "%d to %d flops, spread %.1f%% (at most %.0f%%)" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "floorplan check: $failures failures in [file tail $check_db]"
    exit 1
}
puts "floorplan check: passed with $open_items open items in [file tail $check_db]"
exit 0
