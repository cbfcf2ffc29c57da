# ===========================================================================
# pre_global_route.tcl  Tile antenna diodes and the top's layer adjustments
# ===========================================================================

source [file join [file dirname [info script]] tile_antennas.tcl]

# The tile's adjustments (0.65 on Metal2, 0.5 on Metal3) left 1,223
# overflows in top run 15, all in the north strip and the channels
# beside tiles 1 to 3, where the pixel lanes, their buffers and the lane
# clock trees meet. The top uses a quarter of its tracks, so it routes
# with less reserve. The placement keeps the floorplan's adjustments.
set_global_routing_layer_adjustment Metal2    0.30
set_global_routing_layer_adjustment Metal3    0.25
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.10
