# ============================================================================
# report_cells.tcl
# Logic cell count and area of each unit
# ============================================================================

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Logic cells leave out buffers, ties and macros, as the sign-off size check
# counts them
proc cell_class {lib_cell} {
    set library [lindex [split [get_full_name $lib_cell] /] 0]
    if {![string match sky130_fd_sc_hd__* $library]} {
        return macro
    }
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin direction] eq "input"} {
            return logic
        }
    }
    return tie
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set totals [dict create logic 0 buffer 0 tie 0 macro 0]
set cell_area 0.0
set units [dict create]
set classes [dict create]

foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set lib_cell [get_lib_cells -of_objects $inst]
    set master [get_name $lib_cell]
    if {![dict exists $classes $master]} {
        dict set classes $master [list [cell_class $lib_cell] [get_property $lib_cell area]]
    }
    lassign [dict get $classes $master] class area
    dict incr totals $class

    set path [split [get_full_name $inst] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top level)"}]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0]
    }
    lassign [dict get $units $unit] unit_cells unit_area
    if {$class eq "logic"} {
        incr unit_cells
    }
    if {$class ne "macro"} {
        set unit_area [expr {$unit_area + $area}]
        set cell_area [expr {$cell_area + $area}]
    }
    dict set units $unit [list $unit_cells $unit_area]
}

if {[dict get $totals logic] == 0} {
    error "no logic cells in $::env(NETLIST)"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report [format "%-40s %10s" "Netlist" [file tail $::env(NETLIST)]]
puts $report [format "%-40s %10d" "Logic cells" [dict get $totals logic]]
puts $report [format "%-40s %10d" "Buffers" [dict get $totals buffer]]
puts $report [format "%-40s %10d" "Ties" [dict get $totals tie]]
puts $report [format "%-40s %10d" "Macros" [dict get $totals macro]]
puts $report [format "%-40s %10.0f" "Standard-cell area (um2)" $cell_area]
puts $report ""
puts $report [format "%-32s %-24s %10s %12s" Instance Module "Logic" "Area (um2)"]

# Units in order of area, each with its module name from the netlist
set rows {}
dict for {unit counts} $units {
    # Cells of the top's own synchronisers keep their instance path in the
    # flattened name, without a hierarchical instance of that name
    set module ""
    set instance [get_cells -quiet $unit]
    if {$unit ne "(top level)" && $instance ne ""} {
        set module [lindex [split [get_property $instance ref_name] \$] 0]
    }
    lappend rows [list $unit $module {*}$counts]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row unit module unit_cells unit_area
    puts $report [format "%-32s %-24s %10d %12.0f" $unit $module $unit_cells $unit_area]
}
close $report

puts "cells: [dict get $totals logic] logic cells, [format %.0f $cell_area] um2 of standard cells"
