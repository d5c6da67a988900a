# ============================================================================
# report_sram_paths.tcl
# Timing of each SRAM's port 0 against its clock offset, at one corner
# ============================================================================

# The SRAM clock pins are clocked ahead of their bank-port registers (the
# clock report's offset column). An early macro clock gives the read path
# (clk0 to dout0 to a register) more time and the write side (a register to
# addr0, din0, csb0, web0 and wmask0) less, and the reverse for hold. This
# report gives, for each macro, its clock offset and the worst setup or hold
# slack of both sides with the SDC's derates, and fails if any is negative
# or missing. Timing through the macro rests on its typical-only view.
#
#   CHECK_DB=... CORNER=ss_100C_1v60 [SPEF_SLOW=...] openroad -exit scripts/report_sram_paths.tcl
#   (CORNER=ff_n40C_1v95 with SPEF_FAST)
#
# SPOIL_SRAM_DELAY=factor scales the macros' late cell delays in memory (20
# served), so that the read path misses and the check must fail.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db [setting_from_env CHECK_DB $results_dir/5_1_grt.odb]
set corner   [setting_from_env CORNER $slow_corner]
set check    [expr {$corner eq $fast_corner ? "min" : "max"}]
set report   [setting_from_env REPORT $reports_dir/sram_paths_$corner.txt]
set spoil    [setting_from_env SPOIL_SRAM_DELAY {}]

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

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_variable [dict get [list $slow_corner SPEF_SLOW $fast_corner SPEF_FAST] $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    read_spef $::env($spef_variable)
    set parasitics "SPEF [file tail $::env($spef_variable)]"
} elseif {$routed} {
    error "$check_db is routed: give its SPEF"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $macros] == 0} {
    error "no $sram_master in $check_db"
}
if {$spoil ne ""} {
    set_timing_derate -late -cell_delay $spoil $macros
    set parasitics "$parasitics, macro delays scaled by $spoil (spoiled)"
}

# Worst slack of the paths that end on a set of pins or start at one
proc worst_slack {direction pins} {
    global check
    if {[llength $pins] == 0} {
        return ""
    }
    set paths [find_timing_paths -$direction $pins -path_delay $check -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Mean clock arrival of register clock pins that the clock reaches, as in
# the clock report
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count > 0 ? $sum / $count : ""}]
}

set failures 0
set lines {}
lappend lines [format "%-46s %9s %9s %9s %11s %11s" macro sram_ns port_ns offset_ns write_slack read_slack]
foreach macro $macros {
    set name [get_full_name $macro]
    set bank [lindex [split $name /] 0]
    set clock_pin [get_pins $name/clk0]
    set inputs {}
    foreach pattern {addr0* din0* csb0 web0 wmask0*} {
        lappend inputs {*}[get_pins -quiet $name/$pattern]
    }
    set outputs [get_pins -quiet $name/dout0*]

    # The bank port's registers: every register clock pin of the bank's
    # instance tree
    set port {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[lindex [split [get_full_name $pin] /] 0] eq $bank} {
            lappend port $pin
        }
    }
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    set port_arrival [expr {[llength $port] > 0 ? [mean_arrival $port] : ""}]
    set write [worst_slack to $inputs]
    set read  [worst_slack from $outputs]
    set ok 1
    foreach value [list $port_arrival $write $read] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend lines "$name: a clock arrival or a slack is missing (port '$port_arrival', write '$write', read '$read')"
        incr failures
        continue
    }
    if {$write < 0 || $read < 0} {
        incr failures
    }
    lappend lines [format "%-46s %9.3f %9.3f %9.3f %11.3f %11.3f" $name $sram_arrival $port_arrival \
        [expr {$sram_arrival - $port_arrival}] $write $read]
}

set stream [open $report w]
puts $stream "SRAM port 0 of [file tail $check_db] at $corner ($check paths), propagated clocks, $parasitics"
puts $stream ""
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {$failures > 0} {
    puts "sram paths: $failures macros with a negative or missing slack at $corner"
    exit 1
}
puts "sram paths: every macro's write and read side has positive slack at $corner"
