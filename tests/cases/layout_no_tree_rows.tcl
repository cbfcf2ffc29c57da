# ===========================================================================
# layout_no_tree_rows.tcl  Top without rows in its tree strip
# ===========================================================================

read_db $::env(SOURCE_DB)

# Rows whose centre lies between y = 404.46 and 650.16 um
set block [ord::get_db_block]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= 404460 && $y < 650160} {
        odb::dbRow_destroy $row
    }
}

write_db $::env(CASE_DB)
