Run 023: the compact outline's port path, and the routed cases on both outlines of release 1.2
=============================================================================================

Run 022 left two things unread on release 1.2: why the compact outline's setup slack fell from +1.255 to +0.272 ns on the ``cmd_ready`` port path, and the routed cases of ``make check-backend-cases`` on the compact layout. Both were read on the final layouts of run 022's clean clone (commit 27e03e1, built with 8 threads), with the flow's timer and its own checks. Nothing was built again, and the sign-off command was not run.

Three changes came of it:

* ``make report-paths`` (``scripts/report_paths.tcl``) writes the worst setup paths from a port or pin on a final layout, with the functional constraints and one corner's parasitics. ``PATHS_DESIGN`` and ``PATHS_SPEF`` may name another build's final layout. It stops on a missing input and on a start point that matches nothing: run once with ``PATHS_FROM=no_such_port``, it stopped with "paths: nothing matches no_such_port".
* ``make check-backend-cases`` now runs every routed case and fails at the end with the list of those that missed, where it stopped at the first miss before. The utilization case's expected message now takes the outline's own window (it named the base window, 45.5% to 48.0%, so on the compact floorplan it failed, outside 64.5% to 65.5%, without matching).
* The trunk ECO's blocked-piece case makes its own long piece where a layout has none (below).

The ``cmd_ready`` port path
---------------------------

``make report-paths OUTLINE=compact`` read the path at ss_100C_1v60 on release 1.2's compact layout, and on release 1.1's compact layout (the build of commit c29a73b's flow, whose stage inputs match that commit) with ``PATHS_DESIGN`` and ``PATHS_SPEF`` naming it. Both read the final parasitics extracted as sign-off extracts. The flow's timer read these port paths 0.15 ns above sign-off in both releases (the last two rows), as port paths differ between the flow and sign-off (specification, section Timing in the flow); the other rows are the flow's.

.. list-table:: Worst path from ``cmd_ready``, compact outline, ss_100C_1v60, the flow's timer
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Release 1.1
     - Release 1.2
     - Change to the slack
   * - End point
     - ``u_scheduler.free[3]``
     - ``u_scheduler.free[4]``
     -
   * - Reference pin's clock arrival (the budget's origin)
     - 2.878 ns
     - 2.860 ns
     - +0.018 ns
   * - Port to the register's data pin
     - 4.733 ns
     - 5.691 ns
     - -0.958 ns
   * - Capturing register's clock arrival
     - 2.530 ns
     - 2.681 ns
     - +0.151 ns
   * - Library setup time
     - 0.231 ns (rising data)
     - 0.433 ns (falling data)
     - -0.202 ns
   * - Slack, the flow's timer
     - +1.409 ns
     - +0.417 ns
     - -0.992 ns
   * - Slack, sign-off (runs 015 and 022)
     - +1.255 ns
     - +0.272 ns
     - -0.983 ns

The nanosecond is in the data path. ``cmd_ready`` feeds the count of free command-queue entries, a ripple of full adders (``_100049_``, ``_100051_`` and ``_100053_``, about 0.77 to 0.80 ns a carry at this corner) behind an ``and2_4`` that meets a 0.32 ns slew off a 245 fF net (0.77 ns). In release 1.1 the tree stage ran the full setup repair, which rebuilt that carry into small gates and replaced the ``and2_4`` by a ``nand2_8``: nine cells on the worst path are named ``remap``, which the breakdown counts as setup repair. In release 1.2 the tree stage repairs setup by sizing first (specification, section Timing in the flow), and sizing alone took the worst slack from -2.015 to +0.360 ns at the stage's 0.05 ns margin (9,830 cells resized and 82 pin swaps, no cell added, compact ``4_cts.log`` of run 022), so the full repair did not run and the adders stayed. The path keeps the +0.2 ns sign-off margin by 0.072 ns. This is the cost of sizing first, which is what keeps setup repair from adding cells (runs/022); no change was made for it.

The routed cases
----------------

``make check-backend-cases`` ran on both final layouts of the clean clone, with the changed target and utilization case copied in (4 threads each).

.. list-table:: Routed bad inputs on release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Base
     - Compact
   * - ``insertion_late_leaf.tcl``
     - failed as expected (16 sinks above 3.50 ns, latest 5.081 ns)
     - failed as expected (21 sinks above 3.50 ns, latest 6.937 ns)
   * - ``trunk_eco_blocked_jog.tcl``
     - failed as expected (5 edits undone after the rule check)
     - missed: the layout has no narrow met3 jog to block ("trunk eco: no narrow met3 jog to block")
   * - ``trunk_eco_blocked_piece.tcl``, as it stood
     - missed: no met1 or met2 pin piece over 1 um to block
     - missed: no met1 or met2 pin piece over 1 um to block
   * - ``trunk_eco_blocked_piece.tcl``, making its own piece
     - failed as expected (limit 0.675 um, 5 tries on ``clknet_3_3_0__000458_`` undone)
     - failed as expected (limit 0.845 um, 5 tries on ``clknet_leaf_2_clk`` undone)
   * - ``trunks_met2_detour.tcl``
     - failed as expected (1 exception)
     - failed as expected (1 exception)
   * - ``trunks_neighbour_at_minimum.tcl``
     - failed as expected (1 exception)
     - failed as expected (1 exception)
   * - ``utilization_stray_cells.tcl``
     - failed as expected (49.53%, outside 45.5% to 48.0%)
     - failed as expected (67.01%, outside 64.5% to 65.5%)

The two trunk ECO cases need a fault in the layout that they block, and release 1.2's routing leaves fewer: the blocked-piece case found none in either outline, the blocked-jog case none in the compact one. The blocked-piece case now makes its own: where no met1 or met2 piece of a trunk net is over the report's 1 um, it lowers the stage's limit to one grid step (5 nm) below the longest such piece, so that this piece counts as long, and lays its met3 wire along it. Run alone on both layouts after the change, it failed as expected on each (the table's second blocked-piece row). The blocked-jog case stays a listed miss on the compact layout until it makes its own jog. The trunk check itself passed on both layouts in run 022.

Not run
-------

* The sign-off command. The figures of release 1.2 stand as run 022 gave them.
* A layout that repairs the ``cmd_ready`` path further: the margin holds, and no run was made to judge what a full repair of port paths would cost in cells.
