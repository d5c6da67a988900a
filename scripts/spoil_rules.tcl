# ============================================================================
# spoil_rules.tcl
# Routed database copy that breaks one layout rule
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

read_db [setting_from_env CHECK_DB $results_dir/6_final.odb]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Adds one straight segment on a layer to a net's routing
proc add_segment {net layer x0 y0 x1 y1} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

switch $::env(SPOIL) {
    track {
        # A 20 um met4 wire on the reserved track nearest the core centre
        set pitch  [expr {round($reserved_met4_pitch * $dbu)}]
        set offset [expr {round($reserved_met4_offset * $dbu)}]
        set x [expr {$offset + (($centre_x - $offset) / $pitch) * $pitch}]
        set net [odb::dbNet_create $block spoiled_reserved_track]
        add_segment $net [$tech findLayer $reserved_layer] $x $centre_y $x [expr {$centre_y + 20 * $dbu}]
        puts "spoiled: met4 wire at x [expr {double($x) / $dbu}] um"
    }
    trunk {
        # A 20 um met2 jog on the net of the first clock port in the SDC
        set stream [open [lindex $sdc_files 0]]
        regexp {create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} [read $stream] -> port
        close $stream
        set net [[$block findBTerm $port] getNet]
        add_segment $net [$tech findLayer met2] $centre_x $centre_y $centre_x [expr {$centre_y + 20 * $dbu}]
        puts "spoiled: met2 segment on [$net getName]"
    }
    padding {
        # The right neighbour of a padded cell slides left until it abuts
        set padded [split [string trim [read [open $padding_cells]]] "\n"]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $padded || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set box [$inst getBBox]
            set neighbour ""
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax] &&
                    [$other getPlacementStatus] eq "PLACED" &&
                    ![regexp {__(fill|decap|tap)} [[$other getMaster] getName]] &&
                    ($neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin])} {
                    set neighbour $other
                }
            }
            if {$neighbour ne ""} {
                break
            }
        }
        lassign [$neighbour getLocation] x y
        $neighbour setLocation [expr {$x - ([[$neighbour getBBox] xMin] - [$box xMax])}] $y
        puts "spoiled: [$neighbour getName] moved against [$inst getName]"
    }
}

write_db $::env(SPOILED_DB)
