# ===========================================================================
# pre_global_route.tcl  Tile antenna diodes and the top's layer adjustments
# ===========================================================================

source [file join [file dirname [info script]] tile_antennas.tcl]

# The tile's adjustments (0.65 on Metal2, 0.5 on Metal3) left 1,223
# overflows in top run 15, all in the north strip and the channels
# beside tiles 1 to 3, where the pixel lanes, their buffers and the lane
# clock trees meet. The top uses a fifth of its tracks, so it routes with
# less reserve, and with none above Metal3, where 17 overflows on Metal4
# were left over an SRAM in top run 18 at 0.10. Top run 21 still left 12
# overflows in the north strip beside tile 3 at 0.30 and 0.25, and none at
# 0.20 and 0.10. The placement keeps the floorplan's adjustments.
set_global_routing_layer_adjustment Metal2    0.20
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.0
set_global_routing_layer_adjustment Metal5    0.0
set_global_routing_layer_adjustment TopMetal1 0.0

# TopMetal1 tracks
# The kit's TopMetal1 pitch of 2.28 um is narrower than its 1.64 um width
# plus 1.64 um spacing, so neighbouring tracks cannot both be used, and
# the detailed route of top run 15 met 866 TopMetal1 faults over the
# weight block. The tracks are made again for routing, aligned to the
# grid's straps. Placement keeps the floorplan's tracks, whose routing
# estimate it reads.
source [file join [file dirname [info script]] topmetal1_tracks.tcl]

# Clock nets without their double-spacing rule
# Over the congested weight block the router takes the rule off one clock
# net after each 30 passes and starts again (GRT-0273), which ran for over
# 15 minutes in top run 17. The rules are taken off every clock net first.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "pre_global_route: non-default rule taken off $cleared clock nets"
