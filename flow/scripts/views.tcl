# ===========================================================================
# views.tcl  Abstract and timing view of one corner
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# read_liberty.tcl unsets its own "corner", so the name differs here
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views: load one corner per session, not {$view_corner}"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db   $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without the clock's driver
# write_timing_model adds the clock port's driving cell to every arc, and
# the top's own tree drives that pin, so the line is dropped from a copy.
set stream [open $::env(RESULTS_DIR)/6_final.sdc]
set lines  [split [read $stream] \n]
close $stream

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
        lappend clock_ports $port
    }
}
if {![llength $clock_ports]} {
    error "views: 6_final.sdc creates no clock on a port"
}

set kept    {}
set dropped 0
foreach line $lines {
    set port ""
    if {[string match set_driving_cell* $line]} {
        regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> port
    }
    if {$port in $clock_ports} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {$dropped != [llength $clock_ports]} {
    error "views: found $dropped driving cells for the clock ports $clock_ports"
}

set views $::env(VIEWS_DIR)
file mkdir $views
set sdc_file $views/$::env(VIEWS_NAME)_views_$view_corner.sdc
set stream [open $sdc_file w]
puts $stream [join $kept \n]
close $stream
read_sdc $sdc_file

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Views
set name $::env(VIEWS_NAME)
write_timing_model -scene $view_corner -library_name ${name}_$view_corner \
    $views/${name}_$view_corner.lib

if {!$::env(VIEWS_LEF)} {
    puts "views: $view_corner written to $views"
    return
}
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
