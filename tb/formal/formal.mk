# ===========================================================================
# formal.mk  Proofs of mutants that no stimulus shows
# ===========================================================================

FORMAL_TB_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_ROOT    := $(abspath $(FORMAL_TB_DIR)/../..)

FORMAL_DIR     ?= $(FORMAL_ROOT)/build/formal
FORMAL_RTL_DIR ?= $(FORMAL_ROOT)/rtl
FORMAL_SBY     ?= sby
FORMAL_TIMEOUT ?= 300
FORMAL_PROOFS   = capture_enable access_hold frame_credit tile_weights

.PHONY: formal formal-cases $(addprefix formal-,$(FORMAL_PROOFS))

# ===========================================================================
# Proofs
# ===========================================================================

# $(1) proof, $(2) run folder, $(3) RTL folder, $(4) folder of the mutated
# weight store. sby reads the folders from the environment and runs from
# tb/formal, where its own files lie.
define FORMAL_RUN
	test -n "$(PDK_ROOT)"
	cd $(FORMAL_TB_DIR) && PDK_ROOT=$(PDK_ROOT) FORMAL_RTL=$(3) FORMAL_MUTANT=$(4) \
	    timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -d $(2)/work $(1).sby > $(2)/sby.log 2>&1; \
	    echo "sby: exit $$?" >> $(2)/sby.log
	grep -E '^sby: exit|DONE|failed assertion' $(2)/sby.log | sed 's/^SBY .*\] //'
endef

formal: $(addprefix formal-,$(FORMAL_PROOFS))

# Each proof passes on exit 0 with PASS, never on an undecided result. Only
# capture_enable reads the mutated weight store.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	rm -rf $(FORMAL_DIR)/$* && mkdir -p $(FORMAL_DIR)/$*
	sh $(FORMAL_TB_DIR)/capture_enable_stuck.sh $(FORMAL_RTL_DIR) $(FORMAL_DIR)/$*/mutant
	$(call FORMAL_RUN,$*,$(FORMAL_DIR)/$*,$(FORMAL_RTL_DIR),$(FORMAL_DIR)/$*/mutant)
	grep -qx 'sby: exit 0' $(FORMAL_DIR)/$*/sby.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$*/sby.log
	echo "formal: $* PASS"

# ===========================================================================
# Bad inputs
# ===========================================================================

# Proof that must fail on each case. The capture_enable proof takes the
# case's weight store for the mutant and the unchanged RTL for the
# original, the others take the case's RTL.
FORMAL_FAILS_formal_capture_early  = capture_enable
FORMAL_FAILS_formal_credit_skipped = frame_credit
FORMAL_FAILS_formal_tile_late      = tile_weights
FORMAL_FAILS_bench_access_unstable = access_hold
FORMAL_CASES = formal_capture_early formal_credit_skipped formal_tile_late bench_access_unstable

# The proofs on the unchanged RTL run first, so that a failing case is the
# case's own doing. A case is caught only by a counterexample.
formal-cases: formal $(addprefix formal-case-,$(FORMAL_CASES))

formal-case-%: formal
	test -n "$(FORMAL_FAILS_$*)"
	rm -rf $(FORMAL_DIR)/cases/$* && mkdir -p $(FORMAL_DIR)/cases/$*
	sh $(FORMAL_ROOT)/tests/cases/$*.sh $(FORMAL_RTL_DIR) $(FORMAL_DIR)/cases/$*/rtl
	$(call FORMAL_RUN,$(FORMAL_FAILS_$*),$(FORMAL_DIR)/cases/$*,$(if \
	    $(filter capture_enable,$(FORMAL_FAILS_$*)),$(FORMAL_RTL_DIR),$(FORMAL_DIR)/cases/$*/rtl),$(FORMAL_DIR)/cases/$*/rtl)
	if grep -qx 'sby: exit 2' $(FORMAL_DIR)/cases/$*/sby.log && \
	   grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/cases/$*/sby.log; then \
	    echo "formal_cases: $* caught by $(FORMAL_FAILS_$*)"; \
	else \
	    echo "formal_cases: $* NOT caught by $(FORMAL_FAILS_$*)" >&2; exit 1; \
	fi
