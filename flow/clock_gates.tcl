# ============================================================================
# clock_gates.tcl
# Clock gate copies, leaf drivers and balanced clock trunks
# ============================================================================

# Each sdlclkp whose output reaches more than max_sinks pins, or spreads
# wider than max_span, is copied once for every further cluster of its
# sinks, clustered by cluster_clock_sinks. A copy shares CLK and GATE with the original and is placed at its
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
        set clusters [cluster_clock_sinks $sinks $max_sinks $max_span]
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

# Registers hanging directly on a clock net are clustered like the gates'
# registers, and each cluster gets a buffer of its own, so that every
# register passes exactly one cell below the trunk
proc cluster_ungated_registers {net_name master_name max_sinks max_span prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set registers {}
    foreach sink [net_sinks $net] {
        set inst [[lindex $sink 0] getInst]
        if {[$inst findITerm Q] ne "NULL" && ![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend registers $sink
        }
    }
    if {[llength $registers] == 0} {
        return 0
    }
    set index 0
    foreach cluster [cluster_clock_sinks $registers $max_sinks $max_span] {
        lassign [sink_centre $cluster] x y
        move_sinks $cluster [insert_net_buffer $master ${prefix}_$index $net $x $y CLOCK]
        incr index
    }
    return $index
}

# Every macro clock pin on the net gets a buffer beside it
proc buffer_macro_clocks {net_name master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set index 0
    foreach sink [net_sinks $net] {
        if {![[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            continue
        }
        lassign [off_macro [lindex $sink 1] [lindex $sink 2]] x y
        move_sinks [list $sink] [insert_net_buffer $master ${prefix}_$index $net $x $y CLOCK]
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
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {($y0 + $y1) / 2 < $middle} {
            set low [expr {max($low, $y1)}]
        } else {
            set high [expr {min($high, $y0)}]
        }
    }
    return [expr {($low + $high) / 2}]
}

# Cuts a list of sinks into parts of equal count (a power of two), always
# across the longer side of the part being cut
proc split_sink_count {sinks parts} {
    if {$parts < 2 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat \
        [split_sink_count [lrange $ordered 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
        [split_sink_count [lrange $ordered $half end] [expr {$parts / 2}]]]
}

# Point along the spine where a west and an east arm, each driven from
# there, carry equal loads: the wire to their far ends and the input pins
# of their sinks
proc arm_split {sinks} {
    global clock_wire_cap
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set west_end [lindex $xs 0]
    set east_end [lindex $xs end]
    set best {}
    foreach x $xs {
        set west 0.0
        set east 0.0
        foreach sink $sinks {
            set pin [input_pin_cap [lindex $sink 0]]
            if {[lindex $sink 1] < $x} {
                set west [expr {$west + $pin}]
            } else {
                set east [expr {$east + $pin}]
            }
        }
        set west [expr {$west + ($x - $west_end) / double($dbu) * $clock_wire_cap}]
        set east [expr {$east + ($east_end - $x) / double($dbu) * $clock_wire_cap}]
        if {$best eq "" || abs($west - $east) < $best} {
            set best [expr {abs($west - $east)}]
            set split $x
        }
    }
    return $split
}

# Trunk of a clock net whose sinks are gates, ungated buffers and macro
# buffers. Each level, from the leaves up, gives every cluster of the net's
# sinks its own buffer at the cluster's centre, or on the channel's centre
# line for a level placed on the spine. A level placed as arms cuts the
# spine into a west and an east arm of equal load, each with a buffer
# beside the cut, where the root then stands. Every sink is thus the
# same number of cells from the pin. Returns the number of buffers.
proc build_clock_trunk {net_name levels root_master prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set spine_y [channel_centre]
    set added 0
    set root_y {}
    foreach level $levels {
        lassign $level name master_name max_sinks max_span placement
        set master [[ord::get_db] findMaster $master_name]
        set sinks [net_sinks $net]
        set xs [lmap sink $sinks {lindex $sink 1}]
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        if {$placement eq "arms"} {
            set middle [arm_split $sinks]
            set west {}
            set east {}
            foreach sink $sinks {
                if {[lindex $sink 1] < $middle} {
                    lappend west $sink
                } else {
                    lappend east $sink
                }
            }
            set clusters [lsearch -all -inline -not -exact [list $west $east] {}]
        } elseif {$max_span eq "count"} {
            set parts 1
            while {[llength $sinks] > $parts * $max_sinks} {
                set parts [expr {$parts * 2}]
            }
            set clusters [split_sink_count $sinks $parts]
        } else {
            set clusters [cluster_clock_sinks $sinks $max_sinks $max_span]
        }
        set index 0
        foreach cluster $clusters {
            switch $placement {
                centre {lassign [sink_centre $cluster] x y}
                spine  {lassign [sink_centre $cluster] x; set y $spine_y}
                arms   {set x $middle; set y $spine_y}
            }
            move_sinks $cluster [insert_net_buffer $master ${prefix}_${name}_$index $net $x $y CLOCK]
            incr index
        }
        incr added $index
        set root_y [expr {$placement eq "centre" ? {} : $spine_y}]
    }

    # Arm buffers are the root, fed straight from the input buffer
    if {$placement eq "arms"} {
        return $added
    }
    set sinks [net_sinks $net]
    lassign [sink_centre $sinks] x y
    if {$root_y ne ""} {
        set y $root_y
    }
    move_sinks $sinks [insert_net_buffer [[ord::get_db] findMaster $root_master] ${prefix}_root $net $x $y CLOCK]
    return [incr added]
}

# ----------------------------------------------------------------------------
# Sizing by load
# ----------------------------------------------------------------------------

# Capacitance of an input pin, in pF, from the slow Liberty
proc input_pin_cap {iterm} {
    global pin_caps
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_caps($key)]} {
        set pin [lindex [get_lib_pins */$key] 0]
        set pin_caps($key) [expr {$pin eq "" ? 0.0 : [get_property $pin capacitance]}]
    }
    return $pin_caps($key)
}

# Load of a net in pF: its input pins and a Steiner estimate of its wire on
# the clock layer, grown from the half perimeter with the pin count
proc clock_net_load {net wire_cap_per_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set pins 0.0
    foreach iterm [$net getITerms] {
        lassign [pin_sink $iterm] iterm x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            set pins [expr {$pins + [input_pin_cap $iterm]}]
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set steiner [expr {$span * (1.0 + 0.2 * (sqrt([llength $xs]) - 1.0))}]
    return [expr {$pins + $steiner * $wire_cap_per_um}]
}

# Each cell of a level takes the smallest size of its family whose load per
# unit of drive is no more than that of the level's 90th-percentile load on
# the largest size, so that most cells of the level switch about as fast.
# Against the heaviest load, one long gate net put 3,440 of 3,852 gates on
# smaller sizes and the clock slew at tt_025C_1v80 near 150 ps.
# Family holds the masters' stem and sizes, as {sky130_fd_sc_hd__clkbuf_ {2 4 8 16}}.
proc size_by_load {insts output family wire_cap_per_um} {
    lassign $family stem sizes
    set largest [lindex $sizes end]
    set loads {}
    foreach inst $insts {
        lappend loads [clock_net_load [[$inst findITerm $output] getNet] $wire_cap_per_um]
    }
    if {[llength $loads] == 0} {
        return 0
    }
    set ranked [lsort -real $loads]
    set per_unit [expr {[lindex $ranked [expr {int(0.9 * ([llength $ranked] - 1))}]] / $largest}]
    set changed 0
    foreach inst $insts load $loads {
        set size $largest
        foreach candidate $sizes {
            if {$load <= $candidate * $per_unit} {
                set size $candidate
                break
            }
        }
        set master [[ord::get_db] findMaster $stem$size]
        if {[$master getName] ne [[$inst getMaster] getName]} {
            $inst swapMaster $master
            incr changed
        }
    }
    return $changed
}
