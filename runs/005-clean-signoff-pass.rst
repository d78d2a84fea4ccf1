Run 005: make signoff from a clean checkout, SIGNOFF PASS
=========================================================

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` ran from a clean clone of commit 500a087 with an empty home folder: synthesis to GDS and the hand-off views in about 7 minutes, the whole sign-off run in 50 minutes (DRC alone 50 minutes of it, in parallel with the rest), then the own checks on the final layout. The RTL is that of the freeze (73dd30e). The run wrote runs/signoff.csv, which later runs are held to.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 800 s
   PASS  lvs          11 of 11 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 2975 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed as well: the trunk report found no exception on 189 trunk nets, the latest clock sink lies at 3.101 ns at ss_100C_1v60 with the two trees' mean arrivals 0.003 ns apart, utilization is 46.04% at the floorplan and 48.87% at the end, and the shift and four-state reset simulations of the final netlist passed on all 8 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 005
   * - Setup slack, func, ss_100C_1v60
     - +0.332 ns
     - +0.989 ns
   * - Setup slack, shift, ss_100C_1v60
     - not listed
     - +3.061 ns
   * - Hold slack, ff_n40C_1v95, both modes
     - +0.063 ns
     - +0.073 ns
   * - Clock-pin slew, tt_025C_1v80
     - 169.6 ps
     - 132.5 ps
   * - Clock skew, sign-off
     - not listed
     - 0.412 ns
   * - Latest clock sink, ss_100C_1v60
     - 3.398 ns
     - 3.101 ns
   * - DRC markers
     - 8 (npc.2)
     - 0
   * - Power on the workload
     - 60.7 mW
     - 60.8 mW
   * - Static IR drop
     - 0.03%
     - 0.03% (0.55 mV)
   * - Placed cells
     - 66,374
     - 66,204
   * - Synthesized cells
     - 54,686
     - 54,763

Left out or estimated, as the run's notes give them: the insides of the SRAM macros in DRC and LVS, the density rules, glitch power, and every path and power figure through the SRAMs, which have a typical view only. The equivalence proof and the RTL comparison hold the scan controls at 0, and 2,248 of the comparison's 29,298 points rest on 20,000 random cycles. Two mutants of ``queue_regions`` survive as in earlier runs. The hand-off views are built but not judged by the sign-off command, which judges a flat block's layout alone.
