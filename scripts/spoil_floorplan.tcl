# ============================================================================
# spoil_floorplan.tcl
# Copy of the placed database with one SRAM moved or turned
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

read_db [setting_from_env CHECK_DB $results_dir/4_1_global_place.odb]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [string match [dict get $bank_patterns P0] [string map {\\ {}} [$inst getName]]]} {
        set sram $inst
    }
}

# A 5 um step east, or the mirrored turn that puts the controls on the core edge
$sram setPlacementStatus PLACED
switch $::env(SPOIL) {
    moved {
        set box [$sram getBBox]
        $sram setLocation [expr {[$box xMin] + 5000}] [$box yMin]
    }
    turned {
        set box [$sram getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $sram setOrient MYR90
        set turned [$sram getBBox]
        lassign [$sram getLocation] origin_x origin_y
        $sram setLocation [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
    }
}
$sram setPlacementStatus FIRM
puts "spoiled [$sram getName]: $::env(SPOIL) to [$sram getOrient] at [[$sram getBBox] xMin] [[$sram getBBox] yMin]"

write_db $::env(SPOILED_DB)
