# ============================================================================
# clock_gates.tcl
# Clock gate copies, core clock trunk and branch padding
# ============================================================================

# Halves a list of {iterm x y} along the longer side of its bounding box
# until every part holds at most max_sinks pins within max_span um
# (width plus height)
proc split_sink_cluster {sinks max_sinks max_span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $max_sinks && ($width + $height) <= $max_span * $dbu} {
        return [list $sinks]
    }
    if {$count < 2} {
        return [list $sinks]
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {$count / 2}]
    return [concat \
        [split_sink_cluster [lrange $ordered 0 [expr {$half - 1}]] $max_sinks $max_span] \
        [split_sink_cluster [lrange $ordered $half end] $max_sinks $max_span]]
}

# Each sdlclkp whose output reaches more than max_sinks pins, or spreads
# wider than max_span, is copied once for every further cluster of its
# sinks. A copy shares CLK and GATE with the original and is placed at its
# cluster's centroid. Its SCE is taken from the scan-enable net of a
# register in the cluster, because the original's net is one leaf of the
# scan_en tree and would otherwise stretch across the whole unit.
proc split_clock_gates {max_sinks max_span} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }

    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        set clusters [split_sink_cluster $sinks $max_sinks $max_span]
        if {[llength $clusters] == 1} {
            continue
        }

        # The original keeps the cluster nearest to it
        lassign [$gate getLocation] gate_x gate_y
        set centres {}
        set nearest 0
        set best {}
        set index 0
        foreach cluster $clusters {
            set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            lappend centres [list $x $y]
            incr index
        }

        set part 0
        foreach cluster $clusters centre $centres {
            lassign $centre x y
            if {$part == $nearest} {
                $gate setLocation $x $y
                incr part
                continue
            }

            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
            set net [odb::dbNet_create $block "[$output getName]_$part"]
            $net setSigType CLOCK
            foreach pin {CLK GATE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net

            set scan_enable [[$gate findITerm SCE] getNet]
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
                set sce [[$iterm getInst] findITerm SCE]
                if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
                    set scan_enable [$sce getNet]
                }
            }
            [$copy findITerm SCE] connect $scan_enable

            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
            incr part
        }
    }
    return $copies
}

# Gives the registers on each leaf net of the listed trees a buffer of their
# own, so that they pass one cell more than the tree's leaves, as gated
# registers pass their gate
proc buffer_ungated_registers {roots master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach root $roots {
        set queue [list [$block findNet $root]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            set registers {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [[[$iterm getInst] getMaster] getName]
                if {[regexp {__(clk)?buf_} $cell]} {
                    lappend queue [[[$iterm getInst] findITerm X] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *__sdlclkp_* $cell]} {
                    lappend registers $iterm
                }
            }
            if {[llength $registers] == 0} {
                continue
            }

            set x 0
            set y 0
            foreach iterm $registers {
                set box [$iterm getBBox]
                incr x [$box xMin]
                incr y [$box yMin]
            }
            set buffer [odb::dbInst_create $block $master "ungated_buffer_$added"]
            set leaf [odb::dbNet_create $block "ungated_clk_$added"]
            $leaf setSigType CLOCK
            foreach iterm $registers {
                $iterm disconnect
                $iterm connect $leaf
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}

# Centre of a list of {iterm x y}. A centre on a macro moves to the
# nearest pin of the list, where a buffer can be legalised.
proc sink_centre {sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set best {}
        foreach sink $sinks {
            lassign $sink iterm sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest [list $sink_x $sink_y]
            }
        }
        return $nearest
    }
    return [list $x $y]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $sinks
}

proc insert_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Gives every cluster of at most max_sinks sinks of a clock net, within
# max_span um, a buffer of its own at the cluster's centre, or at the
# height spine_y if one is given
proc buffer_clock_level {net_name master_name max_sinks max_span prefix {spine_y {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set index 0
    foreach cluster [split_sink_cluster [net_sinks $net] $max_sinks $max_span] {
        lassign [sink_centre $cluster] x y
        if {$spine_y ne ""} {
            set y $spine_y
        }
        set output [insert_clock_buffer $master ${prefix}_$index $net $x $y]
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $output
        }
        incr index
    }
    return $index
}

# Height halfway between the top of the south macro row and the foot of the
# north one
proc channel_centre {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 < $middle} {
            set low [expr {max($low, [$box yMax])}]
        } else {
            set high [expr {min($high, [$box yMin])}]
        }
    }
    return [expr {($low + $high) / 2}]
}

# Sinks of the root net west of the first repeater move to a spine along
# the channel, with a repeater every spacing um, each driving the sinks up
# to the next. The spine starts at a buffer of its own beside the root's
# driver, fed from the same input, because the loads of the sinks near the
# pin slowed the far end. Returns the number of spine buffers.
proc build_clock_spine {root master_name spacing spine_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set root_net [$block findNet $root]
    set driver [[$root_net getFirstOutput] getInst]
    lassign [$driver getLocation] root_x root_y

    set sinks [net_sinks $root_net]
    set west [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set count [expr {int(round(double($root_x - $west) / ($spacing * $dbu)))}]
    if {$count < 2} {
        return 0
    }
    set step [expr {($root_x - $west) / $count}]

    set feed [insert_clock_buffer $master clock_spine_0 [[$driver findITerm A] getNet] $root_x $root_y]
    set nodes [list $root_net]
    for {set node 1} {$node < $count} {incr node} {
        set feed [insert_clock_buffer $master clock_spine_$node $feed [expr {$root_x - $node * $step}] $spine_y]
        lappend nodes $feed
    }

    foreach sink $sinks {
        lassign $sink iterm x y
        set node [expr {min($count - 1, int(double($root_x - $x) / $step))}]
        if {$node > 0} {
            $iterm disconnect
            $iterm connect [lindex $nodes $node]
        }
    }
    return $count
}

# Puts one buffer ahead of every group of registers whose latest clock
# arrival is at least step ns before the latest of the tree and whose
# earliest is more than window ns before it, and repeats while any such
# group remains. A group holds the registers below one instance whose name
# matches pattern, or below one clock driver when the pattern is empty.
# SRAM clock pins count as registers. The slow corner gives the arrivals,
# which must be propagated.
proc pad_early_groups {root pattern master_name step window passes prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement

        # Registers by the names the timer prints, against their group
        set owners {}
        set queue [list [list [$block findNet $root] {}]]
        while {[llength $queue] > 0} {
            lassign [lindex $queue 0] net owner
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                set below $owner
                if {$pattern ne "" && [string match $pattern [$inst getName]]} {
                    set below $inst
                }
                if {[regexp {__(clk)?buf_} $cell]} {
                    lappend queue [list [[$inst findITerm X] getNet] $below]
                } elseif {[string match *__sdlclkp_* $cell]} {
                    lappend queue [list [[$inst findITerm GCLK] getNet] $below]
                } elseif {[$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock]} {
                    if {$pattern eq ""} {
                        set below [[$net getFirstOutput] getInst]
                    }
                    if {$below ne ""} {
                        dict set owners [string map {\\ {}} [$inst getName]] $below
                    }
                }
            }
        }
        set groups {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set name [string map {\\ {}} [get_full_name [$pin instance]]]
            if {[dict exists $owners $name]} {
                dict lappend groups [dict get $owners $name] [get_property $pin arrival_max_rise]
            }
        }
        set latest 0.0
        dict for {owner arrivals} $groups {
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
        }

        set count 0
        dict for {owner arrivals} $groups {
            if {$latest - [tcl::mathfunc::max {*}$arrivals] < $step ||
                $latest - [tcl::mathfunc::min {*}$arrivals] <= $window} {
                continue
            }
            set input [expr {[string match *__sdlclkp_* [[$owner getMaster] getName]] ?
                             [$owner findITerm CLK] : [$owner findITerm A]}]
            set net [$input getNet]
            lassign [$owner getLocation] x y
            $input disconnect
            $input connect [insert_clock_buffer $master ${prefix}_$added $net $x $y]
            incr added
            incr count
        }
        puts [format "cts: %s latest %.3f ns, %d groups padded" $root $latest $count]
        if {$count == 0} {
            break
        }
    }
    return $added
}
