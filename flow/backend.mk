# Back end: clock tree, routing, finish and the post-route checks

# Every rule here is read before the flow's own lists, so prerequisites name files directly
# and the recipes use the flow's stamp, timed and run_layout, which expand when they run.
BACKEND := $(LAYOUT)/backend
FINAL := $(BACKEND)/final
export BACKEND_DIR := $(BACKEND)
export CLOCK_TREE_OPTIONS := $(call clock_tree_skew,0.3)
BACKEND_SCRIPTS := flow/settings.tcl flow/common.tcl flow/backend.tcl flow/scan.tcl flow/extract.tcl flow/trunks.tcl scripts/trunk_shapes.tcl
BACKEND_INPUTS := $(BACKEND_SCRIPTS) $(wildcard constraints/*.sdc) $(SETUP)/longlife.sdc $(SETUP)/longlife_trunk_rule.tcl \
    $(ROUTER_HOOKS)
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref
GDS_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_VIEWS))
GDS_CELLS := $(CELL_KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(CELL_KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
    $(CELL_KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

.PHONY: cts route eco trunk-eco finish gds picture views refresh-views check-views check-views-cases check-trunks check-insertion check-clock-transitions check-utilization check-backend check-backend-cases report-paths report-transitions \
    breakdown check-breakdown-case

# Back-end stages: CHECKPOINT, SCRIPT, INPUT, VARIABLES
define backend_stage
$(BACKEND)/$(1).stamp: $(3) $(2) $(BACKEND_INPUTS) FORCE
	$$(call stamp,$(3) $(2) $(BACKEND_INPUTS),$(4))

$(BACKEND)/$(1).odb: $(BACKEND)/$(1).stamp
	@echo "layout: $(1)"
	@$$(call timed,$$(call run_layout,$(2),$(BACKEND)/$(1).log))
endef

$(eval $(call backend_stage,4_cts,flow/cts.tcl,$(FLOW)/3_place.odb,"CLOCK_TREE_OPTIONS=$(CLOCK_TREE_OPTIONS)"))
$(eval $(call backend_stage,5_route,flow/route.tcl,$(BACKEND)/4_cts.odb))
$(eval $(call backend_stage,5_eco,flow/eco.tcl,$(BACKEND)/5_route.odb))
$(eval $(call backend_stage,5_trunks,flow/trunk_eco.tcl,$(BACKEND)/5_eco.odb))
$(eval $(call backend_stage,6_final,flow/finish.tcl,$(BACKEND)/5_trunks.odb))

cts: $(BACKEND)/4_cts.odb
route: $(BACKEND)/5_route.odb
eco: $(BACKEND)/5_eco.odb
trunk-eco: $(BACKEND)/5_trunks.odb
finish: $(FINAL)/bsp.gds $(FINAL)/bsp.png

# Merge the GDS
# The design's DEF is streamed with the kit's cell layouts, and the port shapes are copied to
# the drawing layers.
$(BACKEND)/gds.stamp: $(BACKEND)/6_final.odb flow/merge_gds.py $(GDS_CELLS) FORCE
	$(call stamp,$(FINAL)/bsp.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS))

$(FINAL)/bsp.gds: $(BACKEND)/gds.stamp
	@$(call timed,klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM)/sky130hd.lyt -rd design=$(FINAL)/bsp.def \
	    -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd out=$@ 2>&1 | tee $(BACKEND)/gds.log | $(progress))

gds: $(FINAL)/bsp.gds

# Draw the routed block
$(BACKEND)/picture.stamp: $(BACKEND)/6_final.odb flow/picture.tcl FORCE
	$(call stamp,$(FINAL)/bsp.def flow/picture.tcl)

$(FINAL)/bsp.png: $(BACKEND)/picture.stamp
	@$(call timed,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/bsp.def PICTURE=$@ \
	    openroad -no_init -no_splash -threads $(NUM_THREADS) -exit flow/picture.tcl 2>&1 | tee $(BACKEND)/picture.log | $(progress))

picture: $(FINAL)/bsp.png

# Hand-off views
# The netlist and the parasitics come from the final stage. The abstract, each mode's constraints
# and the timing models are written in sessions of their own, each model with one corner loaded
# and from the functional constraints without the board's driving cell.
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_FILES := $(FINAL)/bsp.lef $(foreach mode,$(VIEW_MODES),$(FINAL)/bsp.$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(FINAL)/bsp.$(corner).lib)
FINAL_FILES := $(FINAL)/bsp.v $(foreach corner,$(VIEW_CORNERS),$(FINAL)/bsp.$(corner).spef)

$(FINAL_FILES): $(BACKEND)/6_final.odb
	@test -s $@ || { echo "views: the final stage left no $@"; exit 1; }

$(BACKEND)/views.stamp: $(BACKEND)/6_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)/longlife.sdc FORCE
	$(call stamp,$(FINAL)/bsp.def $(FINAL_FILES) flow/views.tcl constraints/func.sdc constraints/shift.sdc $(SETUP)/longlife.sdc \
	    $(KIT_VIEWS) $(BACKEND_SCRIPTS))

$(VIEW_FILES) &: $(BACKEND)/views.stamp
	@sed '/^set_driving_cell/d' constraints/func.sdc > $(BACKEND)/model.sdc
	@for view in abstract $(VIEW_MODES) $(VIEW_CORNERS); do \
	    case $$view in \
	        abstract) sdc= ;; \
	        func|shift) sdc=constraints/$$view.sdc ;; \
	        *) sdc=$(BACKEND)/model.sdc ;; \
	    esac; \
	    VIEW=$$view VIEW_SDC=$$sdc $(call run_layout,flow/views.tcl,$(BACKEND)/views_$$view.log) || exit 1; \
	done

views: $(VIEW_FILES) $(FINAL_FILES) $(FINAL)/bsp.gds

# Copy the abstract and the timing models to views/
# The built files already carry their generator's line, so the copies stay equal to them.
COMMITTED_VIEWS := bsp.lef $(foreach corner,$(VIEW_CORNERS),bsp.$(corner).lib)

refresh-views: views
	@mkdir -p $(VIEWS)
	@for view in $(COMMITTED_VIEWS); do \
	    cp $(FINAL)/$$view $(VIEWS)/$$view && echo "refresh-views: $(VIEWS)/$$view"; \
	done

# Check the views as the chip's top uses them
# The abstract's outline and pins are checked first. Then, at each corner, the routed netlist
# with its parasitics is timed, and the model is timed in a small top around the abstract, and
# every arc is compared. It builds nothing: it reads the views as make views last wrote them,
# or those in CHECK_VIEWS_DIR, and fails on a missing file. Logs and tables go to CHECK_VIEWS_OUT.
CHECK_VIEWS_DIR ?= $(FINAL)
CHECK_VIEWS_OUT ?= $(BACKEND)/reports/views

check-views:
	@mkdir -p $(CHECK_VIEWS_OUT)
	@export CHECK_VIEWS_DIR=$(CHECK_VIEWS_DIR) CHECK_REPORT_DIR=$(CHECK_VIEWS_OUT); \
	CHECK_VIEW=abstract $(call run_layout,scripts/check_views.tcl,$(CHECK_VIEWS_OUT)/abstract.log) || exit 1; \
	for corner in $(VIEW_CORNERS); do \
	    for side in block model; do \
	        CHECK_VIEW=$$side CHECK_CORNER=$$corner \
	            $(call run_layout,scripts/check_views.tcl,$(CHECK_VIEWS_OUT)/$${side}_$$corner.log) || exit 1; \
	    done; \
	done

# Bad views, each of which must fail the view check for the reason that it names
check-views-cases:
	@for case in tests/cases/views/*.tcl; do \
	    out=$(BACKEND)/cases/views_$$(basename $$case .tcl); \
	    echo "check-views-cases: $$case must fail"; \
	    rm -rf $$out && mkdir -p $$out && cp $(FINAL)/bsp.lef $(FINAL)/bsp.*.lib $$out/ && tclsh $$case $$out || exit 1; \
	    if $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$$out CHECK_VIEWS_OUT=$$out > $$out/check.log 2>&1; then \
	        echo "check-views-cases: $$case passed the check"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	        grep -q -F "$$expected" $$out/check.log || { echo "check-views-cases: $$case did not fail with: $$expected"; exit 1; }; \
	    done || exit 1; \
	done
	@echo "check-views-cases: every bad view failed as expected"

# Post-route checks
check-trunks: $(BACKEND)/6_final.odb
	@$(call timed,CHECK_DESIGN=$< CHECK_REPORT=$(BACKEND)/reports/trunks.txt \
	    $(call run_layout,scripts/check_trunks.tcl,$(BACKEND)/check_trunks.log))

check-insertion: $(BACKEND)/6_final.odb
	@$(call timed,CHECK_DESIGN=$< CHECK_REPORT=$(BACKEND)/reports/insertion.txt \
	    $(call run_layout,scripts/check_insertion.tcl,$(BACKEND)/check_insertion.log))

# Every pin on every clock net within the constraints' clock-path transition, at each corner, in
# the functional mode and then in the shift mode, which reads the functional run's extraction.
check-clock-transitions: $(BACKEND)/6_final.odb
	@$(call timed,CHECK_DESIGN=$< CHECK_MODE=func CHECK_REPORT=$(BACKEND)/reports/clock_transitions.func.txt \
	    $(call run_layout,scripts/check_clock_transitions.tcl,$(BACKEND)/check_clock_transitions_func.log))
	@$(call timed,CHECK_DESIGN=$< CHECK_MODE=shift CHECK_SPEF_STEM=$(BACKEND)/reports/clock_transitions.func \
	    CHECK_REPORT=$(BACKEND)/reports/clock_transitions.shift.txt \
	    $(call run_layout,scripts/check_clock_transitions.tcl,$(BACKEND)/check_clock_transitions_shift.log))

check-utilization: $(BACKEND)/6_final.odb $(FLOW)/1_floorplan.odb
	@$(call timed,CHECK_DESIGN=$(FLOW)/1_1_floorplan.odb CHECK_STAGE=floorplan \
	    $(call run_layout,scripts/check_utilization.tcl,$(BACKEND)/check_utilization_floorplan.log))
	@$(call timed,CHECK_DESIGN=$< CHECK_STAGE=final \
	    $(call run_layout,scripts/check_utilization.tcl,$(BACKEND)/check_utilization_final.log))

check-backend: check-trunks check-insertion check-clock-transitions check-utilization

# Worst setup paths from a start point on the final layout, with the functional constraints
# It builds nothing: PATHS_DESIGN and PATHS_SPEF may name another build's final layout.
PATHS_FROM ?= cmd_ready
PATHS_CORNER ?= ss_100C_1v60
PATHS_DESIGN ?= $(BACKEND)/6_final.odb
PATHS_SPEF ?= $(FINAL)/bsp.$(PATHS_CORNER).spef
PATHS_REPORT ?= $(BACKEND)/reports/paths.txt
report-paths:
	@mkdir -p $(dir $(PATHS_REPORT))
	@PATHS_FROM='$(PATHS_FROM)' PATHS_CORNER=$(PATHS_CORNER) PATHS_DESIGN=$(PATHS_DESIGN) PATHS_SPEF=$(PATHS_SPEF) \
	    PATHS_REPORT=$(PATHS_REPORT) $(call run_layout,scripts/report_paths.tcl,$(basename $(PATHS_REPORT)).log)

# Worst transition of each SRAM input pin group on the final layout, with the functional
# constraints and one corner's parasitics
# It builds nothing: TRANSITIONS_DESIGN and TRANSITIONS_SPEF may name another build's final layout.
TRANSITIONS_CORNER ?= ss_100C_1v60
TRANSITIONS_DESIGN ?= $(BACKEND)/6_final.odb
TRANSITIONS_SPEF ?= $(FINAL)/bsp.$(TRANSITIONS_CORNER).spef
TRANSITIONS_REPORT ?= $(BACKEND)/reports/transitions.txt
report-transitions:
	@mkdir -p $(dir $(TRANSITIONS_REPORT))
	@TRANSITIONS_CORNER=$(TRANSITIONS_CORNER) TRANSITIONS_DESIGN=$(TRANSITIONS_DESIGN) TRANSITIONS_SPEF=$(TRANSITIONS_SPEF) \
	    TRANSITIONS_REPORT=$(TRANSITIONS_REPORT) $(call run_layout,scripts/report_transitions.tcl,$(basename $(TRANSITIONS_REPORT)).log)

# Bad inputs of the post-route checks and of the trunk ECO's rule check, each of which must fail
# for the reasons that it names. Every case runs, and the target fails at the end, naming each case
# that passed its check or failed for another reason.
check-backend-cases: $(BACKEND)/6_final.odb $(FLOW)/1_floorplan.odb
	@mkdir -p $(BACKEND)/reports
	@missed=; \
	for case in tests/cases/routed/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    log=$(BACKEND)/case_$$name.log; \
	    mode=; \
	    echo "check-backend-cases: $$case must fail"; \
	    case $$name in \
	        trunks_*) script=scripts/check_trunks.tcl; design=$(BACKEND)/6_final.odb; stage= ;; \
	        insertion_*) script=scripts/check_insertion.tcl; design=$(BACKEND)/6_final.odb; stage= ;; \
        clock_transitions_shift_*) script=scripts/check_clock_transitions.tcl; design=$(BACKEND)/6_final.odb; stage=; mode=shift ;; \
        clock_transitions_*) script=scripts/check_clock_transitions.tcl; design=$(BACKEND)/6_final.odb; stage=; mode=func ;; \
	        utilization_*) script=scripts/check_utilization.tcl; design=$(FLOW)/1_1_floorplan.odb; stage=floorplan ;; \
	        trunk_eco_*) script=flow/trunk_eco.tcl; design= ; stage= ;; \
	        *) echo "check-backend-cases: no check for $$case"; exit 1 ;; \
	    esac; \
	    if CHECK_CASE=$$case CHECK_DESIGN=$$design CHECK_STAGE=$$stage CHECK_MODE=$$mode CHECK_REPORT=$(BACKEND)/reports/case_$$name.txt \
	        $(call run_layout,$$script,$$log); then \
	        echo "check-backend-cases: $$case passed its check"; missed="$$missed $$name"; continue; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case | { status=0; while read -r expected; do \
	        grep -q -E "$$expected" $$log || { echo "check-backend-cases: $$case did not fail with: $$expected"; status=1; }; \
	    done; exit $$status; } || missed="$$missed $$name"; \
	done; \
	if [ -n "$$missed" ]; then echo "check-backend-cases: missed:$$missed"; exit 1; fi
	@echo "check-backend-cases: every bad input failed as expected"

# Cells of the final layout by origin, and power by group at the sign-off workload
# It builds nothing: it reads the checkpoints, the stage logs and the sign-off output as they were
# last built, and fails on any of them that is missing or that it cannot read. BREAKDOWN_SIGNOFF
# names the sign-off output and BREAKDOWN_REPORT the report, beside which a CSV file is written.
BREAKDOWN_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
BREAKDOWN_REPORT ?= $(BACKEND)/reports/breakdown.txt
BREAKDOWN_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT_VIEWS))
breakdown_run = python3 scripts/breakdown.py --setup $(1) --flow $(2) --backend $(3) --signoff $(4) --lef $(BREAKDOWN_LEFS) --report $(5)

breakdown:
	@$(call timed,$(call breakdown_run,$(SETUP),$(FLOW),$(BACKEND),$(BREAKDOWN_SIGNOFF),$(BREAKDOWN_REPORT)))

# Bad inputs of the breakdown, each of which must stop it with the message that it names
# Each case gets a tree of links to the built inputs and the log message table in BREAKDOWN_CASES,
# and its script replaces one link there by a broken copy, so the build itself is never written.
BREAKDOWN_CASES ?= $(LAYOUT)/breakdown_cases

check-breakdown-case:
	@for case in tests/cases/breakdown/*.py; do \
	    out=$(BREAKDOWN_CASES)/breakdown_$$(basename $$case .py); \
	    echo "check-breakdown-case: $$case must fail"; \
	    rm -rf $$out && mkdir -p $$out || exit 1; \
	    for part in setup:$(SETUP) flow:$(FLOW) backend:$(BACKEND) signoff:$(BREAKDOWN_SIGNOFF) messages.json:tools/layout_messages.json; do \
	        source=$$(realpath -e $${part#*:}) && cp -rs $$source $$out/$${part%%:*} || exit 1; \
	    done; \
	    python3 $$case $$out || exit 1; \
	    if $(call breakdown_run,$$out/setup,$$out/flow,$$out/backend,$$out/signoff,$$out/breakdown.txt) --messages $$out/messages.json > $$out/check.log 2>&1; then \
	        echo "check-breakdown-case: $$case passed the breakdown"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	        grep -q -E -- "$$expected" $$out/check.log || { echo "check-breakdown-case: $$case did not fail with: $$expected"; exit 1; }; \
	    done || exit 1; \
	    echo "check-breakdown-case: $$(grep -m1 'ERROR' $$out/check.log)"; \
	done
	@echo "check-breakdown-case: every bad input failed as expected"
