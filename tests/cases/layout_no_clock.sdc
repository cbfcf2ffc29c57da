# ===========================================================================
# layout_no_clock.sdc  Tile constraints without a clock
# ===========================================================================

current_design tile
set_load 0.010 [all_outputs]
