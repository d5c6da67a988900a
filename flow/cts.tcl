# ============================================================================
# cts.tcl
# Clock trees, SRAM clock hookup and post-tree repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl

read_db $results_dir/4_place.odb
source $flow_dir/corners.tcl
source $rc_file
foreach sdc $sdc_files {
    read_sdc $sdc
}

set block [ord::get_db_block]

set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

# The strips reach 0.78 before the tree, and the gate copies there left 52
# front-end flops without a site within the legaliser's default reach
# (DPL-0036), so every legalisation of this stage may move a cell further
set legalise_reach {600 600}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their port registers. Each clk0 is therefore taken off the clock
# before the tree is built and hung on its port's leaf net afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk0]
        lappend srams [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock input buffers
# ----------------------------------------------------------------------------

# The tree's root sits at the centre of its sinks, about a millimetre from
# the pin, and the port's own driver took 1.1 ns over that wire at the slow
# corner. A strong buffer at the core edge beside each clock pin drives it
# instead, and the tree is built from that buffer's output. Its net must be
# marked as a clock net, or global routing leaves it on the signal layers
# and the placement estimate gives it met1's resistance, six times met3's.
set core [$block getCoreArea]
set input_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
foreach port {clk pix_clk} {
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block $input_master ${port}_input]
    set inner [odb::dbNet_create $block ${port}_input]
    $inner setSigType CLOCK
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    if {[$box xMin] < [$core xMin]} {
        set x [$core xMin]
    } else {
        set x [expr {[$core xMax] - [$input_master getWidth]}]
    }
    $buffer setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# A gate copy drives at most 16 registers within 120 um directly, which
# costs about as much as a leaf buffer (0.4 ns at the slow corner). Wider
# gated branches got subtrees of their own, up to five buffers deep.
source $flow_dir/clock_gates.tcl
set gate_copies [split_clock_gates 16 120]
puts "cts: $gate_copies clock gate copies"
detailed_placement -max_displacement $legalise_reach

# Enable nets of the copies
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalise_reach

# The tree builder moves a root net's driver to the centre of its sinks
# unless it is fixed
foreach port {clk pix_clk} {
    [$block findInst ${port}_input] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

# The core clock's tree is built by hand from the gates and ungated
# registers up, so that the far end of the die is six cells from the pin.
# The tree builder's H-tree put eight there and missed 3.5 ns at the slow
# corner.
set spine_y [channel_centre]

# Leaf buffers and taps
set leaves [buffer_clock_level clk_input sky130_fd_sc_hd__buf_8 16 120 clock_leaf]
set taps [buffer_clock_level clk_input sky130_fd_sc_hd__buf_16 8 300 clock_tap]

# Ribs stand on the channel's centre line, so that the spine's nets stay
# short and each rib's net carries its own run along the strips
set ribs [buffer_clock_level clk_input sky130_fd_sc_hd__buf_16 6 1000 clock_rib $spine_y]

# Spine
set spine [build_clock_spine clk_input sky130_fd_sc_hd__buf_16 1200 $spine_y]
puts "cts: $leaves leaf, $taps tap, $ribs rib and $spine spine buffers"
detailed_placement -max_displacement $legalise_reach

# ----------------------------------------------------------------------------
# Pixel clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# Gates and ungated registers are equal sinks, and the gated nets are left
# to the gates. Without -no_insertion_delay the builder gives the gates a
# tree of their own and pads the register tree to match. Plain buffers are
# about 50 ps faster a stage than clkbuf cells at the slow corner. No
# non-default rule on the tree, because repair after the tree stops on one
# (ODB-0445) and met3 and met4 have no tracks to spare. Dummy loads stay
# off, because with both corners loaded the builder finds no layout master
# for the inverter it picks (CTS-0118).
clock_tree_synthesis \
    -clk_nets pix_clk_input \
    -no_insertion_delay \
    -root_buf sky130_fd_sc_hd__buf_16 \
    -buf_list {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16} \
    -sink_clustering_enable \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Ungated registers pass one buffer, as gated registers pass their gate
set ungated [buffer_ungated_registers {clk pix_clk} sky130_fd_sc_hd__clkbuf_4]
puts "cts: $ungated buffers ahead of ungated registers"

# ----------------------------------------------------------------------------
# SRAM clock hookup
# ----------------------------------------------------------------------------

# Nets reached from a clock port through tree buffers and inverters only.
# Clock gates end the walk, since clk0 is not gated in the netlist.
proc ungated_clock_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {__(clk|clkdly|dly)?(buf|inv)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clk0 gets a buffer of its own, placed beside the buffer of the
# nearest ungated register of its own bank port (its address and control
# registers) and fed from the same leaf net. Joined to that register's net,
# the wire to the pin, up to 400 um, slowed the register's clkbuf_4 and
# clocked the SRAM 0.25 ns after its registers at the slow corner.
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set hookup {}
foreach entry $srams {
    lassign $entry sram root_name
    set bank [lindex [split [$sram getName] /] 0]
    set clock_pin [$sram findITerm clk0]
    lassign [pin_centre $clock_pin] pin_x pin_y
    set best_net {}
    set best_distance {}
    foreach net [ungated_clock_nets [$block findNet $root_name]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL" ||
                [lindex [split [$inst getName] /] 0] ne $bank} {
                continue
            }
            lassign [pin_centre $iterm] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best_net $net
            }
        }
    }
    if {$best_net eq ""} {
        error "no ungated register of [$sram getName] found on $root_name"
    }
    set register_buffer [[$best_net getFirstOutput] getInst]
    set leaf [[$register_buffer findITerm A] getNet]
    lassign [$register_buffer getLocation] x y
    set clock_net [insert_clock_buffer $sram_buffer sram_clock_[llength $hookup] $leaf $x $y]
    $clock_pin connect $clock_net
    lappend hookup [list [$sram getName] [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------

# The SDC leaves the clocks ideal until it is read again below, and the
# arrivals of an ideal clock are no guide to the padding
set_propagated_clock [all_clocks]

# Whole ribs first, then single gates and ungated buffers. A clkbuf_2 adds
# about 0.2 ns at the slow corner.
set pads [pad_early_groups clk clock_rib_* sky130_fd_sc_hd__clkbuf_2 0.2 0.0 4 rib_pad]
incr pads [pad_early_groups clk {} sky130_fd_sc_hd__clkbuf_2 0.2 0.3 4 clock_pad]
puts "cts: $pads padding buffers"

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC counts port delays from the mean register arrival once the tree is
# built, so it is read again. The timer is told of the new netlist first,
# because set_load on the supply ports otherwise crashes it on a graph that
# the tree builder left without their vertices.
sta::network_changed
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

detailed_placement -max_displacement $legalise_reach

# ----------------------------------------------------------------------------
# Timing repair, both corners loaded
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt w]
puts $report "Before repair"
write_slack_table $report
close $report

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalise_reach
optimize_mirroring
check_placement -verbose
global_connect

write_db $results_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt a]
puts $report "After repair"
write_slack_table $report
write_clock_table $report

puts $report [format "%-46s %-48s %10s" "SRAM" "leaf net" distance_um]
foreach entry $hookup {
    puts $report [format "%-46s %-48s %10.1f" {*}$entry]
}
puts $report ""

# Cells of the clock trees, found by the clock nets they drive
set counts [dict create "clock gates" 0 "clock gate copies" $gate_copies \
    "core trunk buffers" [expr {$leaves + $taps + $ribs + $spine}] \
    "buffers ahead of ungated registers" $ungated "padding buffers" $pads "clock buffers in all" 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        dict incr counts "clock gates"
    } elseif {[regexp {__(clk)?buf_} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
            dict incr counts "clock buffers in all"
        }
    }
}
dict for {name count} $counts {
    puts $report [format "%-36s %8d" $name $count]
}
puts $report ""
close $report

utl::teeFileAppendBegin $reports_dir/cts.rpt
report_cts
foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -setup -scenes $corner
    report_clock_latency -clocks {clk pix_clk} -scenes $corner
}
report_checks -path_delay max -corner $slow_corner -group_path_count 1
report_checks -path_delay min -corner $fast_corner -group_path_count 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
