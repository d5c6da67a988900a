# ============================================================================
# registers_by_gate.tcl
# Registers of each unit by the cell that clocks them
# ============================================================================

# DB names the database. A register is counted behind an RTL gate, behind a
# gate that synthesis added (enable_gate_N and the clock stage's copies of
# it), or on a free clock, whatever buffers stand between.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]

set kinds {rtl synthesized free}
set units {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set kind free
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set driver_master [[$driver getMaster] getName]
        if {[string match *__sdlclkp_* $driver_master]} {
            set kind [expr {[regexp {(^|/)enable_gate_\d+(_\d+)?$} [$driver getName]] ? "synthesized" : "rtl"}]
            break
        }
        if {[$driver findITerm A] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[llength [split $name /]] == 1} {
        set unit "(top level)"
    }
    dict incr count $unit,$kind
    dict incr count all,$kind
    if {$unit ni $units} {
        lappend units $unit
    }
}

puts [format "%-24s %10s %12s %10s" unit rtl synthesized free]
foreach unit [concat [lsort $units] all] {
    set row {}
    foreach kind $kinds {
        lappend row [expr {[dict exists $count $unit,$kind] ? [dict get $count $unit,$kind] : 0}]
    }
    puts [format "%-24s %10d %12d %10d" $unit {*}$row]
}
