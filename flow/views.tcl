# ============================================================================
# views.tcl
# Hand-off views of one corner and one mode
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Both corners in one session give the fast view the slow clock-to-output,
# which hides hold at the top, so each session loads one corner
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set views_dir $results_dir/views
file mkdir $views_dir

read_db $results_dir/6_final.odb
foreach lib [list $platform_dir/lib/sky130_fd_sc_hd__$corner.lib {*}$sram_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The functional session extracts, the others read its SPEF. The setup
# corner takes the maximum RC rules and the hold corner the minimum.
set spef $views_dir/${design_name}_$corner.spef
if {$mode eq "func"} {
    set rc [dict get [list $slow_corner max $fast_corner min] $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views carry the test pins under the mode's own case analysis. The
# boundary driving cell is left out, because the timing model would count it
# into every arc and the top drives the ports itself.
unset ::env(SDC_TEST_PINS_FREE)
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design_name}_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

utl::teeFileBegin $reports_dir/views_${mode}_$corner.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
        $views_dir/${design_name}_$corner.lib
}
# write_abstract_lef covers met4 with one die-sized obstruction, which hides
# the reserved tracks from the chip. Its met4 obstruction is replaced by the
# die less one corridor per reserved track segment. A corridor is the track
# with one spacing on either side, so a chip wire on the track clears the
# obstruction edge.
if {$mode eq "func" && $corner eq $slow_corner} {
    set lef_file $views_dir/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set die   [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set half  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set corridors {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $reserved_layer} {
            continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend corridors $centre [list [$box yMin] [$box yMax]]
    }

    set rects {}
    set x [$die xMin]
    foreach centre [lsort -integer [dict keys $corridors]] {
        lappend rects [list $x [$die yMin] [expr {$centre - $half}] [$die yMax]]
        set y [$die yMin]
        foreach span [lsort -integer -index 0 [dict get $corridors $centre]] {
            if {[lindex $span 0] > $y} {
                lappend rects [list [expr {$centre - $half}] $y [expr {$centre + $half}] [lindex $span 0]]
            }
            set y [lindex $span 1]
        }
        if {$y < [$die yMax]} {
            lappend rects [list [expr {$centre - $half}] $y [expr {$centre + $half}] [$die yMax]]
        }
        set x [expr {$centre + $half}]
    }
    lappend rects [list $x [$die yMin] [$die xMax] [$die yMax]]

    set obstruction "    LAYER $reserved_layer ;\n"
    foreach rect $rects {
        append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / $dbu}}]]
    }
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    if {![regsub "    LAYER $reserved_layer ;\n     RECT \[^\n\]*\n" $text $obstruction text]} {
        error "no single $reserved_layer obstruction in $lef_file"
    }
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: [dict size $corridors] reserved $reserved_layer tracks left open"
}
