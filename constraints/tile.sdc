# ===========================================================================
# tile.sdc  Tile constraints, flow and sign-off modes
# ===========================================================================

# The mode files set sdc_mode before they source this file. The flow reads
# it alone and leaves scan_en free, so that shift paths are timed at the
# functional period and repaired for hold.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
    error "tile.sdc: unknown mode $sdc_mode"
}

# ===========================================================================
# Clock clk
# ===========================================================================

# The clock block bypasses its divider in shift mode and runs every clock
# at 40 ns.
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 7.5 [get_ports clk]
}

set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ===========================================================================
# Mode pins
# ===========================================================================

set scan_value [dict get {func 0 shift 1 flow {}} $sdc_mode]
if {$scan_value ne ""} {
    # scan_en selects every flop's scan input and opens every clock gate,
    # so each signed-off mode holds it at its own value.
    set_case_analysis $scan_value [get_ports scan_en]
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
set outside [at_mean_arrival clk]

# Pixel and reset inputs
# Each comes from a top register in the north strip or the tree strip and
# arrives by 2.5 ns. Clock-to-output (about 0.5 ns at the slow corner) and
# 1.1 mm of repeated wire at 0.4 ns/mm (0.44 ns) take 0.94 ns of that,
# which leaves 1.56 ns for the top's buffers and detours. The tile keeps
# 7.5 - 2.5 - 0.23 = 4.77 ns to its input registers.
set tile_inputs [get_ports {pixel_valid pixel_even* pixel_odd* rst_n}]
set_input_delay {*}$outside -max 2.5 $tile_inputs
set_input_delay {*}$outside -min 0.0 $tile_inputs

# Weight inputs
# The odd weights come from capture registers south of the weight block,
# across it with no room for a repeater, and up the channels beside the
# tiles: they arrived 2.57 to 3.61 ns after the tile's mean clock at the
# slow corner in the release build (flat timing, budgets), against 2.5 ns.
# They arrive by 4.0 ns, and the tile keeps 7.5 - 4.0 - 0.23 = 3.27 ns to
# its input registers, which stand at its pins.
set weight_inputs [get_ports {weight_even* weight_odd*}]
set_input_delay {*}$outside -max 4.0 $weight_inputs
set_input_delay {*}$outside -min 0.0 $weight_inputs

# Sum outputs
# They leave a register at the tile edge. The top needs 5 ns for the wire
# and half an adder of its first tree level, which leaves
# 7.5 - 5.0 - 0.23 = 2.27 ns for clock-to-output and the output buffer.
set tile_outputs [get_ports {sum_valid sum_data*}]
set_output_delay {*}$outside -max 5.0 $tile_outputs
set_output_delay {*}$outside -min 0.0 $tile_outputs

# Scan ports
# The chains run from the top's scan pins in the south strip, about 1.35 mm
# from tile 0's corner. scan_en shares the pixel budget; scan_in arrived
# 2.52 to 3.23 ns after the tile's clock in the release build and takes the
# weights' 4.0 ns, and scan_out leaves 5.6 ns for the wire back, where the
# top needed tile 0's by 1.93 ns against the 2.27 ns that 5.0 ns leaves.
# The flow times them at 7.5 ns, so it closes them too.
set_input_delay  {*}$outside -max 2.5 [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay  {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
