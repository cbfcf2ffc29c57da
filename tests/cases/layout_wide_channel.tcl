# ===========================================================================
# layout_wide_channel.tcl  Top with its east tile moved 10 um east
# ===========================================================================

read_db $::env(SOURCE_DB)

set tile [[ord::get_db_block] findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 10000}] $y
$tile setPlacementStatus FIRM

write_db $::env(CASE_DB)
