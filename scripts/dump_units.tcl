# ============================================================================
# dump_units.tcl
# Instance boxes by unit, for the unit picture
# ============================================================================

read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set units {
    front_end  {u_program_front_end* u_backup_front_end*}
    lane0      {g_lane?0?*}
    lane1      {g_lane?1?*}
    lane2      {g_lane?2?*}
    lane3      {g_lane?3?*}
    lane4      {g_lane?4?*}
    bank_port  {g_program_bank* g_backup_bank*}
    sequencer  {u_sequencer*}
    selector   {u_selector* u_aligner*}
    statistics {u_statistics*}
    message    {u_message*}
}
set out [open $::env(UNITS_CSV) w]
foreach inst [$block getInsts] {
    set box  [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    set unit other
    if {[[$inst getMaster] isBlock]} {
        set unit sram
    } else {
        foreach {candidate patterns} $units {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set unit $candidate
                }
            }
        }
    }
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $out
