# ============================================================================
# buffer_trees.tcl
# Sink clustering and planned buffer trees of wide nets
# ============================================================================

# Sinks are lists of {iterm x y}, in database units

# Halves a list of sinks along the longer side of its bounding box until
# every part holds at most max_sinks pins within max_span um (width plus
# height)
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

# Load of a cluster of clock sinks in pF: their input pins and a Steiner
# estimate of the wire, as clock_net_load gives for a built net
proc cluster_load {sinks wire_cap_per_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set pins 0.0
    foreach sink $sinks {
        set pins [expr {$pins + [input_pin_cap [lindex $sink 0]]}]
    }
    set steiner [expr {$span * (1.0 + 0.2 * (sqrt([llength $sinks] + 1) - 1.0))}]
    return [expr {$pins + $steiner * $wire_cap_per_um}]
}

# Clusters of clock sinks: halved as split_sink_cluster does, then every
# cluster below half of max_sinks joins the nearest cluster with which it
# stays within the load of max_sinks pins across max_span, and within half
# as many pins again, since a driver's slew follows its load.
# Halving by span alone left 514 gate copies of one register and 773 of
# two in run 51 (of 4,205), each a clock cell of its own, and the single
# registers were the tree's earliest sinks.
proc cluster_clock_sinks {sinks max_sinks max_span} {
    global clock_wire_cap
    set clusters [split_sink_cluster $sinks $max_sinks $max_span]
    if {[llength $clusters] < 2} {
        return $clusters
    }
    set pins 0.0
    foreach sink $sinks {
        set pins [expr {$pins + [input_pin_cap [lindex $sink 0]]}]
    }
    set limit [expr {$max_sinks * $pins / [llength $sinks] +
                     $max_span * (1.0 + 0.2 * (sqrt($max_sinks + 1) - 1.0)) * $clock_wire_cap}]
    set small [expr {max(2, $max_sinks / 2)}]
    set done {}
    while {1} {
        # Smallest cluster not yet tried
        set pick -1
        set index 0
        foreach cluster $clusters {
            if {[llength $cluster] < $small && $index ni $done &&
                ($pick < 0 || [llength $cluster] < [llength [lindex $clusters $pick]])} {
                set pick $index
            }
            incr index
        }
        if {$pick < 0} {
            break
        }
        set cluster [lindex $clusters $pick]
        lassign [sink_centre $cluster] x y
        set best -1
        set best_distance {}
        set index 0
        foreach other $clusters {
            if {$index != $pick && 2 * ([llength $other] + [llength $cluster]) <= 3 * $max_sinks} {
                lassign [sink_centre $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {($best < 0 || $distance < $best_distance) &&
                    [cluster_load [concat $other $cluster] $clock_wire_cap] <= $limit} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            lappend done $pick
            continue
        }
        set merged [concat [lindex $clusters $best] $cluster]
        set clusters [lreplace $clusters $best $best $merged]
        set clusters [lreplace $clusters $pick $pick]
        # Indices above the removed cluster move down by one
        set done [lmap item $done {expr {$item > $pick ? $item - 1 : $item}}]
    }
    return $clusters
}

# Macro outlines as {x0 y0 x1 y1}, read once
proc macro_boxes {} {
    global buffer_tree_macros
    if {![info exists buffer_tree_macros]} {
        set buffer_tree_macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend buffer_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $buffer_tree_macros
}

# Centre of a list of sinks. A centre on a macro moves to the nearest sink,
# where a buffer can be legalised.
proc sink_centre {sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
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

# A point on a macro moves to the nearest point beside it
proc off_macro {x y} {
    set margin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list \
            [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
            [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
            [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
    }
    return [list $x $y]
}

proc pin_sink {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [pin_sink $iterm]
        }
    }
    return $sinks
}

# New buffer at (x, y) fed from net input, returning its output net
proc insert_net_buffer {master name input x y {type SIGNAL}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType $type
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Core-edge site beside a port, for a buffer of the given master
proc port_site {bterm master} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {[$box xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$master getWidth]}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Planned tree of a wide signal net
# ----------------------------------------------------------------------------

# The loads are clustered from the bottom up, a buffer at each cluster's
# centre: leaves of at most leaf_sinks pins within leaf_span um, then levels
# of at most upper_sinks within three times the span of the level below,
# up to reach um. A buffer beside the driver (or the port) then drives the
# top level, and a load further than reach um from it gets a repeater every
# reach um along its path. Returns the number of buffers.
proc buffer_signal_tree {net leaf_master upper_master leaf_sinks leaf_span upper_sinks reach prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf [[ord::get_db] findMaster $leaf_master]
    set upper [[ord::get_db] findMaster $upper_master]
    set added 0

    set loads [net_sinks $net]
    set limit $leaf_sinks
    set span $leaf_span
    set master $leaf
    set level 0
    while {[llength $loads] > $upper_sinks || $level == 0} {
        set clusters [split_sink_cluster $loads $limit $span]
        if {[llength $clusters] == [llength $loads] && $level > 0} {
            break
        }
        set next {}
        set index 0
        foreach cluster $clusters {
            if {[llength $cluster] == 1 && $level > 0} {
                lappend next [lindex $cluster 0]
                continue
            }
            lassign [sink_centre $cluster] x y
            set output [insert_net_buffer $master ${prefix}_${level}_$index $net $x $y]
            move_sinks $cluster $output
            lappend next [pin_sink [[$block findInst ${prefix}_${level}_$index] findITerm A]]
            incr index
            incr added
        }
        set loads $next
        set limit $upper_sinks
        set span [expr {min($span * 3, $reach)}]
        set master $upper
        incr level
    }

    # Root buffer beside the driver
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
        lassign [port_site [lindex $bterms 0] $upper] root_x root_y
    } else {
        lassign [[[$net getFirstOutput] getInst] getLocation] root_x root_y
    }
    set root [insert_net_buffer $upper ${prefix}_root $net $root_x $root_y]
    move_sinks $loads $root
    incr added

    # Repeaters towards far loads, nearest first, each load joining the
    # nearest node of the tree with room left, first along x and then along y
    set step [expr {$reach * $dbu}]
    set nodes [list [list $root $root_x $root_y 0]]
    set ordered {}
    foreach load $loads {
        lassign $load iterm x y
        lappend ordered [list [expr {abs($x - $root_x) + abs($y - $root_y)}] $load]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $ordered] {
        lassign [lindex $entry 1] iterm x y
        set best {}
        set position 0
        foreach node $nodes {
            lassign $node node_net node_x node_y node_loads
            set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
            if {$node_loads < $upper_sinks && ($best eq "" || $distance < $best)} {
                set best $distance
                set chosen $position
            }
            incr position
        }
        lassign [lindex $nodes $chosen] feed from_x from_y
        lset nodes $chosen 3 [expr {[lindex $nodes $chosen 3] + 1}]
        set path_x [expr {$x - $from_x}]
        set path_y [expr {$y - $from_y}]
        set count [expr {int(ceil(double($best) / $step)) - 1}]
        for {set hop 1} {$hop <= $count} {incr hop} {
            set along [expr {$hop * $best / ($count + 1)}]
            if {$along <= abs($path_x)} {
                set hop_x [expr {$from_x + ($path_x < 0 ? -$along : $along)}]
                set hop_y $from_y
            } else {
                set hop_x $x
                set rest [expr {$along - abs($path_x)}]
                set hop_y [expr {$from_y + ($path_y < 0 ? -$rest : $rest)}]
            }
            lassign [off_macro $hop_x $hop_y] hop_x hop_y
            set feed [insert_net_buffer $upper ${prefix}_repeater_$index $feed $hop_x $hop_y]
            lappend nodes [list $feed $hop_x $hop_y 1]
            incr index
            incr added
        }
        move_sinks [list [lindex $entry 1]] $feed
    }
    return $added
}
