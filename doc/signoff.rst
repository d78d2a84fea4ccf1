Sign-off record
===============

Release 2.1
-----------

Release 2.1 is signed off in both outlines. ``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines in a clean clone of commit c872579 with an empty home folder (run 037). Both gave SIGNOFF PASS with 31 checks, and every own check of both final layouts passed: the trunk report with no exception on 280 (base) and 283 (compact) trunk nets, the latest clock sink at 3.431 and 3.409 ns with the SRAM clock pins at 3.330 and 3.146 ns, every pin on a clock net within the constraints' clock-path limit of 0.5 ns in both modes at both corners (the slowest at 0.3771 and 0.3685 ns), the view check at both corners, and the scan-shift, reset and workload simulations. The sign-off command with ``--release`` on the same build then gave SIGNOFF PASS with 32 checks for each outline, and nothing is open. Setup slack at ss_100C_1v60 is +1.244 and +0.412 ns, hold slack at ff_n40C_1v95 +0.073 and +0.093 ns, and the clock-pin slew 118.9 and 122.3 ps. Every decision mix gives 10.0 updates per snapshot, and so does the search of first-snapshot hypotheses above the deepest level. The sign-off command holds every pin to the specification's 0.75 ns transition limit only, and ``make check-clock-transitions`` holds the clock pins to the constraints' 0.5 ns clock-path limit in its place. runs/029 to runs/037 give the sign-offs of the release, the faults they found and their mends.

Release 2.0
-----------

Release 2.0 is signed off in both outlines. ``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran for both outlines in a clean clone of commit 71a9b40 with an empty home folder (run 028). Both gave SIGNOFF PASS with 31 checks, and every own check of both final layouts passed: the trunk report with no exception on 273 (base) and 304 (compact) trunk nets, the latest clock sink at 3.265 and 3.116 ns, the view check at both corners, the scan-shift, reset and workload simulations. The sign-off command with ``--release`` on the same build then gave SIGNOFF PASS with 32 checks for each outline, and nothing is open. Setup slack at ss_100C_1v60 is +0.380 and +0.202 ns, hold slack at ff_n40C_1v95 +0.085 and +0.083 ns. The throughput of every decision mix, the first-snapshot mix included, is 10.0 updates per snapshot. The first sign-off of the release (run 026, commit 87a37f3) had left the compact outline's view check and trunk report failing. runs/027 gives their causes and mends, runs/026 the figures of both outlines against release 1.2 with the worst paths of each mode, and runs/028 the compact outline's figures after the mends, its worst paths and port 1's read paths. The base outline's layout and figures are run 026's.

Release 1.2
-----------

Release 1.2 is not signed off. The throughput of the first-snapshot mix, 8.08 updates per snapshot against the requirement's ten, with a bound of 8 that the codebook fetch and the statistics writes each set, stayed open in signoff/pending. The rest of this page is the record of that release, and its figures, checks and worst paths are those of release 1.2.

This page records the release's sign-off runs (run 022). ``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran for both outlines in a clean clone of commit 27e03e1 with an empty home folder. It built the design from the RTL to the GDS and the hand-off views, ran the sign-off command and then the project's own checks of the final layout. For both outlines the sign-off command gave SIGNOFF PASS with 31 checks and wrote their figures to runs/signoff.csv, and every own check of both layouts passed. Two earlier pairs of runs, at 23cca9e and 0a88bb8, failed on the view check's scan inputs and on one clock leaf net's slew; run 022 gives both and their mends. The command did not judge the open item, because its goals hold only the whole mix's throughput. The release bars (``--release``), which fail while an item is open, were not asked for. A later clean clone of commit 62e9e11 (runs/024), without ``--record``, gave SIGNOFF PASS for both outlines with 32 checks, the record check among them, and the same figures.

Sign-off command
----------------

The command takes its limits from the specification's limits (signoff/bsp.limits.toml), the same for both outlines. Figures are those of run 022, for the base outline first and the compact outline second where they differ.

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
     - Compared with ``scan_en`` and ``scan_mode`` at 0, without the scan outputs. 2,259 and 2,251 of 34,641 compare points rest on 20,000 random cycles rather than a proof
   * - crossings
     - pass
     - 2 crossings, the two reset synchronizers. The shift mode was not searched
   * - placement, macros, grid
     - pass
     - 70,823 and 71,301 cells placed, 50.72% and 69.67% utilization. Seven macros on the grid
   * - routing, antenna, drc, lvs
     - pass
     - No router or DRC violation, no antenna violation, LVS clean. The macros are black boxes in DRC and LVS, density was not checked, and nets with a non-default rule were held to the LEF's spacing
   * - parasitics, corners
     - pass
     - Extraction at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - slack
     - pass
     - Setup +0.364 and +0.272 ns at ss_100C_1v60, hold +0.081 and +0.083 ns at ff_n40C_1v95 (functional and shift modes)
   * - clocks
     - pass
     - Clock-pin slew 116.2 and 127.8 ps at tt_025C_1v80. Port skew 0.142 and 0.189 ns at ss_100C_1v60
   * - electrical, sdc, constrained, exceptions
     - pass
     - 46,236 timed endpoints, 8 exceptions over 124 endpoints. 150 listed macro pins held to the constraints' limits
   * - power, ir
     - pass
     - 64.6 and 64.5 mW in the workload, of which 41.7 mW in the macros. Static IR drop 0.031% (0.55 mV) in both, fed at the met5 pin shapes (68 and 69, and 58 of each net)
   * - goals
     - pass
     - Four goals, among them the die area of at most 5,309,141 um2 (5,309,141 and 3,857,019 um2) and 10.0 updates per snapshot over the whole mix
   * - faults
     - pass
     - The planted fault ``dropped_arc`` fails the view check
   * - record
     - not applicable in the runs that wrote it
     - Written with ``--record`` in both outlines' runs at 27e03e1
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
     - No exception on 261 trunk nets (base) and 249 (compact). In the base outline the trunk ECO mended 37 paths on 22 nets and laid one narrow met3 jog again at full width, and in the compact outline it mended 18 paths on 12 nets (runs/022)
   * - Insertion (``make check-insertion``)
     - pass
     - Latest sink 3.191 and 3.225 ns at ss_100C_1v60, 1.247 and 1.220 ns at ff_n40C_1v95, extracted as sign-off extracts, against release 1.1's 3.241 and 3.318 ns. The AXI tree's mean arrival is 0.177 and 0.103 ns after the core tree's at the slow corner
   * - Utilization (``make check-utilization``)
     - pass
     - 47.53% and 65.01% at the floorplan, 50.72% and 69.67% at the end
   * - View check (``make check-views``)
     - pass
     - 360 arcs at each corner within the tolerances of the integration notes, in both outlines (runs/022)
   * - Scan shift simulation (``make scan-sim``)
     - pass
     - All 8 chains of the final netlist shift
   * - Four-state reset check (``make xcheck``)
     - pass
     - No control output unknown after reset, on the RTL and the final netlist

Worst paths
-----------

The five worst setup paths of each mode at the slow corner and the five worst hold paths at the fast corner of the base outline, from the sign-off command's timing (slack in ns). Those of the compact outline are in runs/022.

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

At the slow corner the worst hold slack is +0.407 ns in both modes, and at the fast corner the worst setup slack is +4.831 ns in the functional mode and +5.381 ns in the shift mode.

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
* Equivalence with the scan controls at 1, and of the scan outputs. 2,259 (base) and 2,251 (compact) compare points rest on random simulation.
* Glitch power, since the activity comes from a simulation without cell delays.
