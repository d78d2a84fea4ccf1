Run 020: recovery attempt 6, release 1.1's tree trimmed
========================================================

Attempt 6 takes attempt 4 of run 017, which keeps release 1.1's RTL, placement and tree and changes only what follows the tree, and adds the trim of runs/019 inside each tree trial, so that each trial is judged after its trim. The ECO now repairs in rounds while a violation remains, up to three, with setup sized first, since attempt 4's one-round ECO had left five slew violations in the compact outline. The breakdown also counts the cells that the trim removes. The code stands on the branch ``r14``: c6ed46a (the trim in the trials), f646ded (the ECO rounds) and be7408b (the breakdown), on attempt 4's commits. Three mends of the routing stage's trunk repair followed, for a stop in the compact layout (below), which they did not cure. None of it is part of the flow on main.

Every figure below comes from the flow's own reports (``make finish`` with 7 or 8 threads; routed stages extracted as sign-off extracts), from the own insertion and trunk checks run by hand on the base layout (``scripts/check_insertion.tcl`` and ``scripts/check_trunks.tcl``), and from the sign-off command's power check alone (``signoff run signoff/bsp.toml --only power``). The sign-off command did not judge either layout as a whole.

Tree
----

Release 1.1's placement gives release 1.1's trees again. With the trim in each trial, the base outline kept release 1.1's tree (leaf clusters of 48), whose latest sink the trim took from 3.086 to 3.011 ns with the maximum RC rules (7 moves). In the compact outline the trim reordered the trials. Clusters of 32 gave 3.379 ns before the trim and 3.032 ns after it (71 moves, 2 cells removed), and were kept. Release 1.1's compact tree, of clusters of 24 at 3.185 ns, gave 3.046 ns after its trim.

Base outline
------------

The layout was built at b17d8d2, the first of the three mends.

.. list-table:: Attempt 6 base outline against release 1.1 (run 018) and the margins
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Margin or aim
     - Release 1.1
     - Attempt 6
   * - Cells, added to synthesis (61,586)
     - aim: at most 7,000
     - 76,252, +14,666
     - 70,790, +9,204
   * - Setup at ss_100C_1v60, flow
     - at least +0.2 ns
     - +0.261 ns
     - +0.304 ns
   * - Hold at ff_n40C_1v95, flow
     - at least +0.05 ns
     - +0.061 ns
     - +0.082 ns
   * - Latest clock sink at ss_100C_1v60, insertion check
     - no later than 1.1's
     - 3.241 ns
     - 3.194 ns (AXI tree 3.174 ns)
   * - Slew violations after the ECO, routing rule violations
     - none
     - 0, 0
     - 0, 0
   * - Trunk check
     - no exception
     - none on 261 trunk nets
     - 3 exceptions
   * - Power in the workload, sign-off power check
     - standard cells: 15% under 1.1
     - 64.54 mW, standard cells 22.88 mW
     - 64.59 mW, standard cells 22.92 mW

Without the placer's buffers, which go once the tree stands, the tree stage ended at 70,063 cells, with setup at -0.664 ns before its repair, which sizing first took to +0.371 ns. Routing added 561 cells and the ECO 166 in one round, which mended the eight slew violations that routing left. The scan chains, stitched again by clock leaf, cross between leaf nets at 712 links.

The latest sink came 47 ps before release 1.1's, where attempt 4, with the same tree untrimmed, came 21 ps after it. The trunk check found three exceptions: met1 and met2 pieces of 0.17 to 1.36 um that are no via stack piece beside a pin, on the nets ``clknet_0__000449_`` and ``clknet_2_1_0__000449_``, below the lane gates' trees. The trunk ECO, which counts only pieces over 1.0 um and tapers, had reported none left. The power is release 1.1's, since the clock network and the registers are unchanged.

Compact outline
---------------

Routing stopped at its placement check on a padding fault beside the tap cell ``TAP_TAPCELL_ROW_302_2_22391``, three times. Each of the first two stops led to a mend of the routing stage's trunk repair, and neither mend took the stop away:

* b17d8d2. A clock cell that the trunk repair shifts by up to 30 sites kept its clearance only from cells within 31 sites. It now looks as far as the clearance reaches.
* 3f52e38. Tap cells keep the clock cells' padding clearance whatever their placement status. In the stopped layout the tap cell was marked locked, not fixed.

A saved copy of the stopped layout showed the lane gate ``g_lane[8].u_lane.u_clock_gate.gate_cell`` 3 sites from the tap cell, 31 um west of where the trunk repair had shifted it in its ninth round. The third mend, ac022e4, holds every cell shifted in an earlier round while later rounds legalize. Routing stopped on the same fault again, so what moved the gate after its shift was not found. The compact outline therefore has no routed layout in this attempt. Its tree stage ended at 70,140 cells (+8,554), with setup +0.357 ns, hold +0.051 ns and the latest sink at 3.180 ns with the plain estimate, against 3.235 ns for release 1.1's compact tree at that stage (run 017).

What limits
-----------

* Cells. Keeping release 1.1's placement keeps the placer's inverters and its placement, and the layout adds about 9,200 cells against the aim of 7,000. The attempts that meet the cell aim (runs 017 and 019) change the placement, and with it the tree.
* Power. It needs the RTL clock gates, which change the placement too. Attempt 6 leaves the standard cells' power as in release 1.1.
* Trunks. The trunk ECO judges pieces by length and taper alone, and the trunk check also faults short met1 and met2 pieces that lie beside no pin. Three such pieces stayed in the base layout.
* The compact outline's routing stage, which stopped on a lane gate inside a tap cell's padding for a cause that was not found.

Not run: the sign-off command on either layout as a whole (only its power check on the base layout); the views, the view check, the GDS merge's DRC and LVS, and the breakdown on the base layout. The compact outline was not routed to the end.
