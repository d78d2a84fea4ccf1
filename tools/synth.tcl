# Synthesis of the beam-search processor

# Read the arguments
lassign $argv output_folder sdc
set rtl_files [lrange $argv 2 end]
set threads [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 8}]
set platform $env(FLOW_HOME)/platforms/sky130hd
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit_views build/flow/kit
set_thread_count $threads

# Libraries, macros last
# Scan flops, enable flops and flops without a scan twin are barred. The floorplan swaps every
# flop to its scan twin, and the scan twin of an enable flop is slow. The and2_0 breaks the npc.2
# implant spacing beside several common cells.
read_liberty -dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dl* sky130_fd_sc_hd__clk* sky130_fd_sc_hd__and2_0
} $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $kit_views/*.lib]]
read_lef [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef {*}[lsort [glob $kit_views/*.lef]]]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Design rules
# Keep every register of the text under its own name and polarity, so that the sign-off
# comparison with the RTL and the scan chains see the registers that the RTL declares.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top bsp {*}$rtl_files

# Constraints
read_sdc -read_dir /opt/signoff -read_dir [file normalize build/flow] $sdc

# Build
file mkdir $output_folder
synthesize -stages $output_folder/stages
report_results
report_cell_usage > $output_folder/cell_usage.txt
report_checks -path_count 5 > $output_folder/timing.txt
write_netlist $output_folder/bsp.v
write_register_record $output_folder/registers.tsv
