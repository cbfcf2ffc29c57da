# ============================================================================
# cottontail.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/cottontail.limits.toml"
design   = "designs/cottontail.json"
patience = 4

related_clocks = [["clk", "aclk"]]

# The final layout is the ECO's. The ECO reads this configuration's
# extraction of the routed layout before it, with -D layout=base, and
# names its own flow folder with -D work.
[vars]
work   = "build/cottontail"
layout = "eco"

[files]
synth = "$work/results/ihp-sg13g2/cottontail/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/cottontail/$layout/6_final.odb"
gds   = "$work/results/ihp-sg13g2/cottontail/$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cottontail_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cottontail_shift.sdc"]

# ----------------------------------------------------------------------------
# Test port budgets
# ----------------------------------------------------------------------------
# The scan pins run about 1.35 mm from the south pins to tile 0's corner.

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 2.6]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tile"
lef  = "build/tile/views/tile.lef"
gds  = "build/tile/results/ihp-sg13g2/tile/base/6_final.gds"
lib  = { slow = "build/tile/views/tile_slow.lib", fast = "build/tile/views/tile_fast.lib", typical = "build/tile/views/tile_typ.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0 (interface, register port)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register port decodes address bits 14 to 2 only (interface, register map)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_feeder.*", "u_accumulator.*"]
modes  = ["func"]
reason = "the raw core reset masks the pixel and coefficient handshakes that the feeder and the accumulator take, as it masks the port's outputs, so no unit moves on a transfer that the port refused (block specification, section 8.2); the paths are bounded by one clk period, and the synchronized reset clears these registers two edges after the pin"

[[crossing]]
scheme = "other"
from   = ["aresetn"]
to     = ["u_registers.*"]
modes  = ["func"]
reason = "the raw register reset masks the AXI valid and ready inputs that the register file takes, as it masks the port's outputs, so no access starts on a transfer that the port refused (block specification, section 8.2); the paths are bounded by one aclk period, and the synchronized reset clears these registers two aclk edges after the pin"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "reset pins, asynchronous at the chip; each passes a two-flop synchronizer in its own domain"

# Shift mode has no entry. The crossings check searches only the modes that
# capture, and shift mode only moves the scan chains, so an entry there
# matches nothing. The reset bypass under test_mode is exercised by the scan
# shift simulation of both final netlists.
