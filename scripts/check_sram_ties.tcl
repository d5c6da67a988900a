# ============================================================================
# check_sram_ties.tcl
# SRAM port-1 tie nets on a global route
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db    [setting_from_env CHECK_DB $results_dir/5_1_grt.odb]
set report_path [setting_from_env REPORT $reports_dir/sram_ties.rpt]
read_db $check_db

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "$check_db holds no global route"
}
lassign $port1_diodes diode_master diodes_wanted

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc bank_of {inst} {
    foreach {bank pattern} $::bank_patterns {
        if {[string match $pattern [plain [$inst getName]]]} {
            return $bank
        }
    }
    return "?"
}

# ----------------------------------------------------------------------------
# Port-1 nets of every SRAM
# ----------------------------------------------------------------------------

set failures {}
set rows {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set bank [bank_of $macro]
    set nets {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set tied 0
        foreach pattern $port1_pins {
            if {[string match $pattern $pin]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "$bank $pin is unconnected"
            continue
        }
        dict lappend nets [$net getName] $pin
    }
    if {[dict size $nets] != 1} {
        lappend failures "$bank has its port-1 pins on [dict size $nets] nets"
    }
    dict for {name pins} $nets {
        lappend rows [list $bank $name $pins]
    }
}
if {[llength $rows] == 0} {
    error "no SRAM port-1 pins in $check_db"
}

# ----------------------------------------------------------------------------
# Driver, diodes and route of each net
# ----------------------------------------------------------------------------

# Route lengths come first, because this OpenROAD forgets a net's global
# route once check_antennas has read it
foreach row $rows {
    lassign $row bank name pins
    set net [$block findNet $name]

    set drivers {}
    set diodes 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $diode_master} {
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers "[$master getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$drivers ne [list $tie_master/HI]} {
        lappend failures "$bank $name is driven by {$drivers}, not $tie_master/HI"
    }
    if {$diodes < $diodes_wanted} {
        lappend failures "$bank $name has $diodes diodes, $diodes_wanted wanted"
    }
    set diode_count($name) $diodes

    utl::teeStringBegin
    report_wire_length -net $name -global_route -verbose
    set wire_text [utl::teeStringEnd]
    set length 0
    if {![regexp {global route wire length:\s*([\d.]+)\s*um} $wire_text -> length] || $length == 0} {
        lappend failures "$bank $name has no global route"
    }
    set layer_lengths {}
    foreach layer {met1 met2 met3 met4} {
        set layer_length 0
        regexp "Layer $layer\\s*:\\s*(\[\\d.\]+)\\s*um" $wire_text -> layer_length
        lappend layer_lengths $layer_length
    }
    set route_length($name) [list $length {*}$layer_lengths]
}

# ----------------------------------------------------------------------------
# Antenna ratio of each net
# ----------------------------------------------------------------------------

# The verdict is check_antennas' own
foreach row $rows {
    lassign $row bank name pins
    set violations($name) [check_antennas -net $name]
}

# check_antennas prints a net's ratios only where they break the rule. Every
# SRAM input's gate area is therefore divided by 1000 in memory only, so
# that each port-1 net is printed with every ratio 1000 times too high, and
# the ratio is divided back. Port-1 nets have no other gates, so the figure
# is exact. The database is not written.
set ratio_scale 1000.0
set lef_stream [open [lindex $sram_lefs 0]]
set matches [regexp -all -inline -line {^\s*ANTENNAGATEAREA\s+([\d.]+)} [read $lef_stream]]
close $lef_stream
set gate_areas [lsort -unique -real [lmap {match value} $matches {set value}]]
if {[llength $gate_areas] != 1} {
    error "SRAM LEF gives input gate areas {$gate_areas}, not one value"
}
set gate_area [expr {[lindex $gate_areas 0] / $ratio_scale}]
foreach mterm [[[ord::get_db] findMaster $sram_master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $gate_area
    }
}

set lines {}
set over 0
set parsed 0
foreach row $rows {
    lassign $row bank name pins
    utl::teeStringBegin
    check_antennas -net $name -verbose
    set antenna_text [utl::teeStringEnd]
    set worst {0 1 -}
    set layer -
    set partial ""
    foreach text_line [split $antenna_text "\n"] {
        if {[regexp {Layer:\s*(\S+)} $text_line -> layer]} {
            set partial ""
        } elseif {[regexp {Partial area ratio:\s*([\d.]+)} $text_line -> value]} {
            set partial [expr {$value / $ratio_scale}]
        } elseif {[regexp {Required ratio:\s*([\d.]+)\s*\(Side area\)} $text_line -> required] && $partial ne ""} {
            if {$required > 0 && $partial / $required > [lindex $worst 0] / [lindex $worst 1]} {
                set worst [list $partial $required $layer]
            }
        }
    }
    lassign $worst ratio required worst_layer
    set required_text -
    if {$worst_layer ne "-"} {
        incr parsed
        set required_text [format %.1f $required]
    } elseif {$violations($name) > 0} {
        lappend failures "$bank $name: check_antennas found a violation, but no ratio was read"
    }
    set verdict ok
    if {$violations($name) > 0} {
        set verdict over
        incr over
        lappend failures [format "%s %s: side-area ratio %.1f on %s against %.1f" $bank $name $ratio $worst_layer $required]
    } elseif {$ratio > $required} {
        lappend failures [format "%s %s: ratio %.1f over %.1f, but check_antennas passed it" $bank $name $ratio $required]
    }
    lappend lines [format "%-4s %-44s %5d %9.1f %8.1f %8.1f %8.1f %8.1f %6d %9.1f %9s %-6s %s" \
        $bank [plain $name] [llength $pins] {*}$route_length($name) $diode_count($name) \
        $ratio $required_text $worst_layer $verdict]
}
if {$parsed == 0} {
    lappend failures "no side-area ratio was read from check_antennas"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_path w]
puts $report "SRAM port-1 nets of $check_db"
puts $report ""
puts $report [format "%-4s %-44s %5s %9s %8s %8s %8s %8s %6s %9s %9s %-6s %s" \
    Bank Net Pins "Length" met1 met2 met3 met4 Diodes Ratio Required Layer Verdict]
foreach line [lsort $lines] {
    puts $report $line
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $report "$verdict sram ties: [llength $rows] nets, $over over their ratio, [llength $failures] failures"
close $report

puts "$verdict sram ties: [llength $rows] nets, $over over their ratio, [llength $failures] failures ($report_path)"
if {$verdict ne "PASS"} {
    exit 1
}
