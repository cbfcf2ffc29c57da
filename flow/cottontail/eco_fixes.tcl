# ===========================================================================
# eco_fixes.tcl  Clock-tree, driver and slow-stage fixes of the ECO stage
# ===========================================================================
#
# Sourced by eco.tcl on the routed top, with sign-off's extraction read.
# The ECO legalizes the cells that these procedures add, move or size, and
# routes their nets again.

# ===========================================================================
# Strips
# ===========================================================================

# The top's rows lie in three strips: north of the tiles, between the
# tiles and the SRAMs (the tree strip), and south of the SRAMs. No cell
# stands in the weight block or the tile row, so a net with pins in two
# strips crosses one of them unbuffered.
proc eco_strip_bounds {} {
    set block [ord::get_db_block]
    set weight_top [expr {round([lindex $::env(WEIGHT_BLOCK) 3] * [$block getDbUnitsPerMicron])}]
    set tile_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tile"} {
            set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
        }
    }
    if {$tile_top == 0} {
        error "eco_fixes: no tile instance, so the strips are not known"
    }
    set ::eco_weight_top $weight_top
    set ::eco_tile_top   $tile_top
}

proc eco_strip_of_y {y} {
    if {$y >= $::eco_tile_top} {
        return north
    } elseif {$y >= $::eco_weight_top} {
        return tree
    }
    return south
}

proc eco_strip {inst} {
    lassign [$inst getLocation] x y
    return [eco_strip_of_y $y]
}

proc eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The timer's instance of a database instance
proc eco_sta_inst {inst} {
    if {![info exists ::eco_sta_insts]} {
        set ::eco_sta_insts [dict create]
        foreach sta_inst [get_cells *] {
            dict set ::eco_sta_insts [sta::sta_to_db_inst $sta_inst] $sta_inst
        }
    }
    if {![dict exists $::eco_sta_insts $inst]} {
        unset ::eco_sta_insts
        return [eco_sta_inst $inst]
    }
    return [dict get $::eco_sta_insts $inst]
}

# ===========================================================================
# Clock leaves
# ===========================================================================

proc eco_is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc eco_is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {sg13g2_sdfrbp_*} $master] || [string match {sg13g2_dfrbp_*} $master]}]
}

# The first cell above a clock net that is not a buffer (a clock gate, a
# divider or the port), so that two leaves with the same root carry the
# same clock and enable.
proc eco_clock_root {net} {
    set depth 0
    while {$depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {![eco_is_buffer $inst]} {
            return "inst:[$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
        incr depth
    }
    error "eco_fixes: clock net [$net getName] has more than 64 buffers above it"
}

# Leaf nets: driven by a buffer, with at least one register clock pin
proc eco_clock_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} continue
        foreach term [$net getITerms] {
            if {[$term isInputSignal] || [[$term getMTerm] getName] eq "CLK"} {
                if {[eco_is_register [$term getInst]] && [[$term getMTerm] getName] eq "CLK"} {
                    lappend leaves $net
                    break
                }
            }
        }
    }
    return $leaves
}

proc eco_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# Moves a register's clock pin to another leaf
proc eco_rehome {term net} {
    $term disconnect
    $term connect $net
}

# Clock leaves whose loads see more than the given slew at the slow corner,
# by sign-off's extraction, on a wire that a buffer can shorten: when such
# a load lies in a strip other than the leaf buffer's, all of the leaf's
# loads in that strip get a clock buffer of their own in the middle of
# them, so that one wire with one load crosses the weight block or the
# tile row; in the leaf buffer's own strip, such loads more than the given
# distance from it get one. Top run 23 (release build): clknet_5_28_0_clk_regs
# drove five south registers from the tree strip across the weight block,
# 270 ps of clock slew at the typical corner. A leaf whose far loads are
# sharp enough is left alone, because the buffer would move their clock
# later by its delay.
proc eco_split_clock_leaves {buffer_cell slew_ns reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set groups {}
    set slow_home [dict create]
    foreach leaf [eco_clock_leaves] {
        set driver [[$leaf getFirstOutput] getInst]
        set home [eco_strip $driver]
        set by_strip [dict create]
        set slow [dict create]
        foreach term [eco_loads $leaf] {
            # A buffer that an earlier round put there is already the far
            # strip's own driver.
            if {[eco_is_buffer [$term getInst]]} continue
            set pin [[eco_sta_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
            set slew [get_property $pin slew_max]
            set strip [eco_strip [$term getInst]]
            dict lappend by_strip $strip $term
            if {$slew > $slew_ns} {
                if {$strip ne $home} {
                    dict set slow $strip 1
                } elseif {[eco_distance $driver [$term getInst]] > $reach} {
                    dict lappend slow_home $leaf $term
                }
            }
        }
        dict for {strip terms} $by_strip {
            if {$strip ne $home && [dict exists $slow $strip]} {
                lappend groups [list $leaf $strip $terms]
            }
        }
        if {[dict exists $slow_home $leaf]} {
            lappend groups [list $leaf $home [dict get $slow_home $leaf]]
        }
    }

    set added {}
    foreach group $groups {
        lassign $group leaf strip terms
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [[eco_sta_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
        }
        set x [expr {double($sum_x) / [llength $terms] / $dbu}]
        set y [expr {double($sum_y) / [llength $terms] / $dbu}]
        # The name holds no character of the leaf's escaped name, which
        # a pattern would read as a bracket expression: release build 6
        # stopped on clknet_3_0_1_u_weights\/g_row\[0\].u_row\/load_clk.
        set name "eco_clkbuf_[file tail $::env(ECO_RESULTS)]_[llength $added]"
        set old_driver [[[[lindex $terms 0] getNet] getFirstOutput] getInst]
        insert_buffer -net [[lindex $pins 0] net] -load_pins $pins -buffer_cell $buffer_cell \
            -location [list $x $y] -buffer_name $name -net_name "${name}_net"

        # The buffer takes a hierarchical prefix and a number, so it is
        # found as the loads' new driver.
        set buffer [[[[lindex $terms 0] getNet] getFirstOutput] getInst]
        if {$buffer eq $old_driver || [[$buffer getMaster] getName] ne $buffer_cell
            || [string first $name [$buffer getName]] < 0} {
            error "eco_fixes: clock buffer $name was not made"
        }
        [[$buffer findITerm X] getNet] setSigType CLOCK
        lappend added $buffer
        puts [format "eco: clock leaf %s: %d loads in the %s strip get %s at (%.1f, %.1f)" \
            [$leaf getName] [llength $terms] $strip [$buffer getName] $x $y]
    }
    puts "eco: [llength $added] clock buffers added for loads with slow clock edges"
    return $added
}

# Clock buffers that stand in another strip than their driver and all
# of their loads move back into that strip, to the middle of the driver
# and the loads. The tree builder places a buffer at the middle of its
# loads, which can fall in the weight block, and the legalizer then puts
# it in the nearest row, which can lie across the block: on release build
# 2, clkbuf_3_7_0_clk_regs stood at y = 143.6 um in the south strip
# between its driver and its one load at y = 404.5 um in the tree strip,
# so the branch crossed the weight block twice (0.50 and 0.35 ns), and
# u_accumulator/beat_valid[0] to [3] below it were clocked 0.742 ns after
# the mean (sign-off's port skew). Returns the buffers that moved.
proc eco_clock_buffer_strips {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        if {![eco_is_buffer $inst]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
        set in [[$inst findITerm A] getNet]
        if {$in eq "NULL"} continue
        set driver [$in getFirstOutput]
        if {$driver eq "NULL"} continue
        set home [eco_strip [$driver getInst]]
        if {[eco_strip $inst] eq $home} continue
        set loads [eco_loads $out]
        if {[llength $loads] == 0} continue
        set away 0
        lassign [[$driver getInst] getLocation] sum_x sum_y
        foreach term $loads {
            if {[eco_strip [$term getInst]] ne $home} {
                set away 1
                break
            }
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        if {$away} continue
        set n [expr {[llength $loads] + 1}]
        set x [expr {round(double($sum_x) / $n)}]
        set y [expr {round(double($sum_y) / $n)}]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend moved $inst
        puts [format "eco: clock buffer %s moved from the %s strip (%.1f, %.1f) to its driver's and loads' %s strip (%.1f, %.1f)" \
            [$inst getName] [eco_strip_of_y $old_y] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
            $home [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "eco: [llength $moved] clock buffers moved back into their driver's strip"
    return $moved
}

# ===========================================================================
# Port registers
# ===========================================================================

# Sums and counts of the clock arrivals at every register, by clock: the
# mean is taken over every register of the clock, as the port budgets
# count from it.
proc eco_clock_means {} {
    set block [ord::get_db_block]
    set sum [dict create]
    set count [dict create]
    foreach inst [$block getInsts] {
        if {![eco_is_register $inst]} continue
        set clk_pin [[eco_sta_inst $inst] find_pin CLK]
        if {$clk_pin eq "NULL"} continue
        set clocks [get_property $clk_pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        dict incr count $clock
        if {![dict exists $sum $clock]} {
            dict set sum $clock 0.0
        }
        dict set sum $clock [expr {[dict get $sum $clock] + [get_property $clk_pin arrival_max_rise]}]
    }
    return [list $sum $count]
}

# The slowest edge at a register's clock pin, and the port register
# farthest from its clock's mean arrival, at the slow corner (ns)
proc eco_clock_state {} {
    set block [ord::get_db_block]
    set slowest 0.0
    foreach inst [$block getInsts] {
        if {![eco_is_register $inst]} continue
        set clk_pin [[eco_sta_inst $inst] find_pin CLK]
        if {$clk_pin eq "NULL"} continue
        set slowest [expr {max($slowest, [get_property $clk_pin slew_max])}]
    }
    lassign [eco_clock_means] sum count
    set farthest 0.0
    foreach sta_inst [eco_port_registers] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || ![eco_is_register $inst]} continue
        set clk_pin [$sta_inst find_pin CLK]
        if {$clk_pin eq "NULL"} continue
        set clocks [get_property $clk_pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
        set farthest [expr {max($farthest, abs([get_property $clk_pin arrival_max_rise] - $mean))}]
    }
    return [list $slowest $farthest]
}

# Registers on paths from and to the data ports, by clock. Clocks, resets
# and the test controls are left out: the sign-off modes hold the test
# controls constant, and the resets have their own bound.
proc eco_port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![regexp {^(clk|aclk|rst_n|aresetn|scan_en|test_mode)$} $name]} {
            lappend inputs $port
        }
    }
    set regs [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            dict set regs [$pin instance] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![$pin is_top_level_port]} {
            dict set regs [$pin instance] 1
        }
    }
    return [dict keys $regs]
}

# Port registers whose clock arrives more than the limit from their clock's
# mean at the slow corner move to the leaf of the same root within reach
# whose arrival lies nearest the mean, in their own strip unless their leaf
# buffer already stands in another. Top run 23
# (release build): the end of scan chain 5 (control_line[18]) was clocked
# 0.600 ns after the mean of the port registers, behind a branch that
# crosses the weight block.
# Leaves whose driver this round has just added or moved (fresh) are no
# candidates: their arrivals are the timer's guess before the new wires
# exist. In the first round of the fourth release build, the north-strip
# buffer that eco_split_clock_leaves had just put on clknet_5_26_0_clk_regs
# showed u_feeder/even_loaded an arrival 0.345 ns from the mean, against
# 0.402 ns on its own leaf; moved there, it was 0.871 ns late once routed
# and extracted, since the buffer adds its own delay to the same long
# branch across the tile row, and no later round could move it back.
proc eco_port_skew {limit_ns reach_um fresh} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set leaves [eco_clock_leaves]
    set root [dict create]
    foreach leaf $leaves {
        dict set root $leaf [eco_clock_root $leaf]
    }

    lassign [eco_clock_means] sum count

    # Arrivals at the port registers, by clock
    set arrival [dict create]
    set by_clock [dict create]
    foreach sta_inst [eco_port_registers] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || ![eco_is_register $inst]} continue
        set clk_pin [$sta_inst find_pin CLK]
        if {$clk_pin eq "NULL"} continue
        set clocks [get_property $clk_pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        set time [get_property $clk_pin arrival_max_rise]
        dict set arrival $inst $time
        dict lappend by_clock $clock $inst
    }
    set rehomed 0
    set late {}
    dict for {clock insts} $by_clock {
        set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
        set worst 0.0
        foreach inst $insts {
            set worst [expr {max($worst, abs([dict get $arrival $inst] - $mean))}]
        }
        puts [format "eco: %d port registers on %s; mean clock arrival of its %d registers %.3f ns, farthest port register %.3f ns from it" \
            [llength $insts] $clock [dict get $count $clock] $mean $worst]
        foreach inst $insts {
            set off [expr {[dict get $arrival $inst] - $mean}]
            if {abs($off) <= $limit_ns} continue
            set term [$inst findITerm CLK]
            set leaf [$term getNet]
            if {![dict exists $root $leaf]} {
                puts "eco: port register [$inst getName] is not on a leaf of a buffered tree"
                continue
            }
            dict set root $inst [dict get $root $leaf]
            # Leaves in reach, by their arrival
            set best NULL
            set best_off [expr {abs($off)}]
            # A leaf in the register's strip, or in any strip when its own
            # leaf buffer already stands in another one
            set strip [eco_strip $inst]
            set any_strip [expr {[eco_strip [[$leaf getFirstOutput] getInst]] ne $strip}]
            foreach other $leaves {
                if {$other eq $leaf} continue
                if {[[$other getFirstOutput] getInst] in $fresh} continue
                if {[dict get $root $other] ne [dict get $root $leaf]} continue
                set loads [eco_loads $other]
                if {[llength $loads] >= 8} continue
                set driver [[$other getFirstOutput] getInst]
                if {!$any_strip && [eco_strip $driver] ne $strip} continue
                if {[eco_distance $driver $inst] > $reach} continue
                set sample ""
                foreach load $loads {
                    if {[[$load getMTerm] getName] eq "CLK" && [eco_is_register [$load getInst]]} {
                        set sample [$load getInst]
                        break
                    }
                }
                if {$sample eq ""} continue
                set other_time [get_property [[eco_sta_inst $sample] find_pin CLK] arrival_max_rise]
                if {abs($other_time - $mean) < $best_off} {
                    set best $other
                    set best_off [expr {abs($other_time - $mean)}]
                }
            }
            if {$best eq "NULL"} {
                puts [format "eco: port register %s is %.3f ns from the mean, and no leaf in reach is nearer" [$inst getName] $off]
                if {$off > $limit_ns} {
                    lappend late $inst
                }
                continue
            }
            eco_rehome $term $best
            incr rehomed
            puts [format "eco: port register %s, %.3f ns from the mean, moved to %s (%.3f ns from it)" \
                [$inst getName] $off [$best getName] $best_off]
        }
    }
    puts "eco: $rehomed port registers moved between leaves"
    eco_remove_delay_buffers $late $limit_ns $sum $count
}

# The tree builder's delay buffers (delaybuf_*) on a late port register's
# clock path are taken out, nearest the register first, while the
# register is still late and no register below the buffer would come
# more than the limit before its clock's mean. Top run 27 (release build
# 5): the feeder's address registers were clocked 0.54 ns after the clk
# mean behind three delay buffers that the tree builder had put ahead of
# u_feeder/u_address_gate to balance a branch that the extraction then
# read slower, across the weight block; no leaf of the same gate was
# nearer the mean.
proc eco_remove_delay_buffers {late limit sum count} {
    set removed {}
    foreach inst $late {
        if {[lsearch -exact $removed $inst] >= 0} continue
        set clk_pin [[eco_sta_inst $inst] find_pin CLK]
        set clock [get_full_name [lindex [get_property $clk_pin clocks] 0]]
        set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
        set off [expr {[get_property $clk_pin arrival_max_rise] - $mean}]
        # Delay buffers above the register, nearest first
        set candidates {}
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            if {[eco_is_buffer $source]} {
                if {[string match *delaybuf_* [$source getName]]} {
                    lappend candidates $source
                }
                set net [[$source findITerm A] getNet]
            } elseif {[string match {sg13g2_*lgcp_*} [[$source getMaster] getName]]} {
                set net [[$source findITerm CLK] getNet]
            } else {
                break
            }
        }
        foreach buffer $candidates {
            if {$off <= $limit} break

            # A delay buffer on a net that also clocks a macro stays, since
            # its loads would join that net. In the first trial round on
            # release build 6's routed top, delaybuf_29_clk hung on the
            # south-strip leaf of u_sram4's A_CLK, and once it was taken
            # out its loads' wire across the weight block gave A_CLK a
            # 0.83 ns edge against its 0.595 ns limit.
            set macro_clock 0
            foreach term [[[$buffer findITerm A] getNet] getITerms] {
                if {[[[$term getInst] getMaster] isBlock]} {
                    set macro_clock 1
                }
            }
            if {$macro_clock} {
                puts "eco: delay buffer [$buffer getName] stays: its input net clocks a macro"
                continue
            }
            set delay [expr {[get_property [[eco_sta_inst $buffer] find_pin X] arrival_max_rise]
                             - [get_property [[eco_sta_inst $buffer] find_pin A] arrival_max_rise]}]
            set earliest [eco_earliest_below $buffer $mean]
            if {$earliest - $delay < -$limit} {
                puts [format "eco: delay buffer %s (%.3f ns) stays: a register below it would come %.3f ns before the mean" \
                    [$buffer getName] $delay [expr {$delay - $earliest}]]
                break
            }
            set in  [[$buffer findITerm A] getNet]
            set out [[$buffer findITerm X] getNet]
            foreach term [eco_loads $out] {
                eco_rehome $term $in
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            set name [$buffer getName]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
            # The timer's instances are looked up afresh: a new instance
            # could take the destroyed one's handle.
            unset -nocomplain ::eco_sta_insts
            set off [expr {$off - $delay}]
            lappend removed $name
            puts [format "eco: delay buffer %s (%.3f ns) taken out above late port register %s, now about %.3f ns from the mean" \
                $name $delay [$inst getName] $off]
        }
    }
    puts "eco: [llength $removed] delay buffers taken out above late port registers"
    return $removed
}

# The earliest register clock arrival below a clock buffer, less the mean
proc eco_earliest_below {buffer mean} {
    set earliest ""
    set nets [list [[$buffer findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        # The tree builder's dummy loads (clkload*) are buffers that
        # drive nothing; release build 6 had one below a delay buffer.
        if {$net eq "NULL"} continue
        foreach term [eco_loads $net] {
            set load [$term getInst]
            if {[eco_is_register $load] && [[$term getMTerm] getName] eq "CLK"} {
                set time [expr {[get_property [[eco_sta_inst $load] find_pin CLK] arrival_max_rise] - $mean}]
                if {$earliest eq "" || $time < $earliest} {
                    set earliest $time
                }
            } elseif {[eco_is_buffer $load]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match {sg13g2_*lgcp_*} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm GCLK] getNet]
            }
        }
    }
    if {$earliest eq ""} {
        error "eco_fixes: no register below clock buffer [$buffer getName]"
    }
    return $earliest
}

# ===========================================================================
# Drivers of long nets
# ===========================================================================

# Nets that cross the weight block or the tile row run hundreds of um on
# TopMetal1 with no room for a buffer on the way, and the resizer's own
# estimate of such a net lies far below the extraction: on top run 23 an
# o21ai_1 drove 173 fF in 2.0 ns (u_feeder/even_load), capture registers
# drove up to 423 fF against 300 fF, and a buf_4 gave an SRAM address pin
# 0.617 ns against 0.595 ns; repair_design left them all. Each pin over
# its slew or capacitance limit by sign-off's extraction, and each pin of
# a logic cell's net over the given tighter limits, is mended at its net's
# driver: a logic cell gets a buffer beside it, which then drives the
# whole net, and a buffer is sized up.
proc eco_violators {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # a port
            continue
        }
        set sta_net [$pin net]
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] [list $net $sta_net]
    }
    return $nets
}

#
# Outputs of the macros that match macro_pattern get a buffer beside them
# from macro_cap_pf on, below their own limit: the round after the last
# one can't see what the last one's route did, and in release build 4 the
# last round's route of u_sram2/A_DOUT[6] came out at 64.19 fF against the
# SRAM's 64 fF (sign-off), where the round before had read it under.
proc eco_buffer_drivers {slew_ns cap_pf buffer_cell macro_cap_pf macro_pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over [eco_violators]
    set_max_capacitance $macro_cap_pf [current_design]
    dict for {name pair} [eco_violators] {
        set driver [[lindex $pair 0] getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] && [string match $macro_pattern [$master getName]]} {
            dict set over $name $pair
            puts "eco: $name, driven by macro pin [[$driver getInst] getName]/[[$driver getMTerm] getName], is over $macro_cap_pf pF"
        }
    }
    set_max_transition $slew_ns [current_design]
    set_max_capacitance $cap_pf [current_design]
    set near [eco_violators]
    set_max_transition 100 [current_design]
    set_max_capacitance 100 [current_design]

    set larger {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set buffered 0
    set sized 0
    foreach {nets tight} [list $over 0 $near 1] {
        dict for {name pair} $nets {
            lassign $pair net sta_net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match {sg13g2_buf_*} $master]} {
                # Buffers are held to their own limits only
                if {$tight} continue
                if {[dict exists $larger $master]} {
                    replace_cell [eco_sta_inst $inst] [dict get $larger $master]
                    puts "eco: $master [$inst getName] on $name sized up to [dict get $larger $master]"
                    incr sized
                } else {
                    puts "eco: $name stays over its limit, driven by [$inst getName] ($master)"
                }
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set box [$driver getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$inst getLocation] x y
            }
            # insert_buffer crashes without a name (OpenROAD 26Q2)
            insert_buffer -net $sta_net -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name "eco_drive_$buffered" -net_name "eco_drive_${buffered}_net"
            puts "eco: buffer beside [$inst getName]/[[$driver getMTerm] getName] on $name"
            incr buffered
        }
    }
    puts "eco: $buffered nets buffered beside their drivers, $sized driving buffers sized up"
}

# The timer's net of a database net, found through one of its pins
proc eco_sta_net {net} {
    foreach term [$net getITerms] {
        set pin [[eco_sta_inst [$term getInst]] find_pin [[$term getMTerm] getName]]
        if {$pin ne "NULL"} {
            return [$pin net]
        }
    }
    return [sta::find_net [$net getName]]
}

# ===========================================================================
# Slow stages of near-critical paths
# ===========================================================================

# Logic cells on paths under the setup margin at the slow corner whose
# output edge is slower than the given slew get a buffer beside them,
# which then drives the whole net. The resizer, which does not rebuffer in
# the ECO (eco.tcl), can only size such a cell up, and the IHP library has
# o21ai and a21oi in at most two drive strengths: on release build 2 the
# last miss (-0.035 ns, u_tree/tree_sum[41]) went through an o21ai_1 with
# a 0.89 ns edge on 58 fF and an a21oi_2 with 0.67 ns on 101 fF, which the
# third round's repair had left. Registers, clock gates and buffers are
# left to the resizer. Returns the buffers that were inserted.
proc eco_buffer_slow_stages {margin_ns slew_ns buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin_ns \
                   -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            set master_name [$master getName]
            if {[$master isBlock] || [eco_is_buffer $inst] || [eco_is_register $inst]
                || [string match {*lgcp*} $master_name]} continue
            set slew [get_property $pin slew_max]
            if {$slew <= $slew_ns} continue
            set sta_net [$pin net]
            set net [sta::sta_to_db_net $sta_net]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] [list $inst $sta_net $slew [get_property $path_end slack]]
        }
    }
    set added {}
    dict for {name entry} $nets {
        lassign $entry inst sta_net slew slack
        # The net keeps the loads, and the buffer's output joins it.
        set net [sta::sta_to_db_net $sta_net]
        lassign [$inst getLocation] x y
        set buffer_name "eco_stage_[file tail $::env(ECO_RESULTS)]_[llength $added]"
        # insert_buffer crashes without a name (OpenROAD 26Q2)
        insert_buffer -net $sta_net -buffer_cell $buffer_cell \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
        # The buffer takes a hierarchical prefix and a number.
        set buffer NULL
        foreach term [$net getITerms] {
            if {[string match *$buffer_name* [[$term getInst] getName]]} {
                set buffer [$term getInst]
            }
        }
        if {$buffer eq "NULL"} {
            error "eco_fixes: buffer $buffer_name on $name was not made"
        }
        lappend added $buffer
        puts [format "eco: %s (%s) on a path at %.3f ns drives %s with a %.3f ns edge: %s beside it" \
            [$inst getName] [[$inst getMaster] getName] $slack $name $slew [$buffer getName]]
    }
    puts "eco: [llength $added] slow stages of [llength $paths] paths under $margin_ns ns buffered"
    return $added
}

# ===========================================================================
# Antenna diodes
# ===========================================================================

# Gate shapes that the strict antenna deck marked on the layout before the
# round, one "x y" line in um each after a header that gives their count
# (check_antenna.py points). An empty list needs the header too, so that a
# missing or cut file stops the round.
proc eco_antenna_points {path} {
    set stream [open $path r]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {![regexp {^# (\d+) gate shapes marked} [lindex $lines 0] -> count]} {
        error "eco_fixes: $path does not begin with the count of marked gate shapes"
    }
    set points {}
    foreach line [lrange $lines 1 end] {
        if {[scan $line "%f %f" x y] != 2} {
            error "eco_fixes: unparsed line '$line' in $path"
        }
        lappend points [list $x $y]
    }
    if {[llength $points] != $count} {
        error "eco_fixes: $path gives $count gate shapes and lists [llength $points]"
    }
    return $points
}

# The flow's antenna checker and the strict deck can read different ratios
# for one gate. On a trial route from release build 9's clock tree, the
# deck marked the A_N input of a NAND in the even SRAM row's logic at a
# cumulative ratio of 255.5 from Metal4 up, where OpenROAD's checker read
# 128.7 at Metal4 against 200 and counted the driver's diffusion from
# Metal5 on. The checker had added the gate area that the tile's abstract
# gives its input pin on Metal2, while inside the tile that gate joins the
# net only on Metal5, so the ratio came out halved. Each input net of a
# marked cell gets a diode beside the cell, which the router joins to the
# gate on the lowest layers. A mark inside a macro or outside every cell is
# reported and left to the final check.
proc eco_antenna_diodes {points} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set cells [dict create]
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set found NULL
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found $inst
                break
            }
        }
        if {$found eq "NULL"} {
            puts "eco: antenna mark at ($point) um lies in no cell and is not mended"
        } elseif {[$found isBlock]} {
            puts "eco: antenna mark at ($point) um lies in [$found getName] and is not mended"
        } else {
            dict set cells [$found getName] $found
        }
    }
    set added 0
    dict for {name inst} $cells {
        lassign [$inst getLocation] x y
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set diode [odb::dbInst_create $block $master "eco_antenna_[file tail $::env(ECO_RESULTS)]_$added"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr added
            puts "eco: antenna diode [$diode getName] on [$net getName] beside $name ([[$inst getMaster] getName])"
        }
    }
    puts "eco: [llength $points] antenna marks, [dict size $cells] cells, $added diodes added"
    return $added
}
