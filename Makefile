# ===========================================================================
# Makefile  Build targets of the Cottontail-CMP block
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= /usr/bin/python3
# Thread counts are fixed, because the detailed router's result depends on
# them and a rebuild must repeat the recorded runs.
NUM_CORES := 8

# ===========================================================================
# Tile flow
# ===========================================================================

TILE_WORK     ?= $(CURDIR)/build/tile
TILE_VARIANT  ?= base
TILE_CONFIG   ?= $(CURDIR)/flow/tile/config.mk
TILE_RESULTS   = $(TILE_WORK)/results/ihp-sg13g2/tile/$(TILE_VARIANT)
TILE_CHECK_DB ?= $(TILE_RESULTS)/3_3_place_gp.odb
TILE_FLOW      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TILE_CONFIG) \
                 WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
                 NUM_CORES=$(NUM_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-check

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(TILE_FLOW) $(TILE_RESULTS)/3_3_place_gp.odb

tile-timing: tile-place
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_3_place_gp_timing \
	    TIMING_DB=$(TILE_RESULTS)/3_3_place_gp.odb

tile-check:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_TABLE=$(CURDIR)/flow/tile/floorplan_checks.tcl \
	    CHECK_DB=$(TILE_CHECK_DB) \
	    CHECK_FLOORPLAN_DB=$(TILE_RESULTS)/2_floorplan.odb

.PHONY: tile-cts tile-route tile-final tile-views tile-scan

tile-cts: tile-place
	$(TILE_FLOW) cts

tile-route: tile-cts
	$(TILE_FLOW) route

# The flow's GDS merge depends on a phony target (check-klayout), so each
# 'finish' merges the GDS again and writes a new file, and a sign-off run
# that has judged the old one no longer matches it: in the resumed release
# build 4 the tile's scan trace step merged the tile's GDS again after the
# tile's sign-off, and the top's LVS and levels checks found no run that
# had judged it. The tile's final GDS is therefore made once; a later
# tile-final runs no flow step while it exists (remove it to redo the
# finish of a changed route).
TILE_FINAL_GDS = $(TILE_RESULTS)/6_final.gds

tile-final: $(TILE_FINAL_GDS)

$(TILE_FINAL_GDS): | tile-route
	$(TILE_FLOW) finish

tile-scan: tile-final
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_trace.tcl \
	    RUN_LOG_NAME_STEM=6_scan_trace \
	    SCAN_TRACE_DB=$(TILE_RESULTS)/6_final.odb

# Sign-off's extraction names each corner after its standard-cell view.
RC_CORNER_slow = slow_1p08V_125C
RC_CORNER_fast = fast_1p32V_m40C
RC_CORNER_typ  = typ_1p20V_25C

# Abstracts for the top
# Each Liberty view is written in a session with its corner alone, because
# with both loaded the fast view takes the slow clock-to-output, and on the
# sign-off command's extraction of the final layout at that corner.
TILE_VIEW_DIR = $(TILE_WORK)/views
# The extraction for the views lies outside build/signoff, which holds
# the sign-off runs of record.
TILE_VIEW_RC  = $(CURDIR)/build/views-rc/tile/parasitics
TILE_VIEW  = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl VIEWS_DIR=$(TILE_VIEW_DIR) VIEWS_NAME=tile

tile-views: tile-final
	rm -rf $(TILE_VIEW_DIR)
	signoff run signoff/tile.toml --only parasitics --out $(dir $(TILE_VIEW_RC))
	$(TILE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow VIEWS_LEF=1 VIEWS_SPEF=$(TILE_VIEW_RC)/$(RC_CORNER_slow).spef
	$(TILE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast VIEWS_LEF=0 VIEWS_SPEF=$(TILE_VIEW_RC)/$(RC_CORNER_fast).spef
	$(TILE_VIEW) CORNERS=typ  RUN_LOG_NAME_STEM=views_typ  VIEWS_LEF=0 VIEWS_SPEF=$(TILE_VIEW_RC)/$(RC_CORNER_typ).spef

# ===========================================================================
# Top flow
# ===========================================================================

include flow/cottontail/targets.mk

# ===========================================================================
# Simulations and layout checks
# ===========================================================================

include tb/sim.mk
include tb/formal/formal.mk
include scripts/checks.mk
include scripts/flat_timing.mk

# ===========================================================================
# Sign-off
# ===========================================================================

# Every level is built to GDS from the committed files and signed off, and
# the project's own checks run on the result. Each step runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT   ?= $(CURDIR)/build/signoff
SIGNOFF_JOBS  ?= 6
SIGNOFF_STEPS  = signoff-tile signoff-top tile-scan top-scan flat-timing \
                 check-layout-tile check-layout-top sim-scan-tile sim-scan-top sim-reset-x \
                 sim-bench-long sim-bench-long-cases

.PHONY: signoff signoff-build signoff-tile signoff-top handoff

signoff-build:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-views

# The figures of a whole run are recorded in runs/signoff.csv, which is
# committed with the run's record.
SIGNOFF_RECORD ?= --record

signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tile

signoff-top:
	signoff run signoff/cottontail.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/cottontail

signoff: signoff-build
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Views for chip integration
handoff: top-views
	cp -r $(TILE_VIEW_DIR) $(TOP_HANDOFF)/tile
	cp $(TILE_RESULTS)/6_final.gds $(TOP_HANDOFF)/tile/tile.gds
	cp doc/specification.rst doc/interface.rst doc/integration.rst $(TOP_HANDOFF)/
	cp -r model $(TOP_HANDOFF)/model
	cd $(TOP_HANDOFF) && find . -type f ! -name SHA1SUMS | sort | xargs sha1sum > SHA1SUMS

# ===========================================================================
# Continuous integration
# ===========================================================================

CI_OUT      = $(CURDIR)/build/ci
TILE_PLACED = $(TILE_RESULTS)/3_3_place_gp.odb

# The top is built in a folder of its own on the placed tile's views, since
# CI has no routed tile and the committed estimate has another outline. The
# placed tile's outline and pins are those of its floorplan.
CI_TILE_VIEWS = $(CI_OUT)/tile-views
CI_TOP_WORK  ?= $(CI_OUT)/cottontail-flow
CI_TOP        = $(MAKE) --no-print-directory TOP_WORK=$(CI_TOP_WORK) TOP_VIEWS=$(CI_TILE_VIEWS)
TOP_SYNTH     = $(CI_TOP_WORK)/results/ihp-sg13g2/cottontail/base/1_2_yosys.v

.PHONY: ci ci-model ci-function ci-formal ci-flow ci-tile-views ci-early ci-floorplan ci-reset \
        ci-handoff-gds ci-antenna

ci: ci-model ci-function ci-formal ci-reset ci-flow ci-early ci-floorplan ci-handoff-gds ci-antenna

ci-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/make_vectors.py --check

# Lock, design, bench and mutants of each level, and the top bench's bad
# inputs
ci-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile-function
	signoff run signoff/cottontail.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cottontail-function
	$(MAKE) --no-print-directory bench-cases

# Proofs of the mutants that no stimulus shows, and their bad inputs
ci-formal:
	$(MAKE) --no-print-directory formal-cases

# Four-state reset simulation of the RTL, and its bad inputs
ci-reset:
	$(MAKE) --no-print-directory sim-reset-x
	$(MAKE) --no-print-directory sim-reset-x-cases

# The tile is placed, and the top synthesized and floorplanned
ci-flow: ci-tile-views
	$(CI_TOP) top-floorplan

# The flow writes the views beside the tile's results, from where they are
# moved to CI's folder.
ci-tile-views: tile-place
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_3_place_gp
	rm -rf $(CI_TILE_VIEWS) && mkdir -p $(CI_TILE_VIEWS)
	mv $(addprefix $(TILE_RESULTS)/,tile.lef tile_slow.lib tile_fast.lib) $(CI_TILE_VIEWS)/

ci-early: ci-flow
	signoff run signoff/tile.toml --early $(TILE_PLACED) --out $(CI_OUT)/tile-early
	signoff run signoff/cottontail.toml --early $(TOP_SYNTH) --out $(CI_OUT)/cottontail-early

# Floorplan and scan targets of both levels, and their bad inputs
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory tile-check
	$(CI_TOP) top-check
	$(MAKE) --no-print-directory test-floorplan-check TOP_WORK=$(CI_TOP_WORK)

# The hand-off GDS's boundary on made-up layouts, good and bad
ci-handoff-gds:
	$(PYTHON) -m unittest -v tests.test_layout_checks.HandoffGds

# The strict antenna deck on made-up layouts, good and bad
ci-antenna:
	$(MAKE) --no-print-directory test-antenna-check

# ===========================================================================
# Tests and clean-up
# ===========================================================================

.PHONY: test-floorplan-check clean clean-tile

test-floorplan-check:
	$(PYTHON) tests/test_check_floorplan.py

clean: clean-tile

clean-tile:
	rm -rf $(TILE_WORK)
