# Unconstrained command output

# expect: constraints: unconstrained endpoints: cmd_valid
source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/3_place.odb
read_constraints
# Drop the output budget of cmd_valid
unset_output_delay -clock clk [get_ports cmd_valid]
check_constraints
