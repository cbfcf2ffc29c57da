# ===========================================================================
# topmetal1_tracks.tcl  TopMetal1 routing tracks aligned to the straps
# ===========================================================================

# TopMetal1 is 1.64 um wide with 1.64 um spacing, so a track must lie
# 4.46 um or more from a 4 um strap's centre. The global router blocks
# only the tracks under a strap and not those within spacing of it. At a
# 3.28 um pitch, 10 of the 15.4 tracks in each 50.4 um strap pitch are
# usable, and top run 20's global route put one wire too many through 15
# to 17 gcell columns over the weight block. Over the SRAMs TopMetal1 is
# the only open vertical layer, so those nets were shorted there on
# TopMetal1 and on the SRAMs' own Metal4 supply pins.
#
# The tracks are made at a fifth of the strap spacing with one track on
# each strap's centre. That track lies under the strap, so the global
# router counts it as blocked, and every other track is clear of the
# strap. The router then counts 8 tracks in each strap pitch, all usable.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]

set tracks [$block findTrackGrid $topmetal1]
if {$tracks eq "NULL"} {
    error "topmetal1_tracks: the floorplan has no TopMetal1 tracks"
}

# Strap centres
set centres {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal1 && [$box getDY] > [$box getDX]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set centres [lsort -integer -unique $centres]
if {[llength $centres] < 2} {
    error "topmetal1_tracks: found [llength $centres] TopMetal1 straps, expected the grid's"
}

# Track grid
set spacing [expr {[lindex $centres 1] - [lindex $centres 0]}]
set pitch   [expr {$spacing / 5}]
set offset  [expr {[lindex $centres 0] % $pitch}]
set least   [expr {[$topmetal1 getWidth] + [$topmetal1 getSpacing]}]
if {$spacing % 5 != 0 || $pitch < $least} {
    error [format "topmetal1_tracks: straps %.3f um apart give no track pitch of %.3f um or more" \
        [expr {$spacing / double($dbu)}] [expr {$least / double($dbu)}]]
}
foreach centre $centres {
    if {($centre - $offset) % $pitch != 0} {
        error [format "topmetal1_tracks: the strap at x = %.3f um is off the %.3f um track grid" \
            [expr {$centre / double($dbu)}] [expr {$pitch / double($dbu)}]]
    }
}

odb::dbTrackGrid_destroy $tracks
make_tracks TopMetal1 -x_offset [expr {$offset / double($dbu)}] -x_pitch [expr {$pitch / double($dbu)}] \
    -y_offset 1.64 -y_pitch 3.28
puts [format "topmetal1_tracks: %d straps, tracks every %.3f um from x = %.3f um" \
    [llength $centres] [expr {$pitch / double($dbu)}] [expr {$offset / double($dbu)}]]
