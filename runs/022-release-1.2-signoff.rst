Run 022: release 1.2, attempt 6 taken into the flow and signed off
==================================================================

Release 1.2 takes recovery attempt 6 (runs/020) into the flow: release 1.1's RTL, placement and tree, the tree's late branches trimmed in each trial (specification, section Clocks), the placer's buffers taken out once the tree stands, the scan chains stitched again by clock leaf, setup repaired by sizing first, 0.085 ns of hold at global routing and the ECO in rounds (specification, section Timing in the flow). The RTL, the testbench, the limits and the sign-off constraints are those of release 1.1.

Mends
-----

Four faults stopped or failed the layouts of attempt 6 or its sign-off runs, and each was mended:

* The compact outline's routing stop (runs/020). The trunk repair's ``shift_cell`` read the cell's box from the database once at its start and then again at each place it tried; the database's box follows the cell, so each try started from the last one, while the cells that a place keeps clear of were gathered around the first. A probe that printed the gate's place after each step of the routing stage showed lane 8's gate moved by the shift itself, 97 sites west of where it stood, onto the row of a tap cell and 3 sites from it. The box is now read once (c1d2488 on the branch, f15c406 on main). The compact outline then routed, and the base outline's three trunk exceptions of runs/020 went with the changed routes: its trunk check and the compact one's passed.
* The view check (commits 4d847ac and da5cdea). A first pair of clean-checkout sign-offs at 23cca9e (below) failed the sign-off command's planted-fault check, because the view check failed without the fault: the hold and setup arcs of ``scan_in[4]``, ``scan_in[6]`` and ``scan_in[7]`` came 40 to 94 ps off the block's in the two outlines, beyond the check's 20 ps. The second stitch of the scan chains freed each old first flop's scan input and removed the port buffer with it, so each ``scan_in`` port drove a long wire to its chain's new first flop (615 um for ``scan_in[6]`` in the compact outline). The new first flop now takes the port buffer's output, and the buffer is held while the old links are freed.
* The back-end stages' inputs (commit 4cab1ae). The tree stage runs the second stitch, but the scan script was missing from the back-end stages' stamp inputs, so the first build with the stitch mended reused the old tree stage. It is listed now.
* A detoured clock leaf net (commits 8110f19 and 4ee24df). The second pair of sign-offs, at 0a88bb8, failed the compact outline's clock-pin slew: 207.12 ps at tt_025C_1v80 against 150 ps, on 22 pins of one leaf net. The routing stage had laid that net of 23 pins along a detour by the south edge (which of its passes laid it so was not read), 755 um of wire where the same net took 290 um in the first pair's layout, and the ECO counted slews on data nets only. The ECO now also starts a round for a clock leaf net whose pins break the layout's 0.26 ns clock-path limit at ss_100C_1v60, and lays such a net again from a fresh global route: the net came back at 312 um. Trunk nets stay out of that count; 18 of them pass 0.26 ns on tree cell pins, which sign-off does not judge. The base layout did not change.

Sign-off runs
-------------

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in clean clones, with the lock beside them and an empty home folder.

The first clone, of 23cca9e (attempt 6 with the mend of the shift and its views), gave SIGNOFF FAIL for both outlines on the planted-fault check alone, with 30 checks passed, as above:

.. code-block:: text

   ERROR faults       0 of 1 items passed, 3 s
         error dropped_arc: the command fails without the fault: Error: check_views.tcl, 524 views: model check at ss_100C_1v60 failed, 1 faults
   SIGNOFF FAIL bsp-compact (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record
   SIGNOFF FAIL bsp (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The second clone, of 0a88bb8 (the port buffers kept), gave SIGNOFF FAIL for the compact outline on the clock check alone, with 30 checks passed, the planted-fault check among them:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 605 s
         fail slew/func/tt_025C_1v80: 207.12 ps (at most 150), u_scheduler.u_ranker.held_child[0][6]$_DFF_P_/CLK; 22 of 11386 pins over
   SIGNOFF FAIL bsp-compact (not signed off): 30 passed; failed: clocks; not applicable: frozen, levels, record

The base outline's run in that clone was stopped once the compact failure was read, with 28 checks passed. The mend of the leaf net did not change the base layout, whose views stayed byte for byte the same.

The third clone, of 27e03e1, gave SIGNOFF PASS for both outlines, and every own check of both final layouts passed:

.. code-block:: text

   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   trunks: 249 trunk nets, no exception
   signoff: every check ran to its verdict
   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   trunks: 261 trunk nets, no exception
   signoff: every check ran to its verdict

Both wrote their figures to runs/signoff.csv (``--record``), so the record check did not compare them. The own checks were the trunk report, the insertion check, the utilization check, the view check at both corners, the scan-shift simulation of the final netlist and the four-state reset check. The base outline's sign-off command took 36 minutes and the compact one's 28, with the flows of both built side by side in about 20 minutes before them. The commits after 27e03e1 change documents, one comment in the ECO script and the folder of the breakdown's bad cases.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are those of runs 015, 016 and 018, release 1.2's those of the third clone, from the sign-off command, the own checks and ``make breakdown`` of each final layout unless the row says otherwise.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - 1.1 base
     - 1.2 base
     - 1.1 compact
     - 1.2 compact
   * - Die, utilization at the floorplan
     - 5,309,141 um2, 47.53%
     - the same
     - 3,857,019 um2, 65.01%
     - the same
   * - Utilization at the end
     - 50.54%
     - 50.72%
     - 69.58%
     - 69.67%
   * - Cells from synthesis
     - 61,586
     - 61,586
     - 61,586
     - 61,586
   * - Cells placed, and added by the layout
     - 76,252, +14,666
     - 70,823, +9,237
     - 76,095, +14,509
     - 71,301, +9,715
   * - Timing-driven placement buffering, in the final layout
     - 10,285
     - 6,366
     - 10,263
     - 6,294
   * - Slew and load repair
     - 179
     - 2,413
     - 342
     - 2,698
   * - Clock tree cells and AXI delay cells
     - 821
     - 821
     - 917
     - 833
   * - Setup repair
     - 5,598
     - none
     - 3,668
     - none
   * - Hold repair
     - 996
     - 416
     - 1,828
     - 703
   * - Antenna repair
     - 139
     - 231
     - 108
     - 221
   * - Setup slack at ss_100C_1v60
     - +0.261 ns
     - +0.364 ns
     - +1.255 ns
     - +0.272 ns
   * - Hold slack at ff_n40C_1v95
     - +0.062 ns
     - +0.081 ns
     - +0.090 ns
     - +0.083 ns
   * - Latest clock sink at ss_100C_1v60, insertion check, sign-off's extraction
     - 3.241 ns
     - 3.191 ns
     - 3.318 ns
     - 3.225 ns
   * - Latest clock sink at ff_n40C_1v95
     - 1.283 ns
     - 1.247 ns
     - 1.266 ns
     - 1.220 ns
   * - Clock-pin slew at tt_025C_1v80
     - 117.0 ps
     - 116.2 ps
     - 118.9 ps
     - 127.8 ps
   * - Static IR drop
     - 0.031%
     - 0.031%
     - 0.031%
     - 0.031%
   * - Trunk exceptions
     - 0 of 261 nets
     - 0 of 261 nets
     - 0 of 261 nets
     - 0 of 249 nets
   * - Wire length
     - 3.394 m
     - 3.495 m
     - 3.369 m
     - 3.575 m
   * - Power in the workload
     - 64.54 mW
     - 64.59 mW
     - 64.82 mW
     - 64.51 mW
   * - Clock tree buffers and inverters
     - 8.952 mW
     - 8.971 mW
     - 9.223 mW
     - 8.870 mW
   * - Clock gates and AXI delay cells
     - 0.042 mW
     - 0.042 mW
     - 0.040 mW
     - 0.042 mW
   * - Registers
     - 13.038 mW
     - 13.058 mW
     - 13.041 mW
     - 13.064 mW
   * - Logic of synthesis and of the layout's repairs
     - 0.849 mW
     - 0.859 mW
     - 0.842 mW
     - 0.869 mW
   * - Standard cells in all
     - 22.882 mW
     - 22.930 mW
     - 23.160 mW
     - 22.845 mW
   * - Macros, Liberty view and assumed supply power
     - 41.661 mW
     - 41.662 mW
     - 41.661 mW
     - 41.661 mW
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

In release 1.2 the tree stage's own repair of slews and loads takes the place of the placer's buffers that it takes out (2,047 and 1,989 cells), and setup repair adds no cell, since sizing meets the margin. Hold repair falls by 580 and 1,125 cells, as the scan chains now run through one leaf net's flops before the next (712 and 790 shift links between leaf nets, against 1,955 and 2,087 after placement). The clock network and the registers are those of release 1.1, so the power is too: the standard cells take 0.2% more in the base outline and 1.4% less in the compact one.

The compact outline's setup slack fell from +1.255 to +0.272 ns, inside the +0.2 ns margin. Its worst path in both releases runs from the ``cmd_ready`` input port to ``u_scheduler.free``, a port path whose budget counts from the clock's mean arrival. Why it lost a nanosecond was read afterwards (runs/023): sizing first left a ripple of full adders that release 1.1's full setup repair had rebuilt. The flow read +0.461 ns there, as port paths differ between the flow and sign-off (specification, section Timing in the flow), and it read the base outline's +0.327 ns where sign-off read +0.364 ns.

The views
---------

The committed abstracts and timing models are those that the third clone built (the rebuilt check), and the view check passed on both outlines at both corners. The largest differences, model less block, over the 360 arcs at each corner:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Base, ss_100C_1v60
     - Base, ff_n40C_1v95
     - Compact, ss_100C_1v60
     - Compact, ff_n40C_1v95
   * - Input setup (102)
     - -7.1 ps (``scan_in[1]``)
     - -0.6 ps
     - -14.7 ps (``scan_in[1]``)
     - +8.8 ps (``snap_i[9]``)
   * - Input hold (100)
     - +11.3 ps (``scan_in[1]``)
     - +0.8 ps
     - +14.0 ps (``scan_in[1]``)
     - +1.0 ps
   * - Output delay, latest (74)
     - +10.9 ps
     - +9.6 ps
     - +12.8 ps
     - +7.8 ps
   * - Output delay, earliest (74)
     - -10.4 ps
     - +0.6 ps
     - -6.5 ps
     - -0.8 ps
   * - Clock insertion (4)
     - +6.8 ps
     - +8.8 ps
     - +5.5 ps
     - +4.7 ps
   * - Period limit (2)
     - -0.4 ps
     - 0.0 ps
     - -2.2 ps
     - +4.6 ps
   * - Pulse width (4)
     - -44.1 ps
     - -19.8 ps
     - -53.2 ps
     - -24.4 ps

The scan inputs now give the largest input differences at the slow corner, 11 to 15 ps against 4 ps in release 1.1, within the check's 20 ps.

Worst paths
-----------

The five worst paths of each mode at its binding corner, from the sign-off command's timing reports of the third clone (slack in ns). Setup binds at ss_100C_1v60 and hold at ff_n40C_1v95. The shift mode's hold paths are those of the functional mode, since the scan enable only switches which input of each flop is read.

.. list-table:: Functional mode, setup at ss_100C_1v60, base outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``u_energy_unit.stage1_magnitude_q[1][0]``
     - ``u_energy_unit.stage2_cross_q[1][13]``
     - 0.364
   * - ``g_lane[5].u_lane.x_i[1]``
     - ``g_lane[5].u_lane.held_q[0][14]``
     - 0.374
   * - ``g_lane[0].u_lane.g_slot[0].phasor[6]``
     - ``g_lane[0].u_lane.held_q[0][15]``
     - 0.386
   * - ``cmd_ready`` (input port)
     - ``u_scheduler.free[3]``
     - 0.393
   * - ``g_lane[0].u_lane.g_slot[0].phasor[6]``
     - ``g_lane[0].u_lane.held_q[0][6]``
     - 0.407

.. list-table:: Functional mode, hold at ff_n40C_1v95, base outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_rready`` (input port)
     - ``u_axi_slave.s_axi_rvalid``
     - 0.082
   * - ``s_axi_bready`` (input port)
     - ``u_axi_slave.s_axi_bvalid``
     - 0.083
   * - ``s_axi_wstrb[3]`` (input port)
     - ``u_axi_slave.wstrb_in[3]``
     - 0.085
   * - ``s_axi_wdata[15]`` (input port)
     - ``u_axi_slave.wdata_in[15]``
     - 0.086
   * - ``s_axi_wdata[11]`` (input port)
     - ``u_axi_slave.wdata_in[11]``
     - 0.087

.. list-table:: Scan shift mode, setup at ss_100C_1v60, base outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[30]``
     - 2.844
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[27]``
     - 2.849
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[10]``
     - 2.859
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.read_phase[0]``
     - 2.876
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[16]``
     - 2.885

.. list-table:: Scan shift mode, hold at ff_n40C_1v95, base outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_rready`` (input port)
     - ``u_axi_slave.s_axi_rvalid``
     - 0.082
   * - ``s_axi_bready`` (input port)
     - ``u_axi_slave.s_axi_bvalid``
     - 0.083
   * - ``s_axi_wstrb[3]`` (input port)
     - ``u_axi_slave.wstrb_in[3]``
     - 0.085
   * - ``s_axi_wdata[15]`` (input port)
     - ``u_axi_slave.wdata_in[15]``
     - 0.086
   * - ``s_axi_wdata[11]`` (input port)
     - ``u_axi_slave.wdata_in[11]``
     - 0.087

.. list-table:: Functional mode, setup at ss_100C_1v60, compact outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``cmd_ready`` (input port)
     - ``u_scheduler.free[4]``
     - 0.272
   * - ``cmd_ready`` (input port)
     - ``u_scheduler.free[3]``
     - 0.276
   * - ``u_scheduler.u_ranker.held_score[1][9]``
     - ``u_scheduler.u_ranker.early_child_queue[19][2]``
     - 0.567
   * - ``u_scheduler.u_ranker.held_score[1][9]``
     - ``u_scheduler.u_ranker.early_child_queue[1][8]``
     - 0.594
   * - ``u_scheduler.u_ranker.held_score[1][9]``
     - ``u_scheduler.u_ranker.early_child_queue[15][2]``
     - 0.603

.. list-table:: Functional mode, hold at ff_n40C_1v95, compact outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_wstrb[1]`` (input port)
     - ``u_axi_slave.wstrb_in[1]``
     - 0.083
   * - ``s_axi_bready`` (input port)
     - ``u_axi_slave.s_axi_bvalid``
     - 0.085
   * - ``s_axi_rready`` (input port)
     - ``u_axi_slave.s_axi_rvalid``
     - 0.089
   * - ``s_axi_wdata[13]`` (input port)
     - ``u_axi_slave.wdata_in[13]``
     - 0.091
   * - ``s_axi_wdata[11]`` (input port)
     - ``u_axi_slave.wdata_in[11]``
     - 0.099

.. list-table:: Scan shift mode, setup at ss_100C_1v60, compact outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[16]``
     - 2.615
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[3]``
     - 2.653
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[13]``
     - 2.655
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[14]``
     - 2.691
   * - ``s_axi_aresetn`` (input port)
     - ``u_axi_slave.s_axi_rdata[10]``
     - 2.702

.. list-table:: Scan shift mode, hold at ff_n40C_1v95, compact outline
   :header-rows: 1
   :widths: 44 44 12

   * - Start
     - End
     - Slack
   * - ``s_axi_wstrb[1]`` (input port)
     - ``u_axi_slave.wstrb_in[1]``
     - 0.083
   * - ``s_axi_bready`` (input port)
     - ``u_axi_slave.s_axi_bvalid``
     - 0.085
   * - ``s_axi_rready`` (input port)
     - ``u_axi_slave.s_axi_rvalid``
     - 0.089
   * - ``s_axi_wdata[13]`` (input port)
     - ``u_axi_slave.wdata_in[13]``
     - 0.091
   * - ``s_axi_wdata[11]`` (input port)
     - ``u_axi_slave.wdata_in[11]``
     - 0.099


Pictures
--------

The README shows the flow's own pictures of the third clone's final layouts, scaled to 600 pixels.

Not run
-------

* The release bars (``--release``), which fail while an item is open in signoff/pending.
* The trunk ECO's bad case ``trunk_eco_blocked_piece.tcl``: it lays a met3 wire along a met1 or met2 pin piece longer than 1 um, and neither 1.2 layout has one, so ``make check-backend-cases`` stops on it ("did not fail with: trunk eco: laid a met3 blocker along the piece"). It failed as expected on release 1.1's base layout. The other five routed cases failed as expected on the 1.2 base layout built at da5cdea, whose final layout the release keeps. Run 023 ran all six on both layouts of this run's clean clone, and has the blocked-piece case make its own piece. ``make check-breakdown-case`` failed as expected on all its cases in the third clone.
* The breakdown's own cases and the routed cases did not run in CI, which stops after placement.
