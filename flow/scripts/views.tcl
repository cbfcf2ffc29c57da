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
# the chip's own tree drives that pin, so the line is dropped from a copy,
# for a generated clock's port as well (the top's aclk moved 47.6 ps with
# it, release build).
set stream [open $::env(RESULTS_DIR)/6_final.sdc]
set lines  [split [read $stream] \n]
close $stream

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
        lappend clock_ports $port
    }
    # A generated clock's own port is the last one named on its line
    if {[regexp {^create_generated_clock .*\[get_ports \{?([^\]\}]+)\}?\]\s*$} $line -> port]} {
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
} else {
    source [file join [file dirname [info script]] views_lef.tcl]
}
