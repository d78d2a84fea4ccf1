# Layout settings

# Build folders
set flow_dir $::env(FLOW_DIR)
set setup_dir [expr {[info exists ::env(SETUP_DIR)] ? $::env(SETUP_DIR) : $flow_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Kit
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_views $setup_dir/kit
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 ff_n40C_1v95}
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4
# The and2_0 layout's implant edge breaks the npc.2 spacing beside several common cells (o21ai_0,
# a21boi_0, buf_1), so repair must not size gates down to it.
set dont_use {
    sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*
}

# Constraints
set sdc_file $::env(FLOW_SDC)
set asynchronous_inputs {rst_n s_axi_aresetn}

# Outline
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]

# Floorplan
set core_aspect {3 2}
set core_margin 10
set macro_edge 50
set macro_gap 60
set macro_row_start 60
set macro_halo 5
set codebook_master sky130_sram_2kbyte_1rw1r_32x512_8
set stats_master sky130_sram_2kbyte_1rw1r_32x512_8
set queue_master sky130_sram_1kbyte_1rw1r_32x256_8
set queue_gap 60
set queue_top_gap 60
set queue_orientations {MX R0}
set stats_layout row
set stats_orientations {MX MX}
set target_utilization 0.46

# Compact outline
# The queue column no longer clears the codebook row, so both queues turn their port 0 into a
# wider channel between them instead of towards the codebook row. The statistics macros stand in
# a west column, which leaves the cells a square between the columns instead of a long band.
if {$outline eq "compact"} {
    set target_utilization 0.65
    set queue_gap 120
    set queue_orientations {R0 MX}
    set stats_layout column
    set stats_orientations {MY MY}
} elseif {$outline ne "base"} {
    error "settings: no outline named $outline"
}

# Pins
set horizontal_pin_layer met3
set vertical_pin_layer met2
set clock_pin_layer met4
set clock_pin_gap 34
set west_ports {snap_valid snap_start snap_i[*] snap_q[*]}
set east_ports {cmd_valid cmd_data[*] cmd_ready}
set south_ports {clk rst_n s_axi_* scan_en scan_mode scan_in[*] scan_out[*]}
set pin_counts {west 26 east 34 south 138}

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set core_strap_width 1.6
set core_strap_pitch 27.14
set top_strap_width 1.6
set top_strap_pitch 27.2

# Scan
set scan_chains 8
set scan_band 60
set scan_out_gate sky130_fd_sc_hd__and2_2

# Placement
set place_density 0.62
set conb_padding 1

# Clock tree cells
# Four free sites each side of a clock cell leave the router room for the wide trunk wires and the
# via stacks on its pins.
set clock_cell_padding 4
# Transitions that the tree's trim keeps at the slow corner
# The clock-path limit is that of the layout constraints. Sign-off holds the clock pins to
# 0.15 ns at the typical corner, and a leaf cell with a slow input edge drove them at 0.221 ns
# here against 0.153 ns there, so a leaf cell's pins keep to 0.21 ns.
set clock_path_transition 0.26
set clock_pin_transition 0.21
set clock_cell_masters {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
}
