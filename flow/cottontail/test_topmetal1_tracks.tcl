# ===========================================================================
# test_topmetal1_tracks.tcl  topmetal1_tracks.tcl against broken grids
# ===========================================================================

# Each case reads the floorplan database afresh and applies its bad input
# from tests/cases. The untouched grid must give 5.04 um tracks on the
# straps, and each broken grid must stop the script.
set database $::env(TRACKS_DB)
if {![file exists $database]} {
    error "test_topmetal1_tracks: no database $database"
}
set here  [file dirname [info script]]
set cases [file normalize $here/../../tests/cases]

set expected {
    clean        "tracks every 5.040 um from x = "
    off_grid     "off the 5.040 um track grid"
    no_straps    "found 0 TopMetal1 straps"
}
set inputs {
    clean        {}
    off_grid     tracks_strap_off_grid.tcl
    no_straps    tracks_no_straps.tcl
}

set case $::env(TRACKS_CASE)
if {![dict exists $expected $case]} {
    error "test_topmetal1_tracks: unknown case $case"
}
read_db $database
if {[dict get $inputs $case] ne ""} {
    source $cases/[dict get $inputs $case]
}

utl::teeStringBegin
set failed [catch {source $here/topmetal1_tracks.tcl} message]
set log [utl::teeStringEnd]
if {$failed} {
    set log $message
}
set want [dict get $expected $case]
puts "test_topmetal1_tracks: $case gives \"[string trim $log]\", expected \"$want\""
if {![string match "*$want*" $log]} {
    error "test_topmetal1_tracks: $case MISS"
}

# The clean grid must leave every strap centre on a track.
if {$case eq "clean"} {
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer TopMetal1]
    set grid   [$block findTrackGrid $layer]
    set xs     [$grid getGridX]
    foreach swire [[$block findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[lsearch -exact -integer $xs $centre] < 0} {
                    error "test_topmetal1_tracks: no track on the strap at $centre"
                }
            }
        }
    }
}
puts "test_topmetal1_tracks: $case PASS"
