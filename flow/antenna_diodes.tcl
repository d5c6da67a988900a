# ============================================================================
# antenna_diodes.tcl
# Diodes for the gates that break the antenna rule, on routed wires
# ============================================================================
#
# The router's repair (repair_antennas) puts its diodes in by legalisation,
# which moves the cells round them off their routed pins: on run 59's routed
# wires (691 nets over the rule) it put in 3,240 diodes and the router's
# next pass stood at 25,086 violations. place_antenna_diodes moves no cell:
# each diode goes into a free site, and the router then routes on the saved
# wires (route_schedule.tcl).
#
# A diode counts for a gate only on the layers at which it is joined to
# the gate: for each layer the check takes the wires that reach the gate
# through that layer and those below it. Diodes in free sites beside the
# gates (run 76) were joined by the router through whatever wire was
# nearest, often met3 or met4 above a met2 violation (g_lane[1].u_lane/
# _1920_/A1: met2 at 1,395.86 against 400, the diode counted only from met3
# up), and many diodes were left unjoined: placed under the wires and left
# to the router, 928 diodes gave 600 nets that sign-off found open, each at
# a diode, and the check after the round found 690 nets over the rule
# (run 78). So each diode now goes into a free site
# under a wire of the lowest layer on which its gate breaks the rule, a
# wire that reaches the gate through that layer and those below
# (antenna_component), nearest the gate, and is joined to that wire here by
# a stack of the kit's default vias from the wire down to its pin. The
# router then clears what the stacks break.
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
# A stack's point: inset from the diode pin's edges (an mcon's li1
# enclosure), clear of the cell's met1 rails (half a via pad and the met1
# spacing, from the rails' inner edges at 0.24 um), and away from a wire's
# ends (half the widest via pad); the kit's default via below each routing
# level (li1 is level 1)
set antenna_stack_inset     0.085
set antenna_rail_clearance  0.51
set antenna_wire_end        0.2
set antenna_stack_vias      {2 L1M1_PR 3 M1M2_PR 4 M2M3_PR 5 M3M4_PR}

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
# {net_name pin_name worst_ratio lowest_layer}, where worst_ratio is the
# partial ratio of a violated side-area or area rule, scaled to a limit of
# 400, and lowest_layer the lowest routing layer with a violation (a cut
# layer's violation counts for the routing layer below it)
proc antenna_violating_pins {report_file} {
    set tech [[ord::get_db] getTech]
    set pins {}
    set net ""
    set pin ""
    set worst 0.0
    set lowest ""
    set last_ratio ""
    set layer ""
    set f [open $report_file]
    while {[gets $f line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name] || [regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            if {$pin ne "" && $worst > 0} {
                lappend pins [list $net $pin $worst $lowest]
            }
            if {[string match Net:* [string trim $line]]} {
                set net $name
                set pin ""
            } else {
                set pin $name
            }
            set worst 0.0
            set lowest ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "antenna_violating_pins: unknown layer in $report_file: $line"
            }
            if {[$layer getType] eq "CUT"} {
                set layer [$layer getLowerLayer]
            }
        } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set last_ratio $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
            if {$last_ratio eq "" || $required <= 0 || $layer eq ""} {
                error "antenna_violating_pins: unread violation line in $report_file: $line"
            }
            set scaled [expr {$last_ratio / $required * 400.0}]
            if {$scaled > $worst} {
                set worst $scaled
            }
            if {$lowest eq "" || [$layer getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel]} {
                set lowest [$layer getName]
            }
        }
    }
    close $f
    if {$pin ne "" && $worst > 0} {
        lappend pins [list $net $pin $worst $lowest]
    }
    return $pins
}

# The wires of a net that reach a gate pin through layer top_level and
# the layers below it, as the antenna check counts them: a list of
# {routing_level x0 y0 x1 y1} for the segments in the pin's component. Vias
# join the segments they touch on their bottom and top layers, by their
# bounding boxes; the pin joins what touches its box on its own layer.
proc antenna_component {net iterm pin_level top_level} {
    set segments {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [[$via getBottomLayer] getRoutingLevel]
                set top [[$via getTopLayer] getRoutingLevel]
                if {$top <= $top_level} {
                    lappend vias [list $bottom $top {*}$box]
                }
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level <= $top_level} {
                    lappend segments [list $level {*}$box]
                }
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $pshape
    # Nodes: the pin, the segments, the vias, each with the levels it sits
    # on and its box
    set pbox [$iterm getBBox]
    set nodes [list [list $pin_level $pin_level [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]]
    foreach segment $segments {
        lassign $segment level x0 y0 x1 y1
        lappend nodes [list $level $level $x0 $y0 $x1 $y1]
    }
    foreach via $vias {
        lappend nodes $via
    }
    # Breadth-first from the pin
    set count [llength $nodes]
    set seen [lrepeat $count 0]
    lset seen 0 1
    set queue [list 0]
    while {[llength $queue] > 0} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $nodes $i] ilo ihi ix0 iy0 ix1 iy1
        for {set j 0} {$j < $count} {incr j} {
            if {[lindex $seen $j]} {
                continue
            }
            lassign [lindex $nodes $j] jlo jhi jx0 jy0 jx1 jy1
            if {($jlo == $ilo || $jlo == $ihi || $jhi == $ilo || $jhi == $ihi)
                && $jx0 <= $ix1 && $ix0 <= $jx1 && $jy0 <= $iy1 && $iy0 <= $jy1} {
                lset seen $j 1
                lappend queue $j
            }
        }
    }
    set found {}
    set n [llength $segments]
    for {set k 0} {$k < $n} {incr k} {
        if {[lindex $seen [expr {$k + 1}]]} {
            lappend found [lindex $segments $k]
        }
    }
    return $found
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

# Places the diodes and connects them: for each violating gate pin, under
# wires of its lowest violating layer that reach it, in the free sites
# nearest the pin. Gives a dict of counts.
proc place_antenna_diodes {report_file padded_masters} {
    global antenna_diode_master
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $antenna_diode_master]
    if {$master eq "NULL"} {
        error "place_antenna_diodes: no master $antenna_diode_master"
    }
    set diode_width [$master getWidth]
    # The diode pin's box, less an mcon's enclosure and, in y, clear of the
    # met1 rails by a via pad and its spacing: the range of a stack's point
    # relative to the cell's origin, the same in every row orientation
    set pin_box {}
    foreach mpin [[$master findMTerm DIODE] getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $pin_box] != 4} {
        error "place_antenna_diodes: no pin box on $antenna_diode_master"
    }
    set edge [expr {round($::antenna_stack_inset * $dbu)}]
    set rail [expr {round($::antenna_rail_clearance * $dbu)}]
    set pin_x0 [expr {[lindex $pin_box 0] + $edge}]
    set pin_x1 [expr {[lindex $pin_box 2] - $edge}]
    set pin_y0 [expr {max([lindex $pin_box 1] + $edge, $rail)}]
    set pin_y1 [expr {min([lindex $pin_box 3] - $edge, [$master getHeight] - $rail)}]
    set antenna_wire_end [expr {round($::antenna_wire_end * $dbu)}]
    # The kit's default via between each routing level and the one below
    set stack_vias [dict create]
    foreach {level name} $::antenna_stack_vias {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            error "place_antenna_diodes: no via $name"
        }
        dict set stack_vias $level $via
    }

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

    set counts [dict create pins 0 placed 0 pins_short 0 pins_over_max 0 no_net 0 no_wire 0]
    set index 0
    foreach entry [antenna_violating_pins $report_file] {
        lassign $entry net_name pin_name worst layer_name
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
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        set pin_level 1
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_layer [$box getTechLayer]
                if {$pin_layer ne "NULL" && [$pin_layer getType] eq "ROUTING"} {
                    set pin_level [$pin_layer getRoutingLevel]
                }
            }
        }
        set wires [antenna_component $net $iterm $pin_level $level]
        set wires [lsearch -all -inline -index 0 -integer $wires $level]
        if {[llength $wires] == 0} {
            dict incr counts no_wire
            puts "antenna diodes: $pin_name on $net_name: no $layer_name wire reaches it"
            continue
        }
        # Anchor: the pin's box centre
        set pbox [$iterm getBBox]
        set ax [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set ay [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        # Candidate sites under the wires, by distance from the anchor, each
        # with the point where a via stack joins the wire to the diode's pin:
        # on the wire's centre line, at least antenna_wire_end from the
        # wire's ends, inside the pin's usable box
        set candidates {}
        foreach wire $wires {
            lassign $wire wl wx0 wy0 wx1 wy1
            set horizontal [expr {$wx1 - $wx0 >= $wy1 - $wy0}]
            foreach y $row_ys {
                if {$y > $wy1 || $y + $row_height < $wy0} {
                    continue
                }
                foreach segment [dict get $rows $y] {
                    lassign $segment sx0 sx1 orient
                    if {$horizontal} {
                        set py [expr {($wy0 + $wy1) / 2}]
                        if {$py - $y < $pin_y0 || $py - $y > $pin_y1} {
                            continue
                        }
                        set lo [expr {$wx0 + $antenna_wire_end}]
                        set hi [expr {$wx1 - $antenna_wire_end}]
                        set first [expr {max($sx0, $lo - $pin_x1)}]
                        set last [expr {min($sx1 - $diode_width, $hi - $pin_x0)}]
                    } else {
                        set px [expr {($wx0 + $wx1) / 2}]
                        set lo [expr {$wy0 + $antenna_wire_end}]
                        set hi [expr {$wy1 - $antenna_wire_end}]
                        set py [expr {min(max($y + ($pin_y0 + $pin_y1) / 2, $lo), $hi)}]
                        if {$py - $y < $pin_y0 || $py - $y > $pin_y1} {
                            continue
                        }
                        set first [expr {max($sx0, $px - $pin_x1)}]
                        set last [expr {min($sx1 - $diode_width, $px - $pin_x0)}]
                    }
                    set first [expr {$sx0 + (($first - $sx0 + $site_width - 1) / $site_width) * $site_width}]
                    for {set x $first} {$x <= $last} {incr x $site_width} {
                        if {$horizontal} {
                            set px [expr {min(max($x + ($pin_x0 + $pin_x1) / 2, $lo), $hi)}]
                            if {$px - $x < $pin_x0 || $px - $x > $pin_x1} {
                                continue
                            }
                        }
                        lappend candidates [list [expr {abs($px - $ax) + abs($py - $ay)}] $x $y $orient $px $py]
                    }
                }
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {$placed >= $needed} {
                break
            }
            lassign $candidate distance x y orient px py
            set x1 [expr {$x + $diode_width}]
            set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            if {![antenna_site_free $intervals $x $x1]} {
                continue
            }
            set diode [odb::dbInst_create $block $master "antenna_diode_$index"]
            incr index
            $diode setOrient $orient
            $diode setLocation $x $y
            $diode setPlacementStatus FIRM
            [$diode findITerm DIODE] connect $net
            # The router does not route a new pin on a net that has wires, so
            # the diode is joined here: a via stack from the wire down to the
            # pin, added to the net's wires
            set encoder [odb::new_dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath [$tech findRoutingLayer $level] ROUTED
            $encoder addPoint $px $py
            for {set l $level} {$l > 1} {incr l -1} {
                $encoder addTechVia [dict get $stack_vias $l]
            }
            $encoder end
            odb::delete_dbWireEncoder $encoder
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
