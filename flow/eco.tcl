# ============================================================================
# eco.tcl
# Timing and electrical repair on the routed block
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/reports.tcl
source $flow_dir/route_schedule.tcl
source $flow_dir/guide_edits.tcl

# The stage reads the route stage's database and writes 5_3_eco, unless
# ECO_INPUT and ECO_OUTPUT name other stages (a functional patch on a
# later database)
set eco_input  [setting_from_env ECO_INPUT 5_route]
set eco_output [setting_from_env ECO_OUTPUT 5_3_eco]
# A functional patch (ECO_PATCH, a Tcl file under flow/patches that
# defines eco_patch): applied in the first round ahead of the repair, with
# the nets that it returns routed again
set eco_patch [setting_from_env ECO_PATCH {}]
read_db $results_dir/$eco_input.odb
source $flow_dir/corners.tcl
source $rc_file
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

# The detailed router repeats exactly only at one thread count, so the
# stage takes the route stage's
set_thread_count [setting_from_env ROUTE_THREADS 8]
# The route stage's layers, and the global route's shares for the new
# guides of the changed nets
set_routing_layers -signal met1-$max_routing_layer -clock [join $clock_trunk_layers -]
source $flow_dir/grt_adjustments.tcl
set eco_rounds [setting_from_env ECO_ROUNDS 2]
set block [ord::get_db_block]

# An instance named like a net makes the SPEF reader take that net's nodes
# for the instance's pins, so such instances get a suffix first
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}
# Reports take the output's name but for the repair stage's own
set eco_name [expr {$eco_output eq "5_3_eco" ? "eco" : $eco_output}]
set report [open $reports_dir/$eco_name.rpt w]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction rewrites the wires in the order that it walks them, and the
# detailed router then rejects them (DRT-1010, non-orthogonal wire), so the
# block is extracted from a saved copy in a run of its own
proc extract_corners {} {
    global flow_dir results_dir slow_corner fast_corner
    set copy $results_dir/eco_extract.odb
    write_db $copy
    exec env EXTRACT_DB=$copy EXTRACT_DIR=$results_dir \
        openroad -no_init -no_splash -exit -threads [ord::thread_count] $flow_dir/extract.tcl \
        >& $results_dir/logs/eco_extract.log
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner $results_dir/eco_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so every other cell is held FIRM
# through legalisation. Pin swaps and buffer removal are left out, because
# they change a net's pins without touching a cell that the round can see.
# Each net on a new or resized cell loses its wires and is routed again.
# The changed nets are routed by the router's schedule row by row
# (route_schedule.tcl): an incremental pass routes them and checks the
# block, then rows ECO_ROUTE_FIRST to ECO_ROUTE_LAST clear the markers
# left, up to the later rows that a run started again on saved wires
# would not reach.
set eco_route_first [setting_from_env ECO_ROUTE_FIRST 3]
set eco_route_last  [setting_from_env ECO_ROUTE_LAST 40]
set route_options [list \
    -output_drc $reports_dir/${eco_name}_drc.rpt \
    -droute_end_iter $eco_route_last \
    -verbose 1]

# A round that only resizes cells (ECO_SIZE_ONLY): no cell is added, so
# no new net needs a new global route. A round of repair_design and
# repair_timing on run 73's wires added 65 buffers and rerouted 2,303
# nets, and the incremental global routes of the new repeaters' nets ran
# round the macros: setup went from -0.9 to -5.6 ns (run 79,
# runs/routing_margin.rst). Here each pin over its slew or capacitance
# limit has its net's driver replaced by the next larger drive of the same
# function (sky130hd names it by the suffix _N), up to ECO_SIZE_STEPS
# times while it is still over, and repair_timing then only resizes. Hold
# is left to the global route's margin, since a hold repair adds buffers.
set eco_size_only  [setting_from_env ECO_SIZE_ONLY 0]
set eco_size_steps [setting_from_env ECO_SIZE_STEPS 4]

# The next larger drive strength of a master among the loaded libraries'
# cells that are not barred, or "" if there is none
proc next_drive {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_property $cell name]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> n]} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$n > $size && ($best eq "" || $n < $best_size) && !$barred} {
            set best $name
            set best_size $n
        }
    }
    return $best
}

# Pins over their slew or capacitance limit at any corner, as the
# timer reports them; a line of the report that names no pin stops the
# stage
proc electrical_violators {} {
    set file [file join $::reports_dir eco_electrical.tmp]
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins [dict create]
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        } elseif {[string match "*VIOLATED*" $line]} {
            error "eco: unparsed line of the electrical report: $line"
        }
    }
    close $f
    file delete $file
    return [dict keys $pins]
}

proc size_slew_drivers {report} {
    set resized [dict create]
    for {set step 1} {$step <= $::eco_size_steps} {incr step} {
        set pins [electrical_violators]
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set count 0
        foreach inst_name [dict keys $drivers] {
            set inst [get_cells $inst_name]
            set master [get_property $inst ref_name]
            if {![string match "sky130_fd_sc_hd__*" $master]} {
                continue
            }
            set bigger [next_drive $master]
            if {$bigger eq ""} {
                continue
            }
            replace_cell $inst $bigger
            dict set resized $inst_name 1
            incr count
        }
        puts $report [format "%-28s %8d %8d" "size step $step: pins, sized" [llength $pins] $count]
        flush $report
        if {$count == 0} {
            break
        }
    }
    return [dict size $resized]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_corners
    puts $report "Round $round, extracted before repair"
    write_slack_table $report
    flush $report

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getId] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    set patched {}
    if {$round == 1 && $eco_patch ne ""} {
        source $eco_patch
        set patched [eco_patch $block]
        puts $report [format "%-28s %8d" "nets changed by the patch" [llength $patched]]
    }
    if {$eco_size_only} {
        size_slew_drivers $report
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal \
            -skip_buffering -skip_gate_cloning
    } else {
        repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
        repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_buffer_removal
    }

    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set id [$inst getId]
        if {![dict exists $masters $id] || [dict get $masters $id] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set nets [dict create]
    foreach net $patched {
        dict set nets [$net getId] $net
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getId] $net
            }
        }
    }
    dict for {id net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report [format "%-28s %8d" "cells new or resized" [llength $changed]]
    puts $report [format "%-28s %8d" "nets routed again" [dict size $nets]]
    puts $report ""
    flush $report

    # Hand edits of a few nets' guides (guide_edits.tcl, ROUTE_GUIDE_EDITS)
    # for a short that the router's rows leave, applied once, after the
    # first repair, so that extraction and repair see the nets' wires
    set guide_edits [setting_from_env ROUTE_GUIDE_EDITS {}]
    if {$round == 1 && $guide_edits ne ""} {
        puts $report [format "%-28s %8d" "nets with edited guides" [apply_guide_edits $guide_edits]]
    }

    global_route -end_incremental -allow_congestion
    # Nets named in ROUTE_CLEAR_NETS are routed again from their guides
    # (route_schedule.tcl)
    route_clear_nets eco
    route_rows $route_options $eco_route_first $eco_route_last
}
global_connect
write_db $results_dir/$eco_output.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_corners
puts $report "After the last round, extracted"
write_slack_table $report
set markers "no report"
if {[file exists $reports_dir/${eco_name}_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports_dir/${eco_name}_drc.rpt]]]
}
puts $report [format "%-28s %8s" "router violations" $markers]
close $report

utl::teeFileAppendBegin $reports_dir/$eco_name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
