# ===========================================================================
# scan_trace.tcl  Scan chains traced from scan_out back to scan_in
# ===========================================================================

# Run alone, it reads the database named in SCAN_TRACE_DB
if {[info exists ::env(SCAN_TRACE_DB)]} {
    read_db $::env(SCAN_TRACE_DB)
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_port.tcl]
set longest [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 600}]

set flop_pattern    sg13g2_sdfrbp_*
set buffer_patterns {sg13g2_buf_* sg13g2_dlygate* sg13g2_dlyg* sg13g2_clkbuf_*}
set inverter_patterns {sg13g2_inv_* sg13g2_clkinv_*}

proc master_matches {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Driver of a net: an instance output or an input port
proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        }
    }
    if {[llength $drivers] != 1} {
        error "scan_trace: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Walk back through buffers and inverters to the first other driver
proc scan_source {net buffers inverters} {
    set inverted 0
    while 1 {
        set driver [net_driver $net]
        if {[string match *dbBTerm* $driver]} {
            return [list $driver $inverted]
        }
        set inst [$driver getInst]
        if {[master_matches $inst $buffers]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[master_matches $inst $inverters]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list $driver $inverted]
        }
        if {$net eq "NULL"} {
            error "scan_trace: [$inst getName] has no input net"
        }
    }
}

# Flops
set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
if {![dict size $flops]} {
    error "scan_trace: no flop matches $flop_pattern"
}

# Enable on every flop
set faults {}
foreach name [dict keys $flops] {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend faults "$name/SCE is open"
        continue
    }
    lassign [scan_source $net $buffer_patterns $inverter_patterns] source inverted
    if {![string match *dbBTerm* $source] || [$source getName] ne "scan_en" || $inverted} {
        lappend faults "$name/SCE is not driven by scan_en"
    }
}

# Chains
# A chain may pass a hardened block from its scan_out pin back to the
# scan_in pin of the same index. Its flops are counted in the block.
set chain 0
set chained 0
while {[set out_port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
    set net    [$out_port getNet]
    set length 0
    set parity 0
    set clocks {}
    set blocks {}
    set last   ""
    while 1 {
        lassign [scan_source $net $buffer_patterns $inverter_patterns] source inverted
        set parity [expr {$parity ^ $inverted}]
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] ne "scan_in\[$chain\]"} {
                lappend faults "chain $chain starts at [$source getName]"
            }
            break
        }
        set inst [$source getInst]
        set name [$inst getName]
        set pin  [[$source getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
            lappend blocks $name
            set net [[$inst findITerm "scan_in\[$index\]"] getNet]
            if {$net eq "NULL"} {
                lappend faults "chain $chain ends at $name/scan_in\[$index\], which is open"
                break
            }
            continue
        }
        if {![dict exists $flops $name]} {
            lappend faults "chain $chain passes $name ([[$inst getMaster] getName])"
            break
        }
        if {$pin ne "Q"} {
            set parity [expr {!$parity}]
        }
        if {[dict get $flops $name]} {
            lappend faults "chain $chain meets $name twice"
            break
        }
        if {$last eq ""} {
            set last $name
        }
        dict set flops $name 1
        dict set clocks [clock_port $inst] 1
        incr length
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain ends at $name/SCD, which is open"
            break
        }
    }
    if {$parity} {
        lappend faults "chain $chain inverts"
    }
    if {$length > $longest} {
        lappend faults "chain $chain holds $length flops, more than $longest"
    }
    if {[dict size $clocks] > 1} {
        lappend faults "chain $chain mixes the clocks [dict keys $clocks]"
    }
    if {[string match *stage1* $last]} {
        lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    if {[llength $blocks]} {
        puts "scan_trace: chain $chain, $length flops, through [join $blocks {, }]"
    } else {
        puts "scan_trace: chain $chain, $length flops, clock [dict keys $clocks]"
    }
    incr chained $length
    incr chain
}
if {$chain == 0} {
    lappend faults "the block has no scan_out ports"
}

set unchained [dict keys [dict filter $flops value 0]]
if {[llength $unchained]} {
    lappend faults "[llength $unchained] flops on no chain, first [lindex $unchained 0]"
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "scan_trace: $fault"
    }
    error "scan_trace: [llength $faults] faults"
}
puts "scan_trace: $chained of [dict size $flops] flops on $chain chains"
