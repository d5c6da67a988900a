# ============================================================================
# strip_area.tcl
# Standard-cell area by master between two x limits
# ============================================================================

# DB, XMIN and XMAX (um) come from the environment. A cell counts where its
# origin lies, and buffers and delay cells are split by instance name with
# the digits taken out, so that tree, repair and clock buffers stand apart.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    if {$x > $::env(XMAX) || $x < $::env(XMIN)} {
        continue
    }
    regsub {_[0-9]+$} [regsub {sky130_fd_sc_hd__} [$master getName] {}] {} kind
    if {[string match *buf* $kind] || [string match *dly* $kind]} {
        set leaf [lindex [split [$inst getName] /] end]
        set kind "$kind [regsub -all {[0-9]+} $leaf N]"
    }
    if {![info exists area($kind)]} {
        set area($kind) 0
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set total 0
foreach kind [array names area] {
    set total [expr {$total + $area($kind)}]
}
puts [format "%-40s %10.0f" total $total]
foreach kind [lsort -command {apply {{x y} {upvar area area; expr {$area($x) < $area($y) ? 1 : -1}}}} [array names area]] {
    if {$area($kind) >= 1000} {
        puts [format "%-40s %10.0f" $kind $area($kind)]
    }
}
