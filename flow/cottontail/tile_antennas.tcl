# ===========================================================================
# tile_antennas.tcl  Antenna diodes at the tiles' pins
# ===========================================================================

# The tile's abstract carries no antenna areas, so a net that crosses its
# edge can break the antenna rule in the GDS while check_antennas passes.
# Each tile input gets a diode beside its pin, and each gate that a tile
# output drives gets one beside it.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count  0

proc add_diode {block master net x y} {
    set name "tile_antenna_[incr ::tile_antenna_index]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set ::tile_antenna_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            add_diode $block $master $net $x $y
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] isBlock]} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                add_diode $block $master $net $x $y
                incr count
            }
        }
    }
}
if {$count == 0} {
    error "tile_antennas: no tile pins found"
}

global_connect
detailed_placement
check_placement -verbose
puts "tile_antennas: $count diodes placed"
