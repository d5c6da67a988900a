# ============================================================================
# grt_adjustments.tcl
# Global-route capacity held back by layer and region
# ============================================================================
#
# Sourced after the routing layers are set, by the global route stage and
# by every later stage that routes incrementally (flow/route_hotspots.tcl,
# flow/eco.tcl), so that their new guides keep the same shares as the
# first global route's. Needs settings.tcl and a loaded block.

# Half of met1 is held back for pin access in the full-height parts of the
# west and east strips, the dense regions, and nothing elsewhere. Held back
# over the whole block with a third of met2 (run 28), the share left the
# data channels G1 and G3 too few tracks for the SRAM data nets and the
# channel too few for its crossings, and 10,226 of 12,164 units of overflow
# lay over the SRAMs, where the detailed router has no track. Held back in
# the channel's ends as well, it left 1,172 units, against 312 for the
# strips alone (quick global routes of run 28's tree). Without any
# adjustment the guides put 3.4 m of the 4.3 m of wire on met1 and met2, and
# the detailed router's first two passes ended at 94,888 and 60,673
# violations (run 26).
if {[llength $grt_layer_adjustment] > 0} {
    foreach {layer adjustment} $grt_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
source $flow_dir/regions.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Each box is taken in by one global-route cell. On its outer cells the
# router lowers every edge's capacity, and an edge already at zero there
# wraps round to 65,5xx tracks (GRT-0113 and GRT-0114). Quick global routes
# of run 34's tree gave 230 such edges with the strips' full boxes and 2
# with the boxes taken in, at 737 and 774 units of overflow.
set boxes [region_boxes $block $macro_halo $channel_end_regions]
foreach region $grt_dense_regions {
    lassign [lmap value [lindex [dict get $boxes $region] 0] {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
        [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
    foreach {layer adjustment} $grt_dense_adjustment {
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}

# G3 may be held back in both its boxes (grt_data_adjustment), since its
# north box holds lanes 2 and 3 and the ports of B2 and B3 at about half of
# its area, like the strips. From run 59's tree, met1 at 0.5 there cut G3's
# router markers after pass 2 from 4,932 to 3,774 (run 63, trial t65).
foreach {layer adjustment} $grt_data_adjustment {
    foreach box [dict get $boxes g3] {
        lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
        set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
            [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}

# The channel's ends are held back as well, since their cells use met1 as
# the strips' do. On run 39's tree that raised the first global route's
# overflow from 238 to 1,327 units, in the ends where its detailed route
# left most markers, and with the thinner east end it is 186 (run 41).
foreach region $channel_end_regions {
    set region_boxes [dict get $boxes $region]
    if {[llength $grt_end_adjustment] == 0 || [llength $region_boxes] < 2} {
        continue
    }
    lassign [lmap value [lindex $region_boxes 1] {expr {double($value) / $dbu}}] x0 y0 x1 y1
    set region_um [list [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}] \
        [expr {$x1 - $gcell_size}] [expr {$y1 - $gcell_size}]]
    foreach {layer adjustment} $grt_end_adjustment {
        set_global_routing_region_adjustment $region_um -layer $layer -adjustment $adjustment
    }
}
