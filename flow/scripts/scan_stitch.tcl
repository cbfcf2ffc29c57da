# ===========================================================================
# scan_stitch.tcl  Scan chains stitched in placement order
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set flop_pattern  sg13g2_sdfrbp_*
set buffer_master [$db findMaster sg13g2_buf_1]

# Chain ports
# SCAN_CHAIN_CLOCKS names the clock port of each stitched chain, in chain
# order. Without it every chain takes flops of any clock.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
        error "scan_stitch: scan_in\[$chains\] has no scan_out\[$chains\]"
    }
    incr chains
}
if {$chains == 0} {
    error "scan_stitch: the block has no scan_in ports"
}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
    set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
    if {[llength $chain_clocks] > $chains} {
        error "scan_stitch: [llength $chain_clocks] chain clocks for $chains chains"
    }
    set chains [llength $chain_clocks]
} else {
    set chain_clocks [lrepeat $chains *]
}

# Enable net
# Take the net behind the port's input buffer, where the clock gates'
# SCE pins already sit.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_stitch: the block has no scan_en port"
}
set enable_net   [$enable_port getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set load [lindex $enable_loads 0]
    if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set enable_net [[[$load getInst] findITerm X] getNet]
    }
}

source [file join [file dirname [info script]] clock_port.tcl]

# Flops and their centres
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match $flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName]/$pin is already connected"
        }
    }
    set clock [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? [clock_port $inst] : "*"}]
    if {$clock ni $chain_clocks} {
        error "scan_stitch: [$inst getName] is clocked by $clock, which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core        [$block getCoreArea]
set core_height [expr {double([$core dy])}]

# Chain order
# Each chain takes a band of the core by x, west to east, and snakes up
# and down an even number of strips from the band's east side to its west
# side, so that it ends on the south edge near the ports. The strip count
# balances the strips' length against the zigzag inside each strip.
proc scan_order {band core_height} {
    set band  [lsort -integer -index 1 $band]
    set count [llength $band]
    set west  [lindex $band 0 1]
    set east  [lindex $band end 1]
    set width [expr {max($east - $west, 1)}]
    set half  [expr {max(1, round(sqrt($count * $width / (3.0 * $core_height)) / 2.0))}]
    set strips [expr {2 * $half}]

    set members [lrepeat $strips {}]
    foreach flop $band {
        set strip [expr {min($strips - 1, int(($strips * ([lindex $flop 1] - $west)) / $width))}]
        lset members $strip [concat [lindex $members $strip] [list $flop]]
    }

    set order {}
    for {set visit 0} {$visit < $strips} {incr visit} {
        set strip [lindex $members [expr {$strips - 1 - $visit}]]
        set direction [expr {$visit % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer -index 2 $direction $strip] {
            lappend order [lindex $flop 0]
        }
    }
    return [list $strips $order]
}

proc port_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Chains of each clock
# A chain may not end on a synchronizer's first stage, whose capture
# would be metastable at the chain's output, so such an end is swapped
# with its neighbour.
set chain_order [dict create]
foreach clock [lsort -unique $chain_clocks] {
    set members [lsearch -all -exact $chain_clocks $clock]
    set domain  [lsort -integer -index 1 [dict get $flops $clock]]
    set total   [llength $domain]
    if {$total < [llength $members]} {
        error "scan_stitch: $total flops of $clock for [llength $members] chains"
    }
    set band 0
    foreach chain $members {
        set first [expr {$band * $total / [llength $members]}]
        set last  [expr {($band + 1) * $total / [llength $members] - 1}]
        lassign [scan_order [lrange $domain $first $last] $core_height] strips order
        set end [lindex $order end]
        if {[string match *stage1* [$end getName]]} {
            set order [lreplace $order end-1 end $end [lindex $order end-1]]
        }
        dict set chain_order $chain [list $strips $order]
        incr band
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [dict get $chain_order $chain] strips order

    # Input buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_box  [$in_port getBBox]
    set buffer  [port_buffer $block $buffer_master scan_input$chain \
        [$in_box xMin] [$core yMin]]
    [$buffer findITerm A] connect [$in_port getNet]
    set previous [odb::dbNet_create $block scan_chain${chain}_in]
    [$buffer findITerm X] connect $previous

    # Flops
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$q getNet]
    }

    # Output buffer
    # The RTL ties scan_out low, so the tie cell goes before the last flop
    # drives the port.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set out_box [$out_port getBBox]
    set buffer  [port_buffer $block $buffer_master scan_output$chain \
        [$out_box xMin] [$core yMin]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    puts "scan_stitch: chain $chain, [llength $order] flops in $strips strips"
}

global_connect

source [file join [file dirname [info script]] scan_trace.tcl]
