# Beam-search processor build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_THREADS ?= 8
BUILD := build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Outlines
# The base outline is the release's, frozen at RTL freeze from the derivation of run 001. The
# compact one is its derivative at 65%, from the same netlist, frozen at its first derivation. Each lays out in its own folder,
# and both share the kit views, the long-life set-up and the synthesis in $(SETUP).
OUTLINE ?= base
BASE_CORE_SIZE ?= 2796.34 1863.20
COMPACT_CORE_SIZE ?= 2379.12 1585.76
ifeq ($(OUTLINE),base)
CORE_SIZE := $(BASE_CORE_SIZE)
LAYOUT := $(BUILD)
VIEWS := views
SIGNOFF_NAME := bsp
SIGNOFF_VARS :=
else ifeq ($(OUTLINE),compact)
CORE_SIZE := $(COMPACT_CORE_SIZE)
LAYOUT := $(BUILD)/compact
VIEWS := views/compact
SIGNOFF_NAME := bsp-compact
SIGNOFF_VARS := -D outline=-compact -D layout=$(LAYOUT) -D views=$(VIEWS)
else
$(error no outline named $(OUTLINE): use base or compact)
endif
SETUP := $(BUILD)/flow
FLOW := $(LAYOUT)/flow
export NUM_THREADS CORE_SIZE OUTLINE
export FLOW_DIR := $(FLOW)
export SETUP_DIR := $(SETUP)
export FLOW_SDC := constraints/flow.sdc

include tools/tools.mk
-include flow/backend.mk

# Inputs
KIT := $(PDK_ROOT)/sky130A/libs.ref
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SOURCES := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib $(KIT)/sky130_sram_macros/lef/$(macro).lef)
KIT_VIEWS := $(foreach macro,$(MACROS),$(SETUP)/kit/$(macro)_TT_1p8V_25C.lib $(SETUP)/kit/$(macro).lef)
LONGLIFE_SOURCES := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(filter %.lib,$(KIT_SOURCES))
CONSTRAINTS := $(wildcard constraints/*.sdc) $(SETUP)/longlife.sdc
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl flow/scan.tcl
FLOW_INPUTS := $(FLOW_SCRIPTS) $(CONSTRAINTS) $(KIT_VIEWS)

.PHONY: all synth floorplan pdn place early function signoff ci-compact check-floorplan check-sram-inputs check-cases check-ranker check-ranker-case check-review-case ci versions clean FORCE

all: place check-floorplan check-sram-inputs

# Content stamps
# A stamp lists the hashes of a stage's inputs and is rewritten only when one of them changes,
# so a stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Time a step
timed = TIMEFORMAT="$(@F): %R s"; time { $(1); }

# Run-time views of the SRAM macros
$(SETUP)/kit.stamp: scripts/kit_views.tcl $(KIT_SOURCES) FORCE
	$(call stamp,scripts/kit_views.tcl $(KIT_SOURCES))

$(KIT_VIEWS) &: $(SETUP)/kit.stamp
	tclsh scripts/kit_views.tcl $(SETUP)/kit

# Long-life set-up
$(SETUP)/longlife.stamp: scripts/longlife_setup.tcl $(LONGLIFE_SOURCES) FORCE
	$(call stamp,scripts/longlife_setup.tcl $(LONGLIFE_SOURCES))

$(SETUP)/longlife.sdc $(SETUP)/longlife_trunk_rule.tcl &: $(SETUP)/longlife.stamp
	tclsh scripts/longlife_setup.tcl $(SETUP)

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SETUP)/longlife.sdc $(KIT_VIEWS)

$(SETUP)/synth.stamp: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS))

$(SETUP)/synth/bsp.v: $(SETUP)/synth.stamp
	@mkdir -p $(@D)
	@$(call timed,$(call run_synthesis,$(@D),constraints/func.sdc,$(RTL_FILES)))

synth: $(SETUP)/synth/bsp.v

# Layout stages: CHECKPOINT, SCRIPT, INPUT, VARIABLES
define layout_stage
$(FLOW)/$(1).stamp: $(3) $(2) $(FLOW_INPUTS) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_INPUTS),$(4))

$(FLOW)/$(1).odb: $(FLOW)/$(1).stamp
	@echo "layout: $(1)"
	@$$(call timed,$$(call run_layout,$(2),$(FLOW)/$(1).log))
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SETUP)/synth/bsp.v,"OUTLINE=$(OUTLINE) CORE_SIZE=$(CORE_SIZE)"))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(FLOW)/1_floorplan.odb))
$(eval $(call layout_stage,3_place,flow/place.tcl,$(FLOW)/2_pdn.odb))

$(FLOW)/1_floorplan.odb: export NETLIST := $(SETUP)/synth/bsp.v

floorplan: $(FLOW)/1_floorplan.odb
pdn: $(FLOW)/2_pdn.odb
place: $(FLOW)/3_place.odb

# Early sign-off on the placed design
early: $(FLOW)/3_place.odb
	@$(call timed,signoff run signoff/bsp.toml $(SIGNOFF_VARS) -j $(NUM_THREADS) --early $(FLOW)/3_place.def --out $(LAYOUT)/signoff/$(SIGNOFF_NAME).early)

# Floorplan and scan targets
check-floorplan: $(FLOW)/3_place.odb
	@$(call timed,CHECK_STAGE=floorplan $(call run_layout,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log))
	@$(call timed,CHECK_STAGE=place $(call run_layout,scripts/check_floorplan.tcl,$(FLOW)/check_placed.log))

# SRAM inputs free of asynchronous resets
check-sram-inputs: $(SETUP)/synth/bsp.v $(KIT_VIEWS)
	@$(call timed,NETLIST=$(SETUP)/synth/bsp.v $(call run_layout,scripts/check_sram_inputs.tcl,$(FLOW)/check_sram_inputs.log))

# Bad inputs, each of which must fail its check for the reasons that it names
check-cases: $(FLOW)/3_place.odb $(SETUP)/synth/bsp.v $(KIT_VIEWS)
	@for case in tests/cases/*.tcl; do \
	    log=$(FLOW)/case_$$(basename $$case .tcl).log; \
	    echo "check-cases: $$case must fail"; \
	    case $$case in \
	        */floorplan_*) script=scripts/check_floorplan.tcl ;; \
	        */sram_inputs_*) script=scripts/check_sram_inputs.tcl ;; \
	        */stage_*) script=$$case ;; \
	        *) echo "check-cases: no check for $$case"; exit 1 ;; \
	    esac; \
	    if CHECK_CASE=$$case CHECK_STAGE=place NETLIST=$(SETUP)/synth/bsp.v $(call run_layout,$$script,$$log); then \
	        echo "check-cases: $$case passed its check"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	        grep -q -E "$$expected" $$log || { echo "check-cases: $$case did not fail with: $$expected"; exit 1; }; \
	    done || exit 1; \
	done
	@echo "check-cases: every bad input failed as expected"

# Ranker order in every bench run that makes survivors
# The scoreboard is bound into the scheduler, which the sign-off bench may not look into, so it runs here.
# RANKER_RUNS lists the plusargs of each run, with a colon between them. In the order run region 2 or 3
# must also hold eight entries or more, so that at least one goes through its queue memory, and in the
# backpressure run, which ends with the crowding searches, six or more survivors of two levels must
# wait for early expansion at once.
RANKER_RUNS := workload latency registers snapshots backpressure resets review order random:seed=1 random:seed=2 random:seed=3
BENCH_FILES := tb/bsp_model.sv tb/bsp_protocol_check.sv tb/bsp_stimulus.sv tb/bsp_tb.sv
RANKER_BENCH := $(BENCH_FILES) tb/ranker_scoreboard.sv tb/stage_reset_check.sv
REVIEW_BENCH := $(BENCH_FILES) tb/stage_reset_check.sv
RANKER_CASE := tests/cases/simulation/ranker_ties_to_later_arrival.patch
RANKER_CASE_RTL := $(SIMCHECKS)/ranker_case
REVIEW_CASES := tests/cases/simulation/ranker_arrival_order.patch tests/cases/simulation/ranker_pair_tie_to_odd_lane.patch \
    tests/cases/simulation/lane_prefetch_jumps_shadow.patch tests/cases/simulation/stage_valid_kept_in_reset.patch
REVIEW_CASE_RTL := $(SIMCHECKS)/review_case

check-ranker: $(RTL_FILES) $(RANKER_BENCH)
	@mkdir -p $(SIMCHECKS)
	@status=0; \
	for run in $(RANKER_RUNS); do \
	    log=$(SIMCHECKS)/ranker_$${run//[:=]/_}.log; \
	    echo "check-ranker: +test=$${run//:/ +}"; \
	    ( $(call simulate_pass,check-ranker,$$log,$(RTL_FILES) $(RANKER_BENCH) --top bsp_tb +test=$${run//:/ +} +period_ns=13.02,^ranker: [1-9][0-9]* releases) ) || status=1; \
	    grep -q "^BENCH PASS" $$log || { echo "check-ranker: FAIL, the bench did not pass in $$log"; status=1; }; \
	    grep -q -E "^stages: [1-9][0-9]* edges after an edge in core reset checked" $$log || \
	        { echo "check-ranker: FAIL, no verdict of the stage check in $$log"; status=1; }; \
	done; \
	grep -q -E "hypotheses in [0-9]+ [0-9]+ ([0-9]+ ([89]|[1-9][0-9]+)|([89]|[1-9][0-9]+) [0-9]+) entries" $(SIMCHECKS)/ranker_order.log || \
	    { echo "check-ranker: FAIL, regions 2 and 3 stayed inside their register buffers in the order run"; status=1; }; \
	grep -q -E "waiting for early expansion, ([6-9]|[1-9][0-9]+) of two levels" $(SIMCHECKS)/ranker_backpressure.log || \
	    { echo "check-ranker: FAIL, fewer than six survivors of two levels waited for early expansion in the backpressure run"; status=1; }; \
	exit $$status

# Ranker scoreboard on a ranker with ties to the later arrival, which must fail
check-ranker-case: $(RTL_FILES) $(RANKER_BENCH) $(RANKER_CASE)
	@echo "check-ranker-case: $(RANKER_CASE) must fail"
	@rm -rf $(RANKER_CASE_RTL) && mkdir -p $(RANKER_CASE_RTL) && cp -r rtl $(RANKER_CASE_RTL)/
	@patch --quiet -d $(RANKER_CASE_RTL) -p1 < $(RANKER_CASE)
	@$(call simulate_fail,check-ranker-case,$(SIMCHECKS)/case_ranker.log,$(addprefix $(RANKER_CASE_RTL)/,$(RTL_FILES)) $(RANKER_BENCH) --top bsp_tb +test=backpressure +period_ns=13.02,$(RANKER_CASE))

# Review run on bad designs, each of which the review checks must fail
# The bench reports a failure by its verdict line, not by the simulator's exit status, so the
# verdict and the expected lines of each case decide. The stage check bound into the snapshot
# input runs beside the bench.
check-review-case: $(RTL_FILES) $(REVIEW_BENCH) $(REVIEW_CASES)
	@for case in $(REVIEW_CASES); do \
	    name=$$(basename $$case .patch); \
	    rtl=$(REVIEW_CASE_RTL)/$$name; \
	    log=$(SIMCHECKS)/case_review_$$name.log; \
	    echo "check-review-case: $$case must fail"; \
	    rm -rf $$rtl && mkdir -p $$rtl && cp -r rtl $$rtl/ && patch --quiet -d $$rtl -p1 < $$case || exit 1; \
	    $(call timed,$(call simulate,$$log,$(addprefix $$rtl/,$(RTL_FILES)) $(REVIEW_BENCH) --top bsp_tb +test=review +period_ns=13.02)); \
	    if [ $$? -eq 124 ]; then echo "check-review-case: FAIL, no end after $(SIM_TIME_LIMIT) s"; exit 1; fi; \
	    if grep -q "^BENCH PASS" $$log; then echo "check-review-case: FAIL, the bench passed $$case"; exit 1; fi; \
	    grep -q "^BENCH FAIL" $$log || { echo "check-review-case: FAIL, no verdict in $$log"; exit 1; }; \
	    sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	        grep -q -E -- "$$expected" $$log || { echo "check-review-case: FAIL, $$case did not fail with: $$expected"; exit 1; }; \
	    done || exit 1; \
	    echo "check-review-case: $$case failed as expected"; \
	done

# Sign-off of the sources
# The lock, the design description, every bench run, coverage and mutants need no layout.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	@$(call timed,signoff run signoff/bsp.toml -j $(NUM_THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/bsp.function)

# Continuous integration
# The compact outline shares the synthesis and goes through placement, its floorplan check with
# its failing cases, and the early sign-off.
ci: function check-ranker check-ranker-case check-review-case place check-floorplan check-sram-inputs check-cases early equivalence \
    equivalence-case scan-sim scan-sim-case xcheck xcheck-case check-workload check-workload-case ci-compact

ci-compact: $(SETUP)/synth/bsp.v
	@$(MAKE) --no-print-directory OUTLINE=compact place check-floorplan check-cases early

# Whole sign-off
# Every stage is built from the sources, then the sign-off command and the own checks judge the
# final layout. Each runs even when one before it fails, and the target fails if any did.
# SIGNOFF_OPTIONS passes options to the sign-off command, such as --record.
SIGNOFF_OPTIONS ?=
signoff: finish views
	@status=0; \
	$(call timed,signoff run signoff/bsp.toml $(SIGNOFF_VARS) -j $(NUM_THREADS) $(SIGNOFF_OPTIONS)) || status=1; \
	$(MAKE) --no-print-directory -k check-backend || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory scan-sim xcheck check-workload SCAN_NETLIST_FROM=$(BACKEND)/6_final.odb || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; exit 1; fi; \
	echo "signoff: every check ran to its verdict"

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/backend $(BUILD)/compact

FORCE:
