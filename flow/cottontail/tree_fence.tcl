# ===========================================================================
# tree_fence.tcl  Tree strip fence for global placement
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set row   [expr {round(3.78 * $dbu)}]

# Strip between the SRAMs and the tiles
# The box is snapped inward to whole rows, so that it holds no site that
# the halos or the missing tile-band rows take away.
set sram_top    0
set tile_bottom [$die yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    } elseif {$master eq "tile"} {
        set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
    }
}
set core   [$block getCoreArea]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set low    [expr {[$core yMin] + $row * int(ceil(double($sram_top + $halo_y - [$core yMin]) / $row))}]
set high   [expr {[$core yMin] + $row * int(floor(double($tile_bottom - $halo_y - [$core yMin]) / $row))}]
set west   [$core xMin]
set east   [expr {round(0.8 * [$die dx])}]
if {$high - $low < 20 * $row} {
    error [format "tree_fence: strip %.2f to %.2f um is too low for the tree" \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Members
# The tree, the accumulators with the output buffer, the even DOUT
# capture registers with their clock gates, and the even SRAM row's write
# and read-select registers (g_row[0]). Flattened names keep the escaped
# brackets of the generate blocks (g_capture\[2\].captured...).
set region [odb::dbRegion_create $block tree_strip]
odb::dbBox_create $region $west $low $east $high
set group [odb::dbGroup_create $region tree_strip]
set pattern {^(u_tree|u_accumulator)[./]|^u_weights[./]g_(capture\\?\[[0246]|row\\?\[0)\\?\][./]}
set members 0
set captures 0
set row_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name] && ![$inst isFixed]} {
        $group addInst $inst
        incr members
        incr captures [string match u_weights*g_capture* $name]
        incr row_cells [string match u_weights*g_row* $name]
    }
}
if {$members < 1000 || $captures < 4 * 48 || $row_cells < 100} {
    error "tree_fence: $members instances match the tree strip, $captures of them capture cells and $row_cells even row cells"
}

# Notch blockage
# gpl counts every placement blockage of the core against a region's free
# area, and the notch alone would fill the strip (GPL-0301). The blockage
# is lifted for global placement, which keeps cells out of the notch by its
# missing rows, and tree_fence_release.tcl puts it back.
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $east && [$box yMin] == 0 && [$box xMax] == [$die xMax]} {
        lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}
if {[llength $notch] != 1} {
    error "tree_fence: found [llength $notch] notch blockages, expected 1"
}
set ::notch_blockage [lindex $notch 0]

puts [format "tree_fence: %d instances in %.2f %.2f %.2f %.2f um, notch blockage lifted" $members \
    [expr {$west / double($dbu)}] [expr {$low / double($dbu)}] \
    [expr {$east / double($dbu)}] [expr {$high / double($dbu)}]]
