# ===========================================================================
# targets.mk  Make targets of the top-level flow
# ===========================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT     := $(abspath $(TOP_FLOW_DIR)/../..)

FLOW_HOME      ?= /opt/orfs/flow
PYTHON         ?= /usr/bin/python3
TOP_NUM_CORES  := 8
TOP_WORK       ?= $(TOP_ROOT)/build/cottontail
TOP_RESULTS     = $(TOP_WORK)/results/ihp-sg13g2/cottontail/base
TOP_REPORTS     = $(TOP_WORK)/reports/ihp-sg13g2/cottontail/base

# Tile views: the routed tile's abstract once tile-views has written it,
# and the committed estimate until then, which serves the synthesis in CI.
# The tile flow's own TILE_VIEWS is a different folder, so the top's
# choice has its own name.
TOP_TILE_VIEWS  ?= $(TOP_ROOT)/build/tile/views
TOP_VIEWS       ?= $(if $(wildcard $(TOP_TILE_VIEWS)/tile.lef),$(TOP_TILE_VIEWS),$(TOP_FLOW_DIR)/tile_estimate)
TILE_GDS        ?= $(TOP_ROOT)/build/tile/results/ihp-sg13g2/tile/base/6_final.gds
TOP_SDC         ?= $(TOP_ROOT)/constraints/cottontail.sdc
TOP_NOTCH       ?= 2544 0 3180 530

TOP_FLOW        = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
                  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_NUM_CORES) \
                  TILE_VIEWS=$(TOP_VIEWS) TILE_GDS=$(TILE_GDS) \
                  SDC_FILE=$(TOP_SDC) TOP_FLOW_SDC=$(TOP_SDC)
TOP_RUN         = $(TOP_FLOW) run

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-route top-final top-eco top-scan top-views \
        top-sram-views top-tile-estimate top-test-grid top-test-grt top-test-tracks

# ===========================================================================
# Stages
# ===========================================================================

top-synth: top-sram-views
	$(TOP_FLOW) synth
	mkdir -p $(TOP_REPORTS)
	cd $(TOP_VIEWS) && sha1sum tile.lef tile_slow.lib tile_fast.lib \
	    | sed 's|  |  $(TOP_VIEWS)/|' > $(TOP_REPORTS)/tile_views.txt
	$(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/report_cells.tcl \
	    RUN_LOG_NAME_STEM=1_synth_cells REPORT_DB=1_synth.odb

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

# Placed timing is read with the committed SDC, not the copy that the
# flow wrote.
top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/report_cells.tcl \
	    RUN_LOG_NAME_STEM=3_place_cells REPORT_DB=3_place.odb
	$(TOP_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_place_timing TIMING_DB=$(TOP_RESULTS)/3_place.odb
	$(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/report_paths.tcl \
	    RUN_LOG_NAME_STEM=3_place_paths REPORT_DB=3_place.odb

# Trial global route of the placed top, with ideal clocks
top-grt: top-place
	$(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/grt.tcl RUN_LOG_NAME_STEM=5_1_grt \
	    QT_QPA_PLATFORM=offscreen
	$(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/images.tcl RUN_LOG_NAME_STEM=5_1_grt_images \
	    QT_QPA_PLATFORM=offscreen

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# The routed top is repaired by ECO in up to five rounds, each in a flow
# variant of its own and each reading sign-off's extraction of the layout
# before it: a round can only estimate the nets that it routes again, and
# the next one sees them extracted. A round whose input is clean by the
# extraction writes it unchanged, which costs an extraction and a check.
# A round routes again only the nets that it changed, and its estimate of
# them is checked by the next round's extraction. The last round's 6_final
# files are the top's final layout.
TOP_ECO_RESULTS   = $(TOP_WORK)/results/ihp-sg13g2/cottontail
TOP_FINAL_VARIANT = eco
TOP_FINAL         = $(TOP_ECO_RESULTS)/$(TOP_FINAL_VARIANT)
TOP_FINAL_RUN     = $(TOP_RUN) FLOW_VARIANT=$(TOP_FINAL_VARIANT)

# The ECO reads the sign-off command's extraction of the layout before it.
TOP_ECO_SIGNOFF ?= $(TOP_ROOT)/build/signoff/cottontail-eco

# One round: variant, the variant that it repairs, and the file of gates
# that the strict antenna deck marked on that one (last round only)
TOP_ECO_ROUND = \
	rm -rf $(TOP_ECO_RESULTS)/$(1) && \
	cd $(TOP_ROOT) && signoff run signoff/cottontail.toml --only parasitics \
	    -D work=$(TOP_WORK) -D layout=$(2) --out $(TOP_ECO_SIGNOFF)-$(1) && \
	$(TOP_RUN) FLOW_VARIANT=$(2) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco_$(1) \
	    ECO_RESULTS=$(TOP_ECO_RESULTS)/$(1) ECO_SPEF_DIR=$(TOP_ECO_SIGNOFF)-$(1)/parasitics \
	    ECO_ANTENNA_POINTS=$(3) && \
	$(TOP_FLOW) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report

# Each round's last file stands for it, so that a later target does not
# repeat a round while the layout before it is older.
top-eco: top-final $(TOP_FINAL)/6_final.gds

$(TOP_ECO_RESULTS)/eco1/6_final.odb: $(TOP_RESULTS)/6_final.odb
	$(call TOP_ECO_ROUND,eco1,base)

$(TOP_ECO_RESULTS)/eco2/6_final.odb: $(TOP_ECO_RESULTS)/eco1/6_final.odb
	$(call TOP_ECO_ROUND,eco2,eco1)

$(TOP_ECO_RESULTS)/eco3/6_final.odb: $(TOP_ECO_RESULTS)/eco2/6_final.odb
	$(call TOP_ECO_ROUND,eco3,eco2)

$(TOP_ECO_RESULTS)/eco4/6_final.odb: $(TOP_ECO_RESULTS)/eco3/6_final.odb
	$(call TOP_ECO_ROUND,eco4,eco3)

# The flow's antenna checker passes gates that the project's strict copy
# of the kit's deck marks (scripts/checks.mk), one or two nets a build, a
# different one each time. The last round reads that deck's marks on the
# fourth round's GDS and puts diodes beside the marked gates. Its own
# edits are checked by the final antenna check only.
TOP_ECO_ANTENNA = $(TOP_ECO_RESULTS)/eco4/antenna

$(TOP_FINAL)/6_final.gds: $(TOP_ECO_RESULTS)/eco4/6_final.odb
	$(TOP_FLOW) FLOW_VARIANT=eco4 do-gds
	$(MAKE) --no-print-directory check-antenna-deck
	rm -rf $(TOP_ECO_ANTENNA) && mkdir -p $(TOP_ECO_ANTENNA)
	$(CHECK_KLAYOUT) -b -r $(CHECK_ANTENNA_DECK) -rd input=$(TOP_ECO_RESULTS)/eco4/6_final.gds \
	    -rd topcell=cottontail -rd report=$(TOP_ECO_ANTENNA)/marks.lyrdb -rd threads=$(TOP_NUM_CORES) \
	    > $(TOP_ECO_ANTENNA)/klayout.log 2>&1
	$(PYTHON) $(TOP_ROOT)/scripts/check_antenna.py points $(TOP_ECO_ANTENNA)/marks.lyrdb \
	    $(TOP_ECO_ANTENNA)/points.txt
	$(call TOP_ECO_ROUND,$(TOP_FINAL_VARIANT),eco4,$(TOP_ECO_ANTENNA)/points.txt)
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_FINAL_VARIANT) do-gds

top-scan: top-eco
	$(TOP_FINAL_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/scan_trace.tcl \
	    RUN_LOG_NAME_STEM=6_scan_trace SCAN_TRACE_DB=$(TOP_FINAL)/6_final.odb

# ===========================================================================
# Hand-off views
# ===========================================================================

# One session a corner, so that each Liberty view has its own
# clock-to-output. The abstract cuts its obstructions around the notch and
# leaves TopMetal2 to the chip (specification, supply grid), and the GDS's
# placement boundary is the L (handoff_gds.py).
TOP_HANDOFF ?= $(TOP_ROOT)/build/handoff
TOP_VIEW     = $(TOP_FINAL_RUN) RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/views.tcl \
               VIEWS_DIR=$(TOP_HANDOFF) VIEWS_NAME=cottontail

# The resets are asynchronous at the chip and resampled inside, so their
# setup arcs come out of the views, and the clock pins' tree paths are the
# extremes of the arrivals at the top's own flip-flops (views.tcl).
TOP_ASYNC_INPUTS = rst_n aresetn

# Each view is timed on the sign-off command's extraction of the final
# layout at its corner, and that extraction is handed off as the SPEF of
# the corner, with a netlist that keeps the antenna diodes whose pins the
# SPEF names (views.tcl).
TOP_VIEW_RC ?= $(TOP_ROOT)/build/views-rc/cottontail/parasitics

top-views: top-eco
	rm -rf $(TOP_HANDOFF)
	cd $(TOP_ROOT) && signoff run signoff/cottontail.toml --only parasitics \
	    -D work=$(TOP_WORK) -D layout=$(TOP_FINAL_VARIANT) --out $(dir $(TOP_VIEW_RC))
	$(TOP_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow VIEWS_LEF=1 VIEWS_NETLIST=1 \
	    VIEWS_SPEF=$(TOP_VIEW_RC)/$(RC_CORNER_slow).spef \
	    VIEWS_NOTCH="$(TOP_NOTCH)" VIEWS_FREE_LAYERS=TopMetal2 VIEWS_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)" \
	    VIEWS_CLOCK_TREE=registers
	$(TOP_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast VIEWS_LEF=0 \
	    VIEWS_SPEF=$(TOP_VIEW_RC)/$(RC_CORNER_fast).spef \
	    VIEWS_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)" VIEWS_CLOCK_TREE=registers
	$(PYTHON) $(TOP_ROOT)/scripts/handoff_gds.py $(TOP_FINAL)/6_final.gds $(TOP_HANDOFF)/6_final.gds \
	    --notch $(TOP_NOTCH)
	cp $(TOP_VIEW_RC)/$(RC_CORNER_slow).spef $(TOP_HANDOFF)/cottontail_slow.spef
	cp $(TOP_VIEW_RC)/$(RC_CORNER_fast).spef $(TOP_HANDOFF)/cottontail_fast.spef
	cp $(TOP_ROOT)/constraints/cottontail.sdc $(TOP_ROOT)/constraints/cottontail_func.sdc \
	    $(TOP_ROOT)/constraints/cottontail_shift.sdc $(TOP_HANDOFF)/
	cd $(TOP_HANDOFF) && sha1sum * > SHA1SUMS

# ===========================================================================
# Macro views
# ===========================================================================

# The kit gives the SRAM outputs a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which stops the resizer (RSZ-0169). The copies take
# 0.064 pF, the largest load of the pins' tables. They also give A_CLK a
# clock tree path of 0.8 ns, which the tree builder takes as the SRAM's
# insertion delay, so that it clocks the SRAMs that much ahead of the
# registers. With ideal clocks OpenSTA takes the path off the clock-to-
# output arc, which stands for the early clock until the trees are built.
# Sign-off reads the kit's views.
SRAM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS    = RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
               RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

SRAM_VIEW_FILES = $(addprefix $(TOP_WORK)/sram_views/,$(SRAM_LIBS))

top-sram-views: $(SRAM_VIEW_FILES)

$(TOP_WORK)/sram_views/%.lib: $(SRAM_LIB_DIR)/%.lib $(TOP_FLOW_DIR)/sram_clock_tree.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
	    -e '/pin(A_CLK)/,/pin_func_type/{/pin_func_type/r $(TOP_FLOW_DIR)/sram_clock_tree.lib' -e '}' $< > $@.tmp
	grep -q 'max_capacitance  : 0.064' $@.tmp
	! grep -q '6.4e-14' $@.tmp
	test $$(grep -c max_clock_tree_path $@.tmp) = 1
	mv $@.tmp $@

# The committed estimate must be what its generator writes.
top-tile-estimate:
	rm -rf $(TOP_WORK)/tile_estimate
	$(PYTHON) $(TOP_FLOW_DIR)/tile_estimate.py $(TOP_WORK)/tile_estimate
	diff -r $(TOP_WORK)/tile_estimate $(TOP_FLOW_DIR)/tile_estimate

# ===========================================================================
# Tests
# ===========================================================================

# topmetal1_tracks.tcl must make the grid's tracks and stop on each broken copy.
TRACKS_CASES = clean off_grid no_straps

top-test-tracks:
	for case in $(TRACKS_CASES); do \
	    $(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/test_topmetal1_tracks.tcl \
	        RUN_LOG_NAME_STEM=test_topmetal1_tracks_$$case TRACKS_CASE=$$case \
	        TRACKS_DB=$(TOP_RESULTS)/2_floorplan.odb || exit 1; \
	done

# check_grid.tcl must pass the floorplan's grid and stop on each broken copy.
GRID_CASES = clean topmetal2 notch wall tile_vias

top-test-grid:
	for case in $(GRID_CASES); do \
	    $(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/test_check_grid.tcl \
	        RUN_LOG_NAME_STEM=test_check_grid_$$case GRID_CASE=$$case \
	        GRID_DB=$(TOP_RESULTS)/2_floorplan.odb || exit 1; \
	done

# grt.tcl must stop on each canned router result that it cannot account for.
GRT_CASES = silent short stale

top-test-grt:
	for case in $(GRT_CASES); do \
	    $(TOP_RUN) RUN_SCRIPT=$(TOP_FLOW_DIR)/test_grt.tcl \
	        RUN_LOG_NAME_STEM=test_grt_$$case GRT_CASE=$$case || exit 1; \
	done

# ===========================================================================
# Checks
# ===========================================================================

# Floorplan and scan targets on the floorplan, with the grid built. A
# settings file other than config.mk can be given as TOP_CHECK_CONFIG.
TOP_CHECK_DB     ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_CHECK_CONFIG ?= $(TOP_FLOW_DIR)/config.mk

.PHONY: top-check

top-check:
	$(TOP_RUN) DESIGN_CONFIG=$(TOP_CHECK_CONFIG) RUN_SCRIPT=$(TOP_ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_TABLE=$(TOP_FLOW_DIR)/floorplan_checks.tcl CHECK_DB=$(TOP_CHECK_DB)
