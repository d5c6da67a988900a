# ============================================================================
# timing_model.tcl
# Early and late timing models of one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# One corner a run: with both loaded, the fast model would take the slow
# clock-to-output, which hides hold misses at the top
set corner    $::env(VIEW_CORNER)
set views_dir $results_dir/views
set raw_lib   $reports_dir/timing_model_raw_$corner.lib
set spef      $views_dir/${design_name}_$corner.spef

read_db $results_dir/6_final.odb
foreach lib [list $platform_dir/lib/sky130_fd_sc_hd__$corner.lib {*}$sram_libs] {
    read_liberty $lib
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional SDC as the views carry it, without the boundary driving
# cell. It is read before the clocks are propagated, so every port budget
# counts from its clock port, where the model's arcs start.
unset ::env(SDC_TEST_PINS_FREE)
proc set_driving_cell {args} {}
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Raw model
# ----------------------------------------------------------------------------

# write_timing_model gives the arcs, their clocks and load axes. Its values
# are nominal, because it sets the derates aside, and are replaced below.
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $raw_lib

set stream [open $raw_lib]
set raw_lines [split [read $stream] "\n"]
close $stream

# {pin clock type table} that each line of the Liberty text belongs to
proc line_contexts {lines} {
    set contexts {}
    set pin ""
    set clock ""
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            lassign {} clock type table
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set clock $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> name]} {
            set table $name
        }
        lappend contexts [list $pin $clock $type $table]
    }
    return $contexts
}
set raw_contexts [line_contexts $raw_lines]

# {pin clock type} -> tables of each arc, and pin -> load axis of an output
set arcs {}
set axes {}
foreach line $raw_lines context $raw_contexts {
    lassign $context pin clock type table
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name] &&
        $name ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "$raw_lib: $pin has a $name arc, which the model step does not correct"
    }
    if {$type ni {setup_rising hold_rising rising_edge}} {
        continue
    }
    if {[regexp {^\s*values\(} $line]} {
        dict lappend arcs [list $pin $clock $type] $table
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
        set axis [lmap value [split $values ,] {string trim $value}]
        if {[dict exists $axes $pin] && [dict get $axes $pin] ne $axis} {
            error "$raw_lib: tables of $pin have different load axes"
        }
        dict set axes $pin $axis
    }
}
if {[dict size $arcs] == 0} {
    error "$raw_lib: no arcs found"
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# OpenSTA reduces a net's parasitics once, with the port loads of the
# moment, and write_timing_model set the SDC's loads aside for the model's
# pin capacitances. The SPEF is read again to time the flat block with them.
read_spef $spef

# ============================================================================
# Input arcs
# ============================================================================

# Each constraint is the worst margin of the flat block's derated paths from
# the port to registers of the clock, as write_timing_model forms it: data
# delay less capture insertion plus the setup time, or the reverse for hold.
# The resets are bounded by set_max_delay without clock latency, so their
# margin is the data delay plus the check alone. A top that bounds them the
# same way then reads the block's share of the bound from the model.
proc input_margin {port clock check edge} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $side -group_path_count 1] {
        set start [lindex [get_property $end points] 0]
        set data  [expr {[ns [$end data_arrival_time]] - [ns [$start arrival]]}]
        set check_margin [ns [$end margin]]
        if {[$end is_path_delay]} {
            set margin [expr {$data + $check_margin}]
        } elseif {$check eq "setup"} {
            set margin [expr {$data - [ns [$end target_clk_delay]] + $check_margin}]
        } else {
            set margin [expr {[ns [$end target_clk_delay]] - $data + $check_margin}]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    if {$worst eq ""} {
        error "no $check path from $port ($edge) to $clock in the flat block"
    }
    return $worst
}

# {pin clock type table} -> margin with ideal edges at both pins
set margins {}
set clocks_of {}
dict for {key tables} $arcs {
    lassign $key pin clock type
    if {$type eq "rising_edge"} {
        continue
    }
    if {![dict exists $clocks_of $pin] || $clock ni [dict get $clocks_of $pin]} {
        dict lappend clocks_of $pin $clock
    }
    set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
    foreach table $tables {
        if {$table ni {rise_constraint fall_constraint}} {
            error "$raw_lib: $pin has a $table table in a $type arc"
        }
        set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        dict set margins [list {*}$key $table] [input_margin $pin $clock $check $edge]
    }
}

# A slower edge at a data pin slows the block's first gates, and one at a
# clock pin its clock buffers. Each constraint is tabled against both slews
# from the change of its arc's slack, taking the two effects as apart,
# since the data and clock paths share no cell.
set data_slews  {0.0 0.1 0.2 0.4 0.8 1.6}
set clock_slews {0.0 0.1 0.2 0.4 0.8}
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

proc arc_slacks {} {
    global margins clocks_of
    set slacks {}
    foreach key [dict keys $margins] {
        lassign $key pin clock type table
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set port [get_ports $pin]
        if {[llength [dict get $clocks_of $pin]] == 1} {
            set slack [get_property $port slack_${side}_$edge]
        } else {
            set slack INF
            foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1] {
                set slack [expr {$slack eq "INF" ? [get_property $end slack] : min($slack, [get_property $end slack])}]
            }
        }
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            error "$pin ($edge) is not timed against $clock in the flat block"
        }
        dict set slacks $key $slack
    }
    return $slacks
}

set ideal [arc_slacks]
set data_shift {}
foreach slew $data_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    dict for {key slack} [arc_slacks] {
        dict lappend data_shift $key [expr {[dict get $ideal $key] - $slack}]
    }
}
set_input_transition 0 [all_inputs -no_clocks]
set clock_shift {}
foreach slew $clock_slews {
    set_input_transition $slew $clock_ports
    dict for {key slack} [arc_slacks] {
        dict lappend clock_shift $key [expr {[dict get $ideal $key] - $slack}]
    }
}
set_input_transition 0 $clock_ports

# {pin clock type table} -> rows of the corrected tables, the same in both
# models except for the clock-to-output tables
set late  {}
set early {}
dict for {key margin} $margins {
    set rows {}
    foreach data [dict get $data_shift $key] {
        lappend rows [lmap clock [dict get $clock_shift $key] {format %.5f [expr {$margin + $data + $clock}]}]
    }
    dict set late  $key $rows
    dict set early $key $rows
}
puts "model: [dict size $late] input constraints from the derated flat block"

# ============================================================================
# Output arcs
# ============================================================================

# The flat block is timed at every clock slew with each output loaded by
# every value of its table's load axis in turn. Each table holds the late or
# early arrival and the slew at the port, so the block's wire and pins sit
# in the table and the model's output pins carry no capacitance of their
# own.
#
# OpenSTA keeps the reduced parasitics of a net after set_load changes its
# port, so the arrival would stay at the first load. The output nets are
# read again from a copy of the SPEF after every change of load.
set outputs [lmap port [get_ports -filter "direction == output"] {get_full_name $port}]
set output_spef $reports_dir/timing_model_outputs_$corner.spef
set source  [open $spef]
set partial [open $output_spef w]
set header 1
set block {}
set found {}
while {[gets $source line] >= 0} {
    if {$header && ![string match {\*D_NET *} $line]} {
        puts $partial $line
        continue
    }
    set header 0
    lappend block $line
    if {[string trim $line] ne "*END"} {
        continue
    }
    set ports [lmap entry $block {expr {[regexp {^\*P (\S+) O} $entry -> name] ? [string map {\\ {}} $name] : [continue]}}]
    set ports [lmap name $ports {expr {$name in $outputs ? $name : [continue]}}]
    if {[llength $ports] > 0} {
        puts $partial [join $block "\n"]
        lappend found {*}$ports
    }
    set block {}
}
close $source
close $partial
set missing [lmap name $outputs {expr {$name in $found ? [continue] : $name}}]
if {[llength $missing] > 0} {
    error "$spef has no net for the outputs $missing"
}

set output_arcs [lmap key [dict keys $arcs] {expr {[lindex $key 2] eq "rising_edge" ? $key : [continue]}}]
set points [llength [lindex [dict values $axes] 0]]
foreach key $output_arcs {
    if {[lsort [dict get $arcs $key]] ne {cell_fall cell_rise fall_transition rise_transition}} {
        error "$raw_lib: [lindex $key 0] lacks a rise or fall table"
    }
    if {[llength [dict get $axes [lindex $key 0]]] != $points} {
        error "$raw_lib: load axes differ in length"
    }
}

# One row of each table for every clock slew, with the loads along it
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set row {}
    for {set index 0} {$index < $points} {incr index} {
        foreach key $output_arcs {
            set pin [lindex $key 0]
            set_load [lindex [dict get $axes $pin] $index] [get_ports $pin]
        }
        read_spef $output_spef

        foreach key $output_arcs {
            lassign $key pin clock
            set port [get_ports $pin]
            foreach side {max min} model {late early} {
                foreach edge {rise fall} delay_table {cell_rise cell_fall} slew_table {rise_transition fall_transition} {
                    set end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
                    if {$end eq "" || [get_full_name [get_property $end startpoint_clock]] ne $clock} {
                        error "no $side path from $clock to $pin ($edge) in the flat block"
                    }
                    dict lappend row [list $model {*}$key $delay_table] [format %.5f [ns [$end data_arrival_time]]]
                    dict lappend row [list $model {*}$key $slew_table] [format %.5f [get_property $port slew_${side}_$edge]]
                }
            }
        }
    }
    dict for {entry values} $row {
        dict lappend [lindex $entry 0] [lrange $entry 1 end] $values
    }
}
set_input_transition 0 $clock_ports
puts "model: [llength $output_arcs] outputs timed at [llength $clock_slews] clock slews and $points loads each"

# ============================================================================
# Liberty
# ============================================================================

# Both models are the raw text with every table of an arc replaced: the
# constraints by tables over the data and clock slews, the clock-to-output
# tables by tables over the clock slew and the load. Every replaced table
# is counted, and a table left over stops the step.
proc index_line {indent number values} {
    return "$indent  index_$number\(\"[join [lmap value $values {format %.5f $value}] {, }]\"\);"
}

proc write_model {values suffix comment} {
    global raw_lines raw_contexts views_dir design_name corner outputs axes data_slews clock_slews
    set text {}
    set replaced 0
    set templates_written 0
    foreach line $raw_lines context $raw_contexts {
        lassign $context pin clock type table
        set key [list $pin $clock $type $table]
        set arc [dict exists $values $key]
        if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
            set line "$head${name}_$suffix$tail"
        } elseif {[regexp {^(\s*comment\s*:\s*)""(.*)$} $line -> head tail]} {
            set line "$head\"$comment\"$tail"
        } elseif {[regexp {^(\s*)lu_table_template\(} $line -> indent] && !$templates_written} {
            lappend text "${indent}lu_table_template(constraint_slews) \{" \
                "$indent  variable_1 : constrained_pin_transition;" \
                "$indent  variable_2 : related_pin_transition;" \
                [index_line $indent 1 $data_slews] [index_line $indent 2 $clock_slews] "$indent\}" \
                "${indent}lu_table_template(clock_slew_load) \{" \
                "$indent  variable_1 : input_net_transition;" \
                "$indent  variable_2 : total_output_net_capacitance;" \
                [index_line $indent 1 $clock_slews] [index_line $indent 2 [lindex [dict values $axes] 0]] "$indent\}"
            set templates_written 1
        } elseif {[regexp {^(\s*capacitance\s*:\s*)[-\d.eE]+\s*;} $line -> head] && $pin in $outputs} {
            set line "${head}0.0000;"
        } elseif {$arc && [regexp {^(\s*)(\w+)\(\w+\)(\s*\{.*)$} $line -> indent name tail]} {
            if {$type eq "rising_edge"} {
                lappend text "$indent$name\(clock_slew_load\)$tail" [index_line $indent 1 $clock_slews] \
                    [index_line $indent 2 [dict get $axes $pin]]
            } else {
                lappend text "$indent$name\(constraint_slews\)$tail" [index_line $indent 1 $data_slews] \
                    [index_line $indent 2 $clock_slews]
            }
            continue
        } elseif {$arc && [regexp {^\s*index_\d\(} $line]} {
            continue
        } elseif {$arc && [regexp {^(\s*values\()[^;]*(\);.*)$} $line -> head tail]} {
            set rows [lmap row [dict get $values $key] {string cat \" [join $row {, }] \"}]
            set line "$head[join $rows {, }]$tail"
            incr replaced
        }
        lappend text $line
    }
    if {$replaced != [dict size $values] || !$templates_written} {
        error "$suffix model: $replaced tables replaced of [dict size $values]"
    }
    set file $views_dir/${design_name}_${corner}_$suffix.lib
    set stream [open $file w]
    puts -nonewline $stream [join $text "\n"]
    close $stream
    puts "model: $file, $replaced tables"
}

write_model $late  max "late arcs of the flat block at $corner, derates included"
write_model $early min "early arcs of the flat block at $corner, derates included"

# ----------------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------------

# Every replaced table against the raw one, at ideal edges, and output
# tables at the point of their axis nearest the SDC's load of 20 fF
set raw_values {}
foreach line $raw_lines context $raw_contexts {
    if {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers] && [dict exists $late $context]} {
        dict set raw_values $context [split $numbers ,]
    }
}

set stream [open $reports_dir/timing_model_corrections_$corner.txt w]
puts $stream [format "%-18s %-8s %-12s %-16s %9s %9s %9s" pin clock type table raw_ns late_ns early_ns]
dict for {key rows} $late {
    lassign $key pin clock type table
    set column 0
    if {$type eq "rising_edge"} {
        set distances [lmap value [dict get $axes $pin] {expr {abs($value - 0.020)}}]
        set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    }
    puts $stream [format "%-18s %-8s %-12s %-16s %9.4f %9.4f %9.4f" $pin $clock $type $table \
        [lindex [dict get $raw_values $key] $column] [lindex $rows 0 $column] [lindex [dict get $early $key] 0 $column]]
}
close $stream
