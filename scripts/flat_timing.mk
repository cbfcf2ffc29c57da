# ===========================================================================
# flat_timing.mk  Flat timing of the top with its four tiles
# ===========================================================================

FLAT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_HOME    ?= /opt/orfs/flow
FLAT_WORK    ?= $(FLAT_ROOT)/build/flat
FLAT_THREADS ?= 4
FLAT_CORNERS ?= slow fast
FLAT_MODES   ?= func shift

# FLAT_DEV=1 times the globally routed top, or the placed one, before it has
# a clock tree or a SPEF, and marks every result as an estimate.
FLAT_DEV          ?= 0
FLAT_FAIL_ON_MISS ?= 1

FLAT_TOP_RESULTS  = $(FLAT_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/base
FLAT_TOP_FINAL    = $(FLAT_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/eco
FLAT_TILE_RESULTS = $(FLAT_ROOT)/build/tile/results/ihp-sg13g2/tile/base
FLAT_DEV_DB       = $(firstword $(wildcard $(FLAT_TOP_RESULTS)/5_1_grt.odb $(FLAT_TOP_RESULTS)/3_place.odb) \
                              $(FLAT_TOP_RESULTS)/5_1_grt.odb)
FLAT_TOP_DB      ?= $(if $(filter 1,$(FLAT_DEV)),$(FLAT_DEV_DB),$(FLAT_TOP_FINAL)/6_final.odb)
FLAT_TILE_DB     ?= $(FLAT_TILE_RESULTS)/6_final.odb

# Parasitics are the sign-off's own extraction of each level, read from
# parasitics/CORNER.spef in its sign-off folder. The slow corner takes the
# maximum RC and the fast corner the minimum.
FLAT_TOP_SIGNOFF  ?= $(FLAT_ROOT)/build/signoff/cottontail
FLAT_TILE_SIGNOFF ?= $(FLAT_ROOT)/build/signoff/tile
FLAT_RC_CORNERS    = slow slow_1p08V_125C \
                     fast fast_1p32V_m40C
FLAT_TILE_TOML    ?= $(FLAT_ROOT)/signoff/tile.toml

# ===========================================================================
# Inputs
# ===========================================================================

# The flow's 6_final.v leaves out the antenna diodes as physical-only cells,
# while its SPEF keeps their nodes, which opens the RC tree of every net
# with a diode. The netlists are therefore written again from the final
# databases with only the fill cells removed.
FLAT_FILL_CELLS   = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
FLAT_TOP_NETLIST  = $(FLAT_WORK)/netlist/cottontail.v
FLAT_TILE_NETLIST = $(FLAT_WORK)/netlist/tile.v

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, the
# same fault that the top's flow corrects in its own copies.
FLAT_SRAM     = RM_IHPSG13_1P_256x48_c2_bm_bist
FLAT_LIB_DIR  = $(FLAT_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_DIR = $(FLAT_WORK)/sram_views

FLAT_STDCELL_LIBS = slow $(FLAT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    fast $(FLAT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
FLAT_SRAM_LIBS    = slow $(FLAT_SRAM_DIR)/$(FLAT_SRAM)_slow_1p08V_125C.lib \
                    fast $(FLAT_SRAM_DIR)/$(FLAT_SRAM)_fast_1p32V_m55C.lib

.PHONY: flat-netlists flat-sram-views flat-timing flat-test flat-verdict

flat-netlists:
	test -f $(FLAT_TOP_DB)
	test -f $(FLAT_TILE_DB)
	mkdir -p $(FLAT_WORK)/netlist
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' \
	    $(FLAT_TOP_DB) "$(FLAT_FILL_CELLS)" $(FLAT_TOP_NETLIST).tmp > $(FLAT_WORK)/netlist/write_top.tcl
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' \
	    $(FLAT_TILE_DB) "$(FLAT_FILL_CELLS)" $(FLAT_TILE_NETLIST).tmp > $(FLAT_WORK)/netlist/write_tile.tcl
	openroad -no_init -no_splash -exit $(FLAT_WORK)/netlist/write_top.tcl
	openroad -no_init -no_splash -exit $(FLAT_WORK)/netlist/write_tile.tcl
	mv $(FLAT_TOP_NETLIST).tmp $(FLAT_TOP_NETLIST)
	mv $(FLAT_TILE_NETLIST).tmp $(FLAT_TILE_NETLIST)

flat-sram-views:
	mkdir -p $(FLAT_SRAM_DIR)
	for corner in slow_1p08V_125C fast_1p32V_m55C; do \
	    view=$(FLAT_SRAM_DIR)/$(FLAT_SRAM)_$$corner.lib; \
	    sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' \
	        $(FLAT_LIB_DIR)/$(FLAT_SRAM)_$$corner.lib > $$view.tmp || exit 1; \
	    grep -q 'max_capacitance  : 0.064' $$view.tmp || exit 1; \
	    ! grep -q '6.4e-14' $$view.tmp || exit 1; \
	    mv $$view.tmp $$view; \
	done

# ===========================================================================
# Sessions
# ===========================================================================

FLAT_ENV = FLAT_OUT=$(FLAT_WORK) FLAT_DEV=$(FLAT_DEV) FLAT_THREADS=$(FLAT_THREADS) \
           FLAT_STDCELL_LIBS="$(FLAT_STDCELL_LIBS)" FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
           FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(FLAT_TILE_SIGNOFF) \
           FLAT_RC_CORNERS="$(FLAT_RC_CORNERS)" \
           FLAT_TILE_TOML=$(FLAT_TILE_TOML) \
           FLAT_SIGNOFF_CSV=$(FLAT_ROOT)/runs/signoff.csv
FLAT_STA = sta -no_init -no_splash -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

# One session for each corner and mode. Results of an earlier run are
# removed first, so that a failed session leaves no summary behind.
flat-timing: flat-netlists flat-sram-views
	rm -f $(FLAT_WORK)/*.rpt $(FLAT_WORK)/*.rows $(FLAT_WORK)/*.count $(FLAT_WORK)/summary.txt
	@for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        log=$(FLAT_WORK)/$${corner}_$$mode.log; \
	        echo "flat-timing: $$corner $$mode, log $$log"; \
	        env $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	            FLAT_SDC=$(FLAT_ROOT)/constraints/cottontail_$$mode.sdc \
	            $(FLAT_STA) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	        grep '^flat_timing:' $$log; \
	    done; \
	done
	{ printf '%-6s %-6s %-10s %-28s %8s %8s %6s  %s\n' \
	      corner mode part item setup hold paths detail; \
	  for corner in $(FLAT_CORNERS); do \
	      for mode in $(FLAT_MODES); do cat $(FLAT_WORK)/$${corner}_$$mode.rows; done; \
	  done; } > $(FLAT_WORK)/summary.txt
	cat $(FLAT_WORK)/summary.txt
	$(call FLAT_VERDICT,$(FLAT_WORK),$(words $(FLAT_CORNERS)) * $(words $(FLAT_MODES)))

# Verdict over the sessions' count files: $(1) folder, $(2) number of
# sessions. Each file holds setup and hold violating endpoints, missed tile
# port budgets, the estimate flag and the run time.
define FLAT_VERDICT
	@expected=$$(( $(2) )); \
	found=$$(ls $(1)/*.count 2>/dev/null | wc -l); \
	if [ $$found -ne $$expected ]; then \
	    echo "flat-timing: FAIL, $$found of $$expected session results in $(1)"; exit 1; \
	fi; \
	setup=0; hold=0; budget=0; estimate=0; \
	for count in $(1)/*.count; do \
	    read s h b e t extra < $$count || exit 1; \
	    case "$$s$$h$$b$$e$$t$$extra" in *[!0-9]*|"") echo "flat-timing: FAIL, unreadable $$count"; exit 1;; esac; \
	    setup=$$((setup + s)); hold=$$((hold + h)); budget=$$((budget + b)); estimate=$$((estimate + e)); \
	done; \
	echo "flat-timing: $$setup setup and $$hold hold violating endpoints, $$budget tile port budgets missed, in $$found sessions"; \
	if [ $$estimate -gt 0 ]; then echo "flat-timing: estimate without the top's SPEF or clock tree"; fi; \
	if [ $$((setup + hold + budget)) -gt 0 ] && [ "$(FLAT_FAIL_ON_MISS)" = 1 ]; then \
	    echo "flat-timing: FAIL (FLAT_FAIL_ON_MISS=0 reports misses without failing)"; exit 1; \
	fi
endef

# ===========================================================================
# Tests
# ===========================================================================

# Each case breaks one input of a slow functional session, which must then
# stop with the message given after the case's name. The last case cuts a
# tile input budget below the layout's arrival, which must fail the verdict
# with every endpoint still inside its slack.
FLAT_CASE_DIR  = $(FLAT_WORK)/cases
FLAT_SLOW_SPEF = $(FLAT_TILE_SIGNOFF)/parasitics/$(word 2,$(FLAT_RC_CORNERS)).spef
FLAT_CASES     = missing_tile:"instance u_tile2 is missing" \
                 spef_unknown_net:"net _000_stray not found" \
                 spef_foreign_design:"is an extraction of cottontail, not tile" \
                 no_top_spef:"missing top SPEF" \
                 missing_corner_spef:"missing tile SPEF .*/$(word 2,$(FLAT_RC_CORNERS)).spef"

flat-test: flat-netlists flat-sram-views
	mkdir -p $(FLAT_CASE_DIR)
	rm -rf $(FLAT_CASE_DIR)/*.signoff
	sed -f $(FLAT_ROOT)/tests/cases/flat_missing_tile.sed $(FLAT_TOP_NETLIST) \
	    > $(FLAT_CASE_DIR)/missing_tile.v
	! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_CASE_DIR)/missing_tile.v
	for name in spef_unknown_net spef_foreign_design; do \
	    spef=$(FLAT_CASE_DIR)/$$name.signoff/parasitics/$(notdir $(FLAT_SLOW_SPEF)); \
	    mkdir -p $$(dirname $$spef) || exit 1; \
	    sed -f $(FLAT_ROOT)/tests/cases/flat_$$name.sed $(FLAT_SLOW_SPEF) > $$spef || exit 1; \
	    ! cmp -s $(FLAT_SLOW_SPEF) $$spef || exit 1; \
	done
	sh $(FLAT_ROOT)/tests/cases/flat_missing_corner_spef.sh $(FLAT_TILE_SIGNOFF) \
	    $(FLAT_CASE_DIR)/missing_corner_spef.signoff $(word 2,$(FLAT_RC_CORNERS))
	@set -- $(FLAT_CASES); \
	for case in "$$@"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    log=$(FLAT_CASE_DIR)/$$name.log; \
	    case $$name in \
	        missing_tile)        extra="FLAT_DEV=1 FLAT_TOP_NETLIST=$(FLAT_CASE_DIR)/missing_tile.v" ;; \
	        spef_*)              extra="FLAT_DEV=1 FLAT_TILE_SIGNOFF=$(FLAT_CASE_DIR)/$$name.signoff" ;; \
	        no_top_spef)         extra="FLAT_DEV=0 FLAT_TOP_SIGNOFF=$(FLAT_CASE_DIR)/none" ;; \
	        missing_corner_spef) extra="FLAT_DEV=1 FLAT_TILE_SIGNOFF=$(FLAT_CASE_DIR)/missing_corner_spef.signoff" ;; \
	    esac; \
	    if env $(FLAT_ENV) FLAT_OUT=$(FLAT_CASE_DIR)/$$name FLAT_CORNER=slow FLAT_MODE=func \
	           FLAT_SDC=$(FLAT_ROOT)/constraints/cottontail_func.sdc $$extra \
	           $(FLAT_STA) > $$log 2>&1; then \
	        echo "flat-test: $$name passed a broken input"; exit 1; \
	    fi; \
	    if ! grep -q "^Error.*$$expected" $$log; then \
	        echo "flat-test: $$name stopped for another reason:"; tail -n 3 $$log; exit 1; \
	    fi; \
	    echo "flat-test: $$name stopped as expected ($$expected)"; \
	done
	sed -f $(FLAT_ROOT)/tests/cases/flat_budget_tight.sed $(FLAT_TILE_TOML) > $(FLAT_CASE_DIR)/budget_tight.toml
	! cmp -s $(FLAT_TILE_TOML) $(FLAT_CASE_DIR)/budget_tight.toml
	rm -rf $(FLAT_CASE_DIR)/budget_tight && mkdir -p $(FLAT_CASE_DIR)/budget_tight
	env $(FLAT_ENV) FLAT_OUT=$(FLAT_CASE_DIR)/budget_tight FLAT_CORNER=slow FLAT_MODE=func \
	    FLAT_SDC=$(FLAT_ROOT)/constraints/cottontail_func.sdc \
	    FLAT_TILE_TOML=$(FLAT_CASE_DIR)/budget_tight.toml \
	    $(FLAT_STA) > $(FLAT_CASE_DIR)/budget_tight.log 2>&1
	@read setup hold budget rest < $(FLAT_CASE_DIR)/budget_tight/slow_func.count; \
	if [ "$$setup $$hold" != "0 0" ] || [ "$$budget" -eq 0 ]; then \
	    echo "flat-test: budget_tight gave $$setup setup, $$hold hold and $$budget budget misses, not budget misses alone"; \
	    exit 1; \
	fi
	@if $(MAKE) --no-print-directory flat-verdict FLAT_VERDICT_DIR=$(FLAT_CASE_DIR)/budget_tight \
	        FLAT_VERDICT_SESSIONS=1; then \
	    echo "flat-test: budget_tight passed the verdict with missed budgets"; exit 1; \
	fi
	@echo "flat-test: budget_tight failed the verdict on budget misses alone"

# The verdict alone, on one folder of session results
flat-verdict:
	$(call FLAT_VERDICT,$(FLAT_VERDICT_DIR),$(FLAT_VERDICT_SESSIONS))
