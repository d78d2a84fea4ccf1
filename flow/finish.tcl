# Finish

source flow/settings.tcl
source flow/common.tcl
source flow/backend.tcl
load_design $backend_dir/5_trunks.odb
set ::clock_tree_built 1
read_constraints

# Count the cells before fill
report_stage_area 6_final

# Fill the rows
# Plain fill cells only: decap cells added after routing can break spacing to the wires above them.
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Extract and report
set final_dir $backend_dir/final
file mkdir $final_dir
extract_corners $final_dir/bsp
report_insertion 6_final
report_corner_timing 6_final

# Write the final views
# The netlist leaves out fill and taps, which carry no signal.
write_db $backend_dir/6_final.odb
write_def $final_dir/bsp.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/bsp.v
puts "finish: wrote $backend_dir/6_final.odb and $final_dir/bsp.def, bsp.v and a SPEF file for each corner"
