# ===========================================================================
# top_tile_unmirrored.tcl  Top floorplan with tile 1 at R0
# ===========================================================================

read_db $::env(SOURCE_DB)

set tile [[ord::get_db_block] findInst u_tile1]
if {$tile eq "NULL"} {
    error "top_tile_unmirrored: no u_tile1 in the database"
}
$tile setPlacementStatus PLACED
$tile setOrient R0

write_db $::env(CASE_DB)
