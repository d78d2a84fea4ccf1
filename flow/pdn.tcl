# Power grid

source flow/settings.tcl
source flow/common.tcl
load_design $flow_dir/1_floorplan.odb

# Join the supply pins
# The SRAMs' vccd1 and vssd1 join the core supplies.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Core grid
# Rails on met1 and straps on met4 feed the standard cells. The met5 straps span the whole core,
# cross the macros' met4 rings and are the block's supply pins.
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $core_strap_width -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid
define_pdn_grid -name macros -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

# Check the supplies
check_supplies 1
save_stage 2_pdn
