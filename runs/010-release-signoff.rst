Run 010: release sign-off of 1.0
================================

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit 2e2833b with an empty home folder. It built the design from the RTL through the ECO stage to the GDS and the hand-off views, ran the sign-off command, and then the own checks of the final layout. A run of the same command on commit 9aae3c7, before the flow's calls of the layout tool moved into its hooks, built the same layout (the committed views stayed equal to the build) and gave the same figures. The release bars (``--release``) were not asked for, because two items are open.

.. code-block:: text

   eco: routed setup -0.100 ns, hold 0.062 ns over ss_100C_1v60 ff_n40C_1v95
   eco: repaired setup 0.046 ns, hold 0.100 ns
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   Error: check_trunks.tcl, 375 trunks: 3 exceptions
   signoff: a check failed

The sign-off command passed every check. Of the own checks, the trunk report failed with the three exceptions that runs/009 describes, and the insertion, utilization, view, scan-shift and reset X checks passed. The block is therefore not signed off, and the trunk exceptions and the first-snapshot throughput stand in signoff/pending. The record of figures in runs/signoff.csv was written by this run, so that later runs are held to the release layout rather than to that of run 005.

Worst paths
-----------

Slack in ns from the sign-off command's timing. Setup binds at ss_100C_1v60 and hold at ff_n40C_1v95 in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - Mode, check
     - Start
     - End
     - Slack
   * - func, setup
     - ``u_energy_unit.stage1_magnitude_i[0][1]``
     - ``u_energy_unit.stage2_cross_i[0][14]``
     - 0.388
   * - func, setup
     - ``u_energy_unit.stage3_energy[1][20]``
     - ``u_energy_unit.decision_final[1]``
     - 0.388
   * - func, setup
     - ``g_lane[5].u_lane.g_slot[0].phasor[0]``
     - ``g_lane[5].u_lane.held_i[0][13]``
     - 0.401
   * - func, setup
     - ``u_axi_slave.request_write``
     - ``u_config_regs.request_rdata[21]``
     - 0.408
   * - func, setup
     - ``g_lane[5].u_lane.g_slot[0].phasor[0]``
     - ``g_lane[5].u_lane.g_slot[0].accumulator_i[19]``
     - 0.420
   * - func, hold
     - ``g_lane[0].u_lane.g_slot[1].accumulator_q[19]``
     - ``g_lane[0].u_lane.held_q[1][11]``
     - 0.088
   * - func, hold
     - ``u_snapshot_in.sample_q[52]``
     - ``g_lane[0].u_lane.x_q[4]``
     - 0.092
   * - func, hold
     - ``u_snapshot_in.sample_i[55]``
     - ``g_lane[0].u_lane.x_i[7]``
     - 0.094
   * - func, hold
     - ``u_snapshot_in.sample_i[58]``
     - ``g_lane[0].u_lane.x_i[10]``
     - 0.096
   * - func, hold
     - ``u_snapshot_in.sample_q[44]``
     - ``g_lane[1].u_lane.x_q[8]``
     - 0.097
   * - shift, setup
     - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[3]``
     - 2.934
   * - shift, setup
     - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[6]``
     - 2.955
   * - shift, setup
     - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[7]``
     - 2.999
   * - shift, setup
     - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[31]``
     - 3.016
   * - shift, setup
     - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[28]``
     - 3.038
   * - shift, hold
     - the five functional hold paths above
     -
     - 0.088 to 0.097

The worst functional setup paths lie in the energy unit's squaring stages and in the lanes' multiply-accumulate, as before the lane change, and the worst hold paths run from the lane pairs' broadcast stages into lane 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 010
   * - Setup slack, ss_100C_1v60
     - +0.989 ns
     - +0.388 ns
   * - Hold slack, ff_n40C_1v95
     - +0.073 ns
     - +0.088 ns
   * - Cells synthesized, placed
     - 54,763 and 66,204
     - 61,586 and 76,287
   * - Utilization at the floorplan, at the end
     - 46.04% and 48.87%
     - 47.53% and 50.54%
   * - Latest clock sink, ss_100C_1v60
     - 3.101 ns
     - 3.296 ns
   * - Clock-pin slew
     - 132.5 ps
     - 117.0 ps
   * - Static IR drop
     - 0.03%
     - 0.031%
   * - Trunk report
     - no exception on 189 trunk nets
     - 3 exceptions on 261 trunk nets
   * - Updates per snapshot, whole mix and first-snapshot mix
     - 9.815 and 6.303 (bench of d9782cd, which first measured every mix)
     - 10.0 and 8.08
   * - Sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

Not run: the release bars, any corner beyond the three of the sign-off command, the macros' insides in DRC and LVS, metal density, and the mutant draws other than the default one. The sign-off record (doc/signoff.rst) lists what the checks left out.
