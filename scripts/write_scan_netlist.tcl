# ============================================================================
# write_scan_netlist.tcl
# Flat netlist and traced chain lengths for scan simulation
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db    [setting_from_env CHECK_DB $results_dir/6_final.odb]
set netlist_out $::env(SCAN_NETLIST)
set lengths_out [setting_from_env SCAN_LENGTHS ""]
read_db $check_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Repair may put buffers and delay cells on a link, so each link is followed
# through them
proc link_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|dly|probe)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next {}
        foreach reached [link_nets $net] {
            foreach bterm [$reached getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    return $flops
                }
            }
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] != 1} {
            error "chain $chain forks or ends after [llength $flops] flops ([llength $next] next flops)"
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    error "chain $chain ends on an open Q after [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------

if {$lengths_out ne ""} {
    set arguments {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [llength [chain_flops $chain]]
        puts [format "chain %d  %5d flops" $chain $length]
        lappend arguments "+length$chain=$length"
    }
    set stream [open $lengths_out w]
    puts $stream [join $arguments " "]
    close $stream
}

# ----------------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------------

# SCAN_SPOIL_CHAIN=N takes the flop in the middle of chain N from its chain:
# the next flop's SCD moves to the net that feeds it, so the chain is one
# flop shorter than traced. The database file itself is not written.
if {[info exists ::env(SCAN_SPOIL_CHAIN)]} {
    set flops [chain_flops $::env(SCAN_SPOIL_CHAIN)]
    set middle [expr {[llength $flops] / 2}]
    set skipped [lindex $flops [expr {$middle - 1}]]
    set rewired [[lindex $flops $middle] findITerm SCD]
    set feed [[$skipped findITerm SCD] getNet]
    $rewired disconnect
    $rewired connect $feed
    puts "spoiled chain $::env(SCAN_SPOIL_CHAIN): [[lindex $flops $middle] getName] SCD now on [$feed getName]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Verilog keeps instances and nets in one name space, and the scan enable
# buffers share their output nets' names, so those instances are renamed in
# this session only
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
if {$renamed > 0} {
    puts "netlist: $renamed instances renamed away from net names"
}

# Taps, fill and decap carry no signal and have no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {__(tap|fill|decap|diode)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $netlist_out
puts "netlist: [file tail $netlist_out] from [file tail $check_db]"
