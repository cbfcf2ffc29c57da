# ===========================================================================
# grt.tcl  Global route of the placed top and its congestion
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stem  $::env(REPORTS_DIR)/5_1_grt

# ===========================================================================
# Route
# ===========================================================================

# The trial route runs on the placed database, so clocks stay ideal, and no
# repair runs after the route. The route is kept even where it overflows, so that the
# map shows where.
pin_access

# The router writes no congestion report when nothing overflows, so a
# report left by an earlier run must not survive, and the total is read
# from the router's own final table.
file delete -force {*}[glob -nocomplain ${stem}_congestion*.rpt]
utl::teeStringBegin
global_route -congestion_report_file ${stem}_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
set router_log [utl::teeStringEnd]
set final {Final congestion report:.*\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*\n}
if {![regexp $final $router_log -> total_overflow]} {
    error "grt: no total overflow in the router's final congestion report"
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

estimate_parasitics -global_routing
puts [format "grt: slow setup worst %.3f ns, tns %.3f ns" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
set timing ${stem}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format end > $timing
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $timing

# ===========================================================================
# Weight block crossings
# ===========================================================================

# Each net whose guide spans the middle of the weight block from south to
# north on a vertical layer is one crossing of the SRAM rows. Tracks are
# those of TopMetal1 left between the grid's straps over the block.
lassign $::env(WEIGHT_BLOCK) block_x0 block_y0 block_x1 block_y1
set cut_y [expr {round(($block_y0 + $block_y1) / 2.0 * $dbu)}]
set x0 [expr {round($block_x0 * $dbu)}]
set x1 [expr {round($block_x1 * $dbu)}]

set crossings {}
set stream [open $::env(RESULTS_DIR)/route.guide r]
set net ""
while {[gets $stream line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $fields] == 5} {
        lassign $fields gx0 gy0 gx1 gy1 layer
        set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
        if {$direction eq "VERTICAL" && $gy0 < $cut_y && $gy1 > $cut_y && $gx1 > $x0 && $gx0 < $x1} {
            dict set crossings $layer $net 1
        }
    }
}
close $stream

set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tech_layer &&
                [$box yMin] <= $cut_y && [$box yMax] >= $cut_y} {
                lappend blocked [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set spacing [$tech_layer getSpacing]
set half    [expr {[$tech_layer getWidth] / 2}]
set free 0
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] ne $tech_layer} {
        continue
    }
    foreach track [$grid getGridX] {
        if {$track < $x0 || $track > $x1} {
            continue
        }
        set open 1
        foreach span $blocked {
            lassign $span low high
            if {$track + $half + $spacing > $low && $track - $half - $spacing < $high} {
                set open 0
                break
            }
        }
        incr free $open
    }
}

# Overflow inside the block, from the router's congestion report
set overflow {}
set text ""
if {$total_overflow > 0} {
    set stream [open ${stem}_congestion.rpt r]
    set text [read $stream]
    close $stream
} elseif {[file exists ${stem}_congestion.rpt]} {
    error "grt: a congestion report was written, but the router gives no overflow"
}
set pattern {violation type: (\w+) congestion\n[^\n]*\n\s*comment: capacity:\d+ usage:\d+ overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {match direction amount gx0 gy0 gx1 gy1} [regexp -all -inline $pattern $text] {
    set x [expr {($gx0 + $gx1) / 2.0}]
    set y [expr {($gy0 + $gy1) / 2.0}]
    set region [expr {$x > $block_x0 && $x < $block_x1 && $y > $block_y0 && $y < $block_y1 ? "weight block" : "elsewhere"}]
    dict incr overflow "$region $direction" $amount
}
set parsed [tcl::mathop::+ 0 {*}[dict values $overflow]]
if {$parsed != $total_overflow} {
    error "grt: the congestion report accounts for $parsed of $total_overflow overflows"
}

set report [open ${stem}_weight_block.rpt w]
puts $report [format "Weight block %s, cut at y = %.2f um" $::env(WEIGHT_BLOCK) [expr {$cut_y / double($dbu)}]]
puts $report [format "TopMetal1 tracks free of the grid across the cut: %d" $free]
puts $report [format "Global-route overflow, all layers: %d" $total_overflow]
puts $report [format "%-10s %8s" layer crossings]
foreach layer [lsort [dict keys $crossings]] {
    puts $report [format "%-10s %8d" $layer [dict size [dict get $crossings $layer]]]
}
puts $report ""
puts $report [format "%-14s %-11s %8s" region direction overflow]
foreach region {"weight block" elsewhere} {
    foreach direction {Horizontal Vertical} {
        set amount [expr {[dict exists $overflow "$region $direction"] ? [dict get $overflow "$region $direction"] : 0}]
        puts $report [format "%-14s %-11s %8d" $region $direction $amount]
    }
}
close $report
puts [exec cat ${stem}_weight_block.rpt]

# ===========================================================================
# Usage map
# ===========================================================================

# The routing heat map needs the router's own grid, so it is drawn in this
# session and not from 5_1_grt.odb. Blocked gcells (tiles, SRAMs on Metal2
# to Metal4, the notch) show as full.
set usage ${stem}_usage.png
file delete -force $usage
gui::show [string map [list @usage@ $usage] {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 1.0 @usage@
}] false
if {![file exists $usage]} {
    error "grt: no usage map was written"
}
puts "grt: $usage"
