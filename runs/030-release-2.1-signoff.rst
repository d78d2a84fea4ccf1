Run 030: release 2.1, the tree's trim held to the clock pins' edges, and the sign-off of both outlines
=====================================================================================================

After run 029 the flow takes three changes, and ``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines in a clean clone of commit 2d33e21 with the lock beside it and an empty home folder.

Changes
-------

* The tree's trim keeps a move only if the edges that the moved cell drives stay within 0.21 ns at the slow corner (a leaf cell) or 0.26 ns (any other cell), or get no slower (flow/backend.tcl). The 0.21 ns comes from sign-off's 150 ps at the typical corner and run 029's leaf, which drove its pins at 0.221 ns at the slow corner and 153 ps at the typical one. The base outline's tree is unchanged. The compact tree's clock-pin slew fell to 127.9 ps.
* The trunk ECO lays again a full-width jog that stands closer than the long-life spacing to a macro's obstruction or pin, judged against the macros' shapes too. On the base layout it slid ``clknet_4_4__f__000456_``'s jog 0.33 um east of ``u_stats1``'s corner, which removed three of run 029's four trunk exceptions.
* The search of first-snapshot hypotheses above the deepest level runs inside ``+test=latency``, so the bench has twelve runs again.

Two tries that were not kept: lifting every input pin before the outputs in the routing stage left 4 exceptions in the base outline, and a first trim check that held the joined net to 0.26 ns put the base outline's latest sink at 3.549 ns, over the 3.5 ns limit.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF FAIL bsp-compact (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, levels, record

* Base outline: every own check passed but the trunk report, with 1 exception on 279 trunk nets (signoff/pending). The view check passed at both corners, and the insertion check put the latest sink at 3.444 ns and the latest SRAM clock pin (``u_codebook0``'s ``clk0``) at 3.351 ns at ss_100C_1v60.
* Compact outline: the routing and DRC checks each found one met3 shape of 0.15 um against 0.3 um on ``clknet_4_5__f__000450_`` at (2209.39, 85.44). It was a patch of the router's at a bend of a narrow jog, which the trunk ECO kept when it laid the jog again 4.3 um away, outside the box of its own rule check. Commit 07516f7 drops such patches with the jog; on the same layout the patch is gone, the same 16 jogs are laid again and the views are unchanged (runs/031). The clocks check passed at 127.9 ps, and the view check passed at both corners with the planted fault caught. The trunk report found 4 exceptions on 2 of 279 trunk nets (signoff/pending).
* Both: the scan-shift and reset simulations and the workload check passed on the RTL and both netlists, the search above the deepest level among them at 10.000. Coverage reached 99.50% of lines, and the mutant check caught 26 of 30 and 17 of 20.
* ``make check-backend-cases`` on the layouts of the working build, which equal this run's: every bad input failed as expected on the compact layout, and every one but ``trunk_eco_blocked_piece`` on the base layout. That case blocks the longest met1 or met2 pin piece, which is the open exception's on ``clknet_3_0_0_clk``, and the ECO finds no clear point to try there at all, so the case's expected line never comes. It is a listed miss on this layout.

.. list-table:: Figures of run 030 from the sign-off command and the own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Compact
   * - Setup slack at ss_100C_1v60
     - +0.736 ns
     - +0.556 ns
   * - Hold slack at ff_n40C_1v95
     - +0.072 ns
     - +0.095 ns
   * - Clock-pin slew at tt_025C_1v80
     - 141.6 ps
     - 127.9 ps
   * - Latest clock sink, latest SRAM clock pin at ss_100C_1v60
     - 3.444 ns, 3.351 ns
     - 3.237 ns, 3.142 ns
   * - Cells placed (61,072 synthesized)
     - 73,038
     - 71,716
   * - Power on the workload
     - 71.01 mW
     - 70.33 mW
   * - Static IR drop
     - 0.041%
     - 0.038%
   * - Trunk exceptions
     - 1 on 279 trunk nets
     - 4 on 2 of 279 trunk nets
