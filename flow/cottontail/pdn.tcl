# ===========================================================================
# pdn.tcl  Top grid on Metal1, Metal5 and TopMetal1
# ===========================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# The TopMetal1 straps are the top's supply pins. TopMetal2 belongs to the
# chip, so the grid has no ring and nothing above TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 37.80 -spacing 16.70 -offset 17.01
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 50.40 -spacing 21.20 -offset 10.00 \
    -extend_to_boundary

# The offset centres each Metal5 strap in a row, clear of both rails. A
# strap that lies on a rail gets a via stack from Metal1 along its whole
# length, and that wall closes Metal2 to Metal4 to every vertical wire.
# It also keeps the straps 16 um or more from the SRAMs' pin edges
# (y = 152 and 400 um). At an offset of 1.89 um a VDD strap ran 1.47 um
# beyond the even SRAMs' pin edge, where every net that comes down to
# those pins from TopMetal1 needs its Via4, and a detailed route of top
# run 20's trees kept 48 faults there.
# With the straps clear of the rails, the Metal1 to Metal5 pair makes no
# vias, but without it pdngen reports every rail between two Metal5 straps
# as unconnected (PDN-0178).
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ===========================================================================
# Weight SRAMs
# ===========================================================================

# The SRAM supply pins run upright on Metal4 over the whole macro, with
# VDD! below VDDARRAY!. Stripes every 12.6 um reach both.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 12.60 -spacing 4.10 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ===========================================================================
# Tiles
# ===========================================================================

# A tile's supply pins are its own Metal5 straps, crossed by the top's
# TopMetal1 straps.
define_pdn_grid -name tile -macro -cells tile -voltage_domains CORE

add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
