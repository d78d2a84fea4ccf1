# Placement

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
load_design $flow_dir/2_pdn.odb
read_constraints

# Pad tie cells
# A tie cell that abuts some cells breaks a poly rule (npc.2), so it keeps one site free each side.
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding

# Place once for the scan order
global_placement -density $place_density -random_seed 1
stitch_scan_chains

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Place for timing
global_placement -timing_driven -density $place_density -skip_initial_place -random_seed 1
estimate_parasitics -placement
repair_design
check_constraints
report_stage_timing 3_1_global
save_stage 3_1_global

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# Report
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_area 3_place
save_stage 3_place

# Report the functional mode
# The functional constraints hold the scan controls by case analysis, which the layout's own
# constraints leave free.
set sdc_file constraints/func.sdc
read_constraints
report_stage_timing 3_place_func
