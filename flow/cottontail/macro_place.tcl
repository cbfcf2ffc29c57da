# ===========================================================================
# macro_place.tcl  Weight SRAMs and tiles at their planned slots
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set width     [expr {[$die dx] / double($dbu)}]
set height    [expr {[$die dy] / double($dbu)}]
set core_x    [expr {[$core xMin] / double($dbu)}]
set core_y    [expr {[$core yMin] / double($dbu)}]
set site      0.48
set row       3.78
set grid      0.005

proc on_grid {value pitch origin} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master &&
            [regexp $pattern [$inst getName] -> index]} {
            lappend found $index $inst
        }
    }
    return [lsort -stride 2 -integer -index 0 $found]
}

# ===========================================================================
# Weight SRAMs
# ===========================================================================

# SRAM s = 2t + q serves tile t. Column t holds the even SRAM (q = 0) on
# top, flipped so that its pins face the tree strip, back to back with the
# odd SRAM (q = 1), whose pins face the south strip.
set weight_x0   40.0
set weight_y0   152.0
set weight_y1   400.0
set column_gap  20.0

set srams [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist {^u_weights[./]u_sram([0-7])[./]}]
if {[llength $srams] != 16} {
    error "macro_place: found [expr {[llength $srams] / 2}] weight SRAMs, expected 8"
}
foreach {index inst} $srams {
    set master [$inst getMaster]
    set sram_width  [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
    set column [expr {$index / 2}]
    set x [expr {$weight_x0 + $column * ($sram_width + $column_gap)}]
    if {$index % 2 == 0} {
        set y [expr {$weight_y1 - $sram_height}]
        set orient MX
    } else {
        set y $weight_y0
        set orient R0
    }
    set x [on_grid $x $grid 0.0]
    set y [on_grid $y $grid 0.0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ===========================================================================
# Tiles
# ===========================================================================

# With TILE_ROW_CELLS set, a tile that fits its SRAM column with rows to
# spare is centred over the column and the channels between the tiles hold
# rows. Otherwise the tiles are packed 25 um apart about the middle of the
# weight block, so that the plain channels stay within the plan's width.
# Either way the tiles sit on the site and row grid, and the tile row ends
# 45 um below the north edge, which leaves the strip for the pixel
# registers, the feeder's pixel copies and the lane pipeline. With 30 um
# the global route of top run 21 overflowed in that strip beside tile 3,
# and every repair or antenna diode placed there made it worse.
set mirrored    $::env(TILE_MIRRORED)
set channel     25.0
set north_strip 45.0
set least_rows  [expr {$::env(ROW_MIN_WIDTH) + 2 * $::env(MACRO_HALO_X)}]

set tiles [macros_of tile {^u_tile([0-3])$}]
if {[llength $tiles] != 8} {
    error "macro_place: found [expr {[llength $tiles] / 2}] tiles, expected 4"
}
set master [[lindex $tiles 1] getMaster]
set tile_width  [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set tile_y [on_grid [expr {$height - $north_strip - $tile_height}] $row $core_y]
set column_pitch [expr {$sram_width + $column_gap}]

set weight_x1 [expr {$weight_x0 + 4 * $column_pitch - $column_gap}]
set centred [expr {$::env(TILE_ROW_CELLS) && $tile_width + $least_rows <= $column_pitch}]

foreach {index inst} $tiles {
    if {$centred} {
        set centre [expr {$weight_x0 + $index * $column_pitch + $sram_width / 2}]
        set x [on_grid [expr {$centre - $tile_width / 2}] $site $core_x]
    } else {
        set pitch [expr {$site * floor(($tile_width + $channel) / $site + 1e-6)}]
        set middle [expr {($weight_x0 + $weight_x1) / 2}]
        set west   [on_grid [expr {$middle - (3 * $pitch + $tile_width) / 2}] $site $core_x]
        set x [expr {$west + $index * $pitch}]
    }
    set orient [expr {$index in $mirrored ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ===========================================================================
# Report
# ===========================================================================

foreach {index inst} [concat $srams $tiles] {
    set box [$inst getBBox]
    puts [format "macro_place: %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set boxes [lmap {index inst} $tiles {$inst getBBox}]
for {set i 1} {$i < 4} {incr i} {
    set gap [expr {([[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]) / double($dbu)}]
    puts [format "macro_place: channel %d to %d is %.2f um" [expr {$i - 1}] $i $gap]
    # A channel wider than 25 um must hold rows, or it is a plain channel
    # wider than the plan allows.
    set rows_kept [expr {$::env(TILE_ROW_CELLS) && $gap >= $least_rows}]
    if {$gap < 0 || ($gap > $channel + 1e-3 && !$rows_kept)} {
        error [format "macro_place: channel %d to %d is %.2f um, a plain channel wider than %.0f um" \
            [expr {$i - 1}] $i $gap $channel]
    }
}
