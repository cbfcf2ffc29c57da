# ===========================================================================
# tracks_strap_off_grid.tcl  One TopMetal1 strap moved 1 um east
# ===========================================================================

set block     [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set moved     0
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {!$moved && ![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
            odb::dbSBox_create $swire $topmetal1 [expr {[$box xMin] + 1000}] [$box yMin] \
                [expr {[$box xMax] + 1000}] [$box yMax] STRIPE
            odb::dbSBox_destroy $box
            set moved 1
        }
    }
}
