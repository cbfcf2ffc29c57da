# ===========================================================================
# tile_antennas.tcl  Antenna diodes at the tiles' pins and the SRAMs' pins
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

# The SRAMs' abstracts carry antenna areas, and the flow's checker counts
# an output's driver diffusion for the whole net. The kit's deck, in the
# stricter copy that counts a diode only once the layers up to the one
# checked join it, does not: on release build 4 it marked
# u_weights/g_row[0].u_row/_0631_, a gate that an SRAM output drives, at
# a cumulative ratio of 240.7 on Metal4 (against 200), where OpenROAD's
# checker read 120 on Metal4 and counted the SRAM's driver from Metal5 on.
# Each gate that an SRAM output drives gets a diode beside it too.
#
# The same deck marked the gates behind the A_ADDR[6] pins of u_sram2 and
# u_sram4 in release build 9, at cumulative ratios of 222.5 and 254.3 on
# Metal5 and TopMetal1 (220 may stand), while sign-off's antenna check and
# OpenROAD's passed; on release build 4 the worst SRAM input had read 203.0.
# Those nets come down from the upper layers to the pin edge, so which of
# them grows long is known only after routing. Each SRAM input that a cell
# other than a tie cell drives therefore gets a diode beside its pin. The
# tie cells stand beside the pins that they tie (the BIST
# port and A_DLY), so those nets stay short and get none.
set sram_count 0
set sram_input_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] &&
                    [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            add_diode $block $master $net $x $y
            incr sram_input_count
            continue
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getInst] isBlock]} {
                continue
            }
            lassign [[$load getInst] getLocation] x y
            add_diode $block $master $net $x $y
            incr sram_count
        }
    }
}
if {$sram_count == 0} {
    error "tile_antennas: no gate driven by an SRAM found"
}
if {$sram_input_count == 0} {
    error "tile_antennas: no SRAM input driven by a cell found"
}

global_connect
detailed_placement
check_placement -verbose
puts "tile_antennas: $count diodes placed at the tiles' pins, $sram_count at gates that the SRAMs drive and $sram_input_count at SRAM inputs"
