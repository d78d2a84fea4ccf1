# Beam-search processor, scan shift mode

# Core and AXI4-Lite clocks at 20 MHz
create_clock -name clk -period 50.0 -waveform {0 25.0} [get_ports clk]
create_clock -name axi_clk -period 50.0 -waveform {0 25.0} [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Long-life derates and transition limits
source build/flow/longlife.sdc

# Scan shift
# Hold both scan controls high, so that every register shifts its chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Scan data
# Chain 7 holds the AXI clock's flops, so its ends are timed on that clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 20.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$axi -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

# Functional ports
# The tester holds them during shift, and they carry the shift budget on their own clock.
set core_inputs [get_ports {snap_valid snap_start snap_i[*] snap_q[*] cmd_ready}]
set core_outputs [get_ports {cmd_valid cmd_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$axi -max 20.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 20.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Resets
# rst_n and s_axi_aresetn are asynchronous to both clocks. In scan mode they pass the bypassed
# synchronizers straight to the registers' synchronous resets, so they keep the functional
# mode's bound of half a core period. Hold is not checked, because the tester changes them only
# with the clocks stopped.
set_max_delay 6.51 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
