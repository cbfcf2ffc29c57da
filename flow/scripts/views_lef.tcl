# ===========================================================================
# views_lef.tcl  Abstract of a hardened block, cut around a notch
# ===========================================================================

set lef $views/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# L-shaped outline
# The abstract obstructs the whole bounding box. Where VIEWS_NOTCH names a
# corner notch (um), each obstruction is cut around it and an OVERLAP
# polygon gives the outline, so that the notch is left free to the chip.
if {[info exists ::env(VIEWS_NOTCH)] && $::env(VIEWS_NOTCH) ne ""} {
    lassign $::env(VIEWS_NOTCH) notch_x0 notch_y0 notch_x1 notch_y1
    set stream [open $lef r]
    set text [read $stream]
    close $stream
    set die [[ord::get_db_block] getDieArea]
    set die_x1 [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set die_y1 [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$notch_x1 != $die_x1 || $notch_y0 != 0} {
        error "views: the notch {$::env(VIEWS_NOTCH)} is not the south-east corner of the die"
    }
    set lines {}
    set in_obs 0
    set cut 0
    foreach line [split $text \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            lappend lines "    LAYER OVERLAP ;"
            lappend lines "      POLYGON 0 0 $notch_x0 0 $notch_x0 $notch_y1 $die_x1 $notch_y1 $die_x1 $die_y1 0 $die_y1 ;"
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$x1 > $notch_x0 && $y0 < $notch_y1} {
                if {$x0 < $notch_x0} {
                    lappend lines "${indent}RECT $x0 $y0 $notch_x0 $y1 ;"
                }
                if {$y1 > $notch_y1} {
                    lappend lines "${indent}RECT [expr {max($x0, $notch_x0)}] $notch_y1 $x1 $y1 ;"
                }
                incr cut
                continue
            }
        }
        lappend lines $line
    }
    if {!$cut} {
        error "views: no obstruction of $lef reaches the notch"
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    puts "views: $cut obstructions cut around the notch"
}
# Layers left to the chip
# write_abstract_lef obstructs every routing layer over the whole block.
# Each layer in VIEWS_FREE_LAYERS must hold no shape of the block, no
# supply wire and no pin or obstruction of any cell or macro, and its
# obstructions are then taken out, so that the chip may route over the
# block there.
if {[info exists ::env(VIEWS_FREE_LAYERS)] && $::env(VIEWS_FREE_LAYERS) ne ""} {
    set block [ord::get_db_block]
    foreach layer_name $::env(VIEWS_FREE_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "views: VIEWS_FREE_LAYERS names $layer_name, which the technology lacks"
        }
        set used {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend used "supply wire of [$net getName]"
                        break
                    }
                }
            }
        }
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [[$inst getMaster] getName] [$inst getMaster]
        }
        dict for {master_name master} $masters {
            foreach obs [$master getObstructions] {
                if {[$obs getTechLayer] eq $layer} {
                    lappend used "obstruction of $master_name"
                    break
                }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend used "pin [$mterm getName] of $master_name"
                        }
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend used "pin [$bterm getName]"
                    }
                }
            }
        }
        if {[llength $used]} {
            error "views: $layer_name is not free: [lrange [lsort -unique $used] 0 9]"
        }
        # Signal wires stop at MAX_ROUTING_LAYER
        set top_routing [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
        if {[$layer getRoutingLevel] <= [$top_routing getRoutingLevel]} {
            error "views: $layer_name lies at or below the routing layers' top, $::env(MAX_ROUTING_LAYER)"
        }

        set stream [open $lef r]
        set text [read $stream]
        close $stream
        set lines {}
        set in_layer 0
        set removed 0
        foreach line [split $text \n] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> this]} {
                set in_layer [expr {$this eq $layer_name}]
                if {$in_layer} {
                    incr removed
                    continue
                }
            } elseif {$in_layer && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
                continue
            } else {
                set in_layer 0
            }
            lappend lines $line
        }
        if {$removed != 1} {
            error "views: $lef has $removed obstruction layers $layer_name, expected 1"
        }
        set stream [open $lef w]
        puts -nonewline $stream [join $lines \n]
        close $stream
        puts "views: obstructions on $layer_name taken out of $name.lef"
    }
}
puts "views: $view_corner and $name.lef written to $views"
