name,figure,value
bsp,bench_accept_to_child_cycles,5
bsp,bench_accept_to_command_cycles,2
bsp,bench_lane_occupancy,1
bsp,bench_lane_occupancy_first_snapshot,1
bsp,bench_lane_occupancy_in_step_2,1
bsp,bench_lane_occupancy_in_step_3,1
bsp,bench_lane_occupancy_in_step_4,1
bsp,bench_lane_occupancy_staggered_mix,1
bsp,bench_updates_per_snapshot,10
bsp,bench_updates_per_snapshot_above_deepest,10
bsp,bench_updates_per_snapshot_first_snapshot,10
bsp,bench_updates_per_snapshot_in_step_2,10
bsp,bench_updates_per_snapshot_in_step_3,10
bsp,bench_updates_per_snapshot_in_step_4,10
bsp,bench_updates_per_snapshot_staggered_mix,10
bsp,cell_area_um2,781712
bsp,core_area_um2,5.21014e+06
bsp,die_area_um2,5.30914e+06
bsp,excepted_endpoints,124
bsp,exceptions,8
bsp,hold_slack_ns,0.073234
bsp,max_delays_ns,6.51
bsp,period_ns,13.02
bsp,power_mw,71.0358
bsp,setup_slack_ns,1.2438
bsp,synth_cells,61072
bsp,timed_endpoints,45568
bsp,wire_length_um,3.73043e+06
bsp-compact,bench_accept_to_child_cycles,5
bsp-compact,bench_accept_to_command_cycles,2
bsp-compact,bench_lane_occupancy,1
bsp-compact,bench_lane_occupancy_first_snapshot,1
bsp-compact,bench_lane_occupancy_in_step_2,1
bsp-compact,bench_lane_occupancy_in_step_3,1
bsp-compact,bench_lane_occupancy_in_step_4,1
bsp-compact,bench_lane_occupancy_staggered_mix,1
bsp-compact,bench_updates_per_snapshot,10
bsp-compact,bench_updates_per_snapshot_above_deepest,10
bsp-compact,bench_updates_per_snapshot_first_snapshot,10
bsp-compact,bench_updates_per_snapshot_in_step_2,10
bsp-compact,bench_updates_per_snapshot_in_step_3,10
bsp-compact,bench_updates_per_snapshot_in_step_4,10
bsp-compact,bench_updates_per_snapshot_staggered_mix,10
bsp-compact,cell_area_um2,785382
bsp-compact,core_area_um2,3.77271e+06
bsp-compact,die_area_um2,3.85702e+06
bsp-compact,excepted_endpoints,124
bsp-compact,exceptions,8
bsp-compact,hold_slack_ns,0.093171
bsp-compact,max_delays_ns,6.51
bsp-compact,period_ns,13.02
bsp-compact,power_mw,70.3744
bsp-compact,setup_slack_ns,0.411848
bsp-compact,synth_cells,61072
bsp-compact,timed_endpoints,45568
bsp-compact,wire_length_um,3.58321e+06
