# ===========================================================================
# handoff_reference.tcl  Routed top's port timing for the hand-off check
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_reference: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        error "handoff_reference: $name names no file ($path)"
    }
    return $path
}

set session_corner [setting CORNERS]
if {[llength $session_corner] != 1} {
    error "handoff_reference: load one corner per session, not {$session_corner}"
}
set db_file    [input_file HANDOFF_DB]
set spef_file  [input_file HANDOFF_SPEF]
set sdc_file   [input_file HANDOFF_SDC]
set table_file [setting HANDOFF_TABLE]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db   $db_file
read_spef $spef_file

# ===========================================================================
# Constraints as the views read them
# ===========================================================================

# The driving cells of clock ports are dropped, as views.tcl drops them,
# generated clocks' ports included. The port delays
# are left out of the copy too, because unsetting one with a reference pin
# crashes this OpenSTA in its next search.
set stream [open $sdc_file]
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
    error "handoff_reference: $sdc_file creates no clock on a port"
}

set kept        {}
set loads       [dict create]
set port_delays 0
foreach line $lines {
    # The flow's budget checks at the tiles' pins are left out, as the
    # views leave them out (views.tcl).
    if {[string match set_data_check* $line]} {
        continue
    }
    set port ""
    if {[string match set_driving_cell* $line]} {
        regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> port
    }
    if {[regexp {^set_load -pin_load ([-0-9.eE+]+) \[get_ports \{([^\}]+)\}\]} $line -> load load_port]} {
        dict set loads $load_port $load
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        incr port_delays
    } elseif {$port ni $clock_ports} {
        lappend kept $line
    }
}
if {!$port_delays} {
    error "handoff_reference: $sdc_file sets no port delay"
}

set copy [file rootname $table_file].sdc
set stream [open $copy w]
puts $stream [join $kept \n]
close $stream
read_sdc $copy

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ===========================================================================
# Clock tree paths
# ===========================================================================

# The views give each clock pin the earliest and latest arrival at the
# top's own flip-flops, taken with the constraints' derates as the views
# are written, so they are measured here before the derates come off.
source [file join [file dirname [info script]] .. flow scripts register_clock_arrivals.tcl]
set clock_tree_lines {}
foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [$clock sources] 0]]
    lassign [register_clock_arrivals $clock] min_rise min_fall max_rise max_fall count
    lappend clock_tree_lines [format "clock_tree_min %s %s %.5f %.5f clock" $clock_pin $clock_pin $min_rise $min_fall]
    lappend clock_tree_lines [format "clock_tree_max %s %s %.5f %.5f clock" $clock_pin $clock_pin $max_rise $max_fall]
}

# ===========================================================================
# Arc conditions
# ===========================================================================

# A Liberty arc holds the block's own margin against its clock pin, without
# derates or clock uncertainty, which the integrating block applies itself.
# Each port is timed with a zero port delay on the clock pin's ideal edge,
# so a setup constraint is the period less the setup slack, a hold
# constraint the negated hold slack and a clock-to-output delay the period
# less the setup slack (max) or the hold slack (min).
unset_timing_derate
foreach from [all_clocks] {
    unset_clock_uncertainty -setup -hold $from
    foreach to [all_clocks] {
        unset_clock_uncertainty -from $from -to $to -setup -hold
    }
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_sources [get_full_name $pin]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $clock_sources} {
        lappend data_inputs $port
    }
}
set data_outputs [all_outputs]

# ===========================================================================
# Port timing
# ===========================================================================

# Worst rise and fall slack of one delay type, "-" without a path, and
# whether a worst path ends at a set_max_delay or set_min_delay bound
proc worst_slacks {delay_type rise_args fall_args} {
    set slacks {}
    set bound  clock
    foreach edge_args [list $rise_args $fall_args] {
        set slack "-"
        set worst ""
        foreach end [find_timing_paths -path_delay $delay_type -group_path_count 1 \
                         -endpoint_path_count 1 {*}$edge_args] {
            set value [sta::time_sta_ui [$end slack]]
            if {$slack eq "-" || $value < $slack} {
                set slack $value
                set worst $end
            }
        }
        if {$worst ne "" && [$worst is_path_delay]} {
            set bound path_delay
        }
        lappend slacks $slack
    }
    return [list $slacks $bound]
}

proc measure {kind period slacks} {
    set values {}
    foreach slack $slacks {
        if {$slack eq "-"} {
            lappend values "-"
        } elseif {$kind in {setup clock_out_max}} {
            lappend values [format %.5f [expr {$period - $slack}]]
        } elseif {$kind eq "hold"} {
            lappend values [format %.5f [expr {-$slack}]]
        } else {
            lappend values [format %.5f $slack]
        }
    }
    return $values
}

set stream [open $table_file w]
puts $stream "corner $session_corner"

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        puts $stream "supply [$bterm getName]"
    }
}

foreach line $clock_tree_lines {
    puts $stream $line
}

foreach port $data_outputs {
    set name [get_name $port]
    if {![dict exists $loads $name]} {
        error "handoff_reference: no set_load on output $name"
    }
    puts $stream "load $name [dict get $loads $name]"
}

foreach clock [all_clocks] {
    set period [sta::time_sta_ui [$clock period]]
    set clock_pin [get_full_name [lindex [$clock sources] 0]]

    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
        set name [get_name $port]
        foreach {kind type} {setup max hold min} {
            set result [worst_slacks $type [list -rise_from $port -to $clock] \
                            [list -fall_from $port -to $clock]]
            lassign $result edge_slacks bound
            set values [measure $kind $period $edge_slacks]
            puts $stream [join [list $kind $name $clock_pin {*}$values $bound]]
        }
    }
    unset_input_delay -clock $clock $data_inputs

    set_output_delay 0 -clock $clock $data_outputs
    foreach port $data_outputs {
        set name [get_name $port]
        foreach {kind type} {clock_out_max max clock_out_min min} {
            set result [worst_slacks $type [list -from $clock -rise_to $port] \
                            [list -from $clock -fall_to $port]]
            lassign $result edge_slacks bound
            set values [measure $kind $period $edge_slacks]
            puts $stream [join [list $kind $name $clock_pin {*}$values $bound]]
        }
    }
    unset_output_delay -clock $clock $data_outputs
}

close $stream
puts "handoff_reference: $session_corner written to $table_file"
