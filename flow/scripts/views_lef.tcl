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
puts "views: $view_corner and $name.lef written to $views"
