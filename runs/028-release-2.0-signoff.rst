Run 028: release 2.0, sign-off of both outlines after run 027
==============================================================

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 71a9b40, with the lock beside it and an empty home folder. It built both layouts from the RTL, ran the sign-off command and then the own checks. The sign-off command was then run with ``--release`` on the same build, for each outline with its own output folder, the compact one with ``OUTLINE=compact`` in its environment as ``make signoff`` gives it.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: every check ran to its verdict

Both outlines: every own check passed. The sign-off command took 40 minutes (base) and 30 minutes (compact) side by side.

* Base outline: the placement, the tree and the routes equal run 026's, and so do the figures the record holds for it. The trunk report found no exception on 273 trunk nets, the insertion check put the latest sink at 3.265 ns at ss_100C_1v60, and the view check passed at both corners.
* Compact outline: 13 snapshot inputs' buffers were moved to their pins after legalization (runs/027). The tree of leaf clusters of 48 was kept. The trunk report found no exception on 304 trunk nets, the insertion check put the latest sink at 3.116 ns (``clk``) and 2.909 ns (``s_axi_aclk``), and the view check passed at both corners. The planted-fault check passed: the view check fails on the model without ``cmd_ready``'s setup arc (``the command exited with 2 and printed 'arc missing from the model'``).
* Both: the scan-shift and reset simulations and the workload check passed on the final netlists: 10.000 updates per snapshot in every mix with seeds 1 and 2, latencies of 2 and 5 cycles. The sign-off command's bench, gate-level, coverage and mutant checks gave the figures of run 026: coverage of 99.49% of lines and 98.85% of branches, 28 of 30 and 18 of 20 mutants caught.

The release bars (``--release``) on the same build, each held to the record just written (the record check among the 32):

.. code-block:: text

   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS bsp-compact: 32 passed; not applicable: frozen, levels

Release 1.2, run 026 and run 028
--------------------------------

The base outline's figures equal run 026's (runs/026, section Release 1.2 against release 2.0). The compact outline's, from the sign-off command, the own checks and ``make breakdown`` on this run's layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.2 compact (run 022)
     - 2.0 compact, run 026
     - 2.0 compact, run 028
   * - Cells placed
     - 71,301
     - 71,960
     - 72,192
   * - Timing-driven placement buffering, in the final layout
     -
     - 6,630
     - 6,630
   * - Slew and load repair
     -
     - 2,632
     - 2,654
   * - Clock tree cells and AXI delay cells
     -
     - 847
     - 885
   * - Hold repair
     -
     - 590
     - 765
   * - Utilization at the floorplan and at the end
     - 65.01%, 69.67%
     - 64.80%, 69.54%
     - 64.80%, 69.54%
   * - Setup slack at ss_100C_1v60
     - +0.272 ns
     - +0.210 ns
     - +0.202 ns
   * - Hold slack at ff_n40C_1v95
     - +0.083 ns
     - +0.084 ns
     - +0.083 ns
   * - Latest clock sink at ss_100C_1v60
     - 3.225 ns
     - 3.225 ns
     - 3.116 ns
   * - Clock-pin slew at tt_025C_1v80
     - 127.8 ps
     - 114.5 ps
     - 142.4 ps
   * - Static IR drop
     - 0.031%
     - 0.038%
     - 0.038%
   * - Trunk exceptions
     - 0 of 249 nets
     - 6 on 4 of 267 nets
     - 0 of 304 nets
   * - View check
     - passed
     - failed at ss_100C_1v60
     - passed at both corners
   * - Power in the workload
     - 64.51 mW
     - 70.79 mW
     - 70.23 mW
   * - Clock network, registers, logic
     -
     - 9.25, 12.48, 1.03 mW
     - 8.70, 12.48, 1.03 mW
   * - Macros, Liberty view and assumed supply power
     -
     - 48.02 mW
     - 48.02 mW

Worst paths of the compact outline
----------------------------------

Setup binds at ss_100C_1v60 and hold at ff_n40C_1v95. Slack in ns, from the sign-off command's timing reports (build/signoff/bsp-compact/timing). The base outline's are those of run 026.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - Mode
     - Check
     - Slack
     - Path
   * - func
     - setup
     - +0.202 to +0.213
     - ``u_scheduler.u_ranker.held_score[1][2]`` to ``early_child_queue[13][2]``, ``[21][1]`` and ``[11][1]``, and ``g_lane[2].u_lane.g_slot[0].phasor[6]`` to the slot's ``accumulator_q[16]`` and the lane's ``held_q[0][10]``
   * - func and shift
     - hold
     - +0.083 to +0.118
     - ``s_axi_bready``, ``s_axi_rready``, ``s_axi_arvalid`` and ``s_axi_awvalid`` into ``u_axi_slave``'s registers, and ``scan_in[3]`` into ``g_lane[4].u_lane.statistic[26]``
   * - shift
     - setup
     - +1.802 to +2.136
     - ``s_axi_aresetn`` to ``u_axi_slave.read_phase[0]`` and ``s_axi_rdata[30]``, ``[8]``, ``[22]`` and ``[6]``

Port 1's read paths in the compact outline, from ``clk1`` of the codebook macros through ``dout1`` to the capture registers in the strip, have at least +5.130 ns at ss_100C_1v60 against the half period (``make report-paths OUTLINE=compact PATHS_FROM='u_codebook_fetch.u_codebook*.macro/clk1'``).

Not run
-------

The breakdown and the port 1 read paths of the base outline were not run again, since its layout equals run 026's. ``make check-backend-cases`` ran on runs/027's working build, whose layouts this run reproduced (the same trunk, insertion and view figures), and not on this clean build.
