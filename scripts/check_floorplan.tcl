# ===========================================================================
# check_floorplan.tcl  Floorplan and scan checks on a flow database
# ===========================================================================

source $::env(CHECK_TABLE)
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0

proc report {name passed figure} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-22s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / $dbu}]]
}

proc level {layer_name} {
    global tech
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "check_floorplan: no layer $layer_name in the technology"
    }
    return [$layer getRoutingLevel]
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "check_floorplan: the flow's settings have no $name"
    }
    return $::env($name)
}

proc matching {names patterns} {
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# ===========================================================================
# Utilization
# ===========================================================================

proc cell_percent {} {
    global block core
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
}

# The target holds for the floorplan's cells, scan flops in. Placement,
# the tree and repair then add buffers, which only the ceiling bounds.
if {[dict exists $checks utilization]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
    set percent [exec openroad -no_init -no_splash -exit -python -c [string map [list DB $floorplan_db] {
import odb
db = odb.dbDatabase.create()
odb.read_db(db, "DB")
block = db.getChip().getBlock()
core = block.getCoreArea()
area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
print("percent %.3f" % (100.0 * area / (core.dx() * core.dy())))
}]]
    if {![regexp {percent ([0-9.]+)} $percent -> percent]} {
        error "check_floorplan: no utilization from $floorplan_db"
    }
    set target    [setting [dict get $checks utilization setting]]
    set tolerance [dict get $checks utilization tolerance]
    report utilization [expr {abs($percent - $target) <= $tolerance}] \
        [format "%.1f%% of the core at the floorplan, target %s%% +- %s" $percent $target $tolerance]
}
if {[dict exists $checks placed]} {
    set percent [cell_percent]
    set ceiling [dict get $checks placed max]
    report "placed utilization" [expr {$percent <= $ceiling}] \
        [format "%.1f%% of the core as placed, limit %s%%" $percent $ceiling]
}

if {[dict exists $checks outline]} {
    set target [dict get $checks outline]
    set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set matched 1
    foreach value $outline wanted $target {
        if {abs($value - $wanted) > 0.005} {
            set matched 0
        }
    }
    report outline $matched "die $outline um, target $target"
}

# Standard cells against the rows that are left, taps in. Global placement
# cannot spread them thinner than this.
if {[dict exists $checks density]} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set ceiling [setting [dict get $checks density setting]]
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
    report "row density" [expr {$row_area > 0 && $density <= $ceiling}] \
        [format "%.3f of %.0f um2 of rows, limit %s" $density [expr {$row_area / $dbu / $dbu}] $ceiling]
}

# ===========================================================================
# Pins
# ===========================================================================

proc pin_edge {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc along_edge {box edge} {
    if {$edge in {north south}} {
        return [list [$box xMin] [$box xMax]]
    }
    return [list [$box yMin] [$box yMax]]
}

proc corner_distance {box corner} {
    global die
    switch $corner {
        east  { return [expr {[$die xMax] - [$box xMax]}] }
        west  { return [expr {[$box xMin] - [$die xMin]}] }
        north { return [expr {[$die yMax] - [$box yMax]}] }
        south { return [expr {[$box yMin] - [$die yMin]}] }
    }
    error "check_floorplan: unknown corner $corner"
}

set signal_terms {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend signal_terms [$term getName]
    }
}

set listed {}
foreach row [dict get $checks pins] {
    set names [matching $signal_terms [dict get $row ports]]
    set label "pins [lindex [dict get $row ports] 0]"
    if {![llength $names]} {
        report $label 0 "no port matches [dict get $row ports]"
        continue
    }
    lappend listed {*}$names
    set wanted_edge [dict get $row edge]
    set ranged [dict exists $row range]
    if {$ranged} {
        lassign [dict get $row range] low high
    }
    set wrong {}
    set farthest 0
    set lowest  {}
    set highest {}
    foreach name $names {
        set pins [[$block findBTerm $name] getBPins]
        if {![llength $pins]} {
            lappend wrong "$name unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set edge [pin_edge $box]
                if {$edge ne $wanted_edge} {
                    lappend wrong "$name on $edge"
                } elseif {$ranged} {
                    lassign [along_edge $box $edge] start end
                    set lowest  [expr {$lowest eq {} ? $start : min($lowest, $start)}]
                    set highest [expr {$highest eq {} ? $end : max($highest, $end)}]
                    if {$start < $low * $dbu || $end > $high * $dbu} {
                        lappend wrong "$name at [um $start] um"
                    }
                } else {
                    set distance [corner_distance $box [dict get $row corner]]
                    set farthest [expr {max($farthest, $distance)}]
                    if {$distance > [dict get $row span] * $dbu} {
                        lappend wrong "$name [um $distance] um from the [dict get $row corner] corner"
                    }
                }
            }
        }
    }
    if {$ranged && $lowest ne {}} {
        set figure [format "%d pins, %s edge, from %s to %s um (limit %s to %s)" [llength $names] \
            $wanted_edge [um $lowest] [um $highest] $low $high]
    } elseif {$ranged} {
        set figure [format "%d pins, none on the %s edge" [llength $names] $wanted_edge]
    } else {
        set figure [format "%d pins, %s edge, up to %s um from the %s corner (limit %s)" \
            [llength $names] $wanted_edge [um $farthest] [dict get $row corner] [dict get $row span]]
    }
    if {[llength $wrong]} {
        append figure ", [llength $wrong] off: [lindex $wrong 0]"
    }
    report $label [expr {![llength $wrong]}] $figure
}

set unlisted {}
foreach name $signal_terms {
    if {$name ni $listed} {
        lappend unlisted $name
    }
}
report "pins listed" [expr {![llength $unlisted]}] \
    [format "%d of %d ports in a pin row%s" [expr {[llength $signal_terms] - [llength $unlisted]}] \
        [llength $signal_terms] [expr {[llength $unlisted] ? ", first missing [lindex $unlisted 0]" : ""}]]

# ===========================================================================
# Layers
# ===========================================================================

set top_layer [dict get $checks layers top]
set top_level [level $top_layer]

set routing_top [setting MAX_ROUTING_LAYER]
report "routing top layer" [expr {[level $routing_top] <= $top_level}] \
    "MAX_ROUTING_LAYER $routing_top, limit $top_layer"

if {[dict exists $checks layers routing]} {
    lassign [dict get $checks layers routing] bottom top
    set routing_bottom [setting MIN_ROUTING_LAYER]
    report "routing layers" [expr {$routing_bottom eq $bottom && $routing_top eq $top}] \
        "MIN_ROUTING_LAYER $routing_bottom, MAX_ROUTING_LAYER $routing_top, target $bottom to $top"
}

proc shape_level {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getBlockVia]
        }
        return [[$via getTopLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
}

set highest 0
set highest_name ""
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name "pin [$term getName] on [$layer getName]"
            }
        }
    }
}
set wired 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[shape_level $shape] > $highest} {
                set highest [shape_level $shape]
                set highest_name "supply wire of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name "wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
report "shapes top layer" [expr {$highest <= $top_level}] \
    "highest is $highest_name, $wired routed nets, limit $top_layer"

set supply_layer [dict get $checks layers supply]
set supply_pins 0
set off_layer {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                lappend off_layer "[$term getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
report "supply pins" [expr {$supply_pins > 0 && ![llength $off_layer]}] \
    [format "%d shapes, %d off %s%s" $supply_pins [llength $off_layer] $supply_layer \
        [expr {[llength $off_layer] ? ", first [lindex $off_layer 0]" : ""}]]

# ===========================================================================
# Scan
# ===========================================================================

set flops 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match [dict get $checks scan flops] $name]} {
        incr flops
        if {![string match [dict get $checks scan scan] $name]} {
            lappend plain "[$inst getName] ($name)"
        }
    }
}
report "scan flops" [expr {$flops > 0 && ![llength $plain]}] \
    [format "%d flops, %d not %s%s" $flops [llength $plain] [dict get $checks scan scan] \
        [expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]]

# No register clears asynchronously, so that every register of a domain
# enters reset on one clock edge. Each flop's RESET_B must be held high by
# a tie cell.
set cleared {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match [dict get $checks scan flops] $name]} {
        continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        lappend cleared "[$inst getName] (RESET_B open)"
        continue
    }
    set driver ""
    foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {![string match sg13g2_tiehi* $driver]} {
        lappend cleared "[$inst getName] (RESET_B from [expr {$driver eq {} ? {a port} : $driver}])"
    }
}
report "no asynchronous reset" [expr {$flops > 0 && ![llength $cleared]}] \
    [format "%d of %d flops with RESET_B not tied high%s" [llength $cleared] $flops \
        [expr {[llength $cleared] ? ", first [lindex $cleared 0]" : ""}]]

# Chain count and clocks, and the macros' chains wired to their own ports
if {[dict exists $checks chains]} {
    set chain_clocks [dict get $checks chains clocks]
    set stitched [setting SCAN_CHAIN_CLOCKS]
    set wrong {}
    if {$stitched ne $chain_clocks} {
        lappend wrong "SCAN_CHAIN_CLOCKS is {$stitched}"
    }
    lassign [dict get $checks chains ports] in_port out_port
    set chains [llength $chain_clocks]
    dict for {instance indices} [dict get $checks chains macros] {
        incr chains [llength $indices]
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            lappend wrong "no $instance"
            continue
        }
        set pin 0
        foreach chain $indices {
            foreach port [list $in_port $out_port] {
                set reached {}
                set iterm [$inst findITerm "$port\[$pin\]"]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set reached [lmap term [[$iterm getNet] getBTerms] {$term getName}]
                }
                if {"$port\[$chain\]" ni $reached} {
                    lappend wrong "$instance/$port\[$pin\] not on $port\[$chain\]"
                }
            }
            incr pin
        }
    }
    foreach port [list $in_port $out_port] {
        set width [llength [matching $signal_terms [list "$port\\\[*"]]]
        if {$width != $chains} {
            lappend wrong "$width $port ports"
        }
    }
    report chains [expr {![llength $wrong]}] \
        [format "%d chains, %d stitched on {%s}, %d through macros, %d off%s" $chains [llength $stitched] \
            $stitched [expr {$chains - [llength $chain_clocks]}] \
            [llength $wrong] [expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]]
}

# ===========================================================================
# Keep-outs
# ===========================================================================

# Global placement leaves cells up to a bin off the rows until they are
# legalized, so a cell's centre is held to the core. A floorplan has its
# macros and taps placed and its other cells not yet.
set floorplan [expr {[dict exists $checks stage] && [dict get $checks stage] eq "floorplan"}]
set outside {}
set unplaced 0
foreach inst [$block getInsts] {
    set macro [[$inst getMaster] isBlock]
    if {[$inst getPlacementStatus] eq "NONE"} {
        if {$floorplan && !$macro} {
            incr unplaced
        } else {
            lappend outside "[$inst getName] unplaced"
        }
        continue
    }
    if {$macro && !$floorplan} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
report "cells in core" [expr {![llength $outside]}] \
    [format "%d cell centres outside the core%s%s" [llength $outside] \
        [expr {$floorplan ? ", $unplaced cells left to placement" : ""}] \
        [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]

proc overlaps {box region} {
    global dbu
    lassign $region x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 * $dbu && [$box yMax] > $y0 * $dbu &&
                  [$box xMin] < $x1 * $dbu && [$box yMin] < $y1 * $dbu}]
}

proc covers {box region} {
    global dbu
    lassign $region x0 y0 x1 y1
    return [expr {[$box xMin] <= $x0 * $dbu && [$box yMin] <= $y0 * $dbu &&
                  [$box xMax] >= $x1 * $dbu && [$box yMax] >= $y1 * $dbu}]
}

foreach row [dict get $checks blockages] {
    set region [dict get $row region]
    set placement 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] $region]} {
            set placement 1
        }
    }
    set open {}
    set layers 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        incr layers
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [covers $box $region]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open [$layer getName]
        }
    }
    set rows 0
    foreach site_row [$block getRows] {
        if {[overlaps [$site_row getBBox] $region]} {
            incr rows
        }
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "NONE" && [overlaps [$inst getBBox] $region]} {
            lappend inside [$inst getName]
        }
    }
    report "blockage [dict get $row name]" [expr {$placement && ![llength $open] && !$rows && ![llength $inside]}] \
        [format "placement %s, open on %s of %d layers, %d rows, %d cells%s" \
            [expr {$placement ? "blocked" : "open"}] \
            [expr {[llength $open] ? [join $open {, }] : "none"}] $layers $rows [llength $inside] \
            [expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]]
}

# ===========================================================================
# Macros
# ===========================================================================

foreach row [dict get $checks macros] {
    set found 0
    set wrong {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match [dict get $row instances] [$inst getName]]} {
            continue
        }
        incr found
        if {[$inst getOrient] ne [dict get $row orientation]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {[dict exists $row region]} {
            lassign [dict get $row region] x0 y0 x1 y1
            set box [$inst getBBox]
            if {[$box xMin] < $x0 * $dbu || [$box yMin] < $y0 * $dbu ||
                [$box xMax] > $x1 * $dbu || [$box yMax] > $y1 * $dbu} {
                lappend wrong "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
    set count [expr {[dict exists $row count] ? [dict get $row count] : $found}]
    report "orientation [dict get $row instances]" [expr {$found > 0 && $found == $count && ![llength $wrong]}] \
        [format "%d of %d instances, target %s%s, %d off%s" $found $count [dict get $row orientation] \
            [expr {[dict exists $row region] ? " in {[dict get $row region]}" : ""}] \
            [llength $wrong] [expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
