# ===========================================================================
# config.mk  ORFS configuration of the top level
# ===========================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TOP_DIR := $(PROJECT_ROOT)/flow/cottontail

export DESIGN_NAME     = cottontail
export DESIGN_NICKNAME = cottontail
export NUM_CORES       = 8

# ---------------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------------
# The tile's RTL is left out, so that the tile is read from its Liberty
# view as a hardened block.
TOP_RTL_FILES ?= clock_gate.sv reset_sync.sv weight_sram.sv fp17_add.sv \
                 slice_tree.sv coef_accumulator.sv pixel_feeder.sv \
                 weight_store.sv register_file.sv cottontail.sv

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_RTL_FILES))
export SDC_FILE     ?= $(PROJECT_ROOT)/constraints/cottontail.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# TILE_VIEWS holds tile.lef, tile_slow.lib and tile_fast.lib. targets.mk
# passes its TOP_VIEWS, the routed tile's views once tile-views has
# written them, and TILE_GDS.
# The SRAM's Liberty views are run-time copies made by targets.mk, whose
# A_DOUT limit is given in pF as the tables' largest load.
SRAM       = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS = $(WORK_HOME)/sram_views
TILE_VIEWS ?= $(TOP_DIR)/tile_estimate
TILE_GDS   ?=

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/tile.lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds $(TILE_GDS)
export MACRO_SLOW_LIB_FILES = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/tile_slow.lib
export MACRO_FAST_LIB_FILES = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/tile_fast.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 7500

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# floorplan.tcl derives the outline from the tile's size and stops the run
# if these figures disagree with it.
export DIE_AREA  = 0 0 3180 1060
export CORE_AREA = 2.88 3.78 3177.12 1056.24

export POST_FLOORPLAN_TCL  = $(TOP_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/check_grid.tcl

# Tiles 0 and 1 are mirrored (MY) and tiles 2 and 3 stand at R0. Unless
# TILE_ROW_CELLS is 1, the tiles are packed 25 um apart and the rows
# beside them are dropped.
export TILE_MIRRORED  ?= 0 1
export TILE_ROW_CELLS ?= 0

export MACRO_HALO_X  = 5.04
export MACRO_HALO_Y  = 3.78
export ROW_MIN_WIDTH = 60

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# The tree, the accumulators and the even capture registers are fenced into
# the tree strip for global placement only.
export PRE_GLOBAL_PLACE_TCL  = $(TOP_DIR)/tree_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl

# Chains 0 to 5 hold the clk flops and chain 6 the aclk flops. The tiles'
# chains are wired in the RTL.
export SCAN_STITCH_TCL   = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk clk clk aclk

# Timing-driven placement keeps none of its buffers. A buffer that it adds
# belongs to no group, so the fence would push it out of the tree strip
# and its nets would cross the weight block.
export GPL_KEEP_OVERFLOW = 0

export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree as well. The SRAM views give
# A_CLK a clock tree path, so that the tree builder clocks the SRAMs early,
# and the tile's view gives its own insertion delay (targets.mk).
# The tree is built without obstruction awareness, which moved branch
# buffers out of the weight block and the tile row to worse places: 19
# register clock pins over 0.25 ns of slew at placement on top run 20,
# against 1 without (slow corner, placement parasitics). CTS_ARGS replaces
# the flow's own arguments, so cluster size and buffer distance are flags.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
                     -sink_clustering_size 8 -distance_between_buffers 100 \
                     -no_obstruction_aware

# Timing is repaired in the hook, once the SDC is read on the built trees.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CTS_SETUP_MARGIN   = 0.25
export HOLD_SLACK_MARGIN      = 0.08
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Layer RC fitted to sign-off's extraction of top run 20 (layer_rc.tcl,
# written by fit_layer_rc.py). With the platform's values the global route
# read setup 1.7 ns better than sign-off, and with the fitted ones 0.23 ns
# worse. Repair at global route took top run 21 from -0.76 to -0.23 ns,
# but its 467 setup and 175 hold buffers left 13 overflows in the north
# strip beside tile 3 (GRT-0232), so it is skipped, and the ECO repairs
# the routed top on sign-off's own extraction.
export LAYER_PARASITICS_FILE   = $(TOP_DIR)/layer_rc.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_DIR)/pre_global_route.tcl

# ECO (eco.tcl, eco_fixes.tcl): clock loads whose edge is slower than
# ECO_CLOCK_SLEW ns at the slow corner get a leaf buffer of their own
# where a buffer can shorten their wire (sign-off allows 150 ps at the
# typical corner, which read 0.82 times the slow corner's slew on top run
# 23; a buffer also makes the clock later, which moved a port register's
# clock 0.33 ns on the release layout, so only edges near the limit get
# one); port registers more than ECO_PORT_SKEW ns from their clock's mean
# arrival at the slow corner move to a nearer leaf (sign-off allows
# 0.5 ns); and logic cells whose nets reach ECO_DRIVER_SLEW ns or
# ECO_DRIVER_CAP pF get a buffer beside them (Liberty allows 2.507 ns and
# 0.3 pF on most outputs).
# A round whose input is clean by its extraction, with register clock
# edges within ECO_CLEAN_CLOCK_SLEW and port registers within
# ECO_CLEAN_PORT_SKEW of the mean, writes it unchanged.
export ECO_CLOCK_SLEW  = 0.175
export ECO_CLEAN_CLOCK_SLEW = 0.175
export ECO_CLEAN_PORT_SKEW  = 0.45
export ECO_PORT_SKEW   = 0.3
export ECO_DRIVER_SLEW = 1.8
export ECO_DRIVER_CAP  = 0.25
# SRAM outputs get a buffer beside them from ECO_MACRO_CAP pF on, 0.006 pF
# under their limit of 0.064 pF, since a round's own route can move such
# a net by more than its margin (release build 4, u_sram2/A_DOUT[6]).
export ECO_MACRO_CAP   = 0.058
export ECO_MACRO_CELLS = RM_IHPSG13_*
# A round's repair aims at ECO_SETUP_MARGIN ns of setup slack, because the
# nets that it routes again moved setup by up to 0.2 ns between its own
# estimate and the next extraction (release layout, rounds 2 and 3).
export ECO_SETUP_MARGIN = 0.15
# Logic cells on paths still under that margin after the repair, whose
# output edge is slower than ECO_STAGE_SLEW ns at the slow corner, get a
# buffer beside them, since the resizer in the ECO only sizes cells and
# the library's o21ai and a21oi stop at two drive strengths (release
# build 2: an o21ai_1 at 0.89 ns and an a21oi_2 at 0.67 ns on the last
# miss).
export ECO_STAGE_SLEW = 0.5

# The trial route of the placed top (top-grt) counts the crossings of the
# SRAM rows in the weight block (um).
export WEIGHT_BLOCK = 40 152 2486 400

# ---------------------------------------------------------------------------
# Route and finish
# ---------------------------------------------------------------------------

# Decap cells break M1.b beside some cells, so the rows take plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
