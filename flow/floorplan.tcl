# ============================================================================
# floorplan.tcl
# Outline, SRAM rows, reserved tracks and pins
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
source $flow_dir/corners.tcl
read_verilog $netlist
link_design $design_name
set_dont_use $dont_use_cells
source $rc_file

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    return [expr {$value / $::dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Synthesized cell area by region
# ----------------------------------------------------------------------------

set cell_area 0.0
set region_area [dict create west 0.0 g1 0.0 channel 0.0 g3 0.0 east 0.0]
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]

    set owner east
    set name [string map {\\ {}} [$inst getName]]
    dict for {region patterns} $region_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set owner $region
            }
        }
    }
    dict set region_area $owner [expr {[dict get $region_area $owner] + $area}]
}
if {[llength $srams] != [dict size $bank_patterns]} {
    error "found [llength $srams] SRAMs, expected [dict size $bank_patterns]"
}

# ----------------------------------------------------------------------------
# SRAM footprint and supply stripes
# ----------------------------------------------------------------------------

# Turned by 90 degrees, the master's height becomes the column width
set sram       [$db findMaster $sram_master]
set column_w   [microns [$sram getHeight]]
set column_h   [microns [$sram getWidth]]
set keepout_w  [expr {$column_w + 2 * $macro_halo}]

# The met4 stripes nearest the short end give the offsets of the dedicated pair
foreach mterm [$sram getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $reserved_layer} {
                continue
            }
            set low [microns [$box xMin]]
            if {![info exists stripe($type)] || $low < [lindex $stripe($type) 0]} {
                set stripe($type) [list $low [microns [$box xMax]]]
            }
        }
    }
}
set ground_centre [expr {([lindex $stripe(GROUND) 0] + [lindex $stripe(GROUND) 1]) / 2.0}]
set power_centre  [expr {([lindex $stripe(POWER) 0] + [lindex $stripe(POWER) 1]) / 2.0}]
set stripe_width  [expr {[lindex $stripe(POWER) 1] - [lindex $stripe(POWER) 0]}]
set pair_centre   [expr {($ground_centre + $power_centre) / 2.0}]
set pair_span     [expr {abs($power_centre - $ground_centre) + $stripe_width}]

# ----------------------------------------------------------------------------
# Site, tracks and margins
# ----------------------------------------------------------------------------

# The standard cells' own site sets the row grid
set site      [[[lindex [$block getInsts] end] getMaster] getSite]
set site_name [$site getName]
set site_w    [microns [$site getWidth]]
set row_h     [microns [$site getHeight]]
set margin_x [expr {$die_margin_sites * $site_w}]
set margin_y [expr {$die_margin_rows * $row_h}]

set channel_tracks_per_um 0.0
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set channel_tracks_per_um [expr {$channel_tracks_per_um + 1.0 / [microns [$layer getPitch]]}]
    }
}
set reserved        [$tech findLayer $reserved_layer]
set reserved_offset $reserved_met4_offset
set reserved_pitch  $reserved_met4_pitch

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The rows are flush with the north and south core edges, so each keep-out
# ring loses its outer side
set sram_count  [llength $srams]
set keepout     [expr {$keepout_w * ($column_h + $macro_halo)}]
set core_target [expr {$cell_area / $start_utilization + $sram_count * $keepout}]
set rows_ideal  [expr {round(sqrt($core_target / $aspect_ratio) / $row_h)}]

# The regular met5 straps must leave a gap for every dedicated pair. pdngen
# drops a strap that comes within one met5 pitch of another strap group, so
# that pitch is the clearance rather than the spacing rule.
set met5_half   [expr {$met5_strap_pitch / 2.0}]
set met5_track  [microns [[$tech findLayer met5] getPitch]]
set pair_clear  [expr {$pair_span / 2.0 + $met5_strap_width / 2.0 + $met5_track}]

proc met5_offset {centres} {
    global met5_half pair_clear
    set best_offset {}
    set best_margin 0.0
    for {set step 0} {$step * 0.01 < $met5_half} {incr step} {
        set offset [expr {$step * 0.01}]
        set margin 1e9
        foreach centre $centres {
            set phase [expr {fmod($centre - $offset + 100 * $met5_half, $met5_half)}]
            set margin [expr {min($margin, $phase - $pair_clear, $met5_half - $pair_clear - $phase)}]
        }
        if {$margin >= $best_margin} {
            set best_margin $margin
            set best_offset $offset
        }
    }
    return $best_offset
}

set candidates {}
if {[llength $frozen_core] == 2} {
    lassign $frozen_core width height
    lappend candidates [list $width $height]
} else {
    foreach delta {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set height [expr {($rows_ideal + $delta) * $row_h}]
        set width  [snap [expr {$core_target / $height}] $site_w]
        if {abs($width / $height - $aspect_ratio) <= $aspect_tolerance} {
            lappend candidates [list $width $height]
        }
    }
}

set core_h {}
foreach candidate $candidates {
    lassign $candidate width height
    set centres [list \
        [expr {$margin_y + $pair_centre}] \
        [expr {$margin_y + $column_h - $pair_centre}] \
        [expr {$margin_y + $height - $column_h + $pair_centre}] \
        [expr {$margin_y + $height - $pair_centre}]]
    set offset [met5_offset $centres]
    if {$offset ne ""} {
        set core_h $height
        set core_w $width
        set pair_centres $centres
        set met5_offset $offset
        break
    }
}
if {$core_h eq ""} {
    error "no core height in {$candidates} lets the dedicated met5 pairs fit"
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w   [expr {$core_w + 2 * $margin_x}]
set die_h   [expr {$core_h + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $site_name
make_tracks

# ----------------------------------------------------------------------------
# Central channel
# ----------------------------------------------------------------------------

set channel_h [expr {$core_h - 2 * $column_h}]
set channel_capacity [expr {$channel_track_share * $channel_h * $channel_tracks_per_um}]
if {$channel_capacity < $channel_nets} {
    error [format "central channel %.1f um carries %.0f nets, %d planned" \
        $channel_h $channel_capacity $channel_nets]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The channel's height is fixed by the outline. Its ends, over the outer
# SRAM columns, go to the regions named in the settings, and its middle,
# over B1 and B2, holds lanes 0 and 1. G1 and G3 must carry the data pins of
# the two macros on each side of the channel past their own cells, so they
# are at least as wide as those nets need at the given track share, and
# otherwise as wide as their cell area with the data-region allowance needs.
# The west and east strips share the rest at one utilization.
set segment_area [expr {$keepout_w * ($channel_h - 2 * $macro_halo)}]
foreach region {west g1 g3 east} {
    set share($region) 0.0
}
foreach owner $channel_end_regions {
    if {$owner ne "empty"} {
        set share($owner) [expr {$share($owner) + $segment_area}]
    }
}

set data_pins 0
foreach mterm [$sram getMTerms] {
    foreach pattern $data_pin_patterns {
        if {[string match $pattern [$mterm getName]]} {
            incr data_pins
        }
    }
}
set vertical_tracks_per_um 0.0
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set usable [expr {$name eq $reserved_layer ? 1.0 - [microns [$layer getPitch]] / $reserved_pitch : 1.0}]
        set vertical_tracks_per_um [expr {$vertical_tracks_per_um + $usable / [microns [$layer getPitch]]}]
    }
}
set data_channel_w [snap [expr {2 * $data_pins / ($data_channel_share * $vertical_tracks_per_um)}] $site_w]

set side_w    [expr {$core_w - 4 * $keepout_w}]
set side_area 0.0
set side_free [expr {$side_w * $core_h}]
foreach region {west g1 g3 east} {
    set side_area [expr {$side_area + [dict get $region_area $region]}]
    set side_free [expr {$side_free + $share($region)}]
}
set side_utilization [expr {$side_area / $side_free}]
foreach region {g1 g3} {
    set region_w($region) [snap [expr {([dict get $region_area $region] * $data_region_allowance / $side_utilization - $share($region)) / $core_h}] $site_w]
    set region_w($region) [expr {max($region_w($region), $data_channel_w)}]
}
set strip_w    [expr {$side_w - $region_w(g1) - $region_w(g3)}]
set strip_area [expr {[dict get $region_area west] + [dict get $region_area east]}]
set strip_utilization [expr {$strip_area / ($strip_w * $core_h + $share(west) + $share(east))}]
set region_w(west) [snap [expr {([dict get $region_area west] / $strip_utilization - $share(west)) / $core_h}] $site_w]
set region_w(east) [expr {$strip_w - $region_w(west)}]

set column_x(0) [expr {$core_x0 + $region_w(west) + $macro_halo}]
set column_x(1) [expr {$column_x(0) + $keepout_w + $region_w(g1)}]
set column_x(2) [expr {$column_x(1) + $keepout_w}]
set column_x(3) [expr {$column_x(2) + $keepout_w + $region_w(g3)}]

# ----------------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------------

# A reserved track closer than the clearance to a data-pin edge would take
# the pins' met4 access, so each column may step away from its data channel
# by up to two reserved-track periods, to a position where the nearest track
# outside is clear.
proc track_clearance {edge side} {
    global reserved_offset reserved_pitch
    set index [expr {($edge - $reserved_offset) / $reserved_pitch}]
    if {$side eq "east"} {
        set track [expr {$reserved_offset + ceil($index) * $reserved_pitch}]
        return [expr {$track - $edge}]
    }
    set track [expr {$reserved_offset + floor($index) * $reserved_pitch}]
    return [expr {$edge - $track}]
}

foreach {bank column row side} $bank_slots {
    set column_side($column) $side
}
# Of the positions with that clearance, in steps of 0.02 um, the one whose
# edges reach least into a global-route cell is taken. The site grid alone
# left P0 2.42 um into one.
set position_step 0.02
proc gcell_reach {low high} {
    global gcell_size
    set into_low [expr {$gcell_size * ceil($low / $gcell_size - 1e-9) - $low}]
    set into_high [expr {$high - $gcell_size * floor($high / $gcell_size + 1e-9)}]
    return [expr {max($into_low, $into_high)}]
}

foreach column {0 1 2 3} {
    set away [expr {$column_side($column) eq "east" ? -1 : 1}]
    set best {}
    for {set step 0} {$step * $position_step < 2 * $reserved_pitch} {incr step} {
        set x [expr {$column_x($column) + $away * $step * $position_step}]
        set edge [expr {$column_side($column) eq "east" ? $x + $column_w : $x}]
        if {[track_clearance $edge $column_side($column)] < $reserved_clearance} {
            continue
        }
        set reach [gcell_reach $x [expr {$x + $column_w}]]
        if {$best eq "" || $reach < [lindex $best 1] - 1e-6} {
            set best [list $x $reach]
        }
    }
    set column_x($column) [lindex $best 0]
}

# Region widths as placed
set region_w(west) [expr {$column_x(0) - $macro_halo - $core_x0}]
set region_w(g1)   [expr {$column_x(1) - $column_x(0) - $keepout_w}]
set region_w(g3)   [expr {$column_x(3) - $column_x(2) - $keepout_w}]
set region_w(east) [expr {$core_x1 - $column_x(3) - $column_w - $macro_halo}]

set row_y(0) $core_y0
set row_y(1) [expr {$core_y1 - $column_h}]
foreach {bank column row side} $bank_slots {
    set matches {}
    foreach sram $srams {
        if {[string match [dict get $bank_patterns $bank] [string map {\\ {}} [$sram getName]]]} {
            lappend matches $sram
        }
    }
    if {[llength $matches] != 1} {
        error "bank $bank matches [llength $matches] SRAMs"
    }
    set sram_of($bank) [lindex $matches 0]
    place_macro -macro_name [$sram_of($bank) getName] \
        -location [list $column_x($column) $row_y($row)] \
        -orientation [dict get $bank_orient $row,$side] -exact
    $sram_of($bank) setPlacementStatus FIRM
}

set_routing_layers -signal met1-$max_routing_layer -clock met1-$max_routing_layer

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The rings are blocked for global placement too, which otherwise spreads
# cells over them before legalisation
foreach sram $srams {
    set box [$sram getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
        [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
        [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
        [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}

# The crossings of G1 and G3 with the central channel are kept for the
# east-west wiring. Their rows are cut, so that no tap lands there either,
# and a blockage keeps global placement out.
if {$channel_crossings_empty} {
    set crossing_y0 [expr {$row_y(0) + $column_h + $macro_halo}]
    set crossing_y1 [expr {$row_y(1) - $macro_halo}]
    foreach {west east} {0 1 2 3} {
        set x0 [expr {$column_x($west) + $column_w + $macro_halo}]
        set x1 [expr {$column_x($east) - $macro_halo}]
        create_blockage -region [list $x0 $crossing_y0 $x1 $crossing_y1]
        set cut_x0 [expr {round($x0 * $dbu)}]
        set cut_x1 [expr {round($x1 * $dbu)}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= round($crossing_y0 * $dbu) || [$box yMin] >= round($crossing_y1 * $dbu) ||
                [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
                continue
            }
            set name   [$row getName]
            set row_site [$row getSite]
            set step   [$row getSpacing]
            set origin [$row getOrigin]
            set orient [$row getOrient]
            set sites  [$row getSiteCount]
            lassign $origin origin_x origin_y
            odb::dbRow_destroy $row
            set west_sites [expr {int(floor(double($cut_x0 - $origin_x) / $step))}]
            set east_first [expr {int(ceil(double($cut_x1 - $origin_x) / $step))}]
            if {$west_sites * $step >= $row_min_width * $dbu} {
                odb::dbRow_create $block ${name}_w $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
            }
            if {($sites - $east_first) * $step >= $row_min_width * $dbu} {
                odb::dbRow_create $block ${name}_e $row_site [expr {$origin_x + $east_first * $step}] $origin_y \
                    $orient HORIZONTAL [expr {$sites - $east_first}] $step
            }
        }
    }
}

# Kept in the database for the power grid and the floorplan check
odb::dbDoubleProperty_create $block met5_offset $met5_offset
odb::dbDoubleProperty_create $block synthesized_area $cell_area
odb::dbDoubleProperty_create $block data_channel_width $data_channel_w
dict for {region area} $region_area {
    odb::dbDoubleProperty_create $block synthesized_area_$region $area
}

# ----------------------------------------------------------------------------
# Reserved met4 tracks
# ----------------------------------------------------------------------------

# Each reserved track is blocked from die edge to die edge, cut where an SRAM
# footprint covers it
set half_w [expr {[microns [$reserved getWidth]] / 2.0}]
set track  [expr {$reserved_offset}]
while {$track < $die_w} {
    set cuts {}
    foreach sram $srams {
        set box [$sram getBBox]
        if {$track > [microns [$box xMin]] && $track < [microns [$box xMax]]} {
            lappend cuts [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set low 0.0
    foreach cut [lsort -real -index 0 $cuts] {
        if {[lindex $cut 0] > $low} {
            odb::dbObstruction_create $block $reserved \
                [expr {round(($track - $half_w) * $dbu)}] [expr {round($low * $dbu)}] \
                [expr {round(($track + $half_w) * $dbu)}] [expr {round([lindex $cut 0] * $dbu)}]
        }
        set low [lindex $cut 1]
    }
    if {$low < $die_h} {
        odb::dbObstruction_create $block $reserved \
            [expr {round(($track - $half_w) * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round(($track + $half_w) * $dbu)}] [expr {round($die_h * $dbu)}]
    }
    set track [expr {$track + $reserved_pitch}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_tech  [$tech findLayer $pin_layer]
set pin_step  [microns [$pin_tech getPitch]]
set pin_w     [microns [$pin_tech getWidth]]
foreach {edge groups} [list west $west_pins east $east_pins] {
    set groups [expand_pins $groups]
    set slots [expr {[llength [concat {*}$groups]] + $pin_group_gap * ([llength $groups] - 1)}]
    set pitch [expr {floor($core_h / $pin_step / $slots) * $pin_step}]
    set y [expr {$core_y1 - $pitch / 2.0}]
    set x [expr {$edge eq "west" ? 0.0 : $die_w}]
    foreach group $groups {
        foreach name $group {
            set track_y [expr {$pin_step / 2.0 + floor($y / $pin_step) * $pin_step}]
            place_pin -pin_name $name -layer $pin_layer -location [list $x $track_y] \
                -pin_size [list [expr {4 * $pin_w}] $pin_w] -force_to_die_boundary
            set y [expr {$y - $pitch}]
        }
        set y [expr {$y - $pin_group_gap * $pitch}]
    }
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "core area" [expr {$core_w * $core_h}]]
puts $report [format "%-28s %12.1f um2" "SRAMs with keep-out" [expr {$sram_count * $keepout}]]
puts $report [format "%-28s %12.3f" "starting utilization" \
    [expr {$cell_area / ($core_w * $core_h - $sram_count * $keepout)}]]
puts $report [format "%-28s %8.2f x %8.2f um" "core" $core_w $core_h]
puts $report [format "%-28s %8.2f x %8.2f um" "die" $die_w $die_h]
puts $report [format "%-28s %12.3f" "aspect ratio" [expr {$core_w / $core_h}]]
puts $report [format "%-28s %12.2f um" "central channel height" $channel_h]
puts $report [format "%-28s %12.0f nets" "central channel capacity" $channel_capacity]
puts $report [format "%-28s %12.2f um" "met5 strap offset" $met5_offset]
puts $report [format "%-28s %12.2f um" "data channel minimum width" $data_channel_w]
puts $report ""
puts $report [format "%-10s %10s %12s %12s %12s" region width_um free_um2 cells_um2 utilization]
foreach region {west g1 g3 east} {
    set free [expr {$region_w($region) * $core_h + $share($region)}]
    puts $report [format "%-10s %10.2f %12.1f %12.1f %12.3f" $region $region_w($region) $free \
        [dict get $region_area $region] [expr {[dict get $region_area $region] / $free}]]
}
set free [expr {(2 + [llength [lsearch -all $channel_end_regions channel]]) * $segment_area}]
puts $report [format "%-10s %10.2f %12.1f %12.1f %12.3f" channel [expr {2 * $keepout_w}] $free \
    [dict get $region_area channel] [expr {[dict get $region_area channel] / $free}]]
puts $report ""
puts $report [format "%-6s %-40s %10s %10s %-6s %10s" bank instance x_um y_um orient clearance]
foreach {bank column row side} $bank_slots {
    set inst $sram_of($bank)
    set box [$inst getBBox]
    set edge [expr {$side eq "east" ? [microns [$box xMax]] : [microns [$box xMin]]}]
    puts $report [format "%-6s %-40s %10.3f %10.3f %-6s %10.2f" $bank [string map {\\ {}} [$inst getName]] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [track_clearance $edge $side]]
}
close $report

write_db $results_dir/2_floorplan.odb
