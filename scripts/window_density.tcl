# ============================================================================
# window_density.tcl
# Standard-cell area in windows of an area of the core
# ============================================================================

# DB, XMIN, XMAX, YMIN, YMAX (um) and WX, WY (the window, um) come from the
# environment. Each standard cell counts in the window that holds its
# centre; the figure is its area over the window's area. Windows that reach
# past the area or that overlap a macro are left out. The script prints the
# count of windows, the mean and the highest five, and the number of
# windows at 0.7 or more.
foreach name {DB XMIN XMAX YMIN YMAX WX WY} {
    if {![info exists ::env($name)]} {
        error "window_density: $name is not set"
    }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set x0 $::env(XMIN)
set y0 $::env(YMIN)
set wx $::env(WX)
set wy $::env(WY)
set nx [expr {int(floor(($::env(XMAX) - $x0) / $wx))}]
set ny [expr {int(floor(($::env(YMAX) - $y0) / $wy))}]
if {$nx < 1 || $ny < 1} {
    error "window_density: the area holds no whole window"
}
array set area {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        continue
    }
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set i [expr {int(floor(($cx - $x0) / $wx))}]
    set j [expr {int(floor(($cy - $y0) / $wy))}]
    if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} {
        continue
    }
    set a [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[info exists area($i,$j)]} {
        set area($i,$j) [expr {$area($i,$j) + $a}]
    } else {
        set area($i,$j) $a
    }
}
set fills {}
for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
        set wx0 [expr {$x0 + $i * $wx}]
        set wy0 [expr {$y0 + $j * $wy}]
        set blocked 0
        foreach m $macros {
            lassign $m mx0 my0 mx1 my1
            if {$wx0 < $mx1 && $wx0 + $wx > $mx0 && $wy0 < $my1 && $wy0 + $wy > $my0} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set a [expr {[info exists area($i,$j)] ? $area($i,$j) : 0.0}]
        lappend fills [list [expr {$a / ($wx * $wy)}] $wx0 $wy0]
    }
}
if {[llength $fills] == 0} {
    error "window_density: every window overlaps a macro"
}
set sum 0.0
set high 0
foreach f $fills {
    set sum [expr {$sum + [lindex $f 0]}]
    if {[lindex $f 0] >= 0.7} {
        incr high
    }
}
puts [format "windows %d  mean %.3f  at 0.7 or more %d" [llength $fills] [expr {$sum / [llength $fills]}] $high]
foreach f [lrange [lsort -real -decreasing -index 0 $fills] 0 4] {
    puts [format "  %.3f at (%.1f, %.1f) um" {*}$f]
}
