# ============================================================================
# route_schedule.tcl
# The detailed router's schedule, run row by row on saved wires
# ============================================================================
#
# A detailed route started on saved wires (a part of a long route, or the
# repair stage's reroute) begins the router's schedule again at its first
# row. The first three rows become incremental passes, and rows 3 to 16
# weigh a fixed shape (a macro's obstruction, a power strap, a pin) at only
# two to four times a routed one, so a run that stops before row 17 never
# reaches the rows that weigh fixed shapes at 10 to 100 times, raise the
# marker cost and slow its decay. Those rows clear the shorts and spacing
# against straps and macro edges that a stalled part leaves.
#
# route_rows sets the router up once on the loaded wires, makes one
# incremental pass that routes any net without wires and checks the whole
# block, then runs rows FIRST to LAST of the schedule one pass each, as the
# router's own schedule gives them (the table below is that schedule, with
# the route shape cost 8 and marker cost 32 that it uses by default). It
# stops early at zero violations and gives the count that it leaves. The
# router's own growth of the clip size after a congested pass is not
# applied: each row runs at its table size. A few markers that outlast
# several rows have their nets routed again (see route_rows): run 73's last
# short stayed through rows 35 to 45, at 3 to 5 minutes a row.

# The router's schedule: clip size, offset, maze iterations, DRC cost,
# marker cost, fixed shape cost, marker decay, rip-up mode (0 marked nets,
# 1 all nets, 2 nets near a marker), follow the guides
set s 8
set m 32
set schedule [list \
    [list 7  0  3 $s 0 $s 0.950 1 1] \
    [list 7 -2  3 $s $s $s 0.950 1 1] \
    [list 7 -5  3 $s $s $s 0.950 1 1] \
    [list 7  0  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -1  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -2  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -3  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -4  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -5  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7 -6  8 $s $m [expr {2*$s}] 0.950 0 0] \
    [list 7  0  8 [expr {2*$s}] $m [expr {3*$s}] 0.950 0 0] \
    [list 7 -1  8 [expr {2*$s}] $m [expr {3*$s}] 0.950 0 0] \
    [list 7 -2  8 [expr {2*$s}] $m [expr {3*$s}] 0.950 0 0] \
    [list 7 -3  8 [expr {2*$s}] $m [expr {3*$s}] 0.950 0 0] \
    [list 7 -4  8 [expr {2*$s}] $m [expr {3*$s}] 0.950 0 0] \
    [list 7 -5  8 [expr {2*$s}] $m [expr {4*$s}] 0.950 0 0] \
    [list 7 -6  8 [expr {2*$s}] $m [expr {4*$s}] 0.950 0 0] \
    [list 7 -3  8 $s $m [expr {4*$s}] 0.950 1 0] \
    [list 7  0  8 [expr {4*$s}] $m [expr {4*$s}] 0.950 0 0] \
    [list 7 -1  8 [expr {4*$s}] $m [expr {4*$s}] 0.950 0 0] \
    [list 7 -2  8 [expr {4*$s}] $m [expr {10*$s}] 0.950 0 0] \
    [list 7 -3  8 [expr {4*$s}] $m [expr {10*$s}] 0.950 0 0] \
    [list 7 -4  8 [expr {4*$s}] $m [expr {10*$s}] 0.950 0 0] \
    [list 7 -5  8 $s $m [expr {10*$s}] 0.950 2 0] \
    [list 7 -6  8 [expr {4*$s}] $m [expr {10*$s}] 0.950 0 0] \
    [list 5 -2  8 $s $m [expr {10*$s}] 0.950 1 0] \
    [list 7  0  8 [expr {8*$s}] [expr {2*$m}] [expr {10*$s}] 0.950 0 0] \
    [list 7 -1  8 [expr {8*$s}] [expr {2*$m}] [expr {10*$s}] 0.950 0 0] \
    [list 7 -2  8 [expr {8*$s}] [expr {2*$m}] [expr {10*$s}] 0.950 0 0] \
    [list 7 -3  8 [expr {8*$s}] [expr {2*$m}] [expr {10*$s}] 0.950 0 0] \
    [list 7 -4  8 $s $m [expr {50*$s}] 0.950 2 0] \
    [list 7 -5  8 [expr {8*$s}] [expr {2*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -6  8 [expr {8*$s}] [expr {2*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 3 -1  8 $s $m [expr {50*$s}] 0.950 1 0] \
    [list 7  0  8 [expr {16*$s}] [expr {4*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -1  8 [expr {16*$s}] [expr {4*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -2  8 [expr {16*$s}] [expr {4*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -3  8 $s $m [expr {50*$s}] 0.950 2 0] \
    [list 7 -4  8 [expr {16*$s}] [expr {4*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -5  8 [expr {16*$s}] [expr {4*$m}] [expr {50*$s}] 0.950 0 0] \
    [list 7 -6  8 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 3 -2  8 $s $m [expr {100*$s}] 0.990 1 0] \
    [list 7  0 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 7 -1 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 7 -2 16 $s $m [expr {100*$s}] 0.990 2 0] \
    [list 7 -3 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 7 -4 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 7 -5 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 7 -6 16 [expr {16*$s}] [expr {4*$m}] [expr {100*$s}] 0.990 0 0] \
    [list 3  0  8 $s $m [expr {100*$s}] 0.990 1 0] \
    [list 7  0 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -1 32 $s $m [expr {100*$s}] 0.999 2 0] \
    [list 7 -2 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -3 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -4 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -5 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -6 32 [expr {32*$s}] [expr {8*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 3 -1  8 $s $m [expr {100*$s}] 0.999 1 0] \
    [list 7  0 64 $s $m [expr {100*$s}] 0.999 2 0] \
    [list 7 -1 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -2 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -3 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -4 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -5 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0] \
    [list 7 -6 64 [expr {64*$s}] [expr {16*$m}] [expr {100*$s}] 0.999 0 0]]
if {[llength $schedule] != 65} {
    error "route_schedule: the schedule has [llength $schedule] rows, not 65"
}

# The trunk nets that carry the clock_trunk rule (cts.tcl) and the nets
# named in ROUTE_CLEAR_NETS lose their wires and are routed again from
# their guides.
# A router set up again on saved wires may lose the connection of a net
# whose wires it rips up: run 53's third part stopped in its fourth pass
# with DRT-0206 (pin not visited) on the four trunk nets under the
# clock_trunk rule, and so did both of run 84's first later-row parts on
# run 83's wires, after their first row. The trunk nets are therefore
# cleared in every stage that routes on saved wires, whatever the
# environment names.
proc route_clear_nets {tag} {
    set block [ord::get_db_block]
    set nets {}
    # The trunk nets are found by their drivers, as cts.tcl finds them,
    # since global routing may take the rule off a net
    foreach inst [$block getInsts] {
        if {[regexp {^(pix_)?clk_(input|trunk_arm)} [$inst getName]]} {
            set iterm [$inst findITerm X]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL"} {
                error "route_clear_nets: trunk cell [$inst getName] drives no net"
            }
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    if {[llength $nets] == 0} {
        error "route_clear_nets: no trunk net found"
    }
    foreach name [setting_from_env ROUTE_CLEAR_NETS {}] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ROUTE_CLEAR_NETS: no net $name"
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "$tag: wires of [$net getName] cleared"
        }
    }
    return [llength $nets]
}

# Nets named by the markers of a router report, but for supply nets
proc route_marker_nets {drc_report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set f [open $drc_report]
    while {[gets $f line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL"} {
                error "route_marker_nets: no net [string range $source 4 end] in $drc_report"
            }
            if {![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    close $f
    return [dict values $nets]
}

proc route_rows {route_options first last} {
    global schedule
    # From the global route (first 0) the rows start at the router's own
    # first row, with no wires saved; on saved wires they start at row 3
    # or later, after an incremental pass
    if {!($first == 0 || $first >= 3) || $last < 3 || $last > 64 || $first > $last} {
        error "route_rows: rows $first to $last are not 0 or 3 and on, to at most 64"
    }
    # A row that leaves no fewer violations than the best so far counts as
    # stalled. After ROUTE_STALL_ROWS such rows in a run, markers that are
    # few (at most ROUTE_CLEAR_MARKERS) have their nets' wires cleared, and
    # the router is set up again and goes on from the next row with those
    # nets routed again from their guides, at most ROUTE_CLEAR_ROUNDS times;
    # otherwise the rows stop there.
    set stall_limit  [setting_from_env ROUTE_STALL_ROWS 4]
    set clear_limit  [setting_from_env ROUTE_CLEAR_MARKERS 20]
    set clear_rounds [setting_from_env ROUTE_CLEAR_ROUNDS 2]
    set drc_report   [lindex $route_options [expr {[lsearch -exact $route_options -output_drc] + 1}]]
    set row $first
    set round 0
    while {1} {
        # Pin access and the router's set-up, without its own passes
        detailed_route -single_step_dr {*}$route_options
        if {$row == 0} {
            # From the global route: rows 0 to 2 route every net and then
            # rip up and route again all nets of each clip, as the router's
            # own first passes do; the stall count starts after them
            for {} {$row < 3} {incr row} {
                puts "route_rows: row $row: [lindex $schedule $row]"
                drt::step_dr {*}[lindex $schedule $row]
                set count [detailed_route_num_drvs]
                puts "route_rows: row $row left $count violations"
            }
        } else {
            # The router knows no markers of saved wires until a pass has
            # checked them: the first row made incremental (rip-up mode 3),
            # as the router makes it on saved wires, routes nets without
            # wires and checks the whole block. Without it a row that works
            # on markers finds none and does nothing.
            drt::step_dr {*}[lreplace [lindex $schedule 0] 7 7 3]
            set count [detailed_route_num_drvs]
            puts "route_rows: incremental pass left $count violations"
        }
        set best $count
        set stalled 0
        while {$row <= $last && $count > 0 && $stalled < $stall_limit} {
            puts "route_rows: row $row: [lindex $schedule $row]"
            drt::step_dr {*}[lindex $schedule $row]
            set count [detailed_route_num_drvs]
            puts "route_rows: row $row left $count violations"
            if {$count < $best} {
                set best $count
                set stalled 0
            } else {
                incr stalled
            }
            incr row
        }
        drt::step_end
        set count [detailed_route_num_drvs]
        if {$count == 0 || $row > $last || $round >= $clear_rounds || $count > $clear_limit} {
            break
        }
        incr round
        set nets [route_marker_nets $drc_report]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "route_rows: $count violations stalled for $stall_limit rows; wires of [llength $nets] nets cleared: [lmap net $nets {$net getName}]"
    }
    if {$count > 0 && $stalled >= $stall_limit} {
        puts "route_rows: stopped after row [expr {$row - 1}], stalled for $stall_limit rows"
    }
    puts "route_rows: $count violations after the last row"
    return $count
}
