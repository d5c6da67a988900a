# ============================================================================
# clock_gates.tcl
# Clock gate copies and clock branch balancing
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

# Puts one buffer ahead of every gate or leaf buffer whose registers are
# clocked at least step ns before the latest register of the tree at the
# slow corner, and repeats while any group is that early
proc pad_early_branches {root master_name step passes} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        sta::network_changed
        estimate_parasitics -placement

        # Registers of the tree, by the names the timer prints, against
        # their clock driver. The tree is walked in the database, because
        # the timer loses the clocks by name after network_changed.
        set drivers {}
        set queue [list [$block findNet $root]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [[$inst getMaster] getName]
                if {[regexp {__(clk)?buf_} $cell]} {
                    lappend queue [[$inst findITerm X] getNet]
                } elseif {[string match *__sdlclkp_* $cell]} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                } elseif {[$inst findITerm Q] ne "NULL"} {
                    dict set drivers [string map {\\ {}} [$inst getName]] [[$net getFirstOutput] getInst]
                }
            }
        }
        set groups {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set name [string map {\\ {}} [get_full_name [$pin instance]]]
            if {[dict exists $drivers $name]} {
                dict lappend groups [dict get $drivers $name] [get_property $pin arrival_max_rise]
            }
        }
        set latest 0.0
        dict for {driver arrivals} $groups {
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
        }

        set count 0
        dict for {driver arrivals} $groups {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$latest - $mean < $step} {
                continue
            }
            set input [expr {[string match *__sdlclkp_* [[$driver getMaster] getName]] ?
                             [$driver findITerm CLK] : [$driver findITerm A]}]
            set net [$input getNet]
            set buffer [odb::dbInst_create $block $master "clock_pad_$added"]
            set padded [odb::dbNet_create $block "clock_pad_$added"]
            $padded setSigType CLOCK
            $input disconnect
            $input connect $padded
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $padded
            lassign [$driver getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
            incr count
        }
        puts [format "cts: %s latest %.3f ns, %d branches padded" $root $latest $count]
        if {$count == 0} {
            break
        }
    }
    return $added
}

