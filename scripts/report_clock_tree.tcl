# ===========================================================================
# report_clock_tree.tcl  Clock insertion delay and skew by sink group
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# ===========================================================================
# Helpers
# ===========================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_clock_tree: $name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        error "report_clock_tree: $name names no file ($path)"
    }
    return $path
}

proc verdict {passed name figure} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-22s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc region_of {inst} {
    global regions dbu
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach region $regions {
        lassign $region first second y0 y1
        if {$y >= $y0 * $dbu && $y < $y1 * $dbu} {
            return "$first $second"
        }
    }
    return "between regions"
}

# Count, min, mean, max and skew of a list of {pin arrival}
proc statistics {sinks} {
    set values {}
    foreach sink $sinks {
        lappend values [lindex $sink 1]
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# Registers of one clock over all regions
proc registers_of {clock} {
    global groups
    set sinks {}
    dict for {key members} $groups {
        lassign $key clocks kind
        if {$clocks eq $clock && [string match registers* $kind]} {
            lappend sinks {*}$members
        }
    }
    return $sinks
}

# Insertion delay of the tile from its own Liberty view
proc tile_insertion {path timing_type} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
        $timing_type]
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] != 2} {
        error "report_clock_tree: $path has [expr {[llength $found] / 2}] $timing_type rise values, not one"
    }
    return [lindex $found 1]
}

# ===========================================================================
# Settings
# ===========================================================================

# read_liberty.tcl unsets its own "corner", so the name differs here
set session_corner [setting CORNERS]
if {$session_corner ni {slow fast}} {
    error "report_clock_tree: give one corner, slow or fast, not {$session_corner}"
}
set level [setting CLOCK_LEVEL]
if {$level ni {tile top}} {
    error "report_clock_tree: CLOCK_LEVEL is $level, not tile or top"
}

# Regions of the floorplan table, in um from the die's south-west corner
# (block specification, section 11.2)
set regions {
    {north strip    1013.04 1060.00}
    {tile row        653.94 1013.04}
    {tree strip      404.46  650.16}
    {weight block    152.00  400.00}
    {south strip       0.00  147.00}
}
set tile_master tile
set sram_lead   0.8

# Setup is judged at the slow corner and hold at the fast one, so each
# session takes the arrival that its checks use.
set arrival_kind [dict get {slow max fast min} $session_corner]
set tree_path    [dict get {slow max_clock_tree_path fast min_clock_tree_path} $session_corner]
set failures     0

# ===========================================================================
# Design
# ===========================================================================

set db_file   [input_file CLOCK_DB]
set sdc_file  [input_file CLOCK_SDC]
set spef_file [setting CLOCK_SPEF]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Without a SPEF the wires are estimated from placement, which serves only
# to try the script on a database before routing.
if {$spef_file eq "none"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
} else {
    if {![file isfile $spef_file]} {
        error "report_clock_tree: no SPEF at $spef_file"
    }
    read_spef $spef_file
    set wires "parasitics from [file tail $spef_file]"
}
set_propagated_clock [all_clocks]

# Nets that the SPEF leaves out
# The report also lists outputs that drive nothing (Q_N, clock tree dummy
# loads), which need no parasitics, so only drivers with loads count.
set bare_nets {}
if {$spef_file ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "report_clock_tree: no parasitic annotation summary"
    }
    set names 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        incr names
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[set port [$block findBTerm [string map {\\ {}} $name]]] ne "NULL"} {
            set net [$port getNet]
        } else {
            lappend bare_nets "$name (not found)"
            continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare_nets [$net getName]
        }
    }
    if {$names != $listed + $partial} {
        error "report_clock_tree: $names drivers listed, the summary gives [expr {$listed + $partial}]"
    }
}

# ===========================================================================
# Sinks
# ===========================================================================

# Every register clock pin, macros included, goes to one group named by its
# clocks and its kind: tile clock pins, SRAM clock pins or the registers of
# a region. A pin that no clock reaches cannot be timed.
set groups   [dict create]
set unclocked {}
set unknown   {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clock_names {}
    foreach clock [get_property $pin clocks] {
        lappend clock_names [get_full_name $clock]
    }
    if {![llength $clock_names]} {
        lappend unclocked $name
        continue
    }
    set arrival [get_property $pin arrival_${arrival_kind}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unknown "$name ($arrival)"
        continue
    }

    set inst   [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $tile_master} {
        set kind "tile clock pins"
    } elseif {[$master isBlock]} {
        set kind "SRAM clock pins"
    } elseif {$level eq "tile"} {
        set kind "registers"
    } else {
        set kind "registers [region_of $inst]"
    }
    dict lappend groups [list [join [lsort $clock_names] +] $kind] [list $name $arrival]
}

puts ""
puts "report_clock_tree: $session_corner corner, $arrival_kind rise arrivals (ns), $wires"
puts "report_clock_tree: [file tail $db_file], [file tail $sdc_file]"
puts ""
puts [format "%-6s %-28s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach key [lsort [dict keys $groups]] {
    lassign $key clocks kind
    lassign [statistics [dict get $groups $key]] count low mean high skew
    puts [format "%-6s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $clocks $kind $count $low $mean $high $skew]
}
foreach clock {clk aclk} {
    set sinks [registers_of $clock]
    if {[llength $sinks] && $level eq "top"} {
        lassign [statistics $sinks] count low mean high skew
        puts [format "%-6s %-28s %6d %8.3f %8.3f %8.3f %8.3f" $clock "registers, all regions" \
            $count $low $mean $high $skew]
    }
}

# ===========================================================================
# Clock structure
# ===========================================================================

puts ""
set expected {{clk registers}}
if {$level eq "top"} {
    set expected {{clk registers} {aclk registers} {clk {SRAM clock pins}} {clk {tile clock pins}}}
}
set absent {}
foreach class $expected {
    lassign $class clock kind
    set members 0
    dict for {key sinks} $groups {
        if {[lindex $key 0] eq $clock && [string match "$kind*" [lindex $key 1]]} {
            incr members [llength $sinks]
        }
    }
    if {!$members} {
        lappend absent "$clock $kind"
    }
}
verdict [expr {![llength $absent]}] "sink classes" \
    [expr {[llength $absent] ? "absent: [join $absent {, }]" : "[llength $expected] expected classes present"}]
verdict [expr {![llength $bare_nets]}] "parasitics" \
    [format "%d loaded nets without parasitics%s" [llength $bare_nets] \
        [expr {[llength $bare_nets] ? ", first [lindex $bare_nets 0]" : ""}]]
verdict [expr {![llength $unclocked] && ![llength $unknown]}] "arrivals" \
    [format "%d clock pins without a clock, %d without an arrival%s" [llength $unclocked] [llength $unknown] \
        [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : \
            [expr {[llength $unknown] ? ", first [lindex $unknown 0]" : ""}]}]]

if {$level eq "top" && ![llength $absent]} {
    set clk_mean [lindex [statistics [registers_of clk]] 2]

    # SRAM clock pins are taken early by about 0.8 ns at the slow corner.
    lassign [statistics [dict get $groups {clk {SRAM clock pins}}]] count low mean high
    puts [format "SRAM clock lead         %.3f ns before the clk register mean (%.3f to %.3f), planned about %.1f at the slow corner" \
        [expr {$clk_mean - $mean}] [expr {$clk_mean - $high}] [expr {$clk_mean - $low}] $sram_lead]

    # Each tile pin is driven early by the tile's own insertion delay.
    set insertion [tile_insertion [input_file CLOCK_TILE_LIB] $tree_path]
    set target [expr {$clk_mean - $insertion}]
    puts [format "tile clock target       %.3f ns, clk register mean %.3f less the tile's %s %.3f" \
        $target $clk_mean $tree_path $insertion]
    foreach sink [lsort -index 0 [dict get $groups {clk {tile clock pins}}]] {
        lassign $sink name arrival
        puts [format "  %-21s %.3f ns, %+.3f from the target" $name $arrival [expr {$arrival - $target}]]
    }

    set aclk_mean [lindex [statistics [registers_of aclk]] 2]
    puts [format "aclk against clk        %.3f ns aclk register mean, %.3f clk, %+.3f apart" \
        $aclk_mean $clk_mean [expr {$aclk_mean - $clk_mean}]]

    # Skew between groups that exchange data
    # A tile's registers see its pin's arrival plus its own insertion delay.
    # A positive skew is a capture clock later than the launch clock, which
    # helps setup and costs hold.
    set tile_sinks {}
    foreach sink [dict get $groups {clk {tile clock pins}}] {
        lassign $sink name arrival
        lappend tile_sinks [list $name [expr {$arrival + $insertion}]]
    }
    set named [dict create]
    foreach sink [registers_of clk] {
        set name [lindex $sink 0]
        foreach {group pattern} {
            feeder      u_feeder/read_*
            tree_input  u_tree/input*
            tree        u_tree/*
            accumulator u_accumulator/*
            capture     u_weights/g_capture*
        } {
            if {[string match $pattern $name]} {
                dict lappend named $group $sink
            }
        }
    }
    dict set named tile $tile_sinks
    dict set named sram [dict get $groups {clk {SRAM clock pins}}]
    puts ""
    puts [format "%-26s %8s %8s %8s %8s" "launch to capture" launch capture "mean" "worst"]
    foreach {launch capture} {
        feeder tile
        tile   tree_input
        tree   accumulator
        sram   capture
    } {
        if {![dict exists $named $launch] || ![dict exists $named $capture]} {
            verdict 0 "group skew" "$launch or $capture has no registers"
            continue
        }
        lassign [statistics [dict get $named $launch]]  count_l low_l mean_l high_l
        lassign [statistics [dict get $named $capture]] count_c low_c mean_c high_c
        set worst [expr {$arrival_kind eq "max" ? $low_c - $high_l : $high_c - $low_l}]
        puts [format "%-26s %8.3f %8.3f %+8.3f %+8.3f" "$launch to $capture" $mean_l $mean_c \
            [expr {$mean_c - $mean_l}] $worst]
    }
}

# The tile's view against its own tree
if {$level eq "tile" && ![llength $absent] && [info exists ::env(CLOCK_TILE_LIB)] && $::env(CLOCK_TILE_LIB) ne ""} {
    set insertion [tile_insertion [input_file CLOCK_TILE_LIB] $tree_path]
    lassign [statistics [registers_of clk]] count low mean high
    puts [format "tile view               %s %.3f ns in %s, registers %.3f to %.3f, mean %.3f" \
        $tree_path $insertion [file tail $::env(CLOCK_TILE_LIB)] $low $high $mean]
}

puts "report_clock_tree: $failures failed"
exit [expr {$failures ? 1 : 0}]
