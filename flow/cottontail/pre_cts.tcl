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

# ===========================================================================
# Enables of the clones
# ===========================================================================

# A clone shares its gate's enable net, which comes from the gate's own
# strip. Where that enable depends on input ports of the clone's strip,
# the logic between those ports and the enable is copied beside the clone,
# so that the late port signal reaches the clone without crossing the die
# twice. On release build 4 the north clone of u_feeder/u_release_gate
# took its enable from the feeder's frame control in the south strip,
# 1 mm from the pixel pins on the north edge, and missed setup by
# 0.097 ns (sign-off, slow corner): pixel_first crossed the weight block
# and the tile row to the south and the enable crossed them back, to a
# gate that sees the clock 1.3 ns before its registers. Cells whose
# fan-in reaches no such port keep their place and drive their copies'
# inputs, since their inputs are register outputs that arrive early.

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [$master getName]
    return [expr {[string match {sg13g2_sdfrbp_*} $name] || [string match {sg13g2_dfrbp_*} $name]
                  || [string match {sg13g2_*lgcp_*} $name]}]
}

# Whether a net depends on an input port of the strip, through logic
proc enable_reaches_port {net strip depth} {
    if {$depth > 12} {
        error "pre_cts: the enable logic behind [$net getName] is more than 12 cells deep"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [expr {[strip_of [[$bterm getBBox] yMin]] eq $strip}]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_sequential [$driver getInst]]} {
        return 0
    }
    foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"
            && [enable_reaches_port [$term getNet] $strip [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# The net that a copy in the given strip reads in place of an original
# net: the same net, unless it depends on an input port of that strip, in
# which case a copy of its driver, made once, drives a new net.
proc enable_copy {net strip x y depth} {
    set block [ord::get_db_block]
    if {$depth > 12} {
        error "pre_cts: the enable logic behind [$net getName] is more than 12 cells deep"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            if {[strip_of [$box yMin]] eq $strip} {
                return [list $net 1]
            }
            return [list $net 0]
        }
    }
    set key "[$net getName]/$strip"
    if {[info exists ::pre_cts_copies($key)]} {
        return $::pre_cts_copies($key)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_sequential [$driver getInst]]} {
        set ::pre_cts_copies($key) [list $net 0]
        return [list $net 0]
    }
    set inst [$driver getInst]
    # A driver that already stands in the strip serves as it is.
    if {[strip_of [lindex [$inst getLocation] 1]] eq $strip} {
        set ::pre_cts_copies($key) [list $net [enable_reaches_port $net $strip [expr {$depth + 1}]]]
        return $::pre_cts_copies($key)
    }
    set inputs {}
    set late 0
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        lassign [enable_copy [$term getNet] $strip $x $y [expr {$depth + 1}]] source port
        lappend inputs [[$term getMTerm] getName] $source
        set late [expr {$late || $port}]
    }
    if {!$late} {
        set ::pre_cts_copies($key) [list $net 0]
        return [list $net 0]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$strip"]
    foreach {pin source} $inputs {
        [$copy findITerm $pin] connect $source
    }
    set out [odb::dbNet_create $block "[$net getName]_$strip"]
    [$copy findITerm [[$driver getMTerm] getName]] connect $out
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr ::pre_cts_copied
    puts "pre_cts: [$inst getName] ([[$inst getMaster] getName]) copied into the $strip strip"
    set ::pre_cts_copies($key) [list $out 1]
    return [list $out 1]
}

set ::pre_cts_copied 0
foreach gate $gates {
    set gate_strip [strip_of [lindex [$gate getLocation] 1]]
    set enable [[$gate findITerm GATE] getNet]
    foreach strip {north tree south} {
        if {$strip eq $gate_strip} continue
        set clone [$block findInst "[$gate getName]_$strip"]
        if {$clone eq "NULL"} continue
        lassign [$clone getLocation] x y
        lassign [enable_copy $enable $strip $x $y 0] source port
        if {$port} {
            [$clone findITerm GATE] disconnect
            [$clone findITerm GATE] connect $source
            puts "pre_cts: [$clone getName] takes its enable from [$source getName]"
        }
    }
}
puts "pre_cts: $::pre_cts_copied enable cells copied beside the clones"

# ===========================================================================
# Registers on the clock ports
# ===========================================================================

# Registers that a clock port drives without a gate, in a strip other than
# the port's, get a clock buffer of their own in the middle of them, so
# that the tree builder gives them a tree in their strip. Built as one
# tree with the port's other registers, the leaves mixed strips: on
# release build 4, clkbuf_5_26_0_clk_regs in the south strip drove three
# south registers, u_accumulator/input_valid in the tree strip and
# lane1_valid and lane2_valid in the north, and u_feeder/even_loaded, a
# north register on a leaf of the same kind, was clocked 0.795 ns after
# the mean of the clock's registers (sign-off's port skew, limit 0.5 ns).
set strip_buffers 0
foreach port {clk aclk} {
    set net [[$block findBTerm $port] getNet]
    set port_strip [strip_of [[[$block findBTerm $port] getBBox] yMin]]
    set strips [dict create]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "CLK"} continue
        set master [[[$term getInst] getMaster] getName]
        if {![string match {sg13g2_sdfrbp_*} $master] && ![string match {sg13g2_dfrbp_*} $master]} continue
        dict lappend strips [strip_of [lindex [[$term getInst] getLocation] 1]] $term
    }
    dict for {strip terms} $strips {
        if {$strip eq $port_strip} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkstrip_${port}_$strip"]
        if {$buffer eq "NULL"} {
            error "pre_cts: clock buffer for the $strip strip of $port not made"
        }
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $block "${port}_$strip"]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
            $term connect $out
        }
        set count [llength $terms]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        puts "pre_cts: $port drives its $count registers in the $strip strip through [$buffer getName]"
        incr strip_buffers
    }
}
puts "pre_cts: $strip_buffers clock buffers put ahead of registers outside their port's strip"
global_connect

detailed_placement
