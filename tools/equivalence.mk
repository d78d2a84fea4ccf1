# Equivalence of the placed netlist with the RTL

EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_BUDGET ?= 300
EQUIVALENCE_CASE := tests/cases/equivalence/gate_swapped.tcl
EQUIVALENCE_CASE_BUDGET ?= 600
DROPPED_PORTS := scan_out

.PHONY: equivalence equivalence-case

# Inputs of the proof besides the netlist and the RTL
equivalence_environment = CELL_LIBERTY=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    MACRO_LIBERTY="$(filter %.lib,$(KIT_VIEWS))" SYNTHESIS_STAGES=$(SETUP)/synth/stages \
    DROPPED_PORTS="$(DROPPED_PORTS)"

# Write the placed netlist and its compared copy: FOLDER CASE
write_placed_netlist = mkdir -p $(1) && PLACED_NETLIST=$(1)/netlist/bsp_placed.v \
    COMPARED_NETLIST=$(1)/netlist/bsp_compared.v DROPPED_PORTS="$(DROPPED_PORTS)" CHECK_CASE=$(2) \
    $(call run_layout,scripts/write_netlist.tcl,$(1)/write_netlist.log)

# Prove the netlist in FOLDER equal to the RTL within BUDGET seconds
prove_equivalence = $(equivalence_environment) EQUIVALENCE_BUDGET=$(2) \
    tools/equivalence.sh $(1) $(1)/netlist/bsp_compared.v $(RTL_FILES)

equivalence: $(FLOW)/3_place.odb
	@echo "equivalence: writing the placed netlist"
	@$(call write_placed_netlist,$(EQUIVALENCE_DIR),)
	@$(call timed,$(call prove_equivalence,$(EQUIVALENCE_DIR),$(EQUIVALENCE_BUDGET)))

# Bad netlist, which eqcheck must find different
# Exit 1 is eqcheck's verdict of a difference. A refused input or an undecided search exits 2
# and fails the case too. Finding a difference can take several times as long as the proof of
# the good netlist, so the case has a budget of its own.
equivalence-case: $(FLOW)/3_place.odb
	@echo "equivalence-case: $(EQUIVALENCE_CASE) must fail"
	@$(call write_placed_netlist,$(EQUIVALENCE_DIR)/case,$(EQUIVALENCE_CASE))
	@sed -n 's/^# expect: //p' $(EQUIVALENCE_CASE) | while read -r expected; do \
	    grep -q -E "$$expected" $(EQUIVALENCE_DIR)/case/write_netlist.log || { \
	        echo "equivalence-case: the netlist script did not print: $$expected"; exit 1; }; \
	done
	@status=0; $(call timed,$(call prove_equivalence,$(EQUIVALENCE_DIR)/case,$(EQUIVALENCE_CASE_BUDGET)) | tee $(EQUIVALENCE_DIR)/case/equivalence.out) || status=$$?; \
	case $$status in \
	    0) echo "equivalence-case: FAIL the bad netlist was proved equal"; exit 1 ;; \
	    1) ;; \
	    *) echo "equivalence-case: FAIL the bad netlist failed for another reason (exit $$status)"; exit 1 ;; \
	esac
	@swapped=$$(sed -n 's/^case: \([^ ]*\) changed from .*/\1/p' $(EQUIVALENCE_DIR)/case/write_netlist.log); \
	grep -q -F -x "equivalence: suspect: $$swapped" $(EQUIVALENCE_DIR)/case/equivalence.out || { \
	    echo "equivalence-case: FAIL the diagnosis does not name $$swapped"; exit 1; }; \
	echo "equivalence-case: the bad netlist failed as expected, with $$swapped a suspect"
