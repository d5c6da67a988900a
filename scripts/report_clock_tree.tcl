# ============================================================================
# report_clock_tree.tcl
# Insertion delay and skew per clock at one corner
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db [setting_from_env CHECK_DB $results_dir/4_cts.odb]
set corner   [setting_from_env CORNER $slow_corner]
set report   [setting_from_env REPORT $reports_dir/clock_tree_$corner.txt]

# Limits of the core clock, in ns
set core_skew_limit      0.7
set core_insertion_limit 3.5

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

# One corner a session, because a second loaded view lent its delays to the
# first in the written reports
read_db $check_db
read_liberty $platform_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
source $rc_file
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Figures are nominal, without the SDC's on-chip variation
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

set spef_variable [expr {$corner eq $slow_corner ? "SPEF_SLOW" : "SPEF_FAST"}]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    read_spef $::env($spef_variable)
    set parasitics "SPEF [file tail $::env($spef_variable)]"
} elseif {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Sinks and latency
# ----------------------------------------------------------------------------

# Sinks are flop clock pins and SRAM clk0 pins. Clock gate inputs are tree
# nodes, not sinks.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
    -filter "name == clk0"]

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set failures 0
set lines {}
lappend lines [format "%-8s %-14s %6s %10s %10s %8s  %s" clock corner sinks min_ns max_ns skew_ns result]
foreach clock {clk pix_clk} {
    # The SRAM counts as a register, and its unused clk1 is tied off
    set sinks {}
    set seen {}
    foreach pin [concat [all_registers -clock $clock -edge_triggered -clock_pins] $sram_clock_pins] {
        set name [get_full_name $pin]
        if {$clock in [clock_names $pin] && ![dict exists $seen $name]} {
            dict set seen $name 1
            lappend sinks $pin
        }
    }
    if {[llength $sinks] == 0} {
        error "clock $clock reaches no sink"
    }

    set earliest {}
    set latest {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no clock arrival ($arrival)"
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]

    if {$clock eq "clk"} {
        set ok [expr {$skew <= $core_skew_limit && $latest <= $core_insertion_limit}]
        set result [expr {$ok ? "PASS" : "FAIL"}]
        append result [format " (skew %.1f, insertion %.1f)" $core_skew_limit $core_insertion_limit]
        incr failures [expr {!$ok}]
    } else {
        set result "no limit"
    }
    lappend lines [format "%-8s %-14s %6d %10.3f %10.3f %8.3f  %s" $clock $corner [llength $sinks] \
        $earliest $latest $skew $result]
    lappend extremes "$clock earliest $earliest_pin"
    lappend extremes "$clock latest   $latest_pin"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set stream [open $report w]
puts $stream "Clock tree of [file tail $check_db] at $corner, propagated, $parasitics"
puts $stream ""
puts $stream [join $lines "\n"]
puts $stream ""
puts $stream [join $extremes "\n"]
close $stream
puts [join $lines "\n"]

if {$failures > 0} {
    puts "clock tree: core clock over its limits at $corner"
    exit 1
}
puts "clock tree: core clock within its limits at $corner"
