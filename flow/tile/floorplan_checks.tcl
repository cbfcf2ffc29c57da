# ===========================================================================
# floorplan_checks.tcl  Tile floorplan and scan targets
# ===========================================================================

# The tile holds no macro and no keep-out. The top's table lists its SRAM
# and tile orientations under macros and its notch under blockages.
set checks {
    utilization {setting TILE_UTILIZATION tolerance 1.0 stage floorplan}
    placed      {max 70.0}
    pins {
        {ports {weight_* sum_*}   edge south  corner west  span 200}
        {ports {clk rst_n scan_*} edge south  corner west  span 200}
        {ports {pixel_*}          edge north  corner west  span 200}
    }
    layers    {top Metal5 supply Metal5}
    scan      {flops sg13g2_*df* scan sg13g2_sdfrbp_*}
    blockages {}
    macros    {}
}
