Run 015: sign-off of release 1.1, base and compact outlines
===========================================================

Release 1.1 extracts every routed stage as sign-off does (runs/013), mends narrow trunk jogs in the trunk ECO, writes the slow timing model with its wire resistance scaled by the net over the cell derate, and adds the compact outline of runs/014. ``make signoff`` ran for both outlines in clean clones with the lock beside them and an empty home folder, with 8 threads.

The first clone, of commit 15e9993, built both outlines. The base outline gave SIGNOFF PASS with 31 checks, written to runs/signoff.csv with ``--record``, and every own check passed. The compact outline gave SIGNOFF FAIL on the rebuilt check alone, with 30 checks passed: its committed views were named ``bsp-compact.*``, and the check pairs committed and built views by file name, so the two models matched none of the built ``bsp.*.lib`` files. The built views were byte for byte equal to the committed ones. Commit 3c7973c moved them to ``views/compact/`` under the built names, and the second clone, of that commit, ran the compact outline with ``--record`` first and then the base outline, held to the record of the first clone.

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   FAIL  rebuilt      1 of 2 items passed, 0 s
         fail views/bsp-compact.*.lib: 2 files are committed and 2 built: bsp-compact.ff_n40C_1v95.lib, bsp-compact.ss_100C_1v60.lib, bsp.ff_n40C_1v95.lib, bsp.ss_100C_1v60.lib
   SIGNOFF FAIL bsp-compact (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

The second clone, of 3c7973c, built the same layouts, and both outlines passed, the base outline held to the record in all 29 of its figures:

.. code-block:: text

   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
   trunks: 261 trunk nets, no exception
   signoff: every check ran to its verdict

The compact outline's sign-off command took 22 minutes and the base outline's 32, with the flows of both built in 33 minutes before them.

The base outline's layout is that of release 1.0 up to routing. The routed stage, extracted as sign-off extracts it, read setup +0.261 ns and hold +0.061 ns, so the timing ECO passed it on unchanged, where in release 1.0 the router's extraction had read -0.100 ns and the ECO had added 52 cells. Without that ECO one trunk net kept a 0.3 um met3 jog beside a supply via, which the trunk ECO now lays again at full width 0.41 um to the west. The compact outline's timing ECO found 15 slew violations on data nets and repaired them with 771 new or changed cells.

.. list-table:: Release 1.0 (run 012) against release 1.1 (this run)
   :header-rows: 1

   * - Figure
     - 1.0 base
     - 1.1 base
     - 1.1 compact
   * - Die
     - 2,816.58 x 1,884.96 um, 5,309,141 um2
     - the same
     - 2,399.36 x 1,607.52 um, 3,857,019 um2
   * - Utilization at the floorplan and at the end
     - 47.53%, 50.54%
     - 47.53%, 50.54%
     - 65.01%, 69.58%
   * - Cells placed
     - 76,287
     - 76,252
     - 76,095
   * - Setup slack at ss_100C_1v60, sign-off
     - +0.388 ns
     - +0.261 ns
     - +1.255 ns
   * - Setup slack at ss_100C_1v60, flow
     - +0.040 ns
     - +0.261 ns
     - +1.235 ns
   * - Hold slack at ff_n40C_1v95, sign-off
     - +0.088 ns
     - +0.062 ns
     - +0.090 ns
   * - Hold slack at ff_n40C_1v95, flow
     - +0.100 ns
     - +0.061 ns
     - +0.088 ns
   * - Latest clock sink at ss_100C_1v60 (insertion check)
     - 3.296 ns
     - 3.296 ns
     - 3.411 ns
   * - AXI tree's mean after the core tree's at ss_100C_1v60
     - 0.179 ns
     - 0.178 ns
     - 0.143 ns
   * - Clock-pin slew at tt_025C_1v80
     - 117.0 ps
     - 117.0 ps
     - 118.9 ps
   * - Static IR drop
     - 0.031%
     - 0.031%
     - 0.031%
   * - Power in the workload
     - 64.54 mW
     - 64.54 mW
     - 64.82 mW
   * - Wire length
     - 3.394 m
     - 3.394 m
     - 3.369 m
   * - Trunk exceptions
     - 0 of 261 nets
     - 0 of 261 nets
     - 0 of 261 nets
   * - DRC, LVS
     - clean
     - clean
     - clean

The flow's figures now equal sign-off's within 20 ps, against 0.35 ns before. The base outline's setup slack fell from +0.388 to +0.261 ns because the ECO, which repaired setup to a margin in 1.0, no longer runs. Its worst path now runs from ``u_energy_unit.stage2_level[1][0]`` to ``stage3_accept_gap[1][32]``, and the next four are those of release 1.0. Its worst hold path is now an AXI input port (``s_axi_wdata[18]``), which the flow reads within 1 ps of sign-off. The insertion check still extracts with the router's extraction, which reads about 0.3 fF a pin more, so its figures stay a little pessimistic against the flow's own 3.241 ns (base) and 3.318 ns (compact).

Worst paths of the compact outline
----------------------------------

The five worst paths of each mode at its binding corner, as the sign-off command's timing reports list them (slack in ns). Setup binds at ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table:: Functional mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``cmd_ready`` (input port)
     - ``u_scheduler.free[3]``
     - 1.255
   * - ``g_lane[0].u_lane.g_slot[1].phasor[6]``
     - ``g_lane[0].u_lane.g_slot[1].accumulator_i[18]``
     - 1.275
   * - ``g_lane[0].u_lane.g_slot[1].phasor[6]``
     - ``g_lane[0].u_lane.held_i[1][12]``
     - 1.280
   * - ``g_lane[0].u_lane.g_slot[1].phasor[6]``
     - ``g_lane[0].u_lane.g_slot[1].accumulator_i[19]``
     - 1.300
   * - ``u_energy_unit.stage1_magnitude_q[1][8]``
     - ``u_energy_unit.stage2_cross_q[1][12]``
     - 1.303

.. list-table:: Functional mode, hold at ff_n40C_1v95
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_wdata[6]`` (input port)
     - ``u_axi_slave.wdata_in[6]``
     - 0.090
   * - ``s_axi_wdata[14]`` (input port)
     - ``u_axi_slave.wdata_in[14]``
     - 0.090
   * - ``s_axi_rready`` (input port)
     - ``u_axi_slave.s_axi_rvalid``
     - 0.095
   * - ``s_axi_awvalid`` (input port)
     - ``u_axi_slave.awvalid_in``
     - 0.107
   * - ``u_energy_unit.stage3_beam[1][8]``
     - ``u_energy_unit.decision_beam[8]``
     - 0.120

.. list-table:: Scan shift mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[4]``
     - 1.902
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[13]``
     - 1.939
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[14]``
     - 2.131
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[18]``
     - 2.505
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[10]``
     - 2.650

The scan shift mode's five worst hold paths at ff_n40C_1v95 are those of the functional mode, with the same slacks. The worst setup path of the functional mode is the command queue's ready input, whose budget counts from the mean clock arrival; the worst register path is in lane 0, as in the base outline's lanes.

Not run
-------

* The release bars (``--release``), which fail while the first-snapshot throughput stays open in signoff/pending.
* Metal density, the macros' insides in DRC and LVS, and the trunk rule's doubled spacing in the sign-off command's DRC, as in release 1.0. The trunk report checks the spacing.
* A comparison of the flow's timing with sign-off's in the shift mode and at tt_025C_1v80 (runs/013).
* Turning ``u_codebook0`` to MY in the compact outline, which the review of the compact outline suggested (design review, section Compact outline, C4).
