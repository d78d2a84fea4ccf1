Sign-off record
===============

Release 1.0 is not signed off. The throughput of the first-snapshot mix, 8.08 updates per snapshot against the requirement's ten, with a bound of 8 that the codebook fetch and the statistics writes each set (specification, section Statistics writes), stays open in signoff/pending, and the design is signed off only when nothing is open.

This page records the release's sign-off run. ``make signoff NUM_THREADS=8`` ran in a clean clone of commit fa72a2d with an empty home folder (run 012). It built the design from the RTL to the GDS and the hand-off views, ran the sign-off command and then the project's own checks of the final layout. The sign-off command gave SIGNOFF PASS, with 32 checks passed and every figure held to the record of run 011, and every own check passed. The command did not judge the open item. Its goals hold only the whole mix's throughput, and the item's key has no colon, which makes it a row of the project's own. The release bars (``--release``), which fail while an item is open, were not asked for. The layout is that of run 010 (commit 2e2833b) with the trunk ECO stage's edits, which took the trunk report from three exceptions to none and left every other figure of run 010 unchanged to the precision given here.

Sign-off command
----------------

The command takes its limits from the specification's limits (signoff/bsp.limits.toml). Times are those of run 012.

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
     - The committed abstract and timing models in ``views/`` equal the ones just built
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
     - 76,287 cells placed, 50.54% utilization. Seven macros on the grid
   * - routing, antenna, drc, lvs
     - pass
     - No router or DRC violation, no antenna violation, LVS clean. The macros are black boxes in DRC and LVS, density was not checked, and nets with a non-default rule were held to the LEF's spacing
   * - parasitics, corners
     - pass
     - Extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - slack
     - pass
     - Setup +0.388 ns at ss_100C_1v60, hold +0.088 ns at ff_n40C_1v95 (functional and shift modes)
   * - clocks
     - pass
     - Clock-pin slew 117.0 ps at tt_025C_1v80. Port skew 0.060 ns for ``clk`` and 0.004 ns for ``s_axi_aclk`` at ss_100C_1v60
   * - electrical, sdc, constrained, exceptions
     - pass
     - 46,236 timed endpoints, 8 exceptions over 124 endpoints. 150 listed macro pins held to the constraints' limits
   * - power, ir
     - pass
     - 64.5 mW in the workload, of which 41.7 mW in the macros. Static IR drop 0.031% (0.55 mV), fed at the met5 pin shapes
   * - goals
     - pass
     - Four goals, among them the die area of 5,309,141 um2 (the frozen outline) and 10.0 updates per snapshot over the whole mix
   * - faults
     - pass
     - The planted fault ``dropped_arc`` fails the view check
   * - record
     - pass
     - 29 figures held to runs/signoff.csv, written by run 011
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
     - No exception on 261 trunk nets and 7,226 trunk shapes, compared with 413,053 shapes of other nets, supplies and obstructions on met3 and met4. The trunk ECO mended 55 paths on 31 nets and shortened one met2 piece at a pin from 1.36 to 0.68 um (runs/011)
   * - Insertion (``make check-insertion``)
     - pass
     - Latest sink 3.296 ns at ss_100C_1v60 and 1.248 ns at ff_n40C_1v95. The AXI tree's mean arrival is 0.179 ns after the core tree's at the slow corner
   * - Utilization (``make check-utilization``)
     - pass
     - 47.53% at the floorplan, 50.54% at the end
   * - View check (``make check-views``)
     - pass
     - 360 arcs at each corner within the tolerances of the integration notes
   * - Scan shift simulation (``make scan-sim``)
     - pass
     - All 8 chains of the final netlist shift
   * - Four-state reset check (``make xcheck``)
     - pass
     - No control output unknown after reset, on the RTL and the final netlist

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst hold paths at the fast corner, from the sign-off command's timing (slack in ns). The shift mode's hold paths at the fast corner are those of the functional mode.

.. list-table:: Functional mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``u_energy_unit.stage1_magnitude_i[0][1]``
     - ``u_energy_unit.stage2_cross_i[0][14]``
     - 0.388
   * - ``u_energy_unit.stage3_energy[1][20]``
     - ``u_energy_unit.decision_final[1]``
     - 0.388
   * - ``g_lane[5].u_lane.g_slot[0].phasor[0]``
     - ``g_lane[5].u_lane.held_i[0][13]``
     - 0.401
   * - ``u_axi_slave.request_write``
     - ``u_config_regs.request_rdata[21]``
     - 0.408
   * - ``g_lane[5].u_lane.g_slot[0].phasor[0]``
     - ``g_lane[5].u_lane.g_slot[0].accumulator_i[19]``
     - 0.420

.. list-table:: Functional mode, hold at ff_n40C_1v95
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``g_lane[0].u_lane.g_slot[1].accumulator_q[19]``
     - ``g_lane[0].u_lane.held_q[1][11]`` (scan input)
     - 0.088
   * - ``u_snapshot_in.sample_q[52]``
     - ``g_lane[0].u_lane.x_q[4]``
     - 0.092
   * - ``u_snapshot_in.sample_i[55]``
     - ``g_lane[0].u_lane.x_i[7]``
     - 0.094
   * - ``u_snapshot_in.sample_i[58]``
     - ``g_lane[0].u_lane.x_i[10]``
     - 0.096
   * - ``u_snapshot_in.sample_q[44]``
     - ``g_lane[1].u_lane.x_q[8]`` (scan input)
     - 0.097

.. list-table:: Scan shift mode, setup at ss_100C_1v60
   :header-rows: 1
   :widths: 40 48 12

   * - Start
     - End
     - Slack
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[3]``
     - 2.934
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[6]``
     - 2.955
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[7]``
     - 2.999
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[31]``
     - 3.016
   * - ``s_axi_aresetn``
     - ``u_axi_slave.s_axi_rdata[28]``
     - 3.038

At the slow corner the worst hold slack is +0.393 ns in both modes (``s_axi_wvalid`` into ``u_axi_slave.wvalid_in``), and at the fast corner the worst setup slack is +4.852 ns in the functional mode and +5.428 ns in the shift mode.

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
