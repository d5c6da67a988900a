# ============================================================================
# guide_edits.tcl
# Hand edits of a few nets' global-route guides on a routed database
# ============================================================================
#
# A short that the router's rows cannot clear sits where two nets' guides
# share a gap that holds too few tracks for both. Routed again, a net keeps
# its stored guides and comes back to the same place (run 76), so the fix
# gives one of the nets another path. A setting of the repair stage
# (ROUTE_GUIDE_EDITS) or of the antenna round (ANTENNAS_GUIDE_EDITS) names a
# file of edits, one a line:
#
#   NET remove LAYER X0 Y0 X1 Y1    a guide box that must exist, in um
#   NET add    LAYER X0 Y0 X1 Y1    a new guide box
#
# Blank lines and lines that start with # are skipped. A remove that finds
# no such box, or an unread line, stops the stage, so that edits written
# for one database are never applied to another. Each named net loses its
# wires and is routed again. The router follows the guides only in the
# incremental pass that first routes those nets; its later rows may leave
# them (rows 3 on do not follow guides), and on run 73's wires they did
# (run 78).

proc apply_guide_edits {edits_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set edited [dict create]
    set f [open $edits_file]
    set number 0
    while {[gets $f line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 7 || [lsearch -exact {add remove} [lindex $line 1]] < 0} {
            error "apply_guide_edits: $edits_file line $number unread: $line"
        }
        lassign $line name action layer_name x0 y0 x1 y1
        set net [$block findNet $name]
        set layer [$tech findLayer $layer_name]
        if {$net eq "NULL" || $layer eq "NULL"} {
            error "apply_guide_edits: $edits_file line $number: no net or layer in $line"
        }
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                     [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        if {$action eq "remove"} {
            set found 0
            foreach guide [$net getGuides] {
                set r [$guide getBox]
                if {[$guide getLayer] eq $layer
                    && [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]] eq $box} {
                    odb::dbGuide_destroy $guide
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "apply_guide_edits: $edits_file line $number: no such guide: $line"
            }
        } else {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
        }
        dict set edited $name $net
    }
    close $f
    dict for {name net} $edited {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "guide edits: $name edited, wires cleared"
    }
    return [dict size $edited]
}
