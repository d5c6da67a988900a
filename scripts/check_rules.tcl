# ============================================================================
# check_rules.tcl
# Reserved tracks, clock trunk layers and padding on layout
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set check_db [setting_from_env CHECK_DB $results_dir/6_final.odb]
read_db $check_db

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# A clock-trunk segment below met3 is pin access when it lies wholly inside
# a pin of its own net grown by this distance on every side
set pin_access_um 3.0

set failures 0

proc result {ok item detail} {
    global failures
    puts [format "%-5s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    incr failures [expr {!$ok}]
}

proc location {x y} {
    global dbu
    return [format "(%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# SRAM footprints, where the reserved tracks carry no obstruction
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside_macro {x0 y0 x1 y1} {
    foreach macro $::macro_boxes {
        lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
        if {$x0 >= $macro_x0 && $x1 <= $macro_x1 && $y0 >= $macro_y0 && $y1 <= $macro_y1} {
            return 1
        }
    }
    return 0
}

# Shapes of a net's routing as {via layers x0 y0 x1 y1}, with both layers of
# a via and the one layer of a segment
proc wire_shapes {net} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list [$shape isVia] $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
result [expr {$routed_nets > 0}] "routed nets present" "$routed_nets nets with wires"

# ============================================================================
# Reserved met4 tracks
# ============================================================================

set reserved      [$tech findLayer $reserved_layer]
set track_half_w  [expr {[$reserved getWidth] / 2.0}]
set track_offset  [expr {$reserved_met4_offset * $dbu}]
set track_pitch   [expr {$reserved_met4_pitch * $dbu}]

# A shape is on a reserved track when it overlaps the track's wire width
proc on_reserved_track {x0 x1} {
    global track_half_w track_offset track_pitch
    set first [expr {ceil(($x0 - $track_half_w - $track_offset) / $track_pitch)}]
    set centre [expr {$track_offset + $first * $track_pitch}]
    return [expr {$centre - $track_half_w < $x1}]
}

set track_hits 0
set track_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $net] {
        lassign $shape is_via layers x0 y0 x1 y1
        if {$reserved_layer ni $layers || [inside_macro $x0 $y0 $x1 $y1]} {
            continue
        }
        if {[on_reserved_track $x0 $x1]} {
            incr track_hits
            if {[llength $track_nets] < 5} {
                lappend track_nets "[$net getName] [location $x0 $y0]"
            }
        }
    }
}
result [expr {$track_hits == 0}] "reserved $reserved_layer tracks" \
    "$track_hits shapes of routed nets on a reserved track [join $track_nets {, }]"

# ============================================================================
# Clock trunks
# ============================================================================

# Clock ports are the sources of the SDC's create_clock commands
set clock_ports {}
foreach sdc $sdc_files {
    set stream [open $sdc]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} {
            lappend clock_ports $port
        }
    }
    close $stream
}
if {[llength $clock_ports] == 0} {
    error "no create_clock on a port in $sdc_files"
}

# Tree cells are buffers, inverters and clock gates met on the way from a
# clock port. A sink is a flop or macro clock pin, where the walk stops.
proc tree_output {inst} {
    if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL"} {
        return "NULL"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set trunks {}
set clock_nets 0
set pending_nets {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
        lappend pending_nets $net
    }
}
set visited {}
while {[llength $pending_nets] > 0} {
    set net [lindex $pending_nets 0]
    set pending_nets [lrange $pending_nets 1 end]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    incr clock_nets
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [tree_output [$iterm getInst]]
        if {$output ne "NULL"} {
            set drives_tree 1
            lappend pending_nets $output
        }
    }
    if {$drives_tree} {
        lappend trunks $net
    }
}

set low_level [[$tech findLayer met3] getRoutingLevel]
set access [expr {round($pin_access_um * $dbu)}]
set low_segments 0
set access_segments 0
set low_nets {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach shape [wire_shapes $net] {
        lassign $shape is_via layers x0 y0 x1 y1
        if {$is_via || [[$tech findLayer $layers] getRoutingLevel] >= $low_level} {
            continue
        }
        set near_pin 0
        foreach pin $pins {
            if {$x0 >= [$pin xMin] - $access && $x1 <= [$pin xMax] + $access &&
                $y0 >= [$pin yMin] - $access && $y1 <= [$pin yMax] + $access} {
                set near_pin 1
                break
            }
        }
        if {$near_pin} {
            incr access_segments
        } else {
            incr low_segments
            if {[llength $low_nets] < 5} {
                lappend low_nets "[$net getName] $layers [location $x0 $y0]"
            }
        }
    }
}
puts [format "NOTE  %d clock nets from %s, %d of them trunks, %d pin-access segments below met3" \
    $clock_nets $clock_ports [llength $trunks] $access_segments]
result [expr {$low_segments == 0}] "clock trunks on met3 and met4" \
    "$low_segments trunk segments below met3 away from pins [join $low_nets {, }]"

# ============================================================================
# Placement padding
# ============================================================================

set padded [split [string trim [read [open $padding_cells]]] "\n"]
lappend padded {*}$spacing_masters

# Fill and decap go into the gaps after placement and count as empty
set rows_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER} || [regexp {__(fill|decap)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows_of [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_count 0
set crowded 0
set crowded_names {}
dict for {y members} $rows_of {
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $members $index] x0 x1 inst
        if {[[$inst getMaster] getName] ni $padded} {
            continue
        }
        incr padded_count
        set left_free 1
        set right_free 1
        if {$index > 0 && [lindex $members [expr {$index - 1}] 1] > $x0 - $site_w} {
            set left_free 0
        }
        if {$index < $count - 1 && [lindex $members [expr {$index + 1}] 0] < $x1 + $site_w} {
            set right_free 0
        }
        if {!($left_free && $right_free)} {
            incr crowded
            if {[llength $crowded_names] < 5} {
                lappend crowded_names "[$inst getName] [location $x0 $y]"
            }
        }
    }
}
result [expr {$padded_count > 0 && $crowded == 0}] "padding on listed masters" \
    "$crowded of $padded_count instances without a free site each side [join $crowded_names {, }]"

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "rule check: $failures failures in [file tail $check_db]"
    exit 1
}
puts "rule check: passed in [file tail $check_db]"
