# ===========================================================================
# floorplan.tcl  L outline, notch keep-outs and scan flops
# ===========================================================================

# Outline derivation (um, from the die's south-west corner)
#
#   quantity          rule                                      estimate  placed tile
#   ----------------  ----------------------------------------  --------  -----------
#   tile width Wt     tile abstract                               760.32       508.80
#   tile height Ht    tile abstract                               485.00       359.10
#   width by row      4 Wt + 3 x 25 channels + 2 x 30 margins   3,176.28     2,170.20
#   width by height   3 (Ht + 30 north strip + 545 south stack)  3,180.00     2,802.30
#   width by weights  (40 + 4 x 596.48 + 3 x 20 + 58) / 0.8      3,179.90     3,179.90
#   die width W       largest, rounded up to 30 um               3,180        3,180
#   die height H      W / 3                                      1,060        1,060
#   notch             W / 5 by H / 2 at the south-east corner   636 x 530    636 x 530
#   north strip       the plan's, then macro_place.tcl's            30.00        45.00
#   tile row          H - strip - Ht, down to the row grid         544.32       653.94
#   tree strip        405 to the tile row less its 3.78 halo       135.00       245.16
#
# The placed tile is that of tile run 5, and the tile row that of top run
# 22. The south stack is the south strip (147), the weight block (248),
# the least tree strip (135) and three 5 um gaps. The weight block holds
# four SRAM columns 20 um apart from x = 40, and 58 um is left between the
# last column and the notch for the tree's wires. With the placed tile the
# weight block sets the outline, and the tree strip takes the height that
# the lower tile leaves.
#
# The height bound below keeps the plan's 30 um north strip, while
# macro_place.tcl ends the tile row 45 um below the north edge, because
# top run 21 overflowed a 30 um strip at global route. With the placed
# tile the 45 um bound is 2,847.30, still under the weight block's.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ===========================================================================
# Outline check
# ===========================================================================

set tile [[ord::get_db] findMaster tile]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
if {$tile eq "NULL" || $sram eq "NULL"} {
    error "floorplan: the tile or SRAM abstract is not loaded"
}
set tile_width  [um [$tile getWidth]]
set tile_height [um [$tile getHeight]]
set sram_width  [um [$sram getWidth]]

set by_row     [expr {4 * $tile_width + 3 * 25.0 + 2 * 30.0}]
set by_height  [expr {3 * ($tile_height + 30.0 + 545.0)}]
set by_weights [expr {(40.0 + 4 * $sram_width + 3 * 20.0 + 58.0) / 0.8}]
set width      [expr {30.0 * ceil(max($by_row, $by_height, $by_weights) / 30.0 - 1e-6)}]
set height     [expr {$width / 3.0}]

set die [$block getDieArea]
puts [format "floorplan: tile %.2f x %.2f um, widths %.2f %.2f %.2f, die %.2f x %.2f um" \
    $tile_width $tile_height $by_row $by_height $by_weights $width $height]
if {[$die xMin] != 0 || [$die yMin] != 0 ||
    [$die xMax] != [dbu $width] || [$die yMax] != [dbu $height]} {
    error [format "floorplan: DIE_AREA is %s but the tile gives 0 0 %.2f %.2f" \
        $::env(DIE_AREA) $width $height]
}

# ===========================================================================
# Notch
# ===========================================================================

# Hard placement blockage and an obstruction on every routing and cut
# layer, so that neither cells nor wires reach the bias DAC's corner.
set notch [list [dbu [expr {0.8 * $width}]] 0 [dbu $width] [dbu [expr {0.5 * $height}]]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1

odb::dbBlockage_create $block {*}$notch
set layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
        incr layers
    }
}

# Rows stop at the notch's west edge.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_y1 || [$box xMax] <= $notch_x0} {
        continue
    }
    set site  [$row getSite]
    set pitch [$row getSpacing]
    set sites [expr {($notch_x0 - [$box xMin]) / $pitch}]
    set name  [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $pitch
    }
    incr cut
}
puts "floorplan: notch [um $notch_x0] [um $notch_y0] [um $notch_x1] [um $notch_y1],\
    blocked on $layers layers, $cut rows cut"

# ===========================================================================
# Scan flops
# ===========================================================================

source $::env(SCAN_REPLACE_TCL)
