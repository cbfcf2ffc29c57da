# ===========================================================================
# floorplan_checks.tcl  Top floorplan and scan targets
# ===========================================================================

# The targets are those of the Cottontail-CMP block specification,
# sections 11.2, 12 and 13, and of the chain table of the Cottontail-CMP
# interface, section 1. Where the specification gives no figure, the flow's
# plan is held: pixel pins within 50 um of the centre, signal routing from
# Metal2, on which every signal pin lies, and no more standard-cell area
# on the rows than PLACE_DENSITY.
set checks {
    stage   floorplan
    outline {0 0 3180 1060}
    density {setting PLACE_DENSITY}
    pins {
        {ports {pixel_*}                  edge north  range {1540 1640}}
        {ports {coef_*}                   edge south  range {0 2544}}
        {ports {s_axi_*}                  edge south  range {0 2544}}
        {ports {aclk clk rst_n aresetn}   edge south  range {0 2544}}
        {ports {scan_* test_mode}         edge south  range {0 2544}}
        {ports {clk}                      edge south  range {1589 1591}}
    }
    layers {top TopMetal1 supply TopMetal1 routing {Metal2 TopMetal1}}
    scan   {flops sg13g2_*df* scan sg13g2_sdfrbp_*}
    chains {
        clocks {clk clk clk clk clk clk aclk}
        ports  {scan_in scan_out}
        macros {u_tile0 {7 8} u_tile1 {9 10} u_tile2 {11 12} u_tile3 {13 14}}
    }
    blockages {
        {name notch  region {2544 0 3180 530}}
    }
    macros {
        {instances u_weights/u_sram[0246]/u_macro  count 4  orientation MX  region {0 152 2544 400}}
        {instances u_weights/u_sram[1357]/u_macro  count 4  orientation R0  region {0 152 2544 400}}
        {instances u_tile[01]                      count 2  orientation MY  region {0 400 3180 1015}}
        {instances u_tile[23]                      count 2  orientation R0  region {0 400 3180 1015}}
    }
}
