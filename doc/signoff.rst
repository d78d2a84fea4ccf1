Sign-off record
===============

Release 1.1 is not signed off. The throughput of the first-snapshot mix, 8.08 updates per snapshot against the requirement's ten, with a bound of 8 that the codebook fetch and the statistics writes each set (specification, section Statistics writes), stays open in signoff/pending, and the design is signed off only when nothing is open.

This page records the release's sign-off runs (run 015). ``make signoff NUM_THREADS=8`` ran for each outline in clean clones with an empty home folder. It built the design from the RTL to the GDS and the hand-off views, ran the sign-off command and then the project's own checks of the final layout. For the base outline the sign-off command gave SIGNOFF PASS with 31 checks at commit 15e9993, whose figures it wrote to runs/signoff.csv, and with 32 checks at commit 3c7973c, held to that record. For the compact outline it gave SIGNOFF PASS with 31 checks at commit 3c7973c, whose figures it wrote to the record. Every own check of both layouts passed. The command did not judge the open item, because its goals hold only the whole mix's throughput. The release bars (``--release``), which fail while an item is open, were not asked for.

Sign-off command
----------------

The command takes its limits from the specification's limits (signoff/bsp.limits.toml), the same for both outlines. Figures are those of run 015, for the base outline first and the compact outline second where they differ.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Verdict
     - Main figures
   * - lock, design
     - pass
     - The limits equal the locked ones. 14 items of the design description
   * - rebuilt
     - pass
     - The committed abstract and timing models in ``views/`` (base) and ``views/compact/`` equal the ones just built
   * - size, structure, rtl
     - pass
     - 61,586 cells from synthesis, of which 11,386 registers, and 7 items of the netlist's structure
   * - bench, coverage, mutants
     - pass
     - 12 bench runs, 16 items. 100% of lines (937) and 99.76% of branches (408 of 409). 28 of 30 mutants caught, 18 of 20 in control logic, survivors 17, 21, 103 and 109 (Verification, section Coverage and mutants)
   * - gatesim
     - pass
     - 24 items of the bench on the netlists
   * - equiv
     - pass
     - Compared with ``scan_en`` and ``scan_mode`` at 0, without the scan outputs. 2,257 of 34,641 compare points rest on 20,000 random cycles rather than a proof
   * - crossings
     - pass
     - 2 crossings, the two reset synchronizers. The shift mode was not searched
   * - placement, macros, grid
     - pass
     - 76,252 and 76,095 cells placed, 50.54% and 69.58% utilization. Seven macros on the grid
   * - routing, antenna, drc, lvs
     - pass
     - No router or DRC violation, no antenna violation, LVS clean. The macros are black boxes in DRC and LVS, density was not checked, and nets with a non-default rule were held to the LEF's spacing
   * - parasitics, corners
     - pass
     - Extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - slack
     - pass
     - Setup +0.261 and +1.255 ns at ss_100C_1v60, hold +0.062 and +0.090 ns at ff_n40C_1v95 (functional and shift modes)
   * - clocks
     - pass
     - Clock-pin slew 117.0 and 118.9 ps at tt_025C_1v80. Port skew 0.060 and 0.140 ns at ss_100C_1v60
   * - electrical, sdc, constrained, exceptions
     - pass
     - 46,236 timed endpoints, 8 exceptions over 124 endpoints. 150 listed macro pins held to the constraints' limits
   * - power, ir
     - pass
     - 64.5 and 64.8 mW in the workload, of which 41.7 mW in the macros. Static IR drop 0.031% (0.55 mV) in both, fed at the met5 pin shapes (68 and 69, and 58 of each net)
   * - goals
     - pass
     - Four goals, among them the die area of at most 5,309,141 um2 (5,309,141 and 3,857,019 um2) and 10.0 updates per snapshot over the whole mix
   * - faults
     - pass
     - The planted fault ``dropped_arc`` fails the view check
   * - record
     - pass (base at 3c7973c), not applicable in the runs that wrote it
     - Written with ``--record`` in the base outline's run at 15e9993 and in the compact outline's run, and the base outline held to it at 3c7973c
   * - frozen, levels
     - not applicable
     - No frozen design and no hardened partition

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Verdict
     - Figures
   * - Trunk report (``make check-trunks``)
     - pass
     - No exception on 261 trunk nets in either outline. In the base outline the trunk ECO mended 70 paths on 37 nets, shortened one met2 piece at a pin from 1.36 to 0.68 um and laid one narrow met3 jog again at full width, and in the compact outline it mended 19 paths on 11 nets (runs/015)
   * - Insertion (``make check-insertion``)
     - pass
     - Latest sink 3.241 and 3.318 ns at ss_100C_1v60, 1.283 and 1.266 ns at ff_n40C_1v95, extracted as sign-off extracts (runs/016). The AXI tree's mean arrival is 0.185 and 0.150 ns after the core tree's at the slow corner. The check of run 015 read the router's own extraction and gave 3.296 and 3.411 ns
   * - Utilization (``make check-utilization``)
     - pass
     - 47.53% and 65.01% at the floorplan, 50.54% and 69.58% at the end
   * - View check (``make check-views``)
     - pass
     - 360 arcs at each corner within the tolerances of the integration notes, in both outlines
   * - Scan shift simulation (``make scan-sim``)
     - pass
     - All 8 chains of the final netlist shift
   * - Four-state reset check (``make xcheck``)
     - pass
     - No control output unknown after reset, on the RTL and the final netlist

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst hold paths at the fast corner of the base outline, from the sign-off command's timing (slack in ns). The shift mode's hold paths at the fast corner are those of the functional mode. Those of the compact outline are in runs/015.

.. list-table:: Functional mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``u_energy_unit.stage2_level[1][0]``
     - ``u_energy_unit.stage3_accept_gap[1][32]``
     - 0.262
   * - ``u_energy_unit.stage3_energy[1][20]``
     - ``u_energy_unit.decision_final[1]``
     - 0.387
   * - ``u_energy_unit.stage1_magnitude_i[0][1]``
     - ``u_energy_unit.stage2_cross_i[0][14]``
     - 0.388
   * - ``g_lane[5].u_lane.g_slot[0].phasor[0]``
     - ``g_lane[5].u_lane.held_i[0][13]``
     - 0.401
   * - ``u_axi_slave.request_write``
     - ``u_config_regs.request_rdata[21]``
     - 0.409

.. list-table:: Functional mode, hold at ff_n40C_1v95
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``s_axi_wdata[18]`` (input port)
     - ``u_axi_slave.wdata_in[18]``
     - 0.062
   * - ``s_axi_wdata[10]`` (input port)
     - ``u_axi_slave.wdata_in[10]``
     - 0.071
   * - ``s_axi_bready`` (input port)
     - ``u_axi_slave.s_axi_bvalid``
     - 0.086
   * - ``g_lane[0].u_lane.g_slot[1].accumulator_q[19]``
     - ``g_lane[0].u_lane.held_q[1][11]`` (scan input)
     - 0.088
   * - ``u_snapshot_in.sample_i[39]``
     - ``g_lane[1].u_lane.x_i[4]``
     - 0.088

.. list-table:: Scan shift mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[7]``
     - 2.998
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[5]``
     - 3.041
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rvalid``
     - 3.151
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[3]``
     - 3.165
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[10]``
     - 3.174

At the slow corner the worst hold slack is +0.393 ns in both modes, and at the fast corner the worst setup slack is +4.852 ns in the functional mode and +5.442 ns in the shift mode.

Timing exceptions and macro pins
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Constraint
     - Reason
   * - ``set_max_delay 6.51 -ignore_clock_latency`` from ``rst_n`` and ``s_axi_aresetn``, in both modes
     - The resets are asynchronous to both clocks and reach only the first stages of their synchronizers and the scan bypass. Half a core period keeps the wire from each pin to its synchronizer short
   * - ``set_false_path -hold`` from ``rst_n`` and ``s_axi_aresetn``, in both modes
     - A synchronizer takes a change at any time, so hold has no meaning there
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - Each mode fixes the scan controls: 0 in the functional mode and 1 in the shift mode
   * - Macro pins ``addr0``, ``wmask0`` and ``addr1`` of every SRAM
     - The typical view limits their transition to 0.04 ns, which no cell meets. Sign-off holds them to the constraints' 0.75 ns, and the layout holds them to 0.2 ns (specification, section Memories). Timing through them is an extrapolated estimate

Typical-only SRAM views
-----------------------

The SRAM macros have a typical view only, with the derate of the long-life set-up on top. Every path that starts or ends at a macro is therefore an estimate at ss_100C_1v60 and ff_n40C_1v95, and so are the macros' power and their share of the IR drop, for which the grid is loaded with 4 mW per macro as the requirement states.

Not checked
-----------

* The macros' insides, which are black boxes in DRC and LVS.
* Metal density.
* The trunk rule's doubled spacing in the sign-off command's DRC, which held nets with a non-default rule to the LEF's spacing. The trunk report checks it.
* Clock-domain crossings in the shift mode.
* Equivalence with the scan controls at 1, and of the scan outputs. 2,257 compare points rest on random simulation.
* Glitch power, since the activity comes from a simulation without cell delays.
