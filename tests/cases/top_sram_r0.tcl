# ===========================================================================
# top_sram_r0.tcl  Top floorplan with the even SRAMs at R0
# ===========================================================================

read_db $::env(SOURCE_DB)

set block   [ord::get_db_block]
set flipped 0
foreach inst [$block getInsts] {
    if {[string match {u_weights/u_sram[0246]/u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        incr flipped
    }
}
if {$flipped != 4} {
    error "top_sram_r0: found $flipped even SRAMs, expected 4"
}

write_db $::env(CASE_DB)
