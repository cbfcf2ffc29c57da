# ===========================================================================
# cottontail.sdc  Top constraints, flow and sign-off modes
# ===========================================================================

# The mode files set sdc_mode before they source this file. The flow reads
# it alone and leaves scan_en and test_mode free, so that shift paths are
# timed at the functional period and repaired for hold.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "cottontail.sdc: unknown mode $sdc_mode"
}

# ===========================================================================
# Clocks clk and aclk
# ===========================================================================

# The clock block divides clk by two for aclk, whose rising edges fall on
# every other clk edge. In shift mode it bypasses the divider and both
# clocks run at 40 ns in phase.
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_ports aclk]
} else {
    create_clock -name clk -period 7.5 [get_ports clk]
    create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]
}

set_clock_uncertainty -setup 0.23 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk aclk}]

# aclk leaves the clock block's divider flop 0 to 0.2 ns after clk reaches
# the block's clk pin. A source latency on a generated clock would replace
# the measured one, so the window is added to the uncertainty of the paths
# that it can shorten: aclk to clk for setup and clk to aclk for hold.
set_clock_uncertainty -setup [expr {0.23 + 0.2}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.05                 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -setup 0.23                 -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  [expr {0.05 + 0.2}] -from [get_clocks clk]  -to [get_clocks aclk]

# ===========================================================================
# Mode pins
# ===========================================================================

set test_value [dict get {func 0 shift 1 flow {}} $sdc_mode]
if {$test_value ne ""} {
    # scan_en selects every flop's scan input and opens every clock gate,
    # so each signed-off mode holds it at its own value.
    set_case_analysis $test_value [get_ports scan_en]
    # test_mode routes each raw reset around its synchronizer. It is low in
    # functional mode and high while the chains shift.
    set_case_analysis $test_value [get_ports test_mode]
}

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival aclk]

# Pixel stream
set pixel_inputs [get_ports {pixel_data* pixel_valid pixel_first pixel_last}]
set_input_delay  {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay  {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pixel_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pixel_ready]

# Coefficient stream
set_output_delay {*}$core_outside -max 2.6 [get_ports {coef_data* coef_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {coef_data* coef_valid}]
set_input_delay  {*}$core_outside -max 2.6 [get_ports coef_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports coef_ready]

# Register port
set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                            s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                            s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                            s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max 6.0 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Test ports
# Tile chains enter a tile up to 1.35 mm from the scan pins and must arrive
# there by 2.5 ns. About 0.55 ns of repeated wire and 0.3 ns of buffers
# leave 1.5 ns outside the block. A tile chain leaves its tile by 2.27 ns,
# which after the same wire leaves 7.27 - 2.27 - 0.85 = 4.15 ns, rounded
# down to 4.0 ns. Chain 6 holds the aclk flops.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                                  scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 1.5 $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 4.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay  {*}$axi_outside  -max 1.5 [get_ports {scan_in[6]}]
set_input_delay  {*}$axi_outside  -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$axi_outside  -max 4.0 [get_ports {scan_out[6]}]
set_output_delay {*}$axi_outside  -min 0.0 [get_ports {scan_out[6]}]

# ===========================================================================
# Raw resets
# ===========================================================================

# Leaf flops of a synchronizer are named with either separator, depending
# on how far the flow flattens the hierarchy.
proc first_stage {synchronizer} {
    # Tie cells that the flow splits off a flop take its name with a suffix,
    # so only registers count.
    set cells {}
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {[string match $synchronizer/stage1* $name] || [string match $synchronizer.stage1* $name]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] != 1} {
        error "cottontail.sdc: expected one first stage in $synchronizer, found [llength $cells]"
    }
    return [get_pins -of_objects $cells -filter "direction == input && name == D"]
}

set core_stage1 [first_stage u_core_reset]
set axi_stage1  [first_stage u_axi_reset]
set core_masked [get_ports {pixel_ready coef_valid}]
set axi_masked  [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# rst_n is asynchronous at the chip and is resampled by u_core_reset, so its
# path to the first stage needs only a bound of one clk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to $core_stage1
# The pin has no clock, so no hold check is made on that path.
set_false_path -hold -from [get_ports rst_n] -to $core_stage1

# rst_n masks pixel_ready and coef_valid through one AND gate each, so a
# falling pin withdraws both outputs within one clk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to $core_masked
# The pin has no clock, so no hold check is made on the masking path.
set_false_path -hold -from [get_ports rst_n] -to $core_masked

# rst_n also masks the pixel and coefficient handshakes into the feeder and
# the accumulator, so it reaches their registers through their logic. Those
# paths take the same bound. In the flow's mode, where test_mode is free,
# the bound covers the reset bypass to every clk register as well, and in
# shift mode the bypass bound below covers both.
if {$sdc_mode ne "shift"} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
    # The pin has no clock, so no hold check is made on these paths.
    set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
}

# aresetn is asynchronous at the chip and is resampled by u_axi_reset, so
# its path to the first stage needs only a bound of one aclk period.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports aresetn] -to $axi_stage1
# The pin has no clock, so no hold check is made on that path.
set_false_path -hold -from [get_ports aresetn] -to $axi_stage1

# aresetn masks the AXI ready and valid outputs through one AND gate each,
# so a falling pin withdraws them within one aclk period.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports aresetn] -to $axi_masked
# The pin has no clock, so no hold check is made on the masking path.
set_false_path -hold -from [get_ports aresetn] -to $axi_masked

# aresetn masks the AXI valid and ready inputs of the register file in the
# same way, so it reaches the register file's registers through their
# logic, under the same bound.
if {$sdc_mode ne "shift"} {
    set_max_delay 15.0 -ignore_clock_latency -from [get_ports aresetn] -to [get_clocks aclk]
    # The pin has no clock, so no hold check is made on these paths.
    set_false_path -hold -from [get_ports aresetn] -to [get_clocks aclk]
}

if {$sdc_mode eq "shift"} {
    # In shift mode test_mode passes each raw reset around its synchronizer
    # to the registers of its domain, and rst_n on to the aclk copy of the
    # core reset. Those paths are bounded by one shift period.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}] -to [get_clocks {clk aclk}]
    # The pins have no clock, so no hold check is made on the bypass paths.
    set_false_path -hold -from [get_ports {rst_n aresetn}] -to [get_clocks {clk aclk}]
}

# ===========================================================================
# Tile port budgets (flow mode only)
# ===========================================================================

# The tiles were closed with their inputs arriving by the specification's
# budgets after the tile's mean register clock (2.5 ns for the pixel
# inputs and rst_n, 4.0 ns for the weights). The tile's views time the
# top against what the tile needs, which leaves more room, so without a
# bound of their own the flow let u_tile0's pixel inputs arrive at
# 2.585 ns and u_tile3's rst_n at 2.895 ns (flat timing of release build
# 4). In the flow's mode, once the trees are built, each such pin gets a
# data check against the tile's clock pin, whose registers are clocked
# the tile's mean insertion delay after it, taken from the tile's slow
# view (the middle of its minimum and maximum clock tree paths). The
# clock uncertainty of the check is kept as margin. Before the trees the
# checks are left out: in the first clean build that placed with them,
# the readback path to u_registers/s_axi_rdata read 0.9 ns worse after
# the tree, before repair, than on release build 4's placement, which had
# none, and test_mode's path through the reset bypass to the tiles' rst_n
# (timed only in this mode) still missed its check by 0.78 ns after the
# repair. The flow repairs setup after the tree in the functional mode
# (post_cts.tcl, eco.tcl), where test_mode is 0. The signed-off modes and the hand-off
# views do not carry these checks (views.tcl drops them), and the tile's
# output budgets and scan_in are left to the port budgets above and to
# the flat timing, where they have held with 0.26 ns or more.
proc tile_insertion {} {
    set views {}
    foreach path [split $::env(MACRO_SLOW_LIB_FILES)] {
        if {[file tail $path] eq "tile_slow.lib"} {
            lappend views $path
        }
    }
    if {[llength $views] != 1} {
        error "cottontail.sdc: MACRO_SLOW_LIB_FILES names [llength $views] tile_slow.lib files"
    }
    set stream [open [lindex $views 0]]
    set text [read $stream]
    close $stream
    set paths {}
    set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "cottontail.sdc: no ${kind}_clock_tree_path rise value in [lindex $views 0]"
        }
        lappend paths $value
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set tile_offset [tile_insertion]
    set tiles [get_cells -quiet {u_tile0 u_tile1 u_tile2 u_tile3}]
    if {[llength $tiles] != 4} {
        error "cottontail.sdc: found [llength $tiles] of the four tiles"
    }
    foreach tile $tiles {
        set name [get_full_name $tile]
        foreach {pattern budget} {pixel_* 2.5 rst_n 2.5 weight_* 4.0} {
            set pins [get_pins -quiet $name/$pattern]
            if {![llength $pins]} {
                error "cottontail.sdc: $name has no pin $pattern"
            }
            foreach pin $pins {
                set_data_check -rise_from [get_pins $name/clk] -to $pin \
                    -setup [expr {-($tile_offset + $budget)}]
            }
        }
    }
}
