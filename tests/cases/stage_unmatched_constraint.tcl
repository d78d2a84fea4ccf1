# Constraint that matches nothing

# expect: .*constraint matches nothing: get_ports snap_vaild
source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/2_pdn.odb
set sdc_file tests/cases/stage_unmatched_constraint.sdc
read_constraints
