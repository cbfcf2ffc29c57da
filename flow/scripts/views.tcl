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

# Parasitics
# Each view is timed on the sign-off command's extraction of the same
# layout at its own corner (VIEWS_SPEF), which scales the capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. The flow's 6_final.spef
# is nominal at every corner: tile views written from it were up to 59 ps
# early on sum_data's slow clock-to-output and up to 23 ps late on the
# fast one, which hides hold misses at the top (rewritten from release
# build 3's layout and compared).
read_db $::env(RESULTS_DIR)/6_final.odb
if {![info exists ::env(VIEWS_SPEF)] || ![file isfile $::env(VIEWS_SPEF)]} {
    error "views: no sign-off extraction for the $view_corner corner (VIEWS_SPEF)"
}
if {![string match "*${view_corner}_*.spef" [file tail $::env(VIEWS_SPEF)]]} {
    error "views: $::env(VIEWS_SPEF) is not an extraction of the $view_corner corner"
}
read_spef $::env(VIEWS_SPEF)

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

# The flow's data checks hold the top to the tiles' input budgets
# (cottontail.sdc, flow mode). They are the flow's aim, not the block's
# timing, so the views leave them out.
set kept    {}
set dropped 0
foreach line $lines {
    if {[string match set_data_check* $line]} {
        continue
    }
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

# A Liberty group from its opening brace to the matching close
proc views_group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i $start} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $i
            }
        }
    }
    error "views: unbalanced group in the Liberty view"
}

# Clock tree paths
# write_timing_model's min and max clock tree paths are not the extremes of
# the arrivals at the block's registers: on the top of release build 3,
# clk's max_clock_tree_path at the fast corner (0.923 ns) lay below its
# min_clock_tree_path (1.066 ns), and the minimum lay near the SRAM clock
# pins. With VIEWS_CLOCK_TREE = registers, each clock pin's two paths are
# replaced by the earliest and the latest arrival at the clock pins of the
# block's own flip-flops in this session (register_clock_arrivals.tcl), so
# that a chip tool reads the registers' insertion delay from them.
proc views_replace_value {group table value} {
    set pattern [format {(%s\(scalar\)\s*\{\s*values\(")[^"]*("\))} $table]
    set replacement "\\1[format %.5f $value]\\2"
    if {[regsub -all $pattern $group $replacement group] != 1} {
        error "views: a clock tree path has no single $table value"
    }
    return $group
}

if {[info exists ::env(VIEWS_CLOCK_TREE)] && $::env(VIEWS_CLOCK_TREE) ne ""} {
    if {$::env(VIEWS_CLOCK_TREE) ne "registers"} {
        error "views: VIEWS_CLOCK_TREE is $::env(VIEWS_CLOCK_TREE), not registers"
    }
    source [file join [file dirname [info script]] register_clock_arrivals.tcl]
    set lib_file $views/${name}_$view_corner.lib
    set stream [open $lib_file r]
    set text [read $stream]
    close $stream
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [$clock sources] 0]]
        if {$port ni $clock_ports} {
            error "views: clock [get_name $clock] is not on a clock port"
        }
        lassign [register_clock_arrivals $clock] min_rise min_fall max_rise max_fall count
        set pin_start [string first "pin(\"$port\")" $text]
        if {$pin_start < 0} {
            error "views: the Liberty view has no pin $port"
        }
        set pin_open [string first "\{" $text $pin_start]
        set pin_end [views_group_end $text $pin_open]
        set body [string range $text $pin_open $pin_end]
        set replaced {}
        set cursor 0
        set kept ""
        while {[set at [string first "timing()" $body $cursor]] >= 0} {
            set open [string first "\{" $body $at]
            set close [views_group_end $body $open]
            set group [string range $body $at $close]
            if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $group -> which]} {
                if {![regexp {timing_sense\s*:\s*positive_unate\s*;} $group]} {
                    error "views: the $which clock tree path of $port is not positive unate"
                }
                if {$which eq "min"} {
                    set group [views_replace_value $group cell_rise $min_rise]
                    set group [views_replace_value $group cell_fall $min_fall]
                } else {
                    set group [views_replace_value $group cell_rise $max_rise]
                    set group [views_replace_value $group cell_fall $max_fall]
                }
                lappend replaced $which
            }
            append kept [string range $body $cursor [expr {$at - 1}]] $group
            set cursor [expr {$close + 1}]
        }
        append kept [string range $body $cursor end]
        if {[lsort $replaced] ne {max min}} {
            error "views: pin $port has clock tree paths {$replaced}, not one min and one max"
        }
        set text "[string range $text 0 [expr {$pin_open - 1}]]$kept[string range $text [expr {$pin_end + 1}] end]"
        puts [format "views: clock tree paths of %s from %d registers: min %.3f/%.3f ns, max %.3f/%.3f ns (rise/fall)" \
            $port $count $min_rise $min_fall $max_rise $max_fall]
    }
    set stream [open $lib_file w]
    puts -nonewline $stream $text
    close $stream
}

# Asynchronous inputs
# Each input named in VIEWS_ASYNC_INPUTS is resampled inside the block, and
# the block's SDC bounds its paths by set_max_delay without clock latency.
# write_timing_model still gives it a setup arc against the clock, which
# counts the latency that the bound refuses, so that arc is taken out; the
# bound is stated in the integration notes. Hold arcs stay.

if {[info exists ::env(VIEWS_ASYNC_INPUTS)] && $::env(VIEWS_ASYNC_INPUTS) ne ""} {
    set lib_file $views/${name}_$view_corner.lib
    set stream [open $lib_file r]
    set text [read $stream]
    close $stream
    foreach port $::env(VIEWS_ASYNC_INPUTS) {
        set pin_start [string first "pin(\"$port\")" $text]
        if {$pin_start < 0} {
            error "views: the Liberty view has no pin $port"
        }
        set pin_open [string first "\{" $text $pin_start]
        set pin_end [views_group_end $text $pin_open]
        set body [string range $text $pin_open $pin_end]
        set kept ""
        set removed 0
        set cursor 0
        while {[set at [string first "timing()" $body $cursor]] >= 0} {
            set open [string first "\{" $body $at]
            set close [views_group_end $body $open]
            set group [string range $body $at $close]
            # the group's line starts at the preceding newline
            set line_start [expr {[string last "\n" $body $at] + 1}]
            append kept [string range $body $cursor [expr {$line_start - 1}]]
            if {[regexp {timing_type\s*:\s*setup_rising\s*;} $group]} {
                incr removed
                set cursor [expr {$close + 1}]
                # and the line end after it
                if {[string index $body $cursor] eq "\n"} {
                    incr cursor
                }
            } else {
                append kept [string range $body $line_start $close]
                set cursor [expr {$close + 1}]
            }
        }
        append kept [string range $body $cursor end]
        if {!$removed} {
            error "views: the Liberty view has no setup arc on $port"
        }
        set text "[string range $text 0 [expr {$pin_open - 1}]]$kept[string range $text [expr {$pin_end + 1}] end]"
        puts "views: $removed setup arcs taken off the asynchronous input $port"
    }
    set stream [open $lib_file w]
    puts -nonewline $stream $text
    close $stream
}

# Netlist
# The flow's 6_final.v leaves out the antenna diodes as physical-only
# cells, while the extraction keeps their pins, so that a netlist read with
# it opens the RC tree of every net with a diode. Where VIEWS_NETLIST is 1
# the netlist is written from the final database with only the fill cells
# (FILL_CELLS) removed.
if {[info exists ::env(VIEWS_NETLIST)] && $::env(VIEWS_NETLIST)} {
    write_verilog -remove_cells $::env(FILL_CELLS) $views/$name.v
    puts "views: netlist written to $views/$name.v without {$::env(FILL_CELLS)}"
}

if {!$::env(VIEWS_LEF)} {
    puts "views: $view_corner written to $views"
} else {
    source [file join [file dirname [info script]] views_lef.tcl]
}
