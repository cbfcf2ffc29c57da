# ===========================================================================
# tracks_no_straps.tcl  Grid without its TopMetal1 straps
# ===========================================================================

set block     [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
