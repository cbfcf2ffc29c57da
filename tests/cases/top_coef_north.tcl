# ===========================================================================
# top_coef_north.tcl  Top floorplan with the coef_* pins on the north edge
# ===========================================================================

read_db $::env(SOURCE_DB)

set pins {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match coef_* [$term getName]]} {
        lappend pins [$term getName]
    }
}
set pins [lsort -dictionary $pins]
if {![llength $pins]} {
    error "top_coef_north: no coef_* port in the database"
}
set x 2700.00
foreach name $pins {
    place_pin -pin_name $name -layer Metal2 -location [list $x 1060] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    set x [expr {$x + 1.92}]
}

write_db $::env(CASE_DB)
