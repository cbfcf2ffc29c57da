# ===========================================================================
# checks.mk  Layout checks of tile and top
# ===========================================================================

CHECK_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_WORK      ?= $(CHECK_ROOT)/build/checks
CHECK_PYTHON    ?= $(or $(PYTHON),python3)
CHECK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_THREADS   ?= 4

CHECK_TILE_RESULTS ?= $(CHECK_ROOT)/build/tile/results/ihp-sg13g2/tile/base
CHECK_TOP_BASE     ?= $(CHECK_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/base

# The top's final layout is the ECO's
CHECK_TOP_RESULTS  ?= $(CHECK_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/eco

# Output folders of `signoff run`
CHECK_TILE_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/tile
CHECK_TOP_SIGNOFF  ?= $(CHECK_ROOT)/build/signoff/cottontail

# Each check's output is kept in CHECK_WORK and printed, pass or fail.
CHECK_LOGGED = > $(CHECK_WORK)/$(1).log 2>&1; status=$$?; cat $(CHECK_WORK)/$(1).log; exit $$status

.PHONY: check-layout-tile check-layout-top check-gds-tile check-gds-top \
        check-regions-tile check-regions-top check-ir-split \
        check-clock-tree-tile check-clock-tree-top test-layout-checks \
        check-handoff check-handoff-reference test-handoff-check

check-layout-tile: check-gds-tile check-regions-tile check-clock-tree-tile check-antenna-tile

check-layout-top: check-gds-top check-regions-top check-clock-tree-top check-ir-split check-antenna-top

# ===========================================================================
# GDS layers
# ===========================================================================

CHECK_TILE_GDS ?= $(CHECK_TILE_RESULTS)/6_final.gds
CHECK_TOP_GDS  ?= $(CHECK_TOP_RESULTS)/6_final.gds

check-gds-tile:
	mkdir -p $(CHECK_WORK)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_gds_layers.py $(CHECK_TILE_GDS) $(call CHECK_LOGGED,gds_tile)

check-gds-top:
	mkdir -p $(CHECK_WORK)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_gds_layers.py $(CHECK_TOP_GDS) $(call CHECK_LOGGED,gds_top)

# ===========================================================================
# Antennas, with a diode counted only once it is joined
# ===========================================================================

# The kit's antenna deck counts a gate's diode even where only a layer above
# the one checked joins them, and the sign-off command's antenna check
# passes such nets. A copy of the kit's deck made at run time
# (check_antenna.py) counts a diode only where the layers up to the one
# checked join it. A cumulative metal ratio above the kit's 200 and up to
# CHECK_ANTENNA_LIMIT is listed as tolerated, because the copy's ratios and
# OpenROAD's antenna checker, which the flow repairs by, differ by a few
# percent on the top's own nets (release build 3's top: 196.2 in the
# checker, 200.1 in the copy, on one delay cell); every other marker fails.
# On a net into a tile the checker can read half the copy's ratio, because
# it counts the tile pin's gate area on layers below the one where the
# gate joins (release build 11: 128.7 against 255.5), so the top's last ECO
# round mends the copy's marks itself.
CHECK_PDK_ROOT        ?= $(or $(PDK_ROOT),/opt/pdk)
CHECK_ANTENNA_KIT     ?= $(CHECK_PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
CHECK_ANTENNA_DECK     = $(CHECK_WORK)/antenna/strict_antenna.drc
CHECK_ANTENNA_LIMIT   ?= 220
CHECK_KLAYOUT         ?= klayout

.PHONY: check-antenna-deck check-antenna-tile check-antenna-top test-antenna-check

check-antenna-deck:
	mkdir -p $(CHECK_WORK)/antenna
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_antenna.py deck $(CHECK_ANTENNA_KIT) $(CHECK_ANTENNA_DECK)

# One GDS and its top cell: name, GDS, cell
CHECK_ANTENNA_RUN = rm -f $(CHECK_WORK)/antenna/$(1).lyrdb && \
	$(CHECK_KLAYOUT) -b -r $(CHECK_ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) \
	    -rd report=$(CHECK_WORK)/antenna/$(1).lyrdb -rd threads=$(CHECK_THREADS) \
	    > $(CHECK_WORK)/antenna/$(1).klayout.log 2>&1 || \
	    { tail -20 $(CHECK_WORK)/antenna/$(1).klayout.log; echo "FAIL  antenna: klayout stopped on $(2)"; exit 1; }; \
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_antenna.py report --limit $(CHECK_ANTENNA_LIMIT) \
	    $(CHECK_WORK)/antenna/$(1).lyrdb

check-antenna-tile: check-antenna-deck
	$(call CHECK_ANTENNA_RUN,tile,$(CHECK_TILE_GDS),tile) $(call CHECK_LOGGED,antenna_tile)

check-antenna-top: check-antenna-deck
	$(call CHECK_ANTENNA_RUN,top,$(CHECK_TOP_GDS),cottontail) $(call CHECK_LOGGED,antenna_top)

# Made-up layouts (tests/cases/antenna_layouts.py): one gate on a long
# Metal1 wire, the same with a diode joined only through Metal2, which the
# kit's own deck passes, must fail; a short wire and a diode on Metal1
# must pass.
CHECK_ANTENNA_CASES = $(CHECK_WORK)/antenna/cases

test-antenna-check: check-antenna-deck
	mkdir -p $(CHECK_ANTENNA_CASES)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/cases/antenna_layouts.py $(CHECK_ANTENNA_CASES)
	for case in short_wire diode_on_metal1; do \
	    $(MAKE) --no-print-directory -f $(CHECK_ROOT)/scripts/checks.mk CHECK_WORK=$(CHECK_ANTENNA_CASES)/$$case \
	        CHECK_TOP_GDS=$(CHECK_ANTENNA_CASES)/$$case.gds check-antenna-top-cell || exit 1; \
	done
	for case in long_wire diode_on_metal2; do \
	    ! $(MAKE) --no-print-directory -f $(CHECK_ROOT)/scripts/checks.mk CHECK_WORK=$(CHECK_ANTENNA_CASES)/$$case \
	        CHECK_TOP_GDS=$(CHECK_ANTENNA_CASES)/$$case.gds check-antenna-top-cell || exit 1; \
	    grep -q "^FAIL      gate at .*Ant.b_Metal1" $(CHECK_ANTENNA_CASES)/$$case/antenna_case.log || exit 1; \
	done
	@echo "test-antenna-check: the long wire and the diode joined through Metal2 fail, the short wire and the diode on Metal1 pass"

# The made-up layouts' top cell is TOP
check-antenna-top-cell: check-antenna-deck
	$(call CHECK_ANTENNA_RUN,case,$(CHECK_TOP_GDS),TOP) $(call CHECK_LOGGED,antenna_case)

# ===========================================================================
# Utilization and channels
# ===========================================================================

CHECK_TILE_DB ?= $(CHECK_TILE_RESULTS)/6_final.odb
CHECK_TOP_DB  ?= $(CHECK_TOP_RESULTS)/6_final.odb

check-regions-tile:
	mkdir -p $(CHECK_WORK)
	REGIONS_LEVEL=tile REGIONS_DB=$(CHECK_TILE_DB) \
	    openroad -no_init -no_splash -exit $(CHECK_ROOT)/scripts/report_regions.tcl \
	    $(call CHECK_LOGGED,regions_tile)

check-regions-top:
	mkdir -p $(CHECK_WORK)
	REGIONS_LEVEL=top REGIONS_DB=$(CHECK_TOP_DB) REGIONS_TILE_DB=$(CHECK_TILE_DB) \
	    openroad -no_init -no_splash -exit $(CHECK_ROOT)/scripts/report_regions.tcl \
	    $(call CHECK_LOGGED,regions_top)

# ===========================================================================
# IR drop split
# ===========================================================================

check-ir-split:
	mkdir -p $(CHECK_WORK)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_ir_split.py $(CHECK_TILE_SIGNOFF) $(CHECK_TOP_SIGNOFF) \
	    $(call CHECK_LOGGED,ir_split)

# ===========================================================================
# Clock trees
# ===========================================================================

# One session a corner, so that each corner's arrivals stand alone, on the
# sign-off command's extraction of that corner (parasitics/CORNER.spef in
# each level's sign-off folder). The top reads the SRAM and tile views
# that its own flow used.
CHECK_RC_CORNERS ?= slow:slow_1p08V_125C fast:fast_1p32V_m40C
CHECK_TILE_SDC   ?= $(CHECK_TILE_RESULTS)/6_final.sdc
CHECK_TILE_RC    ?= $(CHECK_TILE_SIGNOFF)/parasitics
CHECK_TOP_SDC    ?= $(CHECK_TOP_RESULTS)/6_final.sdc
CHECK_TOP_RC     ?= $(CHECK_TOP_SIGNOFF)/parasitics
CHECK_TILE_VIEWS ?= $(CHECK_ROOT)/build/tile/views
CHECK_TOP_VIEWS  ?= $(or $(TOP_VIEWS),$(CHECK_TILE_VIEWS))
CHECK_SRAM_VIEWS ?= $(or $(TOP_WORK),$(CHECK_ROOT)/build/cottontail)/sram_views

CHECK_CLOCK_RUN = $(MAKE) --no-print-directory -C $(CHECK_FLOW_HOME) NUM_CORES=$(CHECK_THREADS) \
                  run RUN_SCRIPT=$(CHECK_ROOT)/scripts/report_clock_tree.tcl

check-clock-tree-tile:
	for pair in $(CHECK_RC_CORNERS); do \
	    corner=$${pair%%:*}; rc=$${pair#*:}; \
	    $(CHECK_CLOCK_RUN) DESIGN_CONFIG=$(CHECK_ROOT)/flow/tile/config.mk \
	        WORK_HOME=$(CHECK_WORK)/flow-tile RUN_LOG_NAME_STEM=clock_tree_$$corner \
	        CORNERS=$$corner CLOCK_LEVEL=tile CLOCK_DB=$(CHECK_TILE_DB) \
	        CLOCK_SDC=$(CHECK_TILE_SDC) CLOCK_SPEF=$(CHECK_TILE_RC)/$$rc.spef \
	        CLOCK_TILE_LIB=$(CHECK_TILE_VIEWS)/tile_$$corner.lib || exit 1; \
	done

check-clock-tree-top:
	for pair in $(CHECK_RC_CORNERS); do \
	    corner=$${pair%%:*}; rc=$${pair#*:}; \
	    $(CHECK_CLOCK_RUN) DESIGN_CONFIG=$(CHECK_ROOT)/flow/cottontail/config.mk \
	        WORK_HOME=$(CHECK_WORK)/flow-top RUN_LOG_NAME_STEM=clock_tree_$$corner \
	        TILE_VIEWS=$(CHECK_TOP_VIEWS) SRAM_VIEWS=$(CHECK_SRAM_VIEWS) \
	        CORNERS=$$corner CLOCK_LEVEL=top CLOCK_DB=$(CHECK_TOP_DB) \
	        CLOCK_SDC=$(CHECK_TOP_SDC) CLOCK_SPEF=$(CHECK_TOP_RC)/$$rc.spef \
	        CLOCK_TILE_LIB=$(CHECK_TILE_VIEWS)/tile_$$corner.lib || exit 1; \
	done

# ===========================================================================
# Hand-off timing views
# ===========================================================================

# Each corner's reference is timed in its own session, on the database,
# SDC and tile views that the views were written from, and on the SPEF of
# that corner in the hand-off.
CHECK_HANDOFF         ?= $(CHECK_ROOT)/build/handoff
CHECK_HANDOFF_CORNERS  = slow fast
CHECK_HANDOFF_SCRIPT   = $(CHECK_ROOT)/scripts/check_handoff.py
CHECK_HANDOFF_TABLES   = $(foreach corner,$(CHECK_HANDOFF_CORNERS),$(corner)=$(1)/cottontail_$(corner).lib,$(CHECK_WORK)/handoff_$(corner).txt)

CHECK_HANDOFF_RUN = $(MAKE) --no-print-directory -C $(CHECK_FLOW_HOME) NUM_CORES=$(CHECK_THREADS) \
                    run RUN_SCRIPT=$(CHECK_ROOT)/scripts/handoff_reference.tcl \
                    DESIGN_CONFIG=$(CHECK_ROOT)/flow/cottontail/config.mk WORK_HOME=$(CHECK_WORK)/flow-top \
                    TILE_VIEWS=$(CHECK_TOP_VIEWS) SRAM_VIEWS=$(CHECK_SRAM_VIEWS) \
                    HANDOFF_DB=$(CHECK_TOP_DB) HANDOFF_SDC=$(CHECK_TOP_SDC)

check-handoff-reference:
	mkdir -p $(CHECK_WORK)
	rm -f $(CHECK_WORK)/handoff_*.txt
	for corner in $(CHECK_HANDOFF_CORNERS); do \
	    $(CHECK_HANDOFF_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$$corner \
	        HANDOFF_SPEF=$(CHECK_HANDOFF)/cottontail_$$corner.spef \
	        HANDOFF_TABLE=$(CHECK_WORK)/handoff_$$corner.txt || exit 1; \
	done

# The asynchronous inputs carry no setup arc in the views, and their top
# paths must end at a set_max_delay bound.
CHECK_HANDOFF_ASYNC ?= rst_n aresetn

check-handoff: check-handoff-reference
	$(CHECK_PYTHON) $(CHECK_HANDOFF_SCRIPT) --asynchronous "$(CHECK_HANDOFF_ASYNC)" \
	    $(call CHECK_HANDOFF_TABLES,$(CHECK_HANDOFF)) $(call CHECK_LOGGED,handoff)

# ===========================================================================
# Tests
# ===========================================================================

# The top's placed database stands in until its final layout exists.
CHECK_TEST_TOP_DB ?= $(CHECK_TOP_BASE)/3_place.odb

test-layout-checks:
	LAYOUT_TOP_DB=$(CHECK_TEST_TOP_DB) $(CHECK_PYTHON) $(CHECK_ROOT)/tests/test_layout_checks.py

# Each broken copy of the views must fail at every corner with its own
# failure: coef_valid's clock-to-output made late, a setup arc put back on
# the asynchronous rst_n, and clk's latest clock tree path made late.
CHECK_HANDOFF_SHIFTED = $(CHECK_WORK)/handoff_shifted
CHECK_HANDOFF_ASYNC_CASE = $(CHECK_WORK)/handoff_async_setup
CHECK_HANDOFF_TREE_CASE = $(CHECK_WORK)/handoff_clock_tree

test-handoff-check: check-handoff-reference
	mkdir -p $(CHECK_HANDOFF_SHIFTED) $(CHECK_HANDOFF_ASYNC_CASE) $(CHECK_HANDOFF_TREE_CASE)
	for corner in $(CHECK_HANDOFF_CORNERS); do \
	    awk -f $(CHECK_ROOT)/tests/cases/handoff_lib_shifted.awk $(CHECK_HANDOFF)/cottontail_$$corner.lib \
	        > $(CHECK_HANDOFF_SHIFTED)/cottontail_$$corner.lib || exit 1; \
	    awk -f $(CHECK_ROOT)/tests/cases/handoff_lib_async_setup.awk $(CHECK_HANDOFF)/cottontail_$$corner.lib \
	        > $(CHECK_HANDOFF_ASYNC_CASE)/cottontail_$$corner.lib || exit 1; \
	    awk -f $(CHECK_ROOT)/tests/cases/handoff_lib_clock_tree.awk $(CHECK_HANDOFF)/cottontail_$$corner.lib \
	        > $(CHECK_HANDOFF_TREE_CASE)/cottontail_$$corner.lib || exit 1; \
	done
	! $(CHECK_PYTHON) $(CHECK_HANDOFF_SCRIPT) --asynchronous "$(CHECK_HANDOFF_ASYNC)" \
	    $(call CHECK_HANDOFF_TABLES,$(CHECK_HANDOFF_SHIFTED)) > $(CHECK_WORK)/handoff_shifted.log 2>&1
	cat $(CHECK_WORK)/handoff_shifted.log
	! $(CHECK_PYTHON) $(CHECK_HANDOFF_SCRIPT) --asynchronous "$(CHECK_HANDOFF_ASYNC)" \
	    $(call CHECK_HANDOFF_TABLES,$(CHECK_HANDOFF_ASYNC_CASE)) > $(CHECK_WORK)/handoff_async_setup.log 2>&1
	cat $(CHECK_WORK)/handoff_async_setup.log
	! $(CHECK_PYTHON) $(CHECK_HANDOFF_SCRIPT) --asynchronous "$(CHECK_HANDOFF_ASYNC)" \
	    $(call CHECK_HANDOFF_TABLES,$(CHECK_HANDOFF_TREE_CASE)) > $(CHECK_WORK)/handoff_clock_tree.log 2>&1
	cat $(CHECK_WORK)/handoff_clock_tree.log
	for corner in $(CHECK_HANDOFF_CORNERS); do \
	    sed -n "/^Corner $$corner: [0-9]/,/^Corner $$corner: FAIL/p" $(CHECK_WORK)/handoff_shifted.log \
	        | grep -q "FAIL clock_out_max coef_valid rise from clk" || exit 1; \
	    sed -n "/^Corner $$corner: [0-9]/,/^Corner $$corner: FAIL/p" $(CHECK_WORK)/handoff_async_setup.log \
	        | grep -q "FAIL setup rst_n from clk: Liberty arc on an asynchronous input" || exit 1; \
	    sed -n "/^Corner $$corner: [0-9]/,/^Corner $$corner: FAIL/p" $(CHECK_WORK)/handoff_clock_tree.log \
	        | grep -q "FAIL clock_tree_max clk rise from clk" || exit 1; \
	done
	@echo "test-handoff-check: the shifted coef_valid, the setup arc on rst_n and the late clock tree path fail at every corner"
