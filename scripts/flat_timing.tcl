# ===========================================================================
# flat_timing.tcl  Flat timing of the top with four real tiles
# ===========================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty file $path"
    }
    return $path
}

# Paths of one side, one per endpoint, as {slack startpoint endpoint time}.
# OpenSTA frees the path objects of one search at the next, so each is read
# at once. With a tile and a direction, time is the arrival at the first pin
# inside the tile (in) or the required time at the last one (out). A list as
# long as the limit may have been cut short, so it stops the run.
proc paths {side args} {
    set boundary {}
    if {[lindex $args 0] eq "-boundary"} {
        set boundary [lindex $args 1]
        set args [lrange $args 2 end]
    }
    set limit $::path_limit
    set found [find_timing_paths {*}$args -path_delay $side -group_path_count $limit \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $found] >= $limit} {
        error "more than $limit paths for $args, raise FLAT_PATH_LIMIT"
    }
    set records {}
    foreach path $found {
        set slack [get_property $path slack]
        set time ""
        if {$boundary ne ""} {
            set time [boundary_time $path $slack {*}$boundary]
        }
        lappend records [list $slack [get_full_name [get_property $path startpoint]] \
                             [get_full_name [get_property $path endpoint]] $time]
    }
    return $records
}

proc boundary_time {path slack tile direction} {
    set time ""
    foreach point [get_property $path points] {
        if {![string match $tile/* [get_full_name [get_property $point pin]]]} {
            continue
        }
        if {$direction eq "in"} {
            return [get_property $point arrival]
        }
        set time [expr {[get_property $point arrival] + $slack}]
    }
    if {$time eq ""} {
        error "a path through the $direction pins of $tile has no pin inside it"
    }
    return $time
}

proc worst {records} {
    set slack ""
    foreach record $records {
        set value [lindex $record 0]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc violations {records} {
    set count 0
    foreach record $records {
        if {[lindex $record 0] < 0} {
            incr count
        }
    }
    return $count
}

proc slack_text {value} {
    if {$value eq ""} {
        return "--"
    }
    return [format %+.3f $value]
}

proc instance_of {pin_name} {
    return [join [lrange [split $pin_name /] 0 end-1] /]
}

proc line {text} {
    puts $::report $text
}

proc row {part item setup hold count detail} {
    puts $::rows [format "%-6s %-6s %-10s %-28s %8s %8s %6s  %s" $::corner $::mode $part $item \
        [slack_text $setup] [slack_text $hold] $count $detail]
}

proc rule {title} {
    line ""
    line [string repeat = 76]
    line $title
    line [string repeat = 76]
}

# ===========================================================================
# Settings
# ===========================================================================

set start_time   [clock seconds]
set corner       [setting FLAT_CORNER]
set mode         [setting FLAT_MODE]
set development  [setting FLAT_DEV 0]
set out_dir      [setting FLAT_OUT]
set path_limit   [setting FLAT_PATH_LIMIT 100000]
set tiles        [setting FLAT_TILES {u_tile0 u_tile1 u_tile2 u_tile3}]
set sram_master  [setting FLAT_SRAM_MASTER RM_IHPSG13_1P_256x48_c2_bm_bist]
set sram_count   [setting FLAT_SRAM_COUNT 8]

file mkdir $out_dir
set stem    $out_dir/${corner}_$mode
set report  [open $stem.rpt.tmp w]
set rows    [open $stem.rows.tmp w]
sta::set_thread_count [setting FLAT_THREADS 4]

line "Flat timing, corner $corner, mode $mode"

# ===========================================================================
# Netlists
# ===========================================================================

foreach variable {FLAT_STDCELL_LIBS FLAT_SRAM_LIBS} {
    set libraries [setting $variable]
    if {[llength $libraries] % 2 || ![dict exists $libraries $corner]} {
        error "$variable names no library for the $corner corner"
    }
    read_liberty [need_file [dict get $libraries $corner]]
}
set library_names [lmap library [get_libs *] {get_name $library}]

# The top is read first, so that the tile netlist replaces any empty
# module tile that the top's netlist carries for the black box.
set top_netlist  [need_file [setting FLAT_TOP_NETLIST]]
set tile_netlist [need_file [setting FLAT_TILE_NETLIST]]
read_verilog $top_netlist
read_verilog $tile_netlist
sta::redirect_string_begin
set linked [link_design cottontail]
set text [string trim [sta::redirect_string_end]]
if {!$linked || $text ne ""} {
    error "cottontail does not link cleanly: $text"
}

# Tile instances
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {$cell eq ""} {
        error "instance $tile is missing from $top_netlist"
    }
    if {[get_property $cell ref_name] ne "tile" || ![get_property $cell is_hierarchical]} {
        error "$tile is not linked to the tile netlist"
    }
    set count [llength [get_cells -quiet $tile/*]]
    if {$count == 0} {
        error "$tile is an empty black box"
    }
    set counts($tile) $count
}
if {[llength [lsort -unique [lmap tile $tiles {set counts($tile)}]]] != 1} {
    error "the tiles hold different cell counts: [array get counts]"
}
set tile_instances [get_cells -hierarchical -filter "ref_name == tile"]
if {[llength $tile_instances] != [llength $tiles]} {
    error "the top holds [llength $tile_instances] tiles, not [llength $tiles]"
}
line "Tiles: [llength $tiles] of $counts([lindex $tiles 0]) cells each"

# SRAMs by number
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set name [get_full_name $cell]
    if {![regexp {u_sram([0-9]+)} $name -> number]} {
        error "cannot number the SRAM $name"
    }
    dict set srams $number $name
}
if {[dict size $srams] != $sram_count} {
    error "found [dict size $srams] SRAMs of $sram_master, not $sram_count"
}
set srams [lsort -integer -stride 2 -index 0 $srams]

# ===========================================================================
# Parasitics
# ===========================================================================

# Warning 1655 on a tile output that the top leaves open is expected. Any
# other warning stops the run.
proc read_parasitics {spef args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args $spef} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "read_spef $args $spef: $message"
    }
    set accepted 0
    foreach entry [split $text "\n"] {
        if {[string trim $entry] eq ""} {
            continue
        }
        if {[regexp {^Warning 1655: .*, (\S+) not connected to net (\S+)\.$} $entry -> port net]} {
            set pin [get_pins -quiet [instance_of $net]/$port]
            if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
                incr accepted
                continue
            }
        }
        error "read_spef $args $spef: $entry"
    }
    return $accepted
}

# Each level's SPEF at this corner, from its sign-off folder
set rc_corners [setting FLAT_RC_CORNERS]
if {[llength $rc_corners] % 2 || ![dict exists $rc_corners $corner]} {
    error "FLAT_RC_CORNERS names no extraction corner for the $corner corner"
}
set rc_corner [dict get $rc_corners $corner]

proc corner_spef {level variable design} {
    set spef [file join [setting $variable] parasitics $::rc_corner.spef]
    if {![file isfile $spef] || [file size $spef] == 0} {
        return [list $spef "missing $level SPEF $spef"]
    }
    set stream [open $spef r]
    set header [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> name]} {
        error "$spef has no *DESIGN line"
    }
    if {$name ne $design} {
        error "$spef is an extraction of $name, not $design"
    }
    return [list $spef ""]
}

# OpenSTA 3.1 lets each read_spef -corner replace the corner's earlier
# reads, which drops the top when the tiles are read. The parasitics of all
# five reads are therefore gathered under the extraction corner's name and
# given to a scene of the analysis corner.
lassign [corner_spef top FLAT_TOP_SIGNOFF cottontail] top_spef problem
if {$problem eq ""} {
    read_parasitics $top_spef -name $rc_corner
    line "SPEF top: $top_spef"
    set estimate 0
} elseif {$development} {
    set estimate 1
    puts "flat_timing: $problem, so every top net has no wire load and the result is an estimate"
} else {
    error $problem
}

lassign [corner_spef tile FLAT_TILE_SIGNOFF tile] tile_spef problem
if {$problem ne ""} {
    error $problem
}
foreach tile $tiles {
    set accepted [read_parasitics $tile_spef -name $rc_corner -path $tile]
    line "SPEF $tile: $tile_spef ($accepted expected warnings)"
}
define_scene $corner -mode default -liberty $library_names -spef $rc_corner

# Drivers without parasitics
# A floating output (Q_N, a clock load cell) needs none. A net is charged to
# a tile only when its driver and every load that lacks parasitics lie in
# that tile, so the boundary nets belong to the top's SPEF.
proc owner {names} {
    foreach tile $::tiles {
        set inside 1
        foreach name $names {
            if {![string match $tile/* $name]} {
                set inside 0
            }
        }
        if {$inside} {
            return $tile
        }
    }
    return top
}

proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [$pin net]
        if {$net eq "NULL"} {
            return 0
        }
        return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
    }
    if {[get_ports -quiet $name] ne ""} {
        return [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0}]
    }
    error "report_parasitic_annotation names $name, which is no pin"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set missing {}
set section ""
foreach entry [split $text "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $entry -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        continue
    }
    if {[string trim $entry] eq ""} {
        continue
    }
    if {$section eq ""} {
        error "report_parasitic_annotation: unexpected line $entry"
    }
    if {[string match "  *" $entry]} {
        lappend loads [string trim $entry]
        continue
    }
    if {[info exists driver]} {
        dict lappend missing [owner [list $driver {*}$loads]] $driver
        unset driver
    }
    set name [string trim $entry]
    set loads {}
    if {$section eq "partial" || [loaded $name]} {
        set driver $name
    }
}
if {[info exists driver]} {
    dict lappend missing [owner [list $driver {*}$loads]] $driver
}
foreach tile $tiles {
    if {[dict exists $missing $tile]} {
        error "$tile has [llength [dict get $missing $tile]] nets without whole parasitics:\
            [lrange [dict get $missing $tile] 0 9]"
    }
}
set top_missing [expr {[dict exists $missing top] ? [llength [dict get $missing top]] : 0}]
line "Top nets without whole parasitics: $top_missing"
if {!$estimate && $top_missing} {
    error "$top_missing top nets have no whole parasitics: [lrange [dict get $missing top] 0 9]"
}

# ===========================================================================
# Constraints
# ===========================================================================

# A top without a clock tree drives every register from the clk pin, and
# propagated clocks would then time a net of thousands of loads. For
# development the top's registers are taken as ideal at the tiles' mean
# latency, which is where the tree is to put them, while each tile keeps its
# own tree from its clock pin.
set clock_net [get_nets -quiet clk]
if {$clock_net eq ""} {
    error "the top has no net clk"
}
set clock_loads 0
foreach pin [all_registers -clock_pins] {
    if {[$pin net] eq $clock_net} {
        incr clock_loads
    }
}
set top_tree [expr {$clock_loads == 0}]

# With the tree built, the SDC's port budgets count from the mean register
# clock arrival, which sdc.tcl measures only when clock_tree_built is set.
if {$top_tree} {
    set clock_tree_built 1
}

set sdc_mode $mode
read_sdc [need_file [setting FLAT_SDC]]
if {[llength [get_clocks -quiet clk]] != 1} {
    error "the SDC defines no clock clk"
}
set period [get_property [get_clocks clk] period]

if {$top_tree} {
    set_propagated_clock [all_clocks]
    line "Clocks: propagated"
} elseif {$development} {
    set estimate 1
    foreach tile $tiles {
        set_propagated_clock [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
    }
    puts "flat_timing: the top has no clock tree ($clock_loads register clock pins on clk), so its clocks are ideal and the result is an estimate"
} else {
    error "the top has no clock tree: clk drives $clock_loads register clock pins"
}
sta::worst_slack_cmd max

# Mean register clock arrival of each tile, midway between early and late
proc mean_latency {tile} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match $tile/* [get_full_name $pin]]} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "$tile has no register clocked by a rising edge"
    }
    return [list [expr {$sum / $count}] $count]
}

foreach tile $tiles {
    lassign [mean_latency $tile] latency($tile) registers($tile)
}
if {!$top_tree && $development} {
    set mean [expr {[tcl::mathop::+ {*}[lmap tile $tiles {set latency($tile)}]] / [llength $tiles]}]
    set_clock_latency $mean [all_clocks]
    line [format "Clocks: ideal at %.3f ns in the top, propagated in the tiles" $mean]
}

rule "Clocks and constraints"
line [format "clk period %.3f ns" $period]
foreach tile $tiles {
    line [format "%-8s %5d registers, mean clock arrival %.3f ns" $tile $registers($tile) $latency($tile)]
}
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
line [string trimright $text]

# ===========================================================================
# Tile port budgets from the tile's sign-off configuration
# ===========================================================================

set stream [open [need_file [setting FLAT_TILE_TOML]] r]
set toml [read $stream]
close $stream
# Each [[timing.port]] entry gives its names one budget; a port group below
# takes the budget of the entry that names its patterns, all alike.
set budgets [dict create]
foreach block [lrange [split [regsub -all {\[\[timing\.port\]\]} $toml "\x01"] "\x01"] 1 end] {
    # The entry ends at the next table
    set end [string first "\n\[" $block]
    if {$end >= 0} {
        set block [string range $block 0 $end]
    }
    if {![regexp {name\s*=\s*\[([^\]]*)\]} $block -> names]} {
        error "a \[\[timing.port\]\] entry of the tile's configuration has no names"
    }
    set names [regexp -all -inline {"[^"]*"} $names]
    foreach {key side} {input_ns in output_ns out} {
        if {[regexp "$key\\s*=\\s*\\\[\\s*\[-0-9.\]+\\s*,\\s*(\[-0-9.\]+)\\s*\\\]" $block -> value]} {
            foreach name $names {
                dict set budgets [string trim $name \"] $side $value
            }
        }
    }
}
proc group_budget {patterns side} {
    set found {}
    foreach pattern $patterns {
        if {![dict exists $::budgets $pattern $side]} {
            error "the tile's configuration gives no $side budget for $pattern"
        }
        lappend found [dict get $::budgets $pattern $side]
    }
    if {[llength [lsort -unique $found]] != 1} {
        error "the tile's configuration gives $patterns different budgets: $found"
    }
    return [lindex $found 0]
}
set tile_uncertainty [setting FLAT_TILE_UNCERTAINTY 0.23]

# ===========================================================================
# (a) SRAM to tile and (c) SRAM read paths
# ===========================================================================

# Capture registers behind each SRAM's A_DOUT, traced through the netlist
# rather than through timed paths, because scan_en holds the capture flops
# on their scan inputs in shift mode.
set register_names [dict create]
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}

proc registers_behind {pin depth} {
    set found {}
    set net [$pin net]
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [instance_of [get_full_name $load]]
        if {[dict exists $::register_names $instance]} {
            lappend found $instance
        } elseif {[llength [get_pins -quiet $instance/* -filter "direction == input"]] == 1} {
            foreach output [get_pins -quiet $instance/* -filter "direction == output"] {
                lappend found {*}[registers_behind $output [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set captured_by {}
dict for {number sram} $srams {
    set outputs [get_pins -quiet $sram/A_DOUT*]
    if {[llength $outputs] == 0} {
        error "$sram has no A_DOUT pins"
    }
    set count 0
    foreach pin $outputs {
        foreach instance [registers_behind $pin 0] {
            dict set captured_by $instance $number
            incr count
        }
    }
    if {$count < [llength $outputs]} {
        error "only $count of the [llength $outputs] A_DOUT bits of $sram reach a register"
    }
}

rule "(c) SRAM read paths"
line [format "%-28s %-5s %8s %8s %6s  %s" sram side setup hold paths "worst setup path"]
dict for {number sram} $srams {
    foreach side {out in} {
        if {$side eq "out"} {
            set where [list -from [get_pins $sram/A_DOUT*]]
        } else {
            set where [list -to [get_cells $sram]]
        }
        set setup_paths [paths max {*}$where]
        set hold_paths  [paths min {*}$where]
        set count [llength $setup_paths]
        if {$count == 0} {
            error "no SRAM read path $side of $sram"
        }
        set path [lindex [lsort -real -index 0 $setup_paths] 0]
        set text "[lindex $path 1] to [lindex $path 2]"
        line [format "%-28s %-5s %8s %8s %6d  %s" sram$number $side [slack_text [worst $setup_paths]] \
            [slack_text [worst $hold_paths]] $count $text]
        row sram-read sram$number/$side [worst $setup_paths] [worst $hold_paths] $count ""
    }
}

rule "(a) SRAM to tile paths"
foreach tile $tiles {
    set setup_paths [paths max -through [get_pins $tile/weight_*]]
    set hold_paths  [paths min -through [get_pins $tile/weight_*]]
    if {[llength $setup_paths] == 0} {
        error "no SRAM to tile path into $tile"
    }
    set by_sram {}
    foreach side {setup hold} found [list $setup_paths $hold_paths] {
        foreach path $found {
            lassign $path slack start end
            set start [instance_of $start]
            if {![string match $tile/* $end]} {
                error "the weight path from $start ends outside $tile at $end"
            }
            if {![dict exists $captured_by $start]} {
                error "the weight path into $end starts at $start, which captures no SRAM"
            }
            set number [dict get $captured_by $start]
            dict lappend by_sram $number $side $slack
            if {$side eq "setup"} {
                line [format "%-8s sram%-2s %-48s %8s" $tile $number $end [slack_text $slack]]
            }
        }
    }
    foreach number [lsort -integer [dict keys $by_sram]] {
        set setup ""
        set hold ""
        set count 0
        foreach {side slack} [dict get $by_sram $number] {
            if {[set $side] eq "" || $slack < [set $side]} {
                set $side $slack
            }
            if {$side eq "setup"} {
                incr count
            }
        }
        row sram-tile $tile/sram$number $setup $hold $count ""
    }
    row sram-tile $tile [worst $setup_paths] [worst $hold_paths] [llength $setup_paths] ""
}

# ===========================================================================
# (b) Tile to tree paths
# ===========================================================================

rule "(b) Tile to tree paths"
foreach tile $tiles {
    set setup_paths [paths max -through [get_pins $tile/sum_*]]
    set hold_paths  [paths min -through [get_pins $tile/sum_*]]
    set tree_setup {}
    set tree_hold {}
    foreach side {setup hold} found [list $setup_paths $hold_paths] {
        foreach path $found {
            lassign $path slack start end
            if {![string match u_tree/* $end]} {
                line [format "%-8s %-56s %8s  not in the tree" $tile $end [slack_text $slack]]
                continue
            }
            lappend tree_$side $path
            if {$side eq "setup"} {
                line [format "%-8s %-56s %8s" $tile $end [slack_text $slack]]
            }
        }
    }
    if {[llength $tree_setup] == 0} {
        error "no tile to tree path from $tile"
    }
    row tile-tree $tile [worst $tree_setup] [worst $tree_hold] [llength $tree_setup] ""
}

# ===========================================================================
# (d) Tile port budgets against flat slack
# ===========================================================================

# Arrival is taken at the first cell pin inside the tile and required time
# at the tile's output driver, so that each figure includes the tile's own
# share of the boundary net and errs on the safe side.
set port_groups {
    pixel    in  {pixel_*}
    weight   in  {weight_*}
    rst_n    in  {rst_n}
    scan_in  in  {scan_in*}
    sum      out {sum_*}
    scan_out out {scan_out*}
}
# Every group must carry paths in every mode, except the scan ports in
# functional mode, where scan_en holds the flops on their data inputs.
# scan_en itself is held constant in both modes, so it carries none.
set optional [dict create func {scan_in scan_out} shift {}]
set budget_misses 0

rule "(d) Tile port budgets"
line "Inputs: latest arrival after the tile's mean clock arrival, against the group's budget."
line [format "Outputs: earliest required time after the tile's mean clock arrival, against %.3f - budget - %s ns." \
    $period $tile_uncertainty]
line [format "%-8s %-9s %-4s %8s %8s %8s %8s %8s %6s" tile group side time budget margin setup hold paths]
foreach tile $tiles {
    foreach {group direction patterns} $port_groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $tile/ $pattern}]]
        set setup_paths {}
        set hold_paths {}
        if {[llength $pins]} {
            set setup_paths [paths max -boundary [list $tile $direction] -through $pins]
            set hold_paths  [paths min -through $pins]
        }
        if {[llength $setup_paths] == 0} {
            if {$group in [dict get $optional $mode]} {
                line [format "%-8s %-9s %-4s no paths in this mode" $tile $group $direction]
                row budget $tile/$group "" "" 0 "no paths in this mode"
                continue
            }
            error "no path through the $group pins of $tile"
        }
        set time ""
        foreach path $setup_paths {
            set value [expr {[lindex $path 3] - $latency($tile)}]
            if {$direction eq "in"} {
                if {$time eq "" || $value > $time} {
                    set time $value
                }
            } else {
                if {$time eq "" || $value < $time} {
                    set time $value
                }
            }
        }
        if {$direction eq "in"} {
            set budget [group_budget $patterns in]
            set margin [expr {$budget - $time}]
            set detail [format "arrival %.3f, budget %.3f" $time $budget]
        } else {
            set budget [expr {$period - [group_budget $patterns out] - $tile_uncertainty}]
            set margin [expr {$time - $budget}]
            set detail [format "required %.3f, budget %.3f" $time $budget]
        }
        # A group that misses its budget fails the run like a slack miss,
        # because the tile was closed against that budget alone.
        if {$margin < 0} {
            incr budget_misses
            append detail ", MISSED"
        }
        set setup [worst $setup_paths]
        set hold [worst $hold_paths]
        line [format "%-8s %-9s %-4s %8.3f %8.3f %+8.3f %8s %8s %6d" $tile $group $direction $time $budget \
            $margin [slack_text $setup] [slack_text $hold] [llength $setup_paths]]
        row budget $tile/$group $setup $hold [llength $setup_paths] [format "%s, margin %+.3f" $detail $margin]
    }
}

line "Tile port budgets missed: $budget_misses"

# ===========================================================================
# (e) Worst slack overall and inside each tile
# ===========================================================================

set stream [open [need_file [setting FLAT_SIGNOFF_CSV]] r]
set alone {}
foreach entry [split [read $stream] "\n"] {
    lassign [split $entry ,] level figure value
    if {$level eq "tile" && $figure in {setup_slack_ns hold_slack_ns}} {
        dict set alone $figure $value
    }
}
close $stream
if {[dict size $alone] != 2} {
    error "the sign-off record holds no tile setup and hold slack"
}

rule "(e) Worst slack"
line "The tile alone was signed off at [dict get $alone setup_slack_ns] ns setup and\
[dict get $alone hold_slack_ns] ns hold, the worst of its modes and corners."
line [format "%-10s %8s %8s %8s %8s %6s" scope setup alone hold alone paths]

set setup_paths [paths max]
set hold_paths  [paths min]
if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
    error "no timed path in the design"
}
set setup_violations [violations $setup_paths]
set hold_violations  [violations $hold_paths]
line [format "%-10s %8s %8s %8s %8s %6d" all [slack_text [worst $setup_paths]] -- \
    [slack_text [worst $hold_paths]] -- [llength $setup_paths]]
row worst all [worst $setup_paths] [worst $hold_paths] [llength $setup_paths] \
    "violating endpoints: $setup_violations setup, $hold_violations hold"

foreach tile $tiles {
    set cells [get_cells [lsearch -all -inline -glob [dict keys $register_names] $tile/*]]
    set inner_setup [paths max -from $cells -to $cells]
    set inner_hold  [paths min -from $cells -to $cells]
    if {[llength $inner_setup] == 0} {
        error "no register to register path inside $tile"
    }
    set setup [worst $inner_setup]
    set hold [worst $inner_hold]
    set setup_alone [dict get $alone setup_slack_ns]
    set hold_alone [dict get $alone hold_slack_ns]
    line [format "%-10s %8s %+8.3f %8s %+8.3f %6d" $tile [slack_text $setup] $setup_alone \
        [slack_text $hold] $hold_alone [llength $inner_setup]]
    row inside $tile $setup $hold [llength $inner_setup] \
        [format "alone %+.3f setup, %+.3f hold" $setup_alone $hold_alone]
}

rule "Worst paths"
sta::redirect_string_begin
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
line [sta::redirect_string_end]

# ===========================================================================
# Results
# ===========================================================================

set elapsed [expr {[clock seconds] - $start_time}]
if {$estimate} {
    line "This result is an estimate: the top has no SPEF or no clock tree."
}
line "Run time: $elapsed s"
close $report
close $rows
file rename -force $stem.rpt.tmp $stem.rpt
file rename -force $stem.rows.tmp $stem.rows

set stream [open $stem.count w]
puts $stream "$setup_violations $hold_violations $budget_misses $estimate $elapsed"
close $stream
puts [format "flat_timing: %s %s setup %s ns, hold %s ns, %d setup and %d hold violating endpoints, %d tile port budgets missed, %d s%s" \
    $corner $mode [slack_text [worst $setup_paths]] [slack_text [worst $hold_paths]] \
    $setup_violations $hold_violations $budget_misses $elapsed [expr {$estimate ? ", estimate" : ""}]]
