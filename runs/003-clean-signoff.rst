Run 003: make signoff from a clean checkout
===========================================

``make signoff`` ran from a clean clone of commit a24e586 with 6 threads: synthesis to GDS in about 10 minutes, then the whole sign-off run (47 minutes) and the own checks on the final layout. The RTL is that of the freeze (73dd30e), and the outline is the one that run 001 derived and the freeze holds.

.. code-block:: text

   FAIL  lvs     11 of 12 items passed; fail pending/*: nothing fails under the pending row bsp:lvs:*: remove the row
   OPEN  drc     3 of 4 items passed; fail rule/npc.2: 8 of 'npc.2 : min. npc spacing ...' at (1684.14, 1363.82) ...
   OPEN  clocks  fail slew/func/tt_025C_1v80: 169.64 ps (at most 150), g_lane[1].u_lane.slot_beam[0][8]$_DFFE_PP_/CLK; 728 of 9605 pins over
   OPEN  record  0 of 1 items passed
   SIGNOFF FAIL bsp (not signed off): 26 passed; failed: lvs; open: drc, clocks, record

Mending the merge of the mirrored macros cleared the cell comparison and all but eight DRC markers, so LVS passes in full and its pending row was stale, which alone made the verdict FAIL. The row has been removed, and the next run gives OPEN with the same figures. The remaining DRC markers are npc.2 beside tie cells.

Of the own checks, the trunk report found no exception on 129 trunk nets, insertion is at most 3.398 ns at ss_100C_1v60 with the AXI tree 0.129 ns ahead of the core tree's mean, and utilization is 46.02% at the floorplan and 48.43% at the end. The shift simulation of the final netlist did not run: timing repair had swapped the inputs of one scan output gate and remapped another into a nor2b with an inverted ``scan_mode``, and the chain tracer stops there. The tracer now takes either input of a scan output gate, and the remapped gate is listed in signoff/pending. The four-state reset simulation of the final netlist did not run for the same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Setup slack, ss_100C_1v60
     - +0.331 ns
     - +0.332 ns
   * - Hold slack, ff_n40C_1v95
     - +0.062 ns
     - +0.063 ns
   * - Power on the workload
     - 60.7 mW
     - 60.7 mW
   * - DRC markers
     - 2,505
     - 8
   * - LVS
     - failed on misplaced macros
     - passed
   * - Clock-pin slew, tt_025C_1v80
     - 169.4 ps
     - 169.6 ps
