# ============================================================================
# tile.toml  Sign-off configuration of the tile
# ============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/results/ihp-sg13g2/tile/base/1_2_yosys.v"
odb   = "build/tile/results/ihp-sg13g2/tile/base/6_final.odb"
gds   = "build/tile/results/ihp-sg13g2/tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile holds no SRAM, but the top's testbench around it does.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Pixels and resets arrive from top registers by 2.5 ns; weights and scan
# inputs, which come across the weight block or from the south pins, by
# 4.0 ns. Sums leave 5 ns for the top's wire and half an adder, scan
# outputs 5.6 ns for the wire to the south pins (specification, budgets).

[[timing.port]]
name      = ["pixel_*", "rst_n", "scan_en"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["weight_*", "scan_in*"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["sum_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = ["*"]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"
