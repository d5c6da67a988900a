# ============================================================================
# reports.tcl
# Slack and clock tables shared by the later stages
# ============================================================================

# Worst and total negative slack per capture clock, setup and hold at each
# corner, one row each
proc write_slack_table {channel} {
    global slow_corner fast_corner
    puts $channel [format "%-10s %-6s %-14s %10s %12s %10s" clock check corner wns_ns tns_ns failing]
    # Paths that end on no clock (a path delay exception that ends at a
    # pin with no check) are counted apart; run 76's antenna diodes on
    # input-port nets gave such paths, and the table stopped on them
    set unclocked 0
    foreach check {max min} {
        foreach corner [list $slow_corner $fast_corner] {
            foreach clock {clk pix_clk} {
                set worst($clock) INF
                set total($clock) 0.0
                set failing($clock) 0
            }
            foreach path [find_timing_paths -path_delay $check -corner $corner \
                              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
                set endpoint_clock [get_property $path endpoint_clock]
                if {$endpoint_clock eq "NULL" || $endpoint_clock eq ""} {
                    incr unclocked
                    continue
                }
                set clock [get_name $endpoint_clock]
                if {![info exists worst($clock)]} {
                    continue
                }
                set slack [get_property $path slack]
                if {$worst($clock) eq "INF" || $slack < $worst($clock)} {
                    set worst($clock) $slack
                }
                if {$slack < 0} {
                    set total($clock) [expr {$total($clock) + $slack}]
                    incr failing($clock)
                }
            }
            foreach clock {clk pix_clk} {
                puts $channel [format "%-10s %-6s %-14s %10s %12.3f %10d" $clock \
                    [expr {$check eq "max" ? "setup" : "hold"}] $corner \
                    [expr {$worst($clock) eq "INF" ? "INF" : [format %.3f $worst($clock)]}] \
                    $total($clock) $failing($clock)]
            }
        }
    }
    if {$unclocked > 0} {
        puts $channel "paths that end on no clock: $unclocked"
    }
    puts $channel ""
}

# Clock latency at every register and SRAM clock pin, from the arrival
# procedure that the SDC sources. Each figure is midway between the early and
# late arrival, as the port budgets count it.
proc clock_pin_latencies {} {
    set rows {}
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            set cell [[$pin instance] cell]
            set macro [string match *sram* [$cell name]]
            dict for {corner seconds} $corners {
                lappend rows [list $clock $corner [sta::get_full_name $pin] $macro [expr {$seconds * 1e9}]]
            }
        }
    }
    return $rows
}

proc write_clock_table {channel} {
    set rows [clock_pin_latencies]
    puts $channel [format "%-10s %-14s %8s %10s %10s %10s %10s" clock corner sinks min_ns max_ns mean_ns skew_ns]
    foreach clock {clk pix_clk} {
        foreach corner [lsort -unique [lmap row $rows {lindex $row 1}]] {
            set values {}
            foreach row $rows {
                lassign $row row_clock row_corner pin macro latency
                if {$row_clock eq $clock && $row_corner eq $corner && !$macro} {
                    lappend values $latency
                }
            }
            if {[llength $values] == 0} {
                continue
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $channel [format "%-10s %-14s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner \
                [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [expr {$high - $low}]]
        }
    }
    puts $channel ""

    # SRAM clock pins against the registers of their own bank port
    puts $channel [format "%-58s %-14s %10s %10s %10s" "SRAM clock pin" corner sram_ns port_ns offset_ns]
    foreach row $rows {
        lassign $row clock corner pin macro latency
        if {!$macro} {
            continue
        }
        set bank [lindex [split $pin /] 0]
        set values {}
        foreach other $rows {
            lassign $other other_clock other_corner other_pin other_macro other_latency
            if {!$other_macro && $other_corner eq $corner && [lindex [split $other_pin /] 0] eq $bank} {
                lappend values $other_latency
            }
        }
        set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
        puts $channel [format "%-58s %-14s %10.3f %10.3f %10.3f" $pin $corner $latency $mean [expr {$latency - $mean}]]
    }
    puts $channel ""
}
