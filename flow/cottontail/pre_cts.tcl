# ===========================================================================
# pre_cts.tcl  Clock gates cloned per placement strip
# ===========================================================================

# A gate whose registers lie in two strips gets a tree that crosses the
# weight block or the tile row, where no buffer can stand. Its leaf
# buffers were legalized up to 400 um from their registers (top run 20,
# u_feeder/release_clk), so each strip gets its own copy of the gate.

# Strips
set block [ord::get_db_block]
set weight_top [expr {round([lindex $::env(WEIGHT_BLOCK) 3] * [$block getDbUnitsPerMicron])}]
set tile_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tile"} {
        set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    }
}
if {$tile_top == 0} {
    error "pre_cts: no tile instance, so the north strip is not known"
}

proc strip_of {y} {
    if {$y >= $::pre_cts_tile_top} {
        return north
    } elseif {$y >= $::pre_cts_weight_top} {
        return tree
    }
    return south
}
set ::pre_cts_tile_top   $tile_top
set ::pre_cts_weight_top $weight_top

# Clones
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}

set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set strips [dict create]
    foreach term [$gated getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        dict lappend strips [strip_of $y] $term
    }
    if {[dict size $strips] < 2} continue

    lassign [$gate getLocation] x y
    set home [strip_of $y]
    dict for {strip terms} $strips {
        if {$strip eq $home} continue
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$strip"]
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gated getName]_$strip"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net

        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
            $term connect $net
        }
        set count [llength $terms]
        $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $clone setPlacementStatus PLACED
        puts "pre_cts: [$gate getName] cloned for $count registers in the $strip strip"
        incr clones
    }
}
puts "pre_cts: $clones clock gates cloned"
global_connect

detailed_placement
