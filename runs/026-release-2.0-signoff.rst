Run 026: release 2.0, sign-off of both outlines
===============================================

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 87a37f3, with the lock beside it and an empty home folder. It built both layouts from the RTL, ran the sign-off command and then the own checks. The sign-off command was then run with ``--release`` on the same build, for each outline, with its own output folder.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   ERROR faults       0 of 1 items passed, 3 s
         error dropped_arc: the command fails without the fault: Error: check_views.tcl, 524 views: model check at ss_100C_1v60 failed, 1 faults
   SIGNOFF FAIL bsp-compact (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

Base outline: every own check passed. The trunk report found no exception on 273 trunk nets, the insertion check put the latest sink at 3.265 ns (``clk``) and 3.165 ns (``s_axi_aclk``) at ss_100C_1v60, the view check passed at both corners, and the scan-shift, reset and workload simulations passed on the final netlist. The sign-off command took 33 minutes.

Compact outline: two own checks failed. The trunk report found 6 exceptions on 4 of 267 trunk nets (narrow met3 corners on ``clknet_2_0_0__000452_`` and ``clknet_6_8_0_clk``, and two full-width shapes 0.596 and 0.598 um from a supply strap). The view check failed at ss_100C_1v60 on the earliest insertion of ``clk`` alone:

.. code-block:: text

   views: FAIL ss_100C_1v60 clk                  insertion_min  clk          1.6729     1.7056    -0.0328 ns, beyond 0.02 ns

Its earliest sinks are port 1's capture registers on the strip trunk. The sign-off command's planted-fault check runs the view check and must see it pass without the fault, so it failed too. The base model, whose clock nets also keep their resistance, reads 16 ps early on the same arc. The cause was not found in the time of this run, and both misses stand in signoff/pending. Every other check passed: the insertion check (3.225 ns), utilization (64.80% at the floorplan), the scan-shift, reset and workload simulations.

The workload check ran ``+test=workload`` with seeds 1 and 2 and ``+test=latency`` on the RTL, the synthesized netlist and each final netlist. Every run gave 10.000 updates per snapshot in every mix, the first-snapshot mix included, and latencies of 2 and 5 cycles. The sign-off command's bench, gate-level, coverage and mutant checks gave the same figures, coverage of 99.49% of lines and 98.85% of branches, and 28 of 30 and 18 of 20 mutants caught.

The release bars (``--release``) on the same build:

.. code-block:: text

   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
   ERROR faults       0 of 1 items passed, 1 s
         error dropped_arc: the command fails without the fault: Error: check_views.tcl, 524 views: abstract check failed, 1 faults
   SIGNOFF FAIL bsp-compact (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The compact outline's release run was started by hand without ``OUTLINE=compact`` in its environment, which ``make signoff`` exports, so the planted-fault check's view check compared the compact abstract with the base die (``FAIL outline 2399.360 x 1607.520 um, not 2816.58 x 1884.96 um``). Run with the outline set, the same check fails on the model's earliest insertion, as above, so the verdict does not change. It was not run again.

Release 1.2 against release 2.0
-------------------------------

Figures of the sign-off command and the own checks, run 022 for release 1.2 and this run for release 2.0. Cells by origin come from ``make breakdown`` on this run's layouts (build/backend/reports/breakdown.txt).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 1.2 base
     - 2.0 base
     - 1.2 compact
     - 2.0 compact
   * - Updates per snapshot, whole mix and first-snapshot mix
     - 10.0, 8.08
     - 10.0, 10.0
     - 10.0, 8.08
     - 10.0, 10.0
   * - Accept to command, accept to child
     - 2, 5
     - 2, 5
     - 2, 5
     - 2, 5
   * - Cells from synthesis
     - 61,586
     - 61,804
     - 61,586
     - 61,804
   * - Cells placed
     - 70,823
     - 71,997
     - 71,301
     - 71,960
   * - Timing-driven placement buffering, in the final layout
     - 6,366
     - 6,563
     -
     - 6,630
   * - Slew and load repair
     - 2,413
     - 2,890
     -
     - 2,632
   * - Clock tree cells and AXI delay cells
     - 821
     - 728
     -
     - 847
   * - Hold repair
     - 416
     - 627
     -
     - 590
   * - Utilization at the floorplan and at the end
     - 47.53%, 50.72%
     - 47.38%, 50.75%
     - 65.01%, 69.67%
     - 64.80%, 69.54%
   * - Die
     - 5,309,141 um2
     - 5,309,141 um2
     - 3,857,019 um2
     - 3,857,019 um2
   * - Setup slack at ss_100C_1v60
     - +0.364 ns
     - +0.380 ns
     - +0.272 ns
     - +0.210 ns
   * - Hold slack at ff_n40C_1v95
     - +0.081 ns
     - +0.085 ns
     - +0.083 ns
     - +0.084 ns
   * - Latest clock sink at ss_100C_1v60
     - 3.191 ns
     - 3.265 ns
     - 3.225 ns
     - 3.225 ns
   * - Clock-pin slew at tt_025C_1v80
     - 116.2 ps
     - 142.7 ps
     - 127.8 ps
     - 114.5 ps
   * - Static IR drop
     - 0.031%
     - 0.041%
     - 0.031%
     - 0.038%
   * - Trunk exceptions
     - 0 of 261 nets
     - 0 of 273 nets
     - 0 of 249 nets
     - 6 on 4 of 267 nets
   * - Power in the workload
     - 64.59 mW
     - 70.37 mW
     - 64.51 mW
     - 70.79 mW
   * - Clock network, registers, logic
     - 9.01, 13.06, 0.86 mW
     - 8.83, 12.48, 1.03 mW
     -
     - 9.25, 12.48, 1.03 mW
   * - Macros, Liberty view and assumed supply power
     - 41.66 mW
     - 48.02 mW
     -
     - 48.02 mW

Empty cells were not read for this record. The macros take 6.4 mW more, because port 1 of the three codebook macros now reads, in the workload at ten updates per snapshot. The registers take less, because the statistics buffer of 16 two-word records is gone.

Worst paths
-----------

Setup binds at ss_100C_1v60 and hold at ff_n40C_1v95. Slack in ns, from the sign-off command's timing reports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Outline, mode
     - Check
     - Slack
     - Path
   * - base, func
     - setup
     - +0.380 to +0.433
     - the five worst run from ``u_scheduler.u_ranker.held_score[1][1]`` to ``early_child_queue[13][2]``, ``[14][7]``, ``[30][8]``, ``[26][7]`` and ``[22][7]``
   * - base, func and shift
     - hold
     - +0.085 to +0.095
     - ``s_axi_wdata[26]``, ``s_axi_rready`` (two), ``scan_in[7]`` and ``s_axi_wdata[31]`` into ``u_axi_slave``'s input registers
   * - base, shift
     - setup
     - +2.432 to +2.722
     - ``s_axi_aresetn`` to ``u_axi_slave.read_phase[0]``, ``s_axi_rresp[0]`` and ``s_axi_rdata[4]``, ``[0]`` and ``[5]``
   * - compact, func
     - setup
     - +0.210 to +0.259
     - the five worst run from ``u_scheduler.u_ranker.held_score[1][2]`` to ``early_child_queue[11][1]``, ``[19][1]``, ``[13][2]``, ``[25][1]`` and ``[21][1]``
   * - compact, func and shift
     - hold
     - +0.084 to +0.109
     - ``s_axi_rready``, ``scan_in[7]``, ``s_axi_awvalid``, ``s_axi_arvalid`` and ``s_axi_bready`` into ``u_axi_slave``'s input registers
   * - compact, shift
     - setup
     - +1.716 to +1.724
     - ``s_axi_aresetn`` to ``u_axi_slave.s_axi_rdata[13]``, ``[30]``, ``[10]``, ``[3]`` and ``[8]``

Port 1's read paths, from ``clk1`` of the codebook macros through ``dout1`` to the capture registers in the strip, have at least +5.276 ns (base) and +5.180 ns (compact) at ss_100C_1v60 against the half period (``make report-paths PATHS_FROM='u_codebook_fetch.u_codebook*.macro/clk1'``).

The pictures in doc/images are this run's final layouts.

Not run
-------

No compact layout other than this one was tried against its trunk and view misses. The release bars' run gave what is above and was not repeated. No figure here was measured on silicon.
