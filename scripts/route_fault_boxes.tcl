# ===========================================================================
# route_fault_boxes.tcl  SRAM, supply stripe and pin boxes of a database
# ===========================================================================

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
    global dbu
    return [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]

# SRAMs and their signal pins
set transform [odb::dbTransform]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match RM_IHPSG13_* [$master getName]]} {
        continue
    }
    puts $out [box_line sram [$inst getBBox]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [box_line pin [$iterm getBBox]]
    }
}

# Supply stripes on Metal5 and TopMetal1
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal5 TopMetal1}} {
                puts $out [box_line "$layer" $box]
            }
        }
    }
}
close $out
