# ============================================================================
# check_gate_enables.tcl
# Every clock gate's test enable on the scan_en tree
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db [setting_from_env CHECK_DB $results_dir/4_1_global_place.odb]
read_db $check_db
set block [ord::get_db_block]

# Buffers and delay cells of the scan_en tree are followed down from the port
proc through_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|dly)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  scan_en has no net in [file tail $check_db]"
    exit 1
}
set enable_nets [through_buffers [$port getNet]]

# Gates made by synthesis are named enable_gate_N in their unit, and the
# clock stage's copies add a suffix
set gates [dict create rtl 0 synthesized 0]
set gate_insts {}
set off {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set kind [expr {[regexp {(^|/)enable_gate_\d+(_\d+)?$} [$inst getName]] ? "synthesized" : "rtl"}]
    dict incr gates $kind
    lappend gate_insts $inst
}

# SPOIL_GATE=1 takes the first synthesized gate's SCE off the tree in this
# session only, and the check must then fail
if {[setting_from_env SPOIL_GATE 0]} {
    foreach inst $gate_insts {
        if {[regexp {(^|/)enable_gate_\d+(_\d+)?$} [$inst getName]]} {
            [$inst findITerm SCE] disconnect
            puts "spoiled: [$inst getName] SCE left open"
            break
        }
    }
}

foreach inst $gate_insts {
    foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend off "[$inst getName] $pin open"
        } elseif {$pin eq "SCE" && $net ni $enable_nets} {
            lappend off "[$inst getName] SCE on [$net getName]"
        }
    }
}

puts [format "%-5s %-28s %s" [expr {[dict get $gates synthesized] > 0 ? "PASS" : "FAIL"}] \
    "synthesized gates" "[dict get $gates synthesized] (RTL gates and their copies [dict get $gates rtl])"]
puts [format "%-5s %-28s %s" [expr {[llength $off] == 0 ? "PASS" : "FAIL"}] \
    "gate pins" "[llength $off] of [llength $gate_insts] gates with CLK or GATE open or SCE off scan_en"]
foreach item [lrange $off 0 9] {
    puts "      $item"
}

if {[llength $off] > 0 || [dict get $gates synthesized] == 0} {
    puts "gate enables: failed in [file tail $check_db]"
    exit 1
}
puts "gate enables: passed in [file tail $check_db]"
exit 0
