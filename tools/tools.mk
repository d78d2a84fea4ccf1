# Tools of the flow

# Programs
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATION_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Progress lines of the flow's own scripts, and the tools' errors
progress = awk '/^[a-z_ ]+: |^Error|ERROR/ { print; fflush() }'

# Synthesis: OUTPUT_FOLDER SDC RTL_FILES, with NUM_THREADS threads
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(1)/synthesis.log | awk '/FLOW-040|ERROR|^cells|^area|worst slack/'

# Layout step: SCRIPT LOG
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(2) $(1) 2>&1 | $(progress)

# Tool versions, as each prints them
tool_versions = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATION_TOOL) $(EQUIVALENCE_TOOL); do $$tool --version 2>&1 | head -1; done

# Equivalence and simulation steps
-include tools/equivalence.mk
-include tools/simulation.mk

# Tree builder's skew bound: SKEW_NS
clock_tree_skew = -max_skew $(1)

# Hooks of the router, sourced by the layout stages
export ROUTER_HOOKS := tools/router_hooks.tcl

# Parasitic extraction: OpenROAD on a stage's DEF, one corner a session, as sign-off extracts
export EXTRACTOR := openroad -exit -no_init -no_splash -threads 1
