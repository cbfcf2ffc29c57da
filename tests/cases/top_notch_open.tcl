# ===========================================================================
# top_notch_open.tcl  Top floorplan without the notch's obstructions
# ===========================================================================

read_db $::env(SOURCE_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set notch_x [expr {2544 * $dbu}]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] xMin] >= $notch_x} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} {
    error "top_notch_open: no obstruction in the notch"
}

write_db $::env(CASE_DB)
