# ============================================================================
# views.tcl
# Hand-off views of one corner and one mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views_dir $results_dir/views
file mkdir $views_dir

read_db $results_dir/6_final.odb
foreach lib [list $platform_dir/lib/sky130_fd_sc_hd__$corner.lib {*}$sram_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The functional run extracts, the shift run reads its SPEF. The setup
# corner takes the maximum RC rules, the typical corner the nominal and the
# hold corner the minimum.
set spef $views_dir/${design_name}_$corner.spef
if {$mode eq "func"} {
    set rc [dict get [list $slow_corner max tt_025C_1v80 nom $fast_corner min] $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views carry the test pins under the mode's own case analysis. The
# boundary driving cell is left out, because the top drives the ports itself
# and the timing models are written from the same constraints.
unset ::env(SDC_TEST_PINS_FREE)
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design_name}_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

utl::teeFileBegin $reports_dir/views_${mode}_$corner.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
utl::teeFileEnd

# The timing models have a run of their own (timing_model.tcl). Only the
# slow functional run goes on to the abstract.
if {$mode ne "func" || $corner ne $slow_corner} {
    exit
}

# ============================================================================
# Abstract
# ============================================================================

set lef_file $views_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set layer [$tech findLayer $reserved_layer]
set top_number [$layer getNumber]

# ----------------------------------------------------------------------------
# Reserved track corridors
# ----------------------------------------------------------------------------

# write_abstract_lef covers met4 with one die-sized obstruction, which hides
# the reserved tracks from the chip. It is replaced by the die less one
# corridor per reserved track segment of the floorplan, which stops each
# segment at an SRAM footprint, where the macro's own met4 supply stripes
# cross the track. A corridor is the track with one spacing on either side,
# so a chip wire on the track clears the obstruction edge.
set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set corridors {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend corridors $centre [list [$box yMin] [$box yMax]]
}

set rects {}
set x [$die xMin]
foreach centre [lsort -integer [dict keys $corridors]] {
    lappend rects [list $x [$die yMin] [expr {$centre - $half}] [$die yMax]]
    set y [$die yMin]
    foreach span [lsort -integer -index 0 [dict get $corridors $centre]] {
        if {[lindex $span 0] > $y} {
            lappend rects [list [expr {$centre - $half}] $y [expr {$centre + $half}] [lindex $span 0]]
        }
        set y [lindex $span 1]
    }
    if {$y < [$die yMax]} {
        lappend rects [list [expr {$centre - $half}] $y [expr {$centre + $half}] [$die yMax]]
    }
    set x [expr {$centre + $half}]
}
lappend rects [list $x [$die yMin] [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Block metal inside the corridors
# ----------------------------------------------------------------------------

# A routed shape of the block inside an open corridor stays in the abstract
# as an obstruction of its own, so that the chip sees the track as taken
# rather than shorting to it
set reserved_offset [expr {round($reserved_met4_offset * $dbu)}]
set reserved_pitch  [expr {round($reserved_met4_pitch * $dbu)}]
set track_spans {}
dict for {centre spans} $corridors {
    dict set track_spans [expr {round(double($centre - $reserved_offset) / $reserved_pitch)}] [list $centre $spans]
}

proc on_corridor {x0 y0 x1 y1} {
    global track_spans half reserved_offset reserved_pitch
    set first [expr {int(floor(double($x0 - $half - $reserved_offset) / $reserved_pitch))}]
    set last  [expr {int(ceil(double($x1 + $half - $reserved_offset) / $reserved_pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $track_spans $index]} {
            continue
        }
        lassign [dict get $track_spans $index] centre spans
        if {$centre - $half >= $x1 || $centre + $half <= $x0} {
            continue
        }
        foreach span $spans {
            if {[lindex $span 0] < $y1 && [lindex $span 1] > $y0} {
                return 1
            }
        }
    }
    return 0
}

set intruders {}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {[[$via getTopLayer] getName] ne $reserved_layer && [[$via getBottomLayer] getName] ne $reserved_layer} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ne $reserved_layer} {
                    continue
                }
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[on_corridor {*}$box]} {
                    lappend intruders [list [$net getName] {*}$box]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $reserved_layer &&
                [on_corridor [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                lappend intruders [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
foreach intruder $intruders {
    lappend rects [lrange $intruder 1 4]
}

# ----------------------------------------------------------------------------
# Pin order and obstruction layers
# ----------------------------------------------------------------------------

# write_abstract_lef lists the pins by name. They are written in the port
# order of the RTL top module, which is the interface's, vectors from the
# top bit down and the supplies last.
set rtl [open $project_dir/rtl/$design_name.sv]
set port_order {}
set in_header 0
while {[gets $rtl line] >= 0} {
    if {[regexp "^\\s*module\\s+$design_name\\M" $line]} {
        set in_header 1
    }
    if {!$in_header} {
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> \
            direction high low name]} {
        if {$high eq ""} {
            lappend port_order $name
        } else {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend port_order "$name\[$bit\]"
            }
        }
    }
    if {[regexp {^\s*\);} $line]} {
        break
    }
}
close $rtl

set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel

set head {}
set pins {}
set obstruction_layers {}
set tail {}
set section head
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin [list $line]
    } elseif {$line eq "  OBS"} {
        set section obs
    } elseif {$line eq "END $design_name"} {
        set section tail
        lappend tail $line
    } elseif {$section eq "head" || $section eq "tail"} {
        lappend $section $line
    } elseif {$section eq "pin"} {
        dict lappend pins $pin $line
        if {$line eq "  END $pin"} {
            set section between
        }
    } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> obstruction_layer]} {
        dict set obstruction_layers $obstruction_layer {}
    } elseif {$section eq "obs" && [regexp {^\s+RECT} $line]} {
        dict lappend obstruction_layers $obstruction_layer $line
    }
}
if {[dict size $pins] == 0 || [llength $tail] == 0} {
    error "$lef_file not understood"
}

# ----------------------------------------------------------------------------
# Antenna areas
# ----------------------------------------------------------------------------

# write_abstract_lef gives the pins no antenna areas, so the chip's antenna
# check would see no gate behind an input. Each input gets the gate area of
# the cell pins on its net and each output the diffusion area of its driver,
# from the cell LEF. The SRAM LEF has no antenna areas.
set antenna {}
set cells [open $cell_lef]
while {[gets $cells line] >= 0} {
    regexp {^MACRO (\S+)} $line -> master
    regexp {^  PIN (\S+)} $line -> pin
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([\d.]+)\s*;} $line -> kind area]} {
        dict set antenna $master/$pin $kind $area
    }
}
close $cells

set antenna_lines {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
    set wanted [expr {$kind eq "GATE" ? "INPUT" : "OUTPUT"}]
    set area 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq $wanted && [dict exists $antenna $key $kind]} {
            set area [expr {$area + [dict get $antenna $key $kind]}]
        }
    }
    dict set antenna_lines [$bterm getName] [format "    ANTENNA%sAREA %.4f ;" $kind $area]
}

set missing [lmap name $port_order {expr {[dict exists $pins $name] ? [continue] : $name}}]
set unknown [lmap name [dict keys $pins] {expr {$name in $port_order || [[$block findNet $name] getSigType] in {POWER GROUND} ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $unknown] > 0} {
    error "abstract pins and RTL ports differ: missing $missing, unknown $unknown"
}
set supplies [lmap name [lsort [dict keys $pins]] {expr {$name in $port_order ? [continue] : $name}}]

# met5 belongs to the chip's grid, whose straps meet the block's supply pins
# there, so nothing above the reserved layer is obstructed
set text [join $head "\n"]\n
foreach name [concat $port_order $supplies] {
    foreach line [dict get $pins $name] {
        append text $line\n
        if {[regexp {^\s+USE SIGNAL ;} $line] && [dict exists $antenna_lines $name]} {
            append text [dict get $antenna_lines $name]\n
        }
    }
}
append text "  OBS\n"
dict for {obstruction_layer shapes} $obstruction_layers {
    set tech_layer [$tech findLayer $obstruction_layer]
    if {$tech_layer ne "NULL" && [$tech_layer getNumber] > $top_number} {
        continue
    }
    append text "    LAYER $obstruction_layer ;\n"
    if {$obstruction_layer ne $reserved_layer} {
        append text [join $shapes "\n"]\n
        continue
    }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 >= [$layer getWidth] && $y1 > $y0} {
            append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / $dbu}}]]
        }
    }
}
append text "  END\n"
append text [join $tail "\n"]

set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel

puts "abstract: [dict size $corridors] reserved $reserved_layer tracks, [llength $port_order] signal pins in RTL order"
puts "abstract: [llength $intruders] routed shapes inside open corridors kept as obstructions"
foreach intruder [lrange $intruders 0 9] {
    lassign $intruder net x0 y0 x1 y1
    puts [format "  %s (%.2f, %.2f) to (%.2f, %.2f)" $net [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}
