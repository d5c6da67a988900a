# ============================================================================
# reset_sync_stage2.tcl
# Functional patch: reset_sync's second stage takes a plain copy of the first
# ============================================================================
#
# The RTL of commit 293c35e makes each reset_sync's stage2 copy stage1. A
# netlist synthesised from earlier RTL (commit 4d7ff9a) feeds stage2's D
# from an and2 of stage1 and request_n in each of the three instances that
# are listed below. In u_core_reset and u_bridge_pixel_reset request_n is
# tied high, by a tie cell of its own for the gate; in u_bridge_core_reset it
# is the pixel reset's request. The patch moves stage2's D onto stage1's net
# and removes the gate, its output net, and a tie cell and net that the gate
# alone read. A synthesis of the new RTL has no such gate in any instance.
#
# eco.tcl (ECO_PATCH) sources this file after global_route
# -start_incremental and calls eco_patch, which returns the nets whose pins
# changed; their wires are destroyed and routed again. A netlist that does
# not have the expected shape stops the stage with an error.

set eco_patch_units {u_core_reset u_bridge_core_reset u_bridge_pixel_reset}

# The net's drivers and loads as two lists of instance terminals
proc eco_patch_pins {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            lappend loads $iterm
        }
    }
    return [list $drivers $loads]
}

proc eco_patch_unit {block unit} {
    set flop   [$block findInst "$unit/stage2\$_DFF_PN0_"]
    set first  [$block findInst "$unit/stage1\$_DFF_PN0_"]
    set stage1 [$block findNet "$unit/stage1"]
    if {$flop eq "NULL" || $first eq "NULL" || $stage1 eq "NULL"} {
        error "eco_patch: $unit has no stage1 and stage2 flip-flops"
    }
    if {[[[$first findITerm Q] getNet] getName] ne [$stage1 getName]} {
        error "eco_patch: $unit/stage1 does not drive net [$stage1 getName]"
    }
    set d [$flop findITerm D]
    set gate_net [$d getNet]
    if {$gate_net eq "NULL" || [$gate_net getName] eq [$stage1 getName]} {
        error "eco_patch: $unit/stage2 already takes stage1; nothing to patch"
    }
    # The gate: the only driver of stage2's D and its only load, an and2
    # with stage1 on exactly one input
    lassign [eco_patch_pins $gate_net] drivers loads
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
        error "eco_patch: [$gate_net getName] has [llength $drivers] drivers and [llength $loads] loads, not 1 and 1"
    }
    set gate [[lindex $drivers 0] getInst]
    set master [[$gate getMaster] getName]
    if {![string match "sky130_fd_sc_hd__and2_*" $master]} {
        error "eco_patch: $unit/stage2's D is driven by [$gate getName] ($master), not an and2"
    }
    set other ""
    set on_stage1 0
    foreach name {A B} {
        set net [[$gate findITerm $name] getNet]
        if {$net eq "NULL"} {
            error "eco_patch: [$gate getName]/$name is unconnected"
        }
        if {[$net getName] eq [$stage1 getName]} {
            incr on_stage1
        } else {
            set other $net
        }
    }
    if {$on_stage1 != 1 || $other eq ""} {
        error "eco_patch: [$gate getName] does not take stage1 on exactly one input"
    }

    $d disconnect
    $d connect $stage1
    foreach name {A B X} {
        [$gate findITerm $name] disconnect
    }
    set gate_name [$gate getName]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gate_net
    set touched [list $stage1]
    set removed "$gate_name ($master)"

    # The request net: kept if anything else reads it, otherwise removed
    # with its tie cell
    lassign [eco_patch_pins $other] drivers loads
    if {[llength $loads] > 0 || [$other getBTerms] ne ""} {
        lappend touched $other
    } elseif {[llength $drivers] == 1 && [string match "sky130_fd_sc_hd__conb_*" \
            [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        set tie [[lindex $drivers 0] getInst]
        set tie_used 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ne [$other getName]} {
                set tie_used 1
            }
        }
        if {$tie_used} {
            [lindex $drivers 0] disconnect
        } else {
            append removed ", [$tie getName]"
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $other
    } else {
        error "eco_patch: [$other getName] is left with no load and is not a tie cell's"
    }
    puts "eco_patch: $unit/stage2 D on [$stage1 getName]; removed $removed"
    return $touched
}

proc eco_patch {block} {
    set nets {}
    foreach unit $::eco_patch_units {
        lappend nets {*}[eco_patch_unit $block $unit]
    }
    return $nets
}
