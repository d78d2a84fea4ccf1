Run 002: first sign-off of the routed trial layout
==================================================

The routed layout of the back end as it stood at 00:40, before its scripts were committed, was copied aside and judged by the whole sign-off run (``signoff run``, 6 cores, 58 minutes). It decided the last fixes before the run from a clean checkout.

Twenty-six checks passed, among them slack in both modes at all three corners, electrical, equivalence, the RTL comparison, gate simulation, crossings, structure, routing, antennas, the grid, power and IR drop. Four failed.

.. code-block:: text

   FAIL  lvs    fail gds/cells: 6 cells differ between the GDS and the database:
                u_scheduler.u_queue0.macro (sky130_sram_1kbyte_1rw1r_32x256_8) is not at (2516.43, 1148.03) in the GDS ...
   FAIL  clocks fail slew/func/tt_025C_1v80: 169.37 ps (at most 150), g_lane[1].u_lane.slot_beam[0][8]$_DFFE_PP_/CLK; 685 of 9605 pins over
   FAIL  drc    fail rule/m1.2: 1640 of 'm1.2 : min. m1 spacing : 0.14um' at (2691.76, 903.35) ...
                fail rule/npc.2: 8 of 'npc.2 : min. npc spacing ...' at (571.40, 841.58) ...
   FAIL  record (no runs/signoff.csv)

The GDS held the three macros placed MX 416.54 um, one macro height, below their places. The DEF reader of the merge mirrored them about their origins without the shift that the orientation needs. Nearly all DRC markers lie around ``u_queue0``'s true place, where its routed pins met no macro, and below the statistics macros. The merge now moves each macro until its centre meets the DEF's, and fails if one is still off. The eight npc.2 markers lie beside tie cells and are not yet explained. The clock-pin slew comes from leaf clusters of 24 registers of lanes whose registers are spread over 700 to 1000 um, and was not mended in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 002
   * - Setup slack, func, ss_100C_1v60
     - at least 0
     - +0.331 ns
   * - Hold slack, func, ff_n40C_1v95
     - at least 0
     - +0.062 ns
   * - Setup slack, shift, ss_100C_1v60
     - at least 0
     - +3.143 ns
   * - Clock latency, mean
     -
     - 2.897 ns
   * - Clock skew
     -
     - 0.287 ns
   * - Clock-pin slew, tt_025C_1v80
     - at most 150 ps
     - 169.4 ps
   * - Power on the workload
     -
     - 60.7 mW, of which 41.7 mW in the macros
   * - Static IR drop
     - at most 3%
     - 0.03%, with every met5 strap fed as a block pin
   * - Utilization
     -
     - 48.43%
   * - Router violations
     - 0
     - 0

The IR figure feeds the grid over all its met5 block pins, as sign-off does for a block without power sources, so it shows the drop inside the block only.
