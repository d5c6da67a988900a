# ============================================================================
# antenna_diodes.tcl
# Diodes beside the gates that break the antenna rule, on routed wires
# ============================================================================
#
# The router's repair (repair_antennas) puts its diodes in by legalisation,
# which moves the cells round them off their routed pins: on run 59's routed
# wires (691 nets over the rule) it put in 3,240 diodes and the router's
# next pass stood at 25,086 violations. place_antenna_diodes puts each
# diode only into free sites beside the gate that it protects, moves no
# cell, and keeps it inside the net's own global-route guides on li1 or
# met1, so that the router needs no new guide to reach it; the router then
# connects the diodes on the saved wires (route_schedule.tcl).
#
# The number of diodes for a gate pin comes from the worst ratio that
# check_antennas gives it against its limit without diffusion (400 for a
# metal layer's side area in this kit). With diffusion area A on the net,
# the kit's rule allows a side-area ratio of 2609 + (A - 0.0225) * 8991 /
# 22.4775 (the technology LEF's table for met1 to met5 between 0.0225 and
# 22.5 um2), and each diode adds its ANTENNADIFFAREA (0.4347 um2 for
# sky130_fd_sc_hd__diode_2). The count is taken for the ratio raised by
# antenna_diode_margin, and at most antenna_diode_max diodes go beside one
# pin; a pin that needs more, or that finds no room, is reported and left to
# check_antennas.

set antenna_diode_master sky130_fd_sc_hd__diode_2
set antenna_diode_area   0.4347
set antenna_diode_margin 0.2
set antenna_diode_max    12
# Search box round a pin: sites to either side and rows above and below
set antenna_diode_reach_sites 24
set antenna_diode_reach_rows  3

# Diodes that a pin needs for its worst ratio against a limit of 400
proc antenna_diodes_needed {worst_ratio} {
    global antenna_diode_area antenna_diode_margin antenna_diode_max
    set target [expr {$worst_ratio * (1.0 + $antenna_diode_margin)}]
    for {set n 1} {$n <= $antenna_diode_max} {incr n} {
        set area [expr {$n * $antenna_diode_area}]
        set limit [expr {2609.0 + ($area - 0.0225) * 8991.0 / 22.4775}]
        if {$limit >= $target} {
            return $n
        }
    }
    return -1
}

# Violating gate pins of a check_antennas report: a list of
# {net_name pin_name worst_ratio}, where worst_ratio is the partial ratio of
# a violated side-area or area rule, scaled to a limit of 400
proc antenna_violating_pins {report_file} {
    set pins {}
    set net ""
    set pin ""
    set worst 0.0
    set last_ratio ""
    set f [open $report_file]
    while {[gets $f line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            if {$pin ne "" && $worst > 0} {
                lappend pins [list $net $pin $worst]
            }
            set net $name
            set pin ""
            set worst 0.0
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            if {$pin ne "" && $worst > 0} {
                lappend pins [list $net $pin $worst]
            }
            set pin $name
            set worst 0.0
        } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set last_ratio $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
            if {$last_ratio eq "" || $required <= 0} {
                error "antenna_violating_pins: unread violation line in $report_file: $line"
            }
            set scaled [expr {$last_ratio / $required * 400.0}]
            if {$scaled > $worst} {
                set worst $scaled
            }
        }
    }
    close $f
    if {$pin ne "" && $worst > 0} {
        lappend pins [list $net $pin $worst]
    }
    return $pins
}

# Occupied intervals of every row, keyed by the row's y, sorted and merged,
# with the padding of the padded masters (one site each side, as placement
# gives them)
proc antenna_row_occupancy {block row_ys padded_masters site_width} {
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {[lsearch -exact $padded_masters [[$inst getMaster] getName]] >= 0} {
            set x0 [expr {$x0 - $site_width}]
            set x1 [expr {$x1 + $site_width}]
        }
        dict lappend spans [list [$box yMin] [$box yMax]] [list $x0 $x1]
    }
    set raw [dict create]
    dict for {span intervals} $spans {
        lassign $span y0 y1
        foreach y $row_ys {
            if {$y >= $y0 && $y < $y1} {
                dict set raw $y [concat [expr {[dict exists $raw $y] ? [dict get $raw $y] : {}}] $intervals]
            }
        }
    }
    set taken [dict create]
    dict for {y intervals} $raw {
        set merged {}
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval x0 x1
            if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        dict set taken $y $merged
    }
    return $taken
}

# Whether [x0, x1) is free in a row's sorted, merged intervals
proc antenna_site_free {intervals x0 x1} {
    set i [lsearch -bisect -integer -index 0 $intervals [expr {$x1 - 1}]]
    return [expr {$i < 0 || [lindex $intervals $i 1] <= $x0}]
}

# Places the diodes and connects them. Gives a dict of counts.
proc place_antenna_diodes {report_file padded_masters} {
    global antenna_diode_master antenna_diode_reach_sites antenna_diode_reach_rows
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode_master]
    if {$master eq "NULL"} {
        error "place_antenna_diodes: no master $antenna_diode_master"
    }
    set diode_width [$master getWidth]

    # Rows by their y, each with its segments (rows are cut round macros
    # and blockages) and orientation
    set rows [dict create]
    set site_width 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
        set site_width [[$row getSite] getWidth]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

    # Occupancy per row y: instances that span the row
    set taken [antenna_row_occupancy $block $row_ys $padded_masters $site_width]

    set counts [dict create pins 0 placed 0 pins_short 0 pins_over_max 0 no_net 0]
    set index 0
    foreach entry [antenna_violating_pins $report_file] {
        lassign $entry net_name pin_name worst
        dict incr counts pins
        set net [$block findNet $net_name]
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $inst eq "NULL"} {
            dict incr counts no_net
            puts "antenna diodes: $pin_name on $net_name not found"
            continue
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set needed [antenna_diodes_needed $worst]
        if {$needed < 0} {
            dict incr counts pins_over_max
            set needed $::antenna_diode_max
        }
        # Guide boxes of the net on li1 and met1
        set guides {}
        foreach guide [$net getGuides] {
            if {[lsearch -exact {li1 met1} [[$guide getLayer] getName]] >= 0} {
                set box [$guide getBox]
                lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        # Anchor: the pin's box centre
        set pbox [$iterm getBBox]
        set ax [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set ay [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        # Candidate sites by distance from the anchor
        set candidates {}
        foreach y $row_ys {
            if {abs($y + $row_height / 2 - $ay) > ($antenna_diode_reach_rows + 0.5) * $row_height} {
                continue
            }
            foreach segment [dict get $rows $y] {
                lassign $segment sx0 sx1 orient
                set first [expr {max($sx0, $ax - $antenna_diode_reach_sites * $site_width)}]
                set first [expr {$sx0 + (($first - $sx0 + $site_width - 1) / $site_width) * $site_width}]
                for {set x $first} {$x + $diode_width <= $sx1 && $x <= $ax + $antenna_diode_reach_sites * $site_width} {incr x $site_width} {
                    set cx [expr {$x + $diode_width / 2}]
                    set cy [expr {$y + $row_height / 2}]
                    lappend candidates [list [expr {abs($cx - $ax) + abs($cy - $ay)}] $x $y $orient $cx $cy]
                }
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {$placed >= $needed} {
                break
            }
            lassign $candidate distance x y orient cx cy
            set x1 [expr {$x + $diode_width}]
            set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            if {![antenna_site_free $intervals $x $x1]} {
                continue
            }
            set covered 0
            foreach guide $guides {
                lassign $guide gx0 gy0 gx1 gy1
                if {$x >= $gx0 && $x1 <= $gx1 && $y >= $gy0 && $y + $row_height <= $gy1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                continue
            }
            set diode [odb::dbInst_create $block $master "antenna_diode_$index"]
            incr index
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus FIRM
            [$diode findITerm DIODE] connect $net
            set i [lsearch -bisect -integer -index 0 $intervals $x]
            dict set taken $y [linsert $intervals [expr {$i + 1}] [list $x $x1]]
            incr placed
            dict incr counts placed
        }
        if {$placed < $needed} {
            dict incr counts pins_short
            puts "antenna diodes: $pin_name on $net_name has $placed of $needed"
        }
    }
    return $counts
}
