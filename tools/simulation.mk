# Simulation checks

SIMCHECKS := $(BUILD)/simchecks
SIM_THREADS := 4
SIM_TIME_LIMIT := 600
SCAN_NETLIST_FROM ?= $(FLOW)/3_place.odb
SIM_NETLIST = $(SIMCHECKS)/$(basename $(notdir $(SCAN_NETLIST_FROM))).v
SIM_CHAINS = $(SIMCHECKS)/$(basename $(notdir $(SCAN_NETLIST_FROM)))_chains.txt
SCAN_CASE := tests/cases/simulation/scan_chain_short.tcl
XCHECK_CASE := tests/cases/simulation/xcheck_core_reset_skipped.sv

# Kit models, read where they lie
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SIM_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
    $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Progress lines of the testbenches and the simulator's errors
sim_progress = awk '/^(scan|xcheck|case|ranker|test [a-z]+): |^BENCH|ERROR|FATAL/ { print; fflush() }'

# Four-state simulation: LOG SOURCES
# The cell models run in their functional view with a unit delay on every register output, so
# that the zero-delay buffers of a clock tree never race the data that the registers launch.
simulate = timeout $(SIM_TIME_LIMIT) $(SIMULATION_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 $(addprefix -v ,$(SIM_MODELS)) $(2) \
    2>&1 | tee $(1) | $(sim_progress)

# Simulation that must pass: NAME LOG SOURCES VERDICT
# Only a clean exit with the testbench's verdict line passes.
simulate_pass = $(call timed,$(call simulate,$(2),$(3))); status=$$?; \
    if [ $$status -eq 124 ]; then echo "$(1): FAIL, no end after $(SIM_TIME_LIMIT) s, see $(2)"; exit 1; fi; \
    if [ $$status -ne 0 ]; then echo "$(1): FAIL, the simulator exited with $$status, see $(2)"; exit 1; fi; \
    grep -q -E "$(4)" $(2) || { echo "$(1): FAIL, no verdict in $(2)"; exit 1; }; \
    echo "$(1): pass"

# Simulation of a bad case that must fail for the reasons that its file names: NAME LOG SOURCES CASE
simulate_fail = $(call timed,$(call simulate,$(2),$(3))); status=$$?; \
    if [ $$status -eq 0 ]; then echo "$(1): FAIL, $(4) passed"; exit 1; fi; \
    if [ $$status -eq 124 ]; then echo "$(1): FAIL, no end after $(SIM_TIME_LIMIT) s, see $(2)"; exit 1; fi; \
    sed -n -E 's@^(\#|//) expect: @@p' $(4) > $(2).expect; \
    [ -s $(2).expect ] || { echo "$(1): FAIL, $(4) names no expected failure"; exit 1; }; \
    while read -r expected; do \
        grep -q -E -- "$$expected" $(2) || { echo "$(1): FAIL, $(4) did not fail with: $$expected"; exit 1; }; \
    done < $(2).expect; \
    echo "$(1): $(4) failed as expected"

# Netlist and chain lengths of a layout database: LAYOUT NETLIST CHAINS LOG CASE
write_sim_netlist = LAYOUT=$(1) NETLIST=$(2) CHAIN_FILE=$(3) SCAN_CASE=$(5) \
    $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(SIM_THREADS) -log $(4) scripts/write_netlist_sim.tcl 2>&1 | $(progress)

.PHONY: scan-sim scan-sim-case xcheck xcheck-case

$(SIM_NETLIST) $(SIM_CHAINS) &: $(SCAN_NETLIST_FROM) scripts/write_netlist_sim.tcl flow/scan.tcl
	@mkdir -p $(SIMCHECKS)
	@$(call timed,$(call write_sim_netlist,$(SCAN_NETLIST_FROM),$(SIM_NETLIST),$(SIM_CHAINS),$(SIMCHECKS)/netlist.log,))

# Shift through every chain
scan-sim: $(SIM_NETLIST) $(SIM_CHAINS)
	@echo "scan-sim: shifting every chain of $(SIM_NETLIST)"
	@$(call simulate_pass,scan-sim,$(SIMCHECKS)/scan_sim.log,$(SIM_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb +scan_chains=$(SIM_CHAINS),^scan: all [0-9]+ chains shift$$)

# Shift through a netlist with one chain broken, which must fail
scan-sim-case: $(SCAN_NETLIST_FROM) scripts/write_netlist_sim.tcl $(SCAN_CASE)
	@mkdir -p $(SIMCHECKS)
	@echo "scan-sim-case: $(SCAN_CASE) must fail"
	@$(call timed,$(call write_sim_netlist,$(SCAN_NETLIST_FROM),$(SIMCHECKS)/case_scan.v,$(SIMCHECKS)/case_scan_chains.txt,$(SIMCHECKS)/case_scan_netlist.log,$(SCAN_CASE)))
	@$(call simulate_fail,scan-sim-case,$(SIMCHECKS)/case_scan_sim.log,$(SIMCHECKS)/case_scan.v tests/scan_shift_tb.sv --top scan_shift_tb +scan_chains=$(SIMCHECKS)/case_scan_chains.txt,$(SCAN_CASE))

# Four-state reset check of the RTL and the netlist
xcheck: $(SIM_NETLIST)
	@mkdir -p $(SIMCHECKS)
	@echo "xcheck: RTL from an unknown state"
	@( $(call simulate_pass,xcheck,$(SIMCHECKS)/xcheck_rtl.log,$(RTL_FILES) tests/xcheck_tb.sv --top xcheck_tb,^xcheck: no control output unknown after reset$$) ); rtl=$$?; \
    echo "xcheck: netlist $(SIM_NETLIST) from an unknown state"; \
    ( $(call simulate_pass,xcheck,$(SIMCHECKS)/xcheck_netlist.log,$(SIM_NETLIST) tests/xcheck_tb.sv --top xcheck_tb,^xcheck: no control output unknown after reset$$) ); netlist=$$?; \
    [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# Four-state reset check with one reset left out, which must fail
# The RTL's own assertions are dropped here, so that the failure shows in the unknown-value checks alone.
xcheck-case: $(XCHECK_CASE)
	@mkdir -p $(SIMCHECKS)
	@echo "xcheck-case: $(XCHECK_CASE) must fail"
	@$(call simulate_fail,xcheck-case,$(SIMCHECKS)/case_xcheck.log,--no-assert $(RTL_FILES) $(XCHECK_CASE) tests/xcheck_tb.sv --top xcheck_tb,$(XCHECK_CASE))

# Throughput and latency on the RTL and both netlists
# The workload runs with two draws of its stimulus on each, and every figure of updates per
# snapshot must reach ten; the latency run must give accept to command in 2 cycles and accept to
# child in 5, and its search of first-snapshot hypotheses above the deepest level must give ten
# updates per snapshot. Each run must print every figure named for
# it and the bench's verdict, and a failure line of the bench fails the run. WORKLOAD_RTL lets a
# bad case replace the RTL.
.PHONY: check-workload check-workload-case
WORKLOAD_SEEDS := 1 2
WORKLOAD_RUNS := $(addprefix workload:seed=,$(WORKLOAD_SEEDS)) latency
WORKLOAD_FIGURES := updates_per_snapshot updates_per_snapshot_staggered_mix updates_per_snapshot_in_step_2 \
    updates_per_snapshot_in_step_3 updates_per_snapshot_in_step_4 updates_per_snapshot_first_snapshot
LATENCY_FIGURES := accept_to_command_cycles accept_to_child_cycles updates_per_snapshot_above_deepest
WORKLOAD_RTL ?= $(RTL_FILES)
WORKLOAD_NETLISTS ?= $(SETUP)/synth/bsp.v $(SIM_NETLIST)
WORKLOAD_CASES := tests/cases/simulation/single_dispatch.patch tests/cases/simulation/above_deepest_cap_28.patch

# Judge a run: NAME LOG FIGURES
judge_workload = awk -v run="$(1)" -v need="$(3)" ' \
    BEGIN { wanted = split(need, names, " ") } \
    /^FIGURE / { seen[$$2] = 1 } \
    /^FIGURE updates_per_snapshot/ { figures++; if ($$3 + 0 < 10.0) { print "workload: FAIL, " run ": " $$2 " " $$3 " below 10.0"; bad = 1 } } \
    /^FIGURE accept_to_command_cycles/ { figures++; if ($$3 + 0 > 2) { print "workload: FAIL, " run ": " $$2 " " $$3 " above 2"; bad = 1 } } \
    /^FIGURE accept_to_child_cycles/ { figures++; if ($$3 + 0 > 5) { print "workload: FAIL, " run ": " $$2 " " $$3 " above 5"; bad = 1 } } \
    /^BENCH FAIL/ { print "workload: FAIL, " run ": " $$0; bad = 1 } \
    /^BENCH PASS/ { passed = 1 } \
    END { if (!passed) { print "workload: FAIL, " run ": no BENCH PASS"; bad = 1 } \
          if (!wanted) { print "workload: FAIL, " run ": no figure named for the run"; bad = 1 } \
          for (i = 1; i <= wanted; i++) if (!(names[i] in seen)) { print "workload: FAIL, " run ": no figure " names[i]; bad = 1 } \
          if (!bad) print "workload: " run ": " figures " figures met"; exit bad }' $(2)

check-workload: $(WORKLOAD_NETLISTS)
	@mkdir -p $(SIMCHECKS)
	@status=0; \
	for source in rtl $(WORKLOAD_NETLISTS); do \
	    files=$$source; name=$$(basename $$source .v); \
	    [ $$source = rtl ] && files="$(WORKLOAD_RTL)"; \
	    for run in $(WORKLOAD_RUNS); do \
	        log=$(SIMCHECKS)/workload_$${name}_$${run//[:=]/_}.log; \
	        case $$run in \
	            workload:*) figures="$(WORKLOAD_FIGURES)" ;; \
	            latency) figures="$(LATENCY_FIGURES)" ;; \
	            *) figures="" ;; \
	        esac; \
	        echo "workload: $$name +test=$${run//:/ +}"; \
	        $(call simulate,$$log,$$files $(BENCH_FILES) --top bsp_tb +test=$${run//:/ +} +period_ns=13.02) > /dev/null; \
	        $(call judge_workload,$$name $$run,$$log,$$figures) || status=1; \
	    done; \
	done; \
	exit $$status

# The same on bad RTL, each case of which must fail with the lines that it names
check-workload-case: $(WORKLOAD_CASES)
	@for case in $(WORKLOAD_CASES); do \
	    name=$$(basename $$case .patch); \
	    rtl=$(SIMCHECKS)/workload_case/$$name; \
	    log=$(SIMCHECKS)/workload_case_$$name.log; \
	    echo "check-workload-case: $$case must fail"; \
	    rm -rf $$rtl && mkdir -p $$rtl && cp -r rtl $$rtl/ && patch --quiet -d $$rtl -p1 < $$case || exit 1; \
	    if $(MAKE) --no-print-directory check-workload SIMCHECKS=$$rtl WORKLOAD_NETLISTS= WORKLOAD_RTL="$(addprefix $$rtl/,$(RTL_FILES))" \
	        > $$log 2>&1; then echo "check-workload-case: FAIL, $$case passed"; exit 1; fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    [ -s $$log.expect ] || { echo "check-workload-case: FAIL, $$case names no expected failure"; exit 1; }; \
	    while read -r expected; do \
	        grep -q -E -- "$$expected" $$log || { echo "check-workload-case: FAIL, $$case did not fail with: $$expected"; exit 1; }; \
	    done < $$log.expect || exit 1; \
	    echo "check-workload-case: $$case failed as expected"; \
	done
