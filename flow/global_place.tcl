# ============================================================================
# global_place.tcl
# Taps, scan pins, global placement and chain stitching
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/buffer_trees.tcl
source $flow_dir/scan.tcl
source $flow_dir/regions.tcl

read_db $results_dir/3_pdn.odb
source $flow_dir/corners.tcl
source $rc_file

set block [ord::get_db_block]

# A constraint that matches nothing is an error here, not a warning
utl::teeStringBegin
foreach sdc $sdc_files {
    read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]

# ----------------------------------------------------------------------------
# Scan flops and taps
# ----------------------------------------------------------------------------

scan_open_flops

foreach {barred replacement} $spacing_swaps {
    set master [[ord::get_db] findMaster $replacement]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $barred} {
            $inst swapMaster $master
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master
global_connect

# The grid, SRAMs and taps are checked before the cells move off the rows
check_power_grid -net VDD
check_power_grid -net VSS

# One tie cell for each load, placed beside it, because constants left at
# module boundaries reach up to 660 inputs from one tie and no repair buffers
# a tie. This comes after the grid check, which counts new cells off the rows.
foreach port {LO HI} {
    set library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
    repair_tie_fanout $library/$tie_master/$port
}

# ----------------------------------------------------------------------------
# SRAM port-1 ties
# ----------------------------------------------------------------------------

# The port-1 inputs lie near the macros' outer corners, most of them on the
# die-facing edge, which no row reaches, and a net to one 0.06 um2 gate
# breaks the side-area ratio after about 15 um of met3. The eleven inputs
# of each macro therefore share one net, with its tie and a diode in the row
# nearest the macro's die-facing corner on the data side, so that the gates
# and the diode carry the whole wire. The cells are fixed through global
# placement and region spreading, and legalised with the rest.
lassign $port1_diodes diode_name diode_count
set diode_master [[ord::get_db] findMaster $diode_name]
set tie_cell     [[ord::get_db] findMaster $tie_master]
set core         [$block getCoreArea]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_width    [$tie_cell getWidth]
set diode_width  [$diode_master getWidth]
set group_width  [expr {3 * $site_width + $tie_width + $diode_count * $diode_width}]

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend fixed_boxes [$inst getBBox]
    }
}

set port1_cells {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box  [$macro getBBox]
    set name [$macro getName]

    # Inputs onto one net, their own ties removed
    set net [odb::dbNet_create $block ${name}_port1]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set tied 0
        foreach pattern $port1_pins {
            if {[string match $pattern $pin] && [$iterm getIoType] eq "INPUT"} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
            continue
        }
        set ties {}
        set loads 0
        foreach other [$old getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_master} {
                lappend ties [$other getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }

    # Corner on the die-facing edge and the data side
    set south [expr {[$box yMin] == [$core yMin]}]
    set corner_y [expr {$south ? [$box yMin] : [$box yMax]}]
    set data_pin [[$macro findITerm din0\[0\]] getBBox]
    set east [expr {[$data_pin xMin] + [$data_pin xMax] > [$box xMin] + [$box xMax]}]
    set corner_x [expr {$east ? [$box xMax] : [$box xMin]}]

    # Nearest row on that side
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$east && [$row_box xMin] >= $corner_x} {
            set dx [expr {[$row_box xMin] - $corner_x}]
        } elseif {!$east && [$row_box xMax] <= $corner_x} {
            set dx [expr {$corner_x - [$row_box xMax]}]
        } else {
            continue
        }
        set dy [expr {max(0, [$row_box yMin] - $corner_y, $corner_y - [$row_box yMax])}]
        if {[$row_box xMax] - [$row_box xMin] >= $group_width && ($best eq "" || $dx + $dy < $best)} {
            set best [expr {$dx + $dy}]
            set port1_row $row
        }
    }
    if {$best eq ""} {
        error "no row beside $name for its port-1 tie"
    }
    set row_box [$port1_row getBBox]

    # First free stretch from the row's end at the macro, with a site's
    # gap either side of the tie
    set start ""
    set sites [expr {([$row_box xMax] - [$row_box xMin] - $group_width) / $site_width}]
    for {set site 0} {$site <= $sites && $start eq ""} {incr site} {
        if {$east} {
            set x0 [expr {[$row_box xMin] + $site * $site_width}]
        } else {
            set x0 [expr {[$row_box xMax] - $group_width - $site * $site_width}]
        }
        set x1 [expr {$x0 + $group_width}]
        set free 1
        foreach fixed $fixed_boxes {
            if {[$fixed xMin] < $x1 && $x0 < [$fixed xMax] &&
                [$fixed yMin] < [$row_box yMax] && [$row_box yMin] < [$fixed yMax]} {
                set free 0
                break
            }
        }
        if {$free} {
            set start $x0
        }
    }
    if {$start eq ""} {
        error "no free sites beside $name for its port-1 tie"
    }

    # Tie next to the macro, diodes beyond it
    set x [expr {$east ? $start + $site_width : $start + $group_width - $site_width - $tie_width}]
    set tie [odb::dbInst_create $block $tie_cell ${name}_port1_tie]
    [$tie findITerm HI] connect $net
    set placements [list $tie $x]
    set x [expr {$east ? $x + $tie_width + $site_width : $x - $site_width - $diode_width}]
    for {set index 0} {$index < $diode_count} {incr index} {
        set diode [odb::dbInst_create $block $diode_master ${name}_port1_diode$index]
        [$diode findITerm DIODE] connect $net
        lappend placements $diode $x
        set x [expr {$east ? $x + $diode_width : $x - $diode_width}]
    }
    foreach {inst x} $placements {
        $inst setOrient [$port1_row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        lappend port1_cells $inst
        lappend fixed_boxes [$inst getBBox]
    }
    puts [format "port-1 tie of %s at (%.2f, %.2f) um" $name \
        [expr {double([[$tie getBBox] xMin]) / [$block getDbUnitsPerMicron]}] \
        [expr {double([$row_box yMin]) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set padded [split [string trim [read [open $padding_cells]]] "\n"]
set_placement_padding -masters $padded -left 1 -right 1
set_placement_padding -masters $spacing_masters -left 1 -right 1

# Routability mode stays off. It ran eleven inflation rounds at a weighted
# congestion of 1.21 to 1.26 without converging, in a 27-minute stage, so
# congestion is judged at global routing instead. Timing-driven mode is left
# to the repair stage, because the region spreading below moves every cell.
# The SRAM pins pull each bank port and lane to its macros here, which gives
# the cells their order inside the narrow regions.
global_placement -density $place_density
set boxes [region_boxes $block $macro_halo $channel_end_regions]

# Each unit into its own region
set assigned [region_assign $block $region_units $region_default]
region_place $block $boxes $assigned $region_leaf_cells
foreach inst $port1_cells {
    $inst setPlacementStatus PLACED
}

scan_stitch_chains
test_net_trees

# Buffers from timing-driven placement and the scan nets need their supplies
global_connect
estimate_parasitics -placement

write_db $results_dir/4_1_global_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}

if {$unmatched > 0} {
    lappend failures "$unmatched constraints match nothing"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_messages]} {
    lappend failures "unconstrained endpoints"
}

# SRAMs inside the core, on the grid, turned, fixed and apart
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend failures "$name is not turned ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is [$inst getPlacementStatus]"
    }
    foreach other $srams {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend srams $inst
}

# Every supply pin on its own net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
    }
}
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    error "global placement checks: [llength $failures] failures"
}
puts "global placement checks passed"
