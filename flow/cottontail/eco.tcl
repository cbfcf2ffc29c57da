# ===========================================================================
# eco.tcl  Timing and electrical repair of the routed top
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS)
file mkdir $eco_dir

# ===========================================================================
# Parasitics and constraints
# ===========================================================================

# The sign-off command's extraction of the routed top at its slow and fast
# corners. The flow's own extraction read the readback path 4.8 ns faster
# and found none of sign-off's slew misses on top run 20.
proc read_extraction {} {
    read_spef -corner slow [file join $::env(ECO_SPEF_DIR) slow_1p08V_125C.spef]
    read_spef -corner fast [file join $::env(ECO_SPEF_DIR) fast_1p32V_m40C.spef]
}
read_extraction

# The constraints are read on the extracted clock trees, as sign-off reads
# them: their port budgets count from the register nearest the mean clock
# arrival, and without the extraction they took another one, whose clock
# came 0.18 ns earlier, so the ECO read coef_ready's path to frame_count as
# met while sign-off had it 0.18 ns short (release layout, second round).
# The extraction is read again after them, since a load set after it is
# timed wrongly until it is.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
read_extraction

# Setup is judged and repaired in the functional mode, as sign-off times
# it: scan_en and test_mode held at 0. In the flow's own mode both are
# free, and on release build 4 the paths from scan_en into the tiles'
# scan enables missed by 0.19 to 0.25 ns there; those paths are not timed
# in either signed-off mode (scan_en is constant in both), but they took
# the resizer's setup repair and the slow-stage buffers in every round,
# and kept the stage from its clean exit, while the functional miss
# (-0.097 ns at sign-off) was left. Hold is judged and repaired in the
# flow's mode, which times the scan shift paths' hold with the functional
# ones.
set test_ports [get_ports {scan_en test_mode}]
if {[llength $test_ports] != 2} {
    error "eco: scan_en and test_mode are not both ports"
}
proc func_mode {} {
    set_case_analysis 0 $::test_ports
}
proc flow_mode {} {
    unset_case_analysis $::test_ports
}

# Worst setup at both corners in the functional mode and worst hold at
# both corners in the flow's mode; the flow's mode is left set.
proc worst_slacks {} {
    func_mode
    set setup_slow [sta::worst_slack -corner slow -max]
    set setup_fast [sta::worst_slack -corner fast -max]
    set tns [sta::total_negative_slack -corner slow -max]
    flow_mode
    set hold_fast [sta::worst_slack -corner fast -min]
    set hold_slow [sta::worst_slack -corner slow -min]
    return [list $setup_slow $setup_fast $tns $hold_fast $hold_slow]
}

proc summary {label} {
    lassign [worst_slacks] setup_slow setup_fast tns hold_fast hold_slow
    set line [format "eco: %-6s slow setup %7.3f ns (tns %9.3f, functional mode), fast hold %7.3f ns, slow hold %7.3f ns, slew %d, capacitance %d" \
        $label $setup_slow $tns $hold_fast $hold_slow \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

set before [summary before]
report_check_types -max_slew -max_capacitance -violators -digits 3

# A layout that the extraction shows clean is written unchanged, since a
# round that routed again without need could only move it. Clean is setup and hold met at both corners, no slew or
# capacitance miss, register clock edges within ECO_CLEAN_CLOCK_SLEW and
# port registers within ECO_CLEAN_PORT_SKEW of their clock's mean, all at
# the slow corner.
source [file join [file dirname [info script]] eco_fixes.tcl]
lassign [eco_clock_state] clock_slew port_skew
puts [format "eco: slowest register clock edge %.3f ns, port register %.3f ns from its clock's mean" \
    $clock_slew $port_skew]
lassign [worst_slacks] setup_slow setup_fast tns hold_fast hold_slow
set clean [expr {$setup_slow >= 0 && $setup_fast >= 0 && $hold_fast >= 0 && $hold_slow >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && $clock_slew <= $::env(ECO_CLEAN_CLOCK_SLEW) && $port_skew <= $::env(ECO_CLEAN_PORT_SKEW)}]

# Gates that the strict antenna deck marked on the layout before the round,
# given to the last round only
set antenna_points {}
if {[info exists ::env(ECO_ANTENNA_POINTS)] && $::env(ECO_ANTENNA_POINTS) ne ""} {
    set antenna_points [eco_antenna_points $::env(ECO_ANTENNA_POINTS)]
    puts "eco: [llength $antenna_points] gate shapes marked by the strict antenna deck"
}

if {$clean && [llength $antenna_points] == 0} {
    puts "eco: clean by the extraction, written unchanged"
    set stream [open $::env(REPORTS_DIR)/7_eco.rpt w]
    puts $stream $before
    puts $stream "eco: clean by the extraction, written unchanged"
    close $stream
    write_db $eco_dir/6_1_fill.odb
    write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
    file copy -force $eco_dir/6_1_fill.sdc $eco_dir/5_route.sdc
    exit
}
if {$clean} {
    puts "eco: clean by the extraction, so only antenna diodes are added"
}

# ===========================================================================
# Repair
# ===========================================================================

remove_fillers

# Start state
# A net is routed again when a pin on it was added, removed or moved.
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    return [lsort $pins]
}

# A net's connections alone, without the cells' masters and places
proc net_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [lsort $terms]
}

set start_pins [dict create]
set start_terms [dict create]
set start_masters [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_terms [$net getName] [net_terms $net]
}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# The global router keeps the routes that the resizer's rebuffering reads.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set antenna_diodes [eco_antenna_diodes $antenna_points]
set moved [dict create]

if {!$clean} {
    # Clock buffers, clock leaves and drivers of long nets, judged on
    # sign-off's extraction (eco_fixes.tcl): a clock buffer legalized into
    # another strip than its driver and loads moves back, a clock leaf's loads with slow edges in a second strip,
    # or far from the leaf buffer, get a buffer of their own, port registers
    # far from their clock's mean arrival move to a leaf nearer it, and pins
    # over their limits, or logic-cell pins over the tighter ones given here,
    # are mended at their net's driver.
    eco_strip_bounds
    set fresh {}
    foreach inst [eco_clock_buffer_strips] {
        dict set moved [$inst getName] 1
        lappend fresh $inst
    }
    lappend fresh {*}[eco_split_clock_leaves sg13g2_buf_16 $::env(ECO_CLOCK_SLEW) 150]
    eco_port_skew $::env(ECO_PORT_SKEW) 400 $fresh
    eco_buffer_drivers $::env(ECO_DRIVER_SLEW) $::env(ECO_DRIVER_CAP) sg13g2_buf_8 \
        $::env(ECO_MACRO_CAP) $::env(ECO_MACRO_CELLS)

    # The edited nets are routed before the resizer reads their routes, which
    # it can't find otherwise (GRT-0703).
    global_route -end_incremental
    global_route -start_incremental

    # The extraction of a changed net no longer holds: its driver pin would
    # keep the old net's load. Changed nets are estimated from placement. The
    # parasitics source is left unset, as read_spef leaves it: with it set to
    # placement, repair_timing stopped on the global router's routes of the
    # cells that it resized (GRT-0703), and with detailed_routing, repair_design
    # on a tree from global routes (RSZ-0074). Unset, the resizer does not
    # rebuffer (RSZ-0075) and does not estimate what it changes, which the
    # second round's extraction then shows.
    #
    # When no net has new connections, cells were only sized up or moved, and
    # estimate_parasitic_net then crashed before the resizer had been started
    # (signal 11 in est::computeAverageCutResistance: third round of release
    # build 2, where one buffer was sized up and none inserted; a clock buffer
    # moved alone gave the same), since the estimator takes its block only
    # when the resizer starts. Such a round estimates its changed nets after
    # repair_design has started the resizer; the rounds that inserted buffers
    # estimated their nets at once without fault.
    set connected 0
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_terms $name] || [dict get $start_terms $name] ne [net_terms $net]} {
            set connected 1
        }
        if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
        lappend changed $net
    }
    proc estimate_changed {nets} {
        foreach net $nets {
            est::estimate_parasitic_net [eco_sta_net $net]
        }
        puts "eco: [llength $nets] changed nets estimated from placement"
    }
    # It is the inserted buffers that start the estimator, not the new
    # connections: the fifth round of release build 4 moved two port
    # registers between leaves and inserted nothing, and crashed in the same
    # place. Without a new cell the changed nets wait for repair_design.
    # The last round's antenna diodes are made in the database and start
    # nothing either, so they do not count.
    set inserted 0
    foreach inst [$block getInsts] {
        if {![dict exists $start_masters [$inst getName]] && ![string match eco_antenna_* [$inst getName]]} {
            set inserted 1
            break
        }
    }
    set estimate_now [expr {$connected && $inserted}]
    if {$estimate_now} {
        estimate_changed $changed
    } elseif {[llength $changed] > 0} {
        puts "eco: no cell was inserted; the [llength $changed] changed nets are estimated after repair_design"
    } else {
        puts "eco: no net has new connections or moved pins, so every net keeps its extraction"
    }
    summary edited
    report_check_types -max_slew -max_capacitance -violators -digits 3

    # Slew and capacitance first, then setup, then hold with the flow's margin.
    # Rebuffer chains are removed as in the tree stage.
    source [file join [file dirname [info script]] .. scripts rebuffer_chains.tcl]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    if {!$estimate_now && [llength $changed] > 0} {
        estimate_changed $changed
        summary moved
    }
    # The resizer only sizes cells here. A pin swap, a cloned gate or a removed
    # buffer moves pins between nets, and the extraction's networks stay with
    # the pins that they were read for, so the resizer timed such a change with
    # wires missing: on release build 5's final layout it took the worst path
    # from -0.003 to +0.014 ns by two pin swaps in the feeder's frame counters
    # and read +0.151 ns in all, and sign-off's extraction of the result read
    # -0.101 ns on the same counters (trial x1). Between each round's estimate
    # and the next extraction of release build 5, setup had moved by -0.09 to
    # -0.25 ns, with 9 to 25 pin swaps a round.
    set ::eco_repair_flags {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    # The resizer's rebuffering builds its trees from global routes, and in
    # the fourth round of release build 4, whose input needed no edit, it
    # stopped on one that it found incomplete (RSZ-0074, 'failed to build tree
    # from global routes', on u_tree/g_first[0].u_add_east/_0533_). The repair
    # then runs again without rebuffering, and the round's log says so.
    proc repair_setup {} {
        func_mode
        if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_flags -verbose} message]} {
            if {![string match "*RSZ-0074*" $message]} {
                error $message
            }
            puts "eco: setup repair stopped in rebuffering ($message); repaired again without rebuffering"
            repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_flags -skip_buffering -verbose
        }
        flow_mode
    }
    repair_setup
    remove_chains

    # Slow stages that the resizer left on paths under the margin get a
    # buffer (eco_fixes.tcl); their nets are estimated, and the resizer then
    # sizes the new buffers.
    func_mode
    set stages [eco_buffer_slow_stages $::env(ECO_SETUP_MARGIN) $::env(ECO_STAGE_SLEW) sg13g2_buf_8]
    flow_mode
    if {[llength $stages] > 0} {
        foreach buffer $stages {
            foreach pin {A X} {
                est::estimate_parasitic_net [eco_sta_net [[$buffer findITerm $pin] getNet]]
            }
        }
        summary stages
        repair_setup
        remove_chains
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && ![dict exists $moved $name]
        && [dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} {
        incr added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $start_masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# ===========================================================================
# Route
# ===========================================================================

# Nets whose pins were added, removed or moved are routed again; the others
# keep their routes. Every round of release builds 2 to 5 also routed again
# the nets whose paths end in an extended point (about 2,800, at the SRAM,
# tile and port pins), since the detailed router had stopped on reading one
# of them on top run 20 (DRT-1010, "unsupported non-orthogonal wire"). That
# moved setup by -0.09 to -0.25 ns between a round's estimate and the next
# extraction, and the last round's move was never checked. On release build
# 5's final layout the router read all 3,145 extended points and routed the
# 66 changed nets with no violation (trial x1, recorded with the release
# build after it), so only a net with a path segment that is not
# orthogonal, which is what DRT-1010 rejects, is routed again.
proc skewed {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {[llength $previous] == 2 && [lindex $previous 0] != [lindex $point 0]
                && [lindex $previous 1] != [lindex $point 1]} {
                return 1
            }
            set previous $point
        }
    }
}

set rerouted 0
set skewed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        if {$wire eq "NULL" || ![skewed $wire]} continue
        puts "eco: [$net getName] has a path segment that is not orthogonal, and is routed again"
        incr skewed
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $added cells added, $removed removed, $resized resized, $rerouted nets routed again ($skewed for segments that are not orthogonal)"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# ===========================================================================
# Result
# ===========================================================================

# Unchanged nets keep the sign-off extraction and changed ones the
# resizer's estimate, so these figures are estimates.
set after [summary after]
report_check_types -max_slew -max_capacitance -violators -digits 3

set stream [open $::env(REPORTS_DIR)/7_eco.rpt w]
puts $stream $before
puts $stream $after
puts $stream "eco: $added cells added, $removed removed, $resized resized, $rerouted nets routed again"
puts $stream "eco: $antenna_diodes antenna diodes added for [llength $antenna_points] marked gate shapes"
close $stream

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
file copy -force $eco_dir/6_1_fill.sdc $eco_dir/5_route.sdc
