Run 006: make signoff with the ECO stage, SIGNOFF PASS against the record
=========================================================================

``make signoff NUM_THREADS=8`` ran from a clean clone of commit 477935f with an empty home folder, after the ECO stage and the hand-off views had been added. The ECO stage found no violation on the extracted routes (setup +0.808 ns, hold +0.082 ns in the flow) and passed the design on unchanged, so the layout is that of run 005. The whole sign-off run took 47 minutes, and its figures stayed within 2% of runs/signoff.csv.

.. code-block:: text

   eco: routed setup 0.808 ns, hold 0.082 ns over ss_100C_1v60 ff_n40C_1v95
   eco: no violation, the routed design goes on unchanged
   PASS  drc          3 of 3 items passed, 2799 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed with the figures of run 005: no exception on 189 trunk nets, the latest sink at 3.101 ns at ss_100C_1v60 and 1.173 ns at ff_n40C_1v95, utilization 46.04% at the floorplan and 48.87% at the end, and the shift and reset X simulations of the final netlist on all 8 chains.

The repair branch of the ECO stage was tried once, outside this run, on a copy of the same routed database with the setup uncertainty raised to 1.25 ns and the hold uncertainty to 0.15 ns in the layout constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup slack, worst corner
     - -0.042 ns
     - +0.015 ns
   * - Hold slack, worst corner
     - -0.018 ns
     - +0.095 ns
   * - New or changed cells
     -
     - 2,054
   * - Routing and antenna violations
     -
     - 0 and 0
   * - Open nets, trunk exceptions
     -
     - 0 and 0

Not run on that trial layout: the sign-off command and the insertion check.
