# ===========================================================================
# report_regions.tcl  Region utilization and tile channel widths
# ===========================================================================

# Regions of the floorplan table, in um from the die's south-west corner
# (block specification, section 11.2). Each spans the whole width.
set regions {
    {north strip    1013.04 1060.00}
    {tile row        653.94 1013.04}
    {tree strip      404.46  650.16}
    {weight block    152.00  400.00}
    {south strip       0.00  147.00}
}
set needs_rows  {{north strip} {tree strip} {south strip}}
set tile_master tile
set tile_count  4
set channel_max 25.0

set failures 0

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "report_regions: $name is not set"
    }
    return $::env($name)
}

proc verdict {passed name figure} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s  %-26s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

# Standard cells only: fill, decap and tap cells hold no logic.
proc is_standard {master} {
    set type [$master getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc area_um2 {box dbu} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# Each row and each cell belongs to the region that holds its centre.
proc region_of {y} {
    global regions dbu
    foreach region $regions {
        lassign $region first second y0 y1
        if {$y >= $y0 * $dbu && $y < $y1 * $dbu} {
            return "$first $second"
        }
    }
    return "between regions"
}

# Standard cell area over core area of a tile database
proc tile_utilization {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set cells 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_standard $master]} {
            continue
        }
        incr cells
        if {![is_placed $inst]} {
            incr unplaced
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set core [area_um2 [$block getCoreArea] $dbu]
    if {$cells == 0 || $core <= 0} {
        error "report_regions: [$block getName] has no standard cell or no core"
    }
    return [list $cells $unplaced $area $core]
}

set level [setting REGIONS_LEVEL]
if {$level ni {tile top}} {
    error "report_regions: REGIONS_LEVEL is $level, not tile or top"
}
set db_file [setting REGIONS_DB]
if {![file isfile $db_file]} {
    error "report_regions: no database at $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ===========================================================================
# Tile
# ===========================================================================

if {$level eq "tile"} {
    set tile_block $block
    set tile_file  $db_file
} else {
    set tile_file [setting REGIONS_TILE_DB]
    if {![file isfile $tile_file]} {
        error "report_regions: no tile database at $tile_file"
    }
    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $tile_file
    set tile_block [[$tile_db getChip] getBlock]
}
lassign [tile_utilization $tile_block] cells unplaced area core

puts "report_regions: $db_file"
puts ""
puts [format "%-26s %8s %12s %12s %7s" region cells "cells um2" "rows um2" util]
puts [format "%-26s %8d %12.2f %12.2f %6.1f%%" "tile core" $cells $area $core [expr {100.0 * $area / $core}]]
set tile_line [list $unplaced [file tail $tile_file]]

# ===========================================================================
# Top regions
# ===========================================================================

if {$level eq "top"} {
    # Obstacles in the rows: every macro and every hard placement blockage
    set obstacles {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$master getName] eq $tile_master} {
                lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [is_placed $inst]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set names {}
    foreach region $regions {
        lappend names [join [lrange $region 0 1]]
    }
    lappend names "between regions"
    foreach name $names {
        dict set row_area $name 0.0
        dict set cell_area $name 0.0
        dict set cell_count $name 0
    }

    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set spans {}
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 > [$box yMin] && $oy0 < [$box yMax] && $ox1 > $x0 && $ox0 < $x1} {
                lappend spans [list [expr {max($ox0, $x0)}] [expr {min($ox1, $x1)}]]
            }
        }
        set blocked 0
        set reach $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span s0 s1
            set s0 [expr {max($s0, $reach)}]
            if {$s1 > $s0} {
                incr blocked [expr {$s1 - $s0}]
                set reach $s1
            }
        }
        set name [region_of [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set row_area $name [expr {[dict get $row_area $name] +
            double($x1 - $x0 - $blocked) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    }

    set top_unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_standard $master]} {
            continue
        }
        if {![is_placed $inst]} {
            incr top_unplaced
            continue
        }
        set box  [$inst getBBox]
        set name [region_of [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict incr cell_count $name
        dict set cell_area $name [expr {[dict get $cell_area $name] + [area_um2 $box $dbu]}]
    }

    set missing {}
    foreach name $names {
        set rows  [dict get $row_area $name]
        set cells [dict get $cell_count $name]
        set area  [dict get $cell_area $name]
        if {$rows > 0} {
            set percent [format "%6.1f%%" [expr {100.0 * $area / $rows}]]
        } elseif {$cells == 0} {
            set percent "no rows"
        } else {
            set percent "cells without rows"
            lappend missing $name
        }
        if {$rows == 0 && $name in $needs_rows && $name ni $missing} {
            lappend missing $name
        }
        puts [format "%-26s %8d %12.2f %12.2f %7s" $name $cells $area $rows $percent]
    }

    # ===========================================================================
    # Channels
    # ===========================================================================

    # Neighbours along x whose boxes share some height. A channel that holds
    # rows carries cells and is not a plain channel.
    set channels {}
    set sorted [lsort -integer -index 1 $tiles]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        lassign [lindex $sorted [expr {$i - 1}]] west_name wx0 wy0 wx1 wy1
        lassign [lindex $sorted $i] east_name ex0 ey0 ex1 ey1
        if {min($wy1, $ey1) <= max($wy0, $ey0)} {
            continue
        }
        set y0 [expr {max($wy0, $ey0)}]
        set y1 [expr {min($wy1, $ey1)}]
        set with_rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $wx1 && [$box xMin] < $ex0 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set with_rows 1
            }
        }
        lappend channels [list "$west_name-$east_name" [expr {($ex0 - $wx1) / $dbu}] $with_rows]
    }

    puts ""
    puts [format "%-26s %8s %12s" channel "width um" kind]
    foreach channel $channels {
        lassign $channel name width with_rows
        puts [format "%-26s %8.2f %12s" $name $width [expr {$with_rows ? "rows" : "plain"}]]
    }
    puts ""

    # ===========================================================================
    # Verdicts
    # ===========================================================================

    set unplaced_tiles 0
    foreach tile $tiles {
        if {![lindex $tile 5]} {
            incr unplaced_tiles
        }
    }
    verdict [expr {[llength $tiles] == $tile_count && $unplaced_tiles == 0}] "tile instances" \
        [format "%d of master %s, %d unplaced, %d expected" [llength $tiles] $tile_master \
            $unplaced_tiles $tile_count]

    set tile_die    [$tile_block getDieArea]
    set tile_dbu    [expr {double([$tile_block getDbUnitsPerMicron])}]
    set tile_width  [expr {([$tile_die xMax] - [$tile_die xMin]) / $tile_dbu}]
    set tile_height [expr {([$tile_die yMax] - [$tile_die yMin]) / $tile_dbu}]
    set master [[ord::get_db] findMaster $tile_master]
    if {$master eq "NULL"} {
        verdict 0 "tile database" "no master $tile_master in the top"
    } else {
        set master_width  [expr {[$master getWidth] / $dbu}]
        set master_height [expr {[$master getHeight] / $dbu}]
        verdict [expr {abs($master_width - $tile_width) < 0.001 && abs($master_height - $tile_height) < 0.001}] \
            "tile database" [format "%s die %.2f x %.2f um, abstract %.2f x %.2f um" \
                [file tail $tile_file] $tile_width $tile_height $master_width $master_height]
    }

    verdict [expr {$top_unplaced == 0}] "top cells placed" "$top_unplaced standard cells unplaced"
    verdict [expr {![llength $missing]}] "region figures" \
        [expr {[llength $missing] ? "no utilization for [join $missing {, }]" : "every region computed"}]

    set plain 0
    set wide {}
    foreach channel $channels {
        lassign $channel name width with_rows
        if {!$with_rows} {
            incr plain
            if {$width > $channel_max || $width < 0} {
                lappend wide [format "%s %.2f um" $name $width]
            }
        }
    }
    verdict [expr {[llength $channels] == $tile_count - 1 && ![llength $wide]}] "plain channels" \
        [format "%d of %d channels plain, widest allowed %.2f um%s" $plain [llength $channels] $channel_max \
            [expr {[llength $wide] ? ", off: [join $wide {, }]" : ""}]]
}

lassign $tile_line unplaced tile_name
if {$level eq "tile"} {
    puts ""
}
verdict [expr {$unplaced == 0}] "tile cells placed" "$unplaced standard cells unplaced in $tile_name"

puts "report_regions: $failures failed"
exit [expr {$failures ? 1 : 0}]
