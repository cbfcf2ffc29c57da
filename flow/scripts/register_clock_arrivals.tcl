# ===========================================================================
# register_clock_arrivals.tcl  Clock arrivals at a block's own flip-flops
# ===========================================================================
#
# Sourced by views.tcl and by the hand-off check's reference session. With
# one corner loaded, returns the earliest rise and fall and the latest rise
# and fall arrival (ns) of a clock at the clock pins of the edge-triggered
# standard-cell registers that it clocks, and their count. SRAMs and
# hardened blocks are left out: their clock pins are not the block's
# registers, and a hardened block's own registers lie behind its view.

proc register_clock_arrivals {clock} {
    # A falling edge's arrival counts from the clock's own fall time.
    lassign [$clock waveform] rise_time fall_time
    if {$fall_time eq ""} {
        error "register_clock_arrivals: clock [get_name $clock] has no waveform"
    }
    set rise_time [sta::time_sta_ui $rise_time]
    set fall_time [sta::time_sta_ui $fall_time]
    set min_rise  1e30
    set min_fall  1e30
    set max_rise -1e30
    set max_fall -1e30
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
        set values {}
        foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                error "register_clock_arrivals: [get_full_name $pin] has no $property"
            }
            lappend values $value
        }
        lassign $values early_rise early_fall late_rise late_fall
        set early_rise [expr {$early_rise - $rise_time}]
        set late_rise  [expr {$late_rise - $rise_time}]
        set early_fall [expr {$early_fall - $fall_time}]
        set late_fall  [expr {$late_fall - $fall_time}]
        set min_rise [expr {min($min_rise, $early_rise)}]
        set min_fall [expr {min($min_fall, $early_fall)}]
        set max_rise [expr {max($max_rise, $late_rise)}]
        set max_fall [expr {max($max_fall, $late_fall)}]
        incr count
    }
    if {$count == 0} {
        error "register_clock_arrivals: clock [get_name $clock] reaches no standard-cell register"
    }
    return [list $min_rise $min_fall $max_rise $max_fall $count]
}
