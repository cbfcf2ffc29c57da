# ===========================================================================
# post_cts.tcl  Clock balance and timing repair on the built trees
# ===========================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only once the trees are built, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Clock arrivals
# ===========================================================================

# Mean late arrival of the rising edge at a list of clock pins, which is
# the slow corner's while that corner binds.
proc mean_arrival {pins} {
    if {![llength $pins]} {
        error "post_cts: no clock pins to measure"
    }
    set total 0.0
    foreach pin $pins {
        if {$pin eq "" || $pin eq "NULL"} {
            error "post_cts: a clock pin is missing from the timing graph"
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc sink_pins {} {
    set sinks {clk {} aclk {} sram {} tile {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp_* $master]} {
            dict lappend sinks [clock_port $inst] [sta::find_pin [$inst getName]/CLK]
        } elseif {[string match RM_IHPSG13_* $master]} {
            dict lappend sinks sram [sta::find_pin [$inst getName]/A_CLK]
        } elseif {$master eq "tile"} {
            dict lappend sinks tile [sta::find_pin [$inst getName]/clk]
        }
    }
    return $sinks
}

proc report_arrivals {label} {
    set sinks [sink_pins]
    set register [mean_arrival [dict get $sinks clk]]
    foreach class {clk aclk sram tile} {
        set mean [mean_arrival [dict get $sinks $class]]
        puts [format "post_cts: %s, %-4s %4d pins, mean %.3f ns, %+.3f ns from clk registers" \
            $label $class [llength [dict get $sinks $class]] $mean [expr {$mean - $register}]]
    }
    return $sinks
}

source [file join [file dirname [info script]] .. scripts clock_port.tcl]
set sinks [report_arrivals "as built"]

# ===========================================================================
# aclk balance
# ===========================================================================

# The aclk tree is small and comes out earlier than the clk tree, while
# its registers exchange data with clk registers. Buffers are added ahead
# of its root buffers, one at a time and beside them, until its mean
# arrival meets the clk registers'. Each new buffer takes the port's long
# wire, so the chain itself has short wires.
set aclk_net [[$block findBTerm aclk] getNet]
set roots [$aclk_net getITerms]
if {![llength $roots]} {
    error "post_cts: the aclk port drives no root buffer"
}
set root_x 0
set root_y 0
foreach root $roots {
    lassign [[$root getInst] getLocation] x y
    set root_x [expr {$root_x + $x / double([llength $roots])}]
    set root_y [expr {$root_y + $y / double([llength $roots])}]
}
set target [mean_arrival [dict get $sinks clk]]
for {set added 0} {$added < 40} {incr added} {
    set early [expr {$target - [mean_arrival [dict get $sinks aclk]]}]
    if {$early < 0.05} {
        break
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$aclk_net getName]] \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name aclk_balance$added
    estimate_parasitics -placement
}
if {$added == 40} {
    error "post_cts: aclk still [format %.3f $early] ns early after 40 buffers"
}
puts "post_cts: $added buffers added at the aclk root"
detailed_placement
estimate_parasitics -placement
set sinks [report_arrivals "balanced"]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3

# ===========================================================================
# Timing repair
# ===========================================================================

# Long nets
# The feeder's frame control is placed near the register file, about
# 1 mm from the pixel pins and the pixel registers' clock gates, and the
# gates' enables then reach them on unbuffered wires of 1 mm (2.2 ns on an
# o21ai_1), which repair_timing does not buffer. Every net is buffered
# beyond 400 um first.
repair_design -max_wire_length 400 -verbose
detailed_placement
estimate_parasitics -placement

# Setup first with a margin for the extraction and the routed clock, then
# hold, so that hold buffers do not take the setup paths' slack.
# repair_timing strings dozens of rebuffer cells on the accumulator's
# carry nets (4.5 ns on one path of top run 15), so chains of four or more
# are removed after each round, and the last round adds no buffers.
#
# Setup is repaired in the functional mode, with scan_en and test_mode at
# 0 as sign-off's func mode holds them, and hold in the flow's mode, where
# both are free and the scan shift paths are timed too. In the flow's mode
# test_mode reaches the tiles' rst_n through the reset bypass 1.5 ns after
# the clock, which the tiles' budget checks (cottontail.sdc) read as a
# miss of 0.78 ns that no repair can mend, and scan_en reaches every
# flop's scan enable; neither is timed in a signed-off mode.
source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
set test_ports [get_ports {scan_en test_mode}]
if {[llength $test_ports] != 2} {
    error "post_cts: scan_en and test_mode are not both ports"
}
set_case_analysis 0 $test_ports
foreach round {1 2} {
    repair_timing_helper -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN)
    remove_chains
    detailed_placement
    estimate_parasitics -placement
}
repair_timing_helper -setup -setup_margin $::env(TOP_CTS_SETUP_MARGIN) -skip_buffering
detailed_placement
estimate_parasitics -placement
set setup_worst [sta::worst_slack -corner slow -max]
unset_case_analysis $test_ports
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

puts [format "post_cts: slow setup worst %.3f ns (functional mode, before the hold repair), fast hold worst %.3f ns" \
    $setup_worst [sta::worst_slack -corner fast -min]]
report_arrivals "repaired"
