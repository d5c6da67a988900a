# ============================================================================
# pdn.tcl
# Rails, straps, dedicated SRAM pairs and macro grid
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $results_dir/2_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set srams   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

# Offsets count from the core edge to a strap's centre line. The first strap
# of each layer is the one nearest the core edge, whichever net it carries.

# met4 straps sit midway between reserved tracks, VDD and VSS half a period
# apart, so no strap ever covers a reserved track
set met4_pitch     [expr {$met4_strap_period * $reserved_met4_pitch}]
set met4_centre    [expr {$reserved_met4_offset + $reserved_met4_pitch / 2.0}]
set met4_offset    [expr {fmod($met4_centre - $core_x0 - $met4_strap_width / 2.0 + 100 * $met4_pitch, $met4_pitch / 2.0) + $met4_strap_width / 2.0}]
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_pitch \
    -spacing [expr {$met4_pitch / 2.0 - $met4_strap_width}] -offset $met4_offset

# Regular met5 straps on the phase the floorplan chose around the SRAM pairs
set met5_offset [[odb::dbDoubleProperty_find $block met5_offset] getValue]
set met5_first  [expr {fmod($met5_offset - $core_y0 - $met5_strap_width / 2.0 + 100 * $met5_strap_pitch, $met5_strap_pitch / 2.0) + $met5_strap_width / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -spacing [expr {$met5_strap_pitch / 2.0 - $met5_strap_width}] -offset $met5_first

# ----------------------------------------------------------------------------
# Dedicated met5 pairs over the SRAM stripes
# ----------------------------------------------------------------------------

# One strap over each SRAM met4 supply stripe, the same width, at both ends
# of both rows. The stripes sit at the same offsets from either short end, so
# the turned positions follow from the master and the instance box alone.
set stripes {}
foreach sram $srams {
    set box [$sram getBBox]
    foreach mterm [[$sram getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $reserved_layer ||
                    [$shape getDX] > [$shape getDY]} {
                    continue
                }
                set width [microns [$shape getDX]]
                set from_end [microns [$shape xMin]]
                if {$from_end > [microns [[$sram getMaster] getWidth]] / 2.0} {
                    continue
                }
                foreach low [list [expr {[microns [$box yMin]] + $from_end}] \
                                  [expr {[microns [$box yMax]] - $from_end - $width}]] {
                    set key [list [format %.3f $low] $width $net]
                    if {$key ni $stripes} {
                        lappend stripes $key
                    }
                }
            }
        }
    }
}

# Each pair goes in as one strap group: pdngen drops a single strap that
# comes within a strap pitch of another group's strap on the same layer
foreach {first second} [lsort -real -index 0 $stripes] {
    lassign $first low width net
    lassign $second next
    add_pdn_stripe -grid core -layer met5 -width $width -spacing [expr {$next - $low - $width}] \
        -pitch [expr {2 * $met5_strap_pitch}] -offset [expr {$low + $width / 2.0 - $core_y0}] \
        -number_of_straps 1 -nets [list $net [lindex $second 2]]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -voltage_domains CORE -cells [[[lindex $srams 0] getMaster] getName] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# via4 cuts inside each SRAM, by net and by end
foreach sram $srams {
    set box [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    array set cuts {VDD,south 0 VDD,north 0 VSS,south 0 VSS,north 0}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getTopLayer] getName] ne "met5"} {
                    continue
                }
                if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] ||
                    [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
                    continue
                }
                set end [expr {[$sbox yMin] < $middle ? "south" : "north"}]
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} {
                        incr cuts($net_name,$end)
                    }
                }
            }
        }
    }
    puts [format "via4 %-40s VDD %4d %4d  VSS %4d %4d" [$sram getName] \
        $cuts(VDD,south) $cuts(VDD,north) $cuts(VSS,south) $cuts(VSS,north)]
    foreach key [array names cuts] {
        if {$cuts($key) == 0} {
            error "[$sram getName] has no via4 on its $key stripe"
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/3_pdn.odb
