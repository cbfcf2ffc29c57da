# ===========================================================================
# sim.mk  Scan shift and four-state reset simulations
# ===========================================================================

SIM_TB_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT    := $(abspath $(SIM_TB_DIR)/..)

SIM_DIR          ?= $(SIM_ROOT)/build/sim
SIM_PYTHON       ?= python3
SIM_IVERILOG     ?= iverilog -g2012
SIM_VVP          ?= vvp -n
SIM_TIMEOUT      ?= 3600
SIM_SEED         ?= 1
SIM_KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_TILE_NETLIST ?= $(SIM_ROOT)/build/tile/results/ihp-sg13g2/tile/base/6_final.v
SIM_TOP_NETLIST  ?= $(SIM_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/eco/6_final.v
SIM_TOP_PLACED   ?= $(SIM_ROOT)/build/cottontail/results/ihp-sg13g2/cottontail/base/3_place.odb
SIM_RTL_DIR      ?= $(SIM_ROOT)/rtl

SIM_CELLS     = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_UDP       = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM      = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELLS_Q   = $(SIM_DIR)/sg13g2_stdcell_q.v

SIM_RESET_ORDERS  = core_first register_first
SIM_TILE_CLOCKS   = clk clk
SIM_TOP_CLOCKS    = clk clk clk clk clk clk aclk $(SIM_TILE_CLOCKS) $(SIM_TILE_CLOCKS) \
                    $(SIM_TILE_CLOCKS) $(SIM_TILE_CLOCKS)
SIM_SCAN_CASES    = $(basename $(notdir $(wildcard $(SIM_ROOT)/tests/cases/scan_*.sh)))
SIM_RESET_X_CASES = $(basename $(notdir $(wildcard $(SIM_ROOT)/tests/cases/reset_x_*.sh)))

.PHONY: sim-scan-tile sim-scan-top sim-reset-x sim-scan-cases sim-reset-x-cases \
        sim-top-place-netlist bench-cases sim-bench-baseline

# ===========================================================================
# Cell models
# ===========================================================================

# The kit's flops switch Q with no delay. Behind a clock tree of zero-delay
# buffers a flop can then take its neighbour's new value in the same time
# step, so this build copy gives Q and Q_N 100 ps.
$(SIM_CELLS_Q): $(SIM_CELLS)
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $< > $@.tmp
	test "$$(grep -c 'buf #(0.1) (Q' $@.tmp)" -gt 0
	test "$$(grep -c 'buf #(0.1) (Q' $@.tmp)" -eq "$$(grep -cE 'buf \((Q|Q_N), int_fwire_IQN?\)' $<)"
	mv $@.tmp $@

# ===========================================================================
# Scan shift
# ===========================================================================

# $(1) work folder, $(2) top module, $(3) clock of each chain, $(4) defines,
# $(5) netlists, $(6) macro models
define SIM_SCAN_RUN
	for file in $(5); do \
	    test -f $$file || { echo "sim: netlist $$file is missing" >&2; exit 1; }; \
	done
	rm -rf $(1) && mkdir -p $(1)
	$(SIM_PYTHON) $(SIM_TB_DIR)/scan/trace_chains.py --top $(2) --chains $(words $(3)) \
	    --clocks $(3) --cells $(SIM_CELLS) $(6) --out $(1)/lengths.txt $(5) > $(1)/trace.log 2>&1; \
	    echo "trace_chains: exit $$?" >> $(1)/trace.log
	cat $(1)/trace.log
	$(SIM_IVERILOG) $(4) -s scan_tb -o $(1)/scan_tb.vvp $(SIM_TB_DIR)/scan/scan_tb.sv \
	    $(5) $(SIM_CELLS_Q) $(SIM_UDP) $(6) > $(1)/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -20; exit 1; }
	timeout $(SIM_TIMEOUT) stdbuf -oL $(SIM_VVP) $(1)/scan_tb.vvp +lengths=$(1)/lengths.txt \
	    +seed=$(SIM_SEED) > $(1)/scan.log 2>&1; echo "vvp: exit $$?" >> $(1)/scan.log
	grep -E '^(scan|vvp):' $(1)/scan.log | head -60
endef

define SIM_SCAN_VERDICT
	grep -qx 'trace_chains: exit 0' $(1)/trace.log
	grep -qx 'scan: PASS' $(1)/scan.log
endef

sim-scan-tile: $(SIM_CELLS_Q)
	$(call SIM_SCAN_RUN,$(SIM_DIR)/scan_tile,tile,$(SIM_TILE_CLOCKS),,$(SIM_TILE_NETLIST),)
	$(call SIM_SCAN_VERDICT,$(SIM_DIR)/scan_tile)

sim-scan-top: $(SIM_CELLS_Q)
	$(call SIM_SCAN_RUN,$(SIM_DIR)/scan_top,cottontail,$(SIM_TOP_CLOCKS),-DSCAN_TOP -DFUNCTIONAL,$(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST),$(SIM_SRAM))
	$(call SIM_SCAN_VERDICT,$(SIM_DIR)/scan_top)

# Placed top, written out to try the top bench before the final netlist
# exists
sim-top-place-netlist:
	mkdir -p $(SIM_DIR)/top_place
	echo 'read_db $(SIM_TOP_PLACED)' > $(SIM_DIR)/top_place/write.tcl
	echo 'write_verilog $(SIM_DIR)/top_place/3_place.v' >> $(SIM_DIR)/top_place/write.tcl
	openroad -no_init -exit -threads 1 $(SIM_DIR)/top_place/write.tcl > $(SIM_DIR)/top_place/write.log 2>&1
	test -s $(SIM_DIR)/top_place/3_place.v

# ===========================================================================
# Four-state reset
# ===========================================================================

# The kit's clock gate loads its registers on an unknown enable, so this
# build copy renames it and the bench's own model of the cell is used.
SIM_RESET_GATE  = $(SIM_TB_DIR)/reset_x/sg13g2_slgcp_1.v
SIM_RESET_CELLS = $(SIM_DIR)/sg13g2_stdcell_reset_x.v

$(SIM_RESET_CELLS): $(SIM_CELLS)
	mkdir -p $(@D)
	sed 's/^module sg13g2_slgcp_1 (/module sg13g2_slgcp_1_kit (/' $< > $@.tmp
	test "$$(grep -c '^module sg13g2_slgcp_1_kit (' $@.tmp)" -eq 1
	test "$$(grep -c '^module sg13g2_slgcp_1 ' $@.tmp)" -eq 0
	mv $@.tmp $@

# $(1) work folder, $(2) RTL folder
define SIM_RESET_RUN
	rm -rf $(1) && mkdir -p $(1)
	$(SIM_IVERILOG) -DFUNCTIONAL -s reset_x_tb -o $(1)/reset_x_tb.vvp \
	    $(SIM_TB_DIR)/reset_x/reset_x_tb.sv $(2)/*.sv $(SIM_SRAM) \
	    $(SIM_RESET_GATE) $(SIM_RESET_CELLS) $(SIM_UDP) > $(1)/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -20; exit 1; }
	grep -v 'sorry: ifnone' $(1)/compile.log | sort | uniq -c
	for order in $(SIM_RESET_ORDERS); do \
	    timeout $(SIM_TIMEOUT) stdbuf -oL $(SIM_VVP) $(1)/reset_x_tb.vvp +order=$$order \
	        > $(1)/$$order.log 2>&1; echo "vvp: exit $$?" >> $(1)/$$order.log; \
	    grep -E '^(reset_x|vvp):' $(1)/$$order.log; \
	done
endef

define SIM_RESET_VERDICT
	for order in $(SIM_RESET_ORDERS); do \
	    grep -qx 'reset_x: PASS' $(1)/$$order.log || exit 1; \
	done
endef

sim-reset-x: $(SIM_RESET_CELLS)
	$(call SIM_RESET_RUN,$(SIM_DIR)/reset_x,$(SIM_RTL_DIR))
	$(call SIM_RESET_VERDICT,$(SIM_DIR)/reset_x)

# ===========================================================================
# Bad inputs
# ===========================================================================

# Each case must fail a chain or an output that passes on the unchanged
# input, so each is run beside a baseline.
SIM_SCAN_BASELINE  = $(SIM_DIR)/cases/scan_baseline
SIM_RESET_BASELINE = $(SIM_DIR)/cases/reset_x_baseline

sim-scan-cases: $(addprefix sim-case-,$(SIM_SCAN_CASES))
	test -n "$(SIM_SCAN_CASES)"

sim-reset-x-cases: $(addprefix sim-case-,$(SIM_RESET_X_CASES))
	test -n "$(SIM_RESET_X_CASES)"

$(SIM_SCAN_BASELINE)/scan.log: $(SIM_CELLS_Q) $(SIM_TILE_NETLIST) $(SIM_TB_DIR)/scan/scan_tb.sv \
                               $(SIM_TB_DIR)/scan/trace_chains.py
	$(call SIM_SCAN_RUN,$(@D),tile,$(SIM_TILE_CLOCKS),,$(SIM_TILE_NETLIST),)

$(SIM_RESET_BASELINE)/core_first.log: $(wildcard $(SIM_RTL_DIR)/*.sv) $(SIM_TB_DIR)/reset_x/reset_x_tb.sv \
                                      $(SIM_RESET_GATE) $(SIM_RESET_CELLS)
	$(call SIM_RESET_RUN,$(@D),$(SIM_RTL_DIR))

sim-case-scan_%: $(SIM_SCAN_BASELINE)/scan.log
	sh $(SIM_ROOT)/tests/cases/scan_$*.sh $(SIM_TILE_NETLIST) $(SIM_DIR)/cases/scan_$*/netlist/6_final.v
	$(call SIM_SCAN_RUN,$(SIM_DIR)/cases/scan_$*/run,tile,$(SIM_TILE_CLOCKS),,$(SIM_DIR)/cases/scan_$*/netlist/6_final.v,)
	sh $(SIM_TB_DIR)/scan/caught.sh $< $(SIM_DIR)/cases/scan_$*/run/scan.log scan_$*

sim-case-reset_x_%: $(SIM_RESET_BASELINE)/core_first.log
	sh $(SIM_ROOT)/tests/cases/reset_x_$*.sh $(SIM_RTL_DIR) $(SIM_DIR)/cases/reset_x_$*/rtl
	$(call SIM_RESET_RUN,$(SIM_DIR)/cases/reset_x_$*/run,$(SIM_DIR)/cases/reset_x_$*/rtl)
	for order in $(SIM_RESET_ORDERS); do \
	    sh $(SIM_TB_DIR)/scan/caught.sh $(SIM_RESET_BASELINE)/$$order.log \
	        $(SIM_DIR)/cases/reset_x_$*/run/$$order.log "reset_x_$* $$order" || exit 1; \
	done

# ===========================================================================
# Top bench on bad RTL
# ===========================================================================

SIM_VERILATOR     ?= verilator
SIM_BENCH_JOBS    ?= 2
SIM_BENCH_TIMEOUT ?= 60
SIM_BENCH_DIR     ?= $(SIM_DIR)/bench_cases
SIM_BENCH_DESIGN   = $(SIM_ROOT)/designs/cottontail.json
SIM_BENCH_CASES    = $(basename $(notdir $(wildcard $(SIM_ROOT)/tests/cases/bench_*.sh)))
SIM_BENCH_RTL      = $(notdir $(shell $(SIM_PYTHON) -c 'import json, sys; \
                         print(*json.load(open(sys.argv[1]))["files"])' $(SIM_BENCH_DESIGN)))
SIM_BENCH_RUNS     = $(shell $(SIM_PYTHON) -c 'import json, sys; \
                         print(*(a.lstrip("+").replace(" +", ",") for a in \
                         json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_BENCH_DESIGN))

# Runs that must fail on each case, and cases known to pass them
SIM_BENCH_FAILS_bench_abandon_release     = test=frames
SIM_BENCH_FAILS_bench_access_unstable     = test=axi
SIM_BENCH_FAILS_bench_count_wraps         = test=frames
SIM_BENCH_FAILS_bench_early_last_wraps    = test=counts
SIM_BENCH_FAILS_bench_first_abandon_wraps = test=counts
SIM_BENCH_FAILS_bench_flags_unreset       = test=resets,seed=2
SIM_BENCH_FAILS_bench_leading_twelve      = test=corners
SIM_BENCH_FAILS_bench_refused_counted     = test=refused
SIM_BENCH_FAILS_bench_tile_leading_twelve = test=corners
SIM_BENCH_FAILS_bench_tree_zero_eight     = test=corners
SIM_BENCH_FAILS_bench_write_late          = test=axi
# No case is a listed miss. bench_access_unstable shows nothing at the
# pins and fails run axi through the weight store's access hold assertion.
SIM_BENCH_MISSES                          ?=

# Verilator takes only the clock gate and its latch primitive from the
# kit's cell models, because the rest of the file is not needed by the RTL.
SIM_BENCH_GATE = $(SIM_DIR)/sg13g2_slgcp_1_bench.v

$(SIM_BENCH_GATE): $(SIM_CELLS) $(SIM_UDP)
	mkdir -p $(@D)
	awk '/^primitive ihp_latch /,/^endprimitive/' $(SIM_UDP) > $@.tmp
	awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(SIM_CELLS) >> $@.tmp
	test "$$(grep -c '^primitive ihp_latch ' $@.tmp)" -eq 1
	test "$$(grep -c '^module sg13g2_slgcp_1 ' $@.tmp)" -eq 1
	mv $@.tmp $@

# The bench is built at -O0, because Verilator's default -Os takes about
# eight minutes on its largest function and every run is short.
# $(1) work folder, $(2) RTL folder
define SIM_BENCH_BUILD
	test -n "$(SIM_BENCH_RTL)" && test -n "$(SIM_BENCH_RUNS)"
	rm -rf $(1) && mkdir -p $(1)
	$(SIM_VERILATOR) --binary --timing --timescale 1ns/1ps -j $(SIM_BENCH_JOBS) \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module cottontail_tb \
	    -MAKEFLAGS OPT_FAST=-O0 \
	    --Mdir $(1)/obj -o bench $(SIM_BENCH_GATE) $(SIM_SRAM) \
	    $(addprefix $(2)/,$(SIM_BENCH_RTL)) $(SIM_TB_DIR)/cottontail_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) work folder, $(2) runs. A run passes on exit 0 with BENCH PASS and
# no failure or assertion message.
define SIM_BENCH_RUN
	cd $(SIM_ROOT) && for run in $(2); do \
	    timeout $(SIM_BENCH_TIMEOUT) $(1)/obj/bench $$(echo "+$$run" | sed 's/,/ +/g') \
	        +period_ns=7.5 > $(1)/$$run.log 2>&1; echo "bench: exit $$?" >> $(1)/$$run.log; \
	    if grep -qx 'bench: exit 0' $(1)/$$run.log && grep -qx 'BENCH PASS' $(1)/$$run.log && \
	       ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)/$$run.log; then \
	        echo "bench: $$run PASS"; \
	    else \
	        echo "bench: $$run FAIL"; grep -m 2 -E 'BENCH FAIL|%Error' $(1)/$$run.log; \
	    fi | tee -a $(1)/verdict.txt; \
	done
endef

# Every run must pass on the unchanged RTL, so that a failing case is the
# case's own doing.
sim-bench-baseline: $(SIM_BENCH_GATE)
	$(call SIM_BENCH_BUILD,$(SIM_BENCH_DIR)/baseline,$(SIM_RTL_DIR))
	$(call SIM_BENCH_RUN,$(SIM_BENCH_DIR)/baseline,$(SIM_BENCH_RUNS))
	test "$$(grep -c '^bench: .* PASS$$' $(SIM_BENCH_DIR)/baseline/verdict.txt)" -eq $(words $(SIM_BENCH_RUNS))

bench-cases: $(addprefix sim-case-,$(SIM_BENCH_CASES))
	test -n "$(SIM_BENCH_CASES)"

# A listed miss must pass its runs, so that a catch is noticed and the
# listing updated.
sim-case-bench_%: sim-bench-baseline
	test -n "$(SIM_BENCH_FAILS_bench_$*)"
	rm -rf $(SIM_BENCH_DIR)/bench_$*
	sh $(SIM_ROOT)/tests/cases/bench_$*.sh $(SIM_RTL_DIR) $(SIM_BENCH_DIR)/bench_$*/rtl
	$(call SIM_BENCH_BUILD,$(SIM_BENCH_DIR)/bench_$*/run,$(SIM_BENCH_DIR)/bench_$*/rtl)
	$(call SIM_BENCH_RUN,$(SIM_BENCH_DIR)/bench_$*/run,$(SIM_BENCH_FAILS_bench_$*))
	if grep -q '^bench: .* PASS$$' $(SIM_BENCH_DIR)/bench_$*/run/verdict.txt; then \
	    case " $(SIM_BENCH_MISSES) " in \
	        *" bench_$* "*) echo "bench_cases: bench_$* listed miss: not caught";; \
	        *) echo "bench_cases: bench_$* NOT caught by $(SIM_BENCH_FAILS_bench_$*)" >&2; exit 1;; \
	    esac; \
	else \
	    case " $(SIM_BENCH_MISSES) " in \
	        *" bench_$* "*) echo "bench_cases: bench_$* is caught, take it off the listed misses" >&2; exit 1;; \
	    esac; \
	    echo "bench_cases: bench_$* caught by $(SIM_BENCH_FAILS_bench_$*)"; \
	fi

# ===========================================================================
# Long top bench run
# ===========================================================================

# Run wraps takes the MISSING_LAST count to 0xFFFF and FRAME_COUNT through
# its wrap, about 17 million clk cycles, which the sign-off bench's 40
# seconds cannot hold. It is built with the Verilator options and the -O1
# of sign-off's own bench build, on the kit's clock gate and SRAM models,
# and each case must fail it with the bench's own verdict, not with a
# crash or the time-out.
SIM_LONG_DIR     ?= $(SIM_DIR)/bench_long
SIM_LONG_JOBS    ?= 3
SIM_LONG_TIMEOUT ?= 900
SIM_LONG_RUN      = test=wraps
SIM_LONG_CASES    = $(basename $(notdir $(wildcard $(SIM_ROOT)/tests/cases/long_*.sh)))
SIM_LONG_INPUTS   = $(SIM_BENCH_GATE) $(SIM_BENCH_DESIGN) $(SIM_TB_DIR)/cottontail_tb.sv \
                    $(SIM_TB_DIR)/sim.mk $(addprefix $(SIM_RTL_DIR)/,$(SIM_BENCH_RTL)) \
                    $(wildcard $(SIM_ROOT)/tests/cases/small.*.hex)

.PHONY: sim-bench-long sim-bench-long-cases

# GCC's points-to analysis takes about seven minutes at -O1 on the bench's
# main initial block, a single coroutine of about 100,000 lines, so it is
# switched off. The build then takes about four minutes.
# $(1) work folder, $(2) RTL folder
define SIM_LONG_BUILD
	test -n "$(SIM_BENCH_RTL)"
	rm -rf $(1) && mkdir -p $(1)
	$(SIM_VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --prefix Vbench --top-module cottontail_tb -o bench --x-initial unique --x-assign unique \
	    --output-groups 3 --output-split-cfuncs 1000 --Mdir $(1)/obj $(SIM_BENCH_GATE) $(SIM_SRAM) \
	    $(addprefix $(2)/,$(SIM_BENCH_RTL)) $(SIM_TB_DIR)/cottontail_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(SIM_LONG_JOBS) OPT_FAST="-O1 -fno-tree-pta" \
	    OPT_GLOBAL=-O1 OBJCACHE= >> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1) work folder. The run passes on exit 0 with BENCH PASS as the bench's
# last line and no failure or assertion message. Verilator's own lines,
# which begin with "- ", are not the bench's.
define SIM_LONG_RUN_BENCH
	cd $(SIM_ROOT) && start=$$(date +%s); \
	timeout $(SIM_LONG_TIMEOUT) $(1)/obj/bench +verilator+seed+1 +verilator+quiet +$(SIM_LONG_RUN) \
	    +period_ns=7.5 > $(1)/run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v -e '^- ' -e '^$$' $(1)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	   ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1)/run.log; then \
	    echo "bench: $(SIM_LONG_RUN) PASS in $$seconds s"; \
	else \
	    echo "bench: $(SIM_LONG_RUN) FAIL in $$seconds s, exit $$status, last line: $$last"; \
	    grep -m 2 -E 'BENCH FAIL|%Error' $(1)/run.log; \
	fi | tee $(1)/verdict.txt
endef

$(SIM_LONG_DIR)/baseline/pass: $(SIM_LONG_INPUTS)
	rm -f $@
	$(call SIM_LONG_BUILD,$(@D),$(SIM_RTL_DIR))
	$(call SIM_LONG_RUN_BENCH,$(@D))
	grep -q '^bench: $(SIM_LONG_RUN) PASS ' $(@D)/verdict.txt
	touch $@

sim-bench-long: $(SIM_LONG_DIR)/baseline/pass

sim-bench-long-cases: $(addprefix sim-long-case-,$(SIM_LONG_CASES))
	test -n "$(SIM_LONG_CASES)"

sim-long-case-long_%: $(SIM_LONG_DIR)/baseline/pass
	rm -rf $(SIM_LONG_DIR)/long_$*
	sh $(SIM_ROOT)/tests/cases/long_$*.sh $(SIM_RTL_DIR) $(SIM_LONG_DIR)/long_$*/rtl
	$(call SIM_LONG_BUILD,$(SIM_LONG_DIR)/long_$*/run,$(SIM_LONG_DIR)/long_$*/rtl)
	$(call SIM_LONG_RUN_BENCH,$(SIM_LONG_DIR)/long_$*/run)
	if grep -q '^bench: .* PASS ' $(SIM_LONG_DIR)/long_$*/run/verdict.txt || \
	   ! grep -qx 'BENCH FAIL: [0-9]* check(s) failed in test wraps' $(SIM_LONG_DIR)/long_$*/run/run.log; then \
	    echo "long_cases: long_$* NOT caught by $(SIM_LONG_RUN)" >&2; exit 1; \
	fi
	echo "long_cases: long_$* caught by $(SIM_LONG_RUN)"
