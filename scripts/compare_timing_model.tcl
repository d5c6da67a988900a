# ============================================================================
# compare_timing_model.tcl
# Timing models against the flat block at one corner
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set corner      $::env(VIEW_CORNER)
set role        $::env(COMPARE_ROLE)
set views_dir   $results_dir/views
set max_lib     [setting_from_env COMPARE_MAX_LIB $views_dir/${design_name}_${corner}_max.lib]
set min_lib     [setting_from_env COMPARE_MIN_LIB $views_dir/${design_name}_${corner}_min.lib]
set load        [setting_from_env COMPARE_LOAD ""]
set driver      [setting_from_env COMPARE_DRIVER ""]
set data_slew   [setting_from_env COMPARE_DATA_SLEW ""]
set clock_slew  [setting_from_env COMPARE_CLOCK_SLEW ""]
set case        $corner
foreach value [list $load [lindex [split $driver /] 0] $data_slew $clock_slew] prefix {"" "" data clock} {
    if {$value ne ""} {
        append case _$prefix$value
    }
}
set flat_table  $reports_dir/timing_flat_$case.txt
set report_file $reports_dir/timing_model_[setting_from_env COMPARE_TAG $case].rpt

# A model arc may differ from the flat block by 20 ps, less than half of the
# 50 ps hold uncertainty that the SDC keeps at every port, so that a model
# error cannot take the top's whole hold margin
set tolerance 0.020

# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------

# Port -> clocks of its arcs, read from the Liberty text. Both sides time
# exactly these arcs, and the early and late models must hold the same.
proc arc_clocks {lib} {
    set clocks {}
    set stream [open $lib]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set clocks $pin {}
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock] && $clock ni [dict get $clocks $pin]} {
            dict lappend clocks $pin $clock
        }
    }
    close $stream
    if {[dict size $clocks] == 0} {
        error "$lib has no pins"
    }
    return $clocks
}

set arc_clocks [arc_clocks $max_lib]
if {[arc_clocks $min_lib] ne $arc_clocks} {
    error "$max_lib and $min_lib differ in their pins or arcs"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sides read the functional SDC as the views do, without the boundary
# driving cell and with the test pins held. The trees are not propagated yet
# when it is read, so every port budget counts from its clock port, where
# the model's arcs start. The crossings at its end name inner pins and cells,
# which the model does not have, and touch no port. The model side keeps
# the resets' set_max_delay from the ports, as a top must bound them.
unset ::env(SDC_TEST_PINS_FREE)
rename set_driving_cell driving_cell
proc set_driving_cell {args} {}

proc read_constraints {inner_objects} {
    global project_dir reports_dir corner role
    set stream [open $project_dir/constraints/func.sdc]
    set text [read $stream]
    close $stream
    if {!$inner_objects} {
        set cut [string first "# Crossings" $text]
        if {$cut < 0} {
            error "no Crossings section in func.sdc"
        }
        set text [string range $text 0 [expr {$cut - 1}]]
    }
    set sdc $reports_dir/timing_model_${role}_$corner.sdc
    set stream [open $sdc w]
    puts -nonewline $stream $text
    close $stream
    read_sdc $sdc
}

# COMPARE_LOAD (pF) replaces the SDC's output load, COMPARE_DRIVER
# (cell/pin) drives every data input, and COMPARE_DATA_SLEW and
# COMPARE_CLOCK_SLEW (ns) give the data and clock inputs a slew. They are
# set before anything is timed, since OpenSTA keeps the parasitics that it
# reduced with the first load.
proc set_boundary {} {
    global load driver data_slew clock_slew
    if {$load ne ""} {
        set_load $load [all_outputs]
    }
    if {$driver ne ""} {
        lassign [split $driver /] cell pin
        driving_cell -lib_cell $cell -pin $pin [all_inputs -no_clocks]
    }
    if {$data_slew ne ""} {
        set_input_transition $data_slew [all_inputs -no_clocks]
    }
    if {$clock_slew ne ""} {
        set_input_transition $clock_slew [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
    }
}

# ----------------------------------------------------------------------------
# Arc slacks
# ----------------------------------------------------------------------------

# {port clock check edge} -> {slack bounded} of every arc. With one clock
# the slack at the port is that of its arc, and a port without arcs is timed
# too, under the clock "none". A port with arcs to both clocks is timed once
# for each, and its arcs count as bounded where set_max_delay decides them
# (the resets). The budgets are the same on both sides, so a difference in
# slack is a difference in the arc.
proc arc_slacks {} {
    global arc_clocks
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
    }
    set slacks {}
    dict for {name clocks} $arc_clocks {
        set port [get_ports -quiet $name]
        if {$port eq "" || $name in $sources} {
            continue
        }
        foreach check {setup hold} side {max min} {
            foreach edge {rise fall} {
                if {[llength $clocks] <= 1} {
                    dict set slacks [list $name [expr {$clocks eq "" ? "none" : $clocks}] $check $edge] \
                        [list [get_property $port slack_${side}_$edge] 0]
                    continue
                }
                foreach clock $clocks {
                    set slack INF
                    set bounded 0
                    foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
                            -path_delay $side -group_path_count 1] {
                        set slack [expr {$slack eq "INF" ? [get_property $end slack] : min($slack, [get_property $end slack])}]
                        set bounded [expr {$bounded || [$end is_path_delay]}]
                    }
                    dict set slacks [list $name $clock $check $edge] [list $slack $bounded]
                }
            }
        }
    }
    return $slacks
}

# An untimed arc reads INF, which Tcl also takes for a number
proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# ============================================================================
# Flat block
# ============================================================================

if {$role eq "flat"} {
    read_db $results_dir/6_final.odb
    foreach lib [list $platform_dir/lib/sky130_fd_sc_hd__$corner.lib {*}$sram_libs] {
        read_liberty $lib
    }
    read_spef $views_dir/${design_name}_$corner.spef
    read_constraints 1
    set_boundary
    set_propagated_clock [all_clocks]

    set stream [open $flat_table w]
    dict for {key result} [arc_slacks] {
        puts $stream [list {*}$key {*}$result]
    }
    close $stream
    puts "flat block timed at $corner"
    exit
}

# ============================================================================
# Model
# ============================================================================

# The model sits in a wrapper with the block's ports, from the head of the
# flat netlist
set netlist [open $results_dir/6_final.v]
set names {}
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range $name;"
    } elseif {[llength $names] > 0} {
        break
    }
}
close $netlist

set wrapper $reports_dir/timing_model_wrapper_$corner.v
set stream [open $wrapper w]
puts $stream "module ${design_name}_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design_name u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $stream "endmodule"
close $stream

# The top reads the late model for setup and the early one for hold, and
# keeps its own derates off the block, whose arcs carry the block's
read_liberty -max $max_lib
read_liberty -min $min_lib
foreach lib $sram_libs {
    read_liberty $lib
}
if {$driver ne ""} {
    read_liberty $platform_dir/lib/sky130_fd_sc_hd__$corner.lib
}
read_verilog $wrapper
link_design ${design_name}_top
read_constraints 0
set_boundary
set block_cells [get_lib_cells */$design_name]
set_timing_derate -early -cell_delay 1.0 $block_cells
set_timing_derate -late  -cell_delay 1.0 $block_cells
set_propagated_clock [all_clocks]
set model_slacks [arc_slacks]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set stream [open $flat_table]
set flat_slacks {}
while {[gets $stream line] >= 0} {
    if {[llength $line] != 6} {
        error "$flat_table: line not understood: $line"
    }
    dict set flat_slacks [lrange $line 0 3] [lrange $line 4 5]
}
close $stream
if {[dict size $flat_slacks] == 0} {
    error "$flat_table is empty"
}

# Differences are the model's slack less the flat block's, so a positive
# one is a model that is optimistic at the top
set rows {}
set one_sided {}
dict for {key result} $flat_slacks {
    lassign $key port clock check edge
    lassign $result flat bounded
    set model [expr {[dict exists $model_slacks $key] ? [lindex [dict get $model_slacks $key] 0] : "INF"}]
    if {![timed $flat] && ![timed $model]} {
        continue
    }
    if {![timed $flat] || ![timed $model]} {
        lappend one_sided "$port $clock $check $edge: flat $flat, model $model"
        continue
    }
    if {$bounded} {
        set kind "reset $check"
    } elseif {[get_property [get_ports $port] direction] eq "input"} {
        set kind "input $check"
    } else {
        set kind "output $check"
    }
    lappend rows [list $port $clock $kind $edge $flat $model [expr {$model - $flat}] $check]
}

set worst {}
set classes {}
set beyond {}
foreach row $rows {
    lassign $row port clock kind edge flat model difference check
    dict lappend classes $kind $difference
    if {abs($difference) > $tolerance} {
        lappend beyond $row
    }
    foreach key [list "$kind, model optimistic" "$kind, model pessimistic"] sign {1 -1} {
        if {$sign * $difference > 0 && (![dict exists $worst $key] || $sign * $difference > $sign * [lindex [dict get $worst $key] 6])} {
            dict set worst $key $row
        }
    }
}

set report [open $report_file w]
foreach channel [list stdout $report] {
    puts $channel "timing models [file tail $max_lib] and [file tail $min_lib] against the flat block at $corner"
    set conditions ""
    foreach value [list $load $driver $data_slew $clock_slew] \
            text {"outputs loaded with %s pF" "data inputs driven by %s" "data input slew %s ns" "clock input slew %s ns"} {
        if {$value ne ""} {
            append conditions ", [format $text $value]"
        }
    }
    puts $channel [format "%d arcs compared, tolerance %.0f ps%s" [llength $rows] [expr {$tolerance * 1000}] $conditions]
    puts $channel ""
    puts $channel [format "%-14s %6s %12s %12s %8s" class arcs optimistic pessimistic beyond]
    foreach kind [lsort [dict keys $classes]] {
        set differences [dict get $classes $kind]
        set high [tcl::mathfunc::max {*}$differences]
        set low  [tcl::mathfunc::min {*}$differences]
        set count [llength [lmap difference $differences {expr {abs($difference) > $tolerance ? 1 : [continue]}}]]
        puts $channel [format "%-14s %6d %12.1f %12.1f %8d" $kind [llength $differences] \
            [expr {max($high, 0) * 1000}] [expr {min($low, 0) * 1000}] $count]
    }
    puts $channel ""
    puts $channel [format "%-36s %-16s %-8s %-4s %8s %8s %8s" worst port clock edge flat_ns model_ns diff_ps]
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] port clock kind edge flat model difference
        puts $channel [format "%-36s %-16s %-8s %-4s %8.3f %8.3f %8.1f" $key $port $clock $edge $flat $model [expr {$difference * 1000}]]
    }
    puts $channel ""
    puts $channel "[llength $beyond] arcs beyond the tolerance, [llength $one_sided] timed on one side only"
    foreach line $one_sided {
        puts $channel "  one side only: $line"
    }
}

# One line for each arc beyond the tolerance, keyed as the flat table is
foreach row $beyond {
    lassign $row port clock kind edge flat model difference check
    puts $report [format "beyond %s %s %s %s %.1f" $port $clock $check $edge [expr {$difference * 1000}]]
}
puts $report ""
puts $report [format "%-18s %-8s %-14s %-4s %8s %8s %8s" port clock class edge flat_ns model_ns diff_ps]
foreach row [lsort -index 0 -dictionary $rows] {
    lassign $row port clock kind edge flat model difference
    puts $report [format "%-18s %-8s %-14s %-4s %8.3f %8.3f %8.1f" $port $clock $kind $edge $flat $model [expr {$difference * 1000}]]
}
close $report

if {[llength $beyond] > 0 || [llength $one_sided] > 0 || [llength $rows] == 0} {
    puts "FAIL timing model at $corner"
    exit 1
}
puts "PASS timing model at $corner"
