# ============================================================================
# cts.tcl
# Clock trees, trunk routing rule and post-tree repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/buffer_trees.tcl
source $flow_dir/clock_gates.tcl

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
# Leaf drivers
# ----------------------------------------------------------------------------

# Every register is driven by a clock gate, a gate copy or a buffer of
# ungated registers, each driving at most 10 registers within 80 um, or up
# to 15 within the load of those 10 where a small cluster was joined to its
# neighbour (cluster_clock_sinks). Copies
# of up to 16 registers within 120 um gave up to 222 ps of clock slew at
# tt_025C_1v80 on the routed block (run 28), where 150 ps is allowed, and
# their placement estimate was within 5% of the extracted figure.
# Each SRAM clk0 gets a buffer beside the pin.
set gate_copies [split_clock_gates $clock_gate_sinks $clock_gate_span]
set ungated 0
foreach port {clk pix_clk} {
    incr ungated [cluster_ungated_registers ${port}_input $ungated_clock_buffer \
        $ungated_clock_sinks $ungated_clock_span ${port}_ungated]
}
set macro_buffers [buffer_macro_clocks clk_input $macro_clock_buffer sram_clock]
puts "cts: $gate_copies gate copies, $ungated ungated and $macro_buffers SRAM clock buffers"
detailed_placement -max_displacement $legalise_reach

# Enable nets of the copies
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalise_reach

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Both trees are built by hand from the leaf drivers up, so that every
# register is the same number of cells from its pin. The core clock's ribs
# stand on the channel's centre line and hang on a west and an east arm
# net, whose own delay differs by well under 0.1 ns from end to end. The two
# arm buffers stand together where the arms' loads are equal and form the
# root, which the input buffer beside the pin feeds. The tree builder's
# H-tree put eight levels there and missed 3.5 ns at the slow corner (run
# 15). A spine of repeaters from the pin put the near ribs up to four cells
# ahead of the far ones, and the padding that evened them out took the tree
# to 3.9 ns (run 28).
set trunks {}
foreach port {clk pix_clk} {
    set count [build_clock_trunk ${port}_input [dict get $clock_trunk_levels $port] $clock_root_buffer ${port}_trunk]
    puts "cts: $port trunk of $count buffers"
    dict set trunks $port $count
}

# Gates and trunk cells of one level are sized by their loads, since a
# gate of one register or a leaf of one gate otherwise switches up to 0.3 ns
# ahead of a full one
set levels {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clk|pix_clk)_trunk_(leaf|rib|tap)_} $name -> port level]} {
        dict lappend levels $port,$level $inst
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        dict lappend levels gate $inst
    }
}
dict for {level insts} $levels {
    set family [dict get $clock_load_sizes [lindex [split $level ,] end]]
    set output [expr {$level eq "gate" ? "GCLK" : "X"}]
    set resized [size_by_load $insts $output $family $clock_wire_cap]
    puts "cts: $level, $resized of [llength $insts] resized by load"
}

detailed_placement -max_displacement $legalise_reach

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

# Run 28's repair left pins up to 6% over the 1.0 ns slew limit, which
# routing then widens, so slew and capacitance are repaired with a margin
# before and after timing repair. Legalisation after hold repair took up to
# 11 ps of hold, so this stage repairs to a wider margin.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [expr {$hold_margin + 0.03}]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement -max_displacement $legalise_reach
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# The input nets and the arms, which carry the trunk's long runs along the
# channel, take double width and spacing on met3 and met4. Global routing
# takes the rule off a net in congestion and then runs another round of
# overflow iterations: with it on the 50 nets above the leaves the stage had
# not left its first route after 33 minutes on 3 threads, and with it on
# these 4 nets the first route took 9 minutes (3 without the rule). The
# rule goes on after repair, which stops on a net that carries one
# (ODB-0445).
set tech [[ord::get_db] getTech]
set ndr_values {}
foreach layer $clock_trunk_layers {
    set tech_layer [$tech findLayer $layer]
    lappend ndr_values $layer [expr {2.0 * [$tech_layer getWidth] / [$block getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $ndr_values -spacing $ndr_values
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled 0
foreach inst [$block getInsts] {
    if {[regexp {^(pix_)?clk_(input|trunk_arm)} [$inst getName]]} {
        [[$inst findITerm X] getNet] setNonDefaultRule $trunk_rule
        incr ruled
    }
}
puts "cts: $ruled trunk nets under rule clock_trunk ($ndr_values)"

write_db $results_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $reports_dir/cts.rpt a]
puts $report "After repair"
write_slack_table $report
write_clock_table $report

# Cells of the clock trees, found by the clock nets they drive
set counts [dict create "clock gates" 0 "clock gate copies" $gate_copies \
    "core trunk buffers" [dict get $trunks clk] "pixel trunk buffers" [dict get $trunks pix_clk] \
    "buffers ahead of ungated registers" $ungated "SRAM clock buffers" $macro_buffers \
    "clock buffers in all" 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        dict incr counts "clock gates"
    } elseif {[$inst findITerm X] ne "NULL"} {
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
foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -setup -scenes $corner
    report_clock_latency -clocks {clk pix_clk} -scenes $corner
}
report_checks -path_delay max -corner $slow_corner -group_path_count 1
report_checks -path_delay min -corner $fast_corner -group_path_count 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
