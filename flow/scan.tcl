# ============================================================================
# scan.tcl
# Scan pins and chain stitching by location
# ============================================================================

# OpenROAD's chain builder mixes clocks, so chains are stitched here in odb.

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------

# Synthesis maps every flop to its scan twin with SCD and SCE tied low. Both
# stay open from here until stitching, because timing-driven placement
# rebuilds the Steiner tree of a 15,000-pin scan_en net at every repair step
# and stalls. The clock gates that synthesis adds have SCE tied low as well
# and are opened with the flops. Tie cells left without loads go too.
proc scan_open_flops {} {
    set block [ord::get_db_block]
    set count 0
    set gates 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {__e?df\w+$} $master_name]} {
            error "$master_name on [$inst getName] is not a scan flop"
        }
        if {[string match *__sdlclkp_* $master_name]} {
            set scan_enable [$inst findITerm SCE]
            set net [$scan_enable getNet]
            if {$net ne "NULL" && [scan_tied $net]} {
                $scan_enable disconnect
                incr gates
            }
            continue
        }
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL"} {
            continue
        }
        $scan_data disconnect
        [$inst findITerm SCE] disconnect
        incr count
    }

    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tie_master} {
            continue
        }
        set nets {}
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            lappend nets $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach net $nets {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    puts "scan: $count flops and $gates synthesized clock gates opened, $removed tie cells removed"
}

# Net driven by a tie cell
proc scan_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------

# Follows a net back through clock gates and buffers to a port
proc scan_net_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc scan_clock_port {inst} {
    return [scan_net_port [[$inst findITerm CLK] getNet]]
}

# Centre of an odb box or rectangle, in database units
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Hilbert order
# ----------------------------------------------------------------------------

# Index of cell (x, y) on a Hilbert curve over a 2^order grid, so that flops
# close on the curve are close on the die
proc hilbert_index {x y order} {
    set size [expr {1 << $order}]
    set index 0
    for {set side [expr {1 << ($order - 1)}]} {$side > 0} {set side [expr {$side >> 1}]} {
        set rx [expr {($x & $side) > 0}]
        set ry [expr {($y & $side) > 0}]
        set index [expr {$index + $side * $side * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# ----------------------------------------------------------------------------
# Test and reset trees
# ----------------------------------------------------------------------------

# Resizer buffers a net this wide as one long chain along its Steiner tree
# (about 70 stages, 33 ns at the slow corner), so scan_en, test_mode and
# the resets get planned trees here. Groups of loads consecutive on a
# Hilbert curve were tried first, but a group that crossed a macro spanned
# up to 660 um and reached 3.2 ns of slew once routed (run 28).
proc test_net_trees {} {
    global test_tree_leaf_master test_tree_upper_master test_tree_leaf_sinks \
        test_tree_leaf_span test_tree_upper_sinks test_tree_reach
    set block [ord::get_db_block]

    # Ports, then every net into an asynchronous reset or set pin
    set roots {}
    foreach port {scan_en test_mode rst_n pix_rst_n} {
        lappend roots [[$block findBTerm $port] getNet] $port
    }
    set index 0
    foreach inst [$block getInsts] {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] == 0 && [lsearch -exact $roots $net] < 0} {
                lappend roots $net reset_$index
                incr index
            }
        }
    }

    foreach {net prefix} $roots {
        set loads [llength [net_sinks $net]]
        set buffers [buffer_signal_tree $net $test_tree_leaf_master $test_tree_upper_master \
            $test_tree_leaf_sinks $test_tree_leaf_span $test_tree_upper_sinks $test_tree_reach ${prefix}_tree]
        puts [format "scan: %-32s %6d loads, %4d tree buffers" [$net getName] $loads $buffers]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_stitch_chains {} {
    global scan_chains scan_pixel_chain sync_first_stage
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    set enable [[$block findBTerm scan_en] getNet]

    # Every clock gate's SCE on scan_en, as the RTL connects its own gates,
    # so that the scan_en tree below takes the synthesized gates too
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            continue
        }
        set scan_enable [$inst findITerm SCE]
        if {[$scan_enable getNet] eq "NULL"} {
            $scan_enable connect $enable
            incr joined
        } elseif {[$scan_enable getNet] ne $enable} {
            error "clock gate [$inst getName] has SCE on [[$scan_enable getNet] getName], not scan_en"
        }
    }
    puts "scan: $joined clock gates joined scan_en"

    # Flops by clock, in Hilbert order of their placed centres
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        [$inst findITerm SCE] connect $enable
        set port [scan_clock_port $inst]
        if {$port ni {clk pix_clk}} {
            error "scan flop [$inst getName] is clocked from '$port'"
        }
        lassign [box_centre [$inst getBBox]] x y
        set x [expr {int(1023.0 * ($x - [$die xMin]) / $span)}]
        set y [expr {int(1023.0 * ($y - [$die yMin]) / $span)}]
        lappend flops($port) [list [hilbert_index $x $y 10] $inst]
    }
    set pixel [lmap entry [lsort -integer -index 0 $flops(pix_clk)] {lindex $entry 1}]
    set core  [lmap entry [lsort -integer -index 0 $flops(clk)] {lindex $entry 1}]

    # Core flops cut into equal runs of the curve, one per chain
    set core_chains [expr {$scan_chains - 1}]
    set total [llength $core]
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $core_chains}]
        set members($chain) [lrange $core $start [expr {$end - 1}]]
        set start $end
    }
    set members($scan_pixel_chain) $pixel

    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set chain_flops $members($chain)

        # Run the chain from the end nearer its scan_in pin
        lassign [box_centre [$scan_in getBBox]] pin_x pin_y
        lassign [box_centre [[lindex $chain_flops 0] getBBox]] first_x first_y
        lassign [box_centre [[lindex $chain_flops end] getBBox]] last_x last_y
        if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
            set chain_flops [lreverse $chain_flops]
        }

        # A synchroniser's first stage never drives scan_out
        set index [expr {[llength $chain_flops] - 1}]
        while {[string match $sync_first_stage [[lindex $chain_flops $index] getName]]} {
            incr index -1
        }
        set tail [lindex $chain_flops $index]
        set chain_flops [lreplace $chain_flops $index $index]
        lappend chain_flops $tail

        # scan_in to the first SCD, each Q to the next SCD
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        foreach inst $chain_flops {
            [$inst findITerm SCD] connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $net
            }
        }

        # scan_out leaves its tie cell for the last Q
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
            set used 0
            foreach iterm [$tie getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        puts [format "scan: chain %d %-8s %6d flops" $chain \
            [expr {$chain == $scan_pixel_chain ? "pix_clk" : "clk"}] [llength $chain_flops]]
    }
}
