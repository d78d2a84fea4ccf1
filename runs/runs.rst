Runs
====

One row for each run of the flow that decided something. Slack is at ss_100C_1v60 with the long-life derates and 0.4 ns of setup uncertainty, on the functional constraints. Before the clock tree the clocks are ideal and hold is not judged.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 8 8 10 8 8 16

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Utilization
   * - 001
     - 00898a2
     - placement
     - 64,569
     - +0.342
     - 0
     - not judged
     - not routed
     - not routed
     - 46.02% at the floorplan, 48.10% placed
   * - 002
     - uncommitted back end of 00:40
     - sign-off
     - 66,377
     - +0.331
     - 0
     - +0.062
     - none
     - 2,505 (misplaced macros in the GDS)
     - 48.43%
   * - 003
     - a24e586
     - sign-off from a clean checkout
     - 66,374
     - +0.332
     - 0
     - +0.063
     - none
     - 8 (npc.2)
     - 48.43%
   * - 004
     - working tree of 17aac53
     - GDS, clocks only in sign-off
     - 66,204
     - +0.808 (flow)
     - 0
     - +0.082 (flow)
     - none
     - no npc.2 pair (probe)
     - 48.87%
   * - 005
     - 500a087
     - SIGNOFF PASS from a clean checkout
     - 66,204
     - +0.989
     - 0
     - +0.073
     - none
     - 0
     - 48.87%
   * - 006
     - 477935f
     - SIGNOFF PASS from a clean checkout, with the ECO stage
     - 66,204
     - +0.989
     - 0
     - +0.073
     - none
     - 0
     - 48.87%
   * - 007
     - f72aa70
     - views and view check on the layout of run 006
     - 66,204 (layout of 006)
     - not timed again
     - not timed again
     - not timed again
     - not routed again
     - not run
     - 48.87% (layout of 006)
   * - 008
     - sources of 7040c7b
     - GDS, sign-off timing only, trunk report failed
     - 66,743
     - +0.857
     - 0
     - +0.086
     - none
     - not run (router 0)
     - 48.86%
   * - 009
     - bfa5d10 (layout D of the record)
     - GDS and own checks, trunk report failed
     - 76,287
     - +0.039
     - 0
     - +0.100
     - none
     - 0
     - 50.54%
   * - 010
     - 2e2833b
     - SIGNOFF PASS from a clean checkout, trunk report failed
     - 76,287
     - +0.388 by sign-off, +0.039 by the flow
     - 0
     - +0.088 by sign-off, +0.100 by the flow
     - none
     - 0
     - 50.54%
   * - 011
     - 48f1119
     - SIGNOFF PASS from a clean checkout, trunk report clean
     - 76,287
     - +0.388 by sign-off, +0.040 by the flow
     - 0
     - +0.088 by sign-off, +0.100 by the flow
     - none
     - 0
     - 50.54%
   * - 012
     - fa72a2d
     - SIGNOFF PASS from a clean checkout, record compared, trunk report clean
     - 76,287
     - +0.388 by sign-off, +0.040 by the flow
     - 0
     - +0.088 by sign-off, +0.100 by the flow
     - none
     - 0
     - 50.54%
   * - 013
     - b2c0690 (clean rebuild), timed again with the extraction of 9349045
     - timing of the routed database only, against its sign-off
     - 76,287 (layout of b2c0690)
     - +0.388 by sign-off, +0.040 by the flow, +0.387 by the changed flow
     - 0
     - +0.088 by sign-off, +0.100 by the flow, +0.088 by the changed flow
     - as run 012 (the rebuild's routing)
     - 0 (the rebuild's sign-off)
     - 50.54% (layout of b2c0690)
   * - 014
     - ca56b62 and its working versions, compact outline
     - three arrangements to global routing, the third routed with no violation
     - 75,447 (third arrangement, routed)
     - +0.542, +0.425, +0.249 placed; +1.000 routed (third) by the flow
     - 0
     - +0.089 routed (third) by the flow
     - 1,071, 2,511 and 1,333 gcell edges over capacity at global routing
     - 0 (third)
     - 65.01% at the floorplan, 69.52% at the end (third)
   * - 015
     - 15e9993 and 3c7973c, base and compact
     - SIGNOFF PASS for both from clean checkouts, record written and compared, trunk reports clean
     - 76,252 and 76,095
     - +0.261 and +1.255 by sign-off, +0.261 and +1.235 by the flow
     - 0
     - +0.062 and +0.090 by sign-off, +0.061 and +0.088 by the flow
     - none
     - 0
     - 50.54% and 69.58%
   * - 016
     - 3c7973c, base and compact
     - breakdown of run 015's final layouts
     - 76,252 and 76,095, of which 14,666 and 14,509 added by the layout
     - as run 015
     - 0
     - as run 015
     - none
     - 0
     - 50.54% and 69.58%
   * - 017
     - 97e1a79 (attempt 3) and 467323d (attempt 4), base
     - final stage, sign-off not run
     - 67,332 and 70,778
     - +0.458 and +0.314 by the flow
     - 0
     - +0.089 and +0.075 by the flow
     - none
     - 0 and 0
     - 51.00% and 50.78%
   * - 018
     - a7fe481, base and compact
     - SIGNOFF PASS for both from clean checkouts, held to the record, trunk reports clean
     - 76,252 and 76,095
     - +0.261 and +1.255 by sign-off
     - 0
     - +0.062 and +0.090 by sign-off
     - none
     - 0
     - 50.54% and 69.58%
   * - 019
     - 1579869 (base) and f52b64c (compact), branch r13
     - base: routing, stopped on one rule violation; compact: final stage, sign-off not run but for its power check
     - 66,605 after the tree and 70,344
     - +0.429 and +0.342 by the flow
     - 0
     - +0.084 and +0.074 by the flow
     - none
     - 1 and 0, with 7 slew violations in the compact outline
     - 50.64% after the tree and 69.75%
   * - 020
     - b17d8d2 (base), branch r14
     - base: final stage, trunk check with 3 exceptions; compact: routing stopped at its placement check
     - 70,790 (base)
     - +0.304 by the flow
     - 0
     - +0.082 by the flow
     - none
     - 0
     - 50.73%
   * - 021
     - edb6338 and 1c7d243, branch r15
     - final stage in both outlines, twice; insertion later than release 1.1's in both
     - 70,778 and 71,242 (first run)
     - +0.102 and +0.246 by the flow (first run)
     - 0
     - +0.081 and +0.082 by the flow
     - none
     - 0
     - 50.77% and 69.62%
   * - 022
     - 27e03e1
     - sign-off from a clean checkout, both outlines
     - 70,823 and 71,301
     - +0.364 and +0.272 by sign-off
     - 0
     - +0.081 and +0.083 by sign-off
     - none
     - 0
     - 50.72% and 69.67%
   * - 023
     - 27e03e1, run 022's layouts read again
     - no new layout: the ``cmd_ready`` path and the routed cases
     - as run 022
     - +0.417 (compact, ``cmd_ready`` path) by the flow
     - 0
     - not judged
     - none
     - 0
     - as run 022
   * - 024
     - 62e9e11
     - sign-off from a clean checkout, both outlines, held to run 022's record
     - 70,823 and 71,301
     - +0.364 and +0.272 by sign-off
     - 0
     - +0.081 and +0.083 by sign-off
     - none
     - 0
     - 50.72% and 69.67%
   * - 025
     - 57acc44 to 87a37f3
     - release 2.0 trials: placement, tree stage, and routed layouts of both outlines
     - 73,989 and 73,873 placed
     - +0.545 and +0.081 by the flow before the last mends
     - 0
     - +0.074 and +0.092 by the flow
     - none
     - 0
     - 47.38% and 64.80% at the floorplan
   * - 026
     - 87a37f3
     - sign-off from a clean checkout, both outlines, record written
     - 71,997 and 71,960
     - +0.380 and +0.210 by sign-off
     - 0
     - +0.085 and +0.084 by sign-off
     - none
     - 0
     - 50.75% and 69.54%
   * - 027
     - de9dfab to 71a9b40
     - view check and trunk mends, input buffers at their pins, both outlines routed in a working build
     - 71,997 and 72,192
     - +0.379 and +0.200 by the flow, compact +0.2019 by sign-off's timing group
     - 0
     - +0.084 and +0.083 by the flow
     - none
     - 0
     - 50.75% and 69.54%
   * - 028
     - 71a9b40
     - sign-off from a clean checkout, both outlines, record written, release bars
     - 71,997 and 72,192
     - +0.380 and +0.202 by sign-off
     - 0
     - +0.085 and +0.083 by sign-off
     - none
     - 0
     - 50.75% and 69.54%
   * - 029
     - 371eb3f
     - sign-off from a clean checkout, both outlines, record written
     - 73,038 and 71,600
     - +0.736 and +0.412 by sign-off
     - 0
     - +0.072 and +0.094 by sign-off
     - none
     - 0
     - 50.56% and 69.53%
   * - 030
     - 2d33e21
     - sign-off from a clean checkout, both outlines, record written, base release bars
     - 73,038 and 71,716
     - +0.736 and +0.556 by sign-off
     - 0
     - +0.072 and +0.095 by sign-off
     - none
     - 0
     - 50.56% and 69.55%
   * - 031
     - 07516f7
     - sign-off from a clean checkout, both outlines, record written, compact release bars
     - 73,038 and 71,716
     - +0.736 and +0.556 by sign-off
     - 0
     - +0.072 and +0.095 by sign-off
     - none
     - 0
     - 50.56% and 69.55%
   * - 032
     - fbb16da
     - sign-off from a clean checkout, both outlines, record written, release bars of both
     - 73,038 and 71,716
     - +0.736 and +0.556 by sign-off
     - 0
     - +0.072 and +0.095 by sign-off
     - none
     - 0
     - 50.56% and 69.55%
   * - 033
     - 171f614
     - sign-off from a clean checkout, both outlines; compact failed on the view check
     - 75,034 and 71,654
     - +0.960 and +0.556 by sign-off
     - 0
     - +0.072 and +0.095 by sign-off
     - none
     - 0
     - 50.66% and 69.57%
   * - 034
     - 31c7b07
     - sign-off from a clean checkout, both outlines, record written, release bars of both
     - 75,034 and 71,654
     - +0.960 and +0.556 by sign-off
     - 0
     - +0.072 and +0.095 by sign-off
     - none
     - 0
     - 50.66% and 69.57%
   * - 035
     - ad81087 to 60f8607
     - clock transition check on run 034's layouts, tree stage to final layout of both outlines with three forms of the trim; the first form's base routing failed
     - 74,107 and 71,536
     - +1.243 and +0.411 by the flow
     - 0
     - +0.073 and +0.083 by the flow
     - none
     - 0
     - 50.71% and 69.49%
   * - 036
     - 0d64ce1
     - sign-off from a clean checkout, both outlines, record written; compact failed on the trunk report
     - 74,107 and 71,536
     - +1.244 and +0.412 by sign-off
     - 0
     - +0.073 and +0.093 by sign-off
     - none
     - 0
     - 50.71% and 69.49%
   * - 037
     - c872579
     - sign-off from a clean checkout, both outlines, record written, release bars of both
     - 74,107 and 71,536
     - +1.244 and +0.412 by sign-off
     - 0
     - +0.073 and +0.093 by sign-off
     - none
     - 0
     - 50.71% and 69.49%

Records
-------

* 001-trial-placement.rst: first synthesis and placement of the full design, cells by unit, choice of ``LANES``.
* 002-first-signoff.rst: the first whole sign-off of a routed layout, and the GDS merge of mirrored macros.
* 003-clean-signoff.rst: ``make signoff`` from a clean checkout, with the merge mended.
* 004-clock-edges-and-gate-trees.rst: clock-pin slew, the gate trees built first, clock cell padding, and the cause of the npc.2 markers.
* 005-clean-signoff-pass.rst: ``make signoff`` from a clean checkout, with SIGNOFF PASS.
* 006-signoff-with-eco-stage.rst: the same with the ECO stage, held to the record, and a trial of the ECO's repair.
* 007-handoff-views.rst: the functional and shift constraint views, the committed views held to the build, and the check of the abstract and the timing models against the routed block.
* 008-queue-read-and-sram-input-slew.rst: the command queue read that the equivalence reference flagged, the 0.2 ns limit on the SRAM address and mask pins, and the trunk repair that failed to converge after the RTL change.
* 009-clock-insertion-and-trunk-repair.rst: the clock tree judged by the maximum RC rules, the routing stage's trunk repair reworked three times, and the three trunk exceptions left.
* 010-release-signoff.rst: ``make signoff`` from a clean checkout for release 1.0, SIGNOFF PASS with the trunk report failed, the worst paths of each mode and the figures against run 006.

* 011-trunk-eco-signoff.rst: the trunk ECO stage on the routed database, and ``make signoff`` from a clean checkout with SIGNOFF PASS and no trunk exception.
* 012-final-signoff.rst: ``make signoff`` from a clean checkout with the bench's places and crowding searches, a design-check failure on fourteen bench runs, and SIGNOFF PASS at twelve.
* 013-timing-correlation.rst: the flow's timing against sign-off's on the release database, the router's extraction as the cause, and the flow extracting as sign-off does.
* 014-compact-arrangements.rst: three arrangements of the compact outline, the strips kept free of cells, and the GDS merge of macros turned MY.
* 015-release-1.1-signoff.rst: ``make signoff`` of release 1.1 for both outlines from clean checkouts, the rebuilt check on the compact views' names, and the figures against release 1.0.
* 016-cells-and-power-baseline.rst: release 1.1's cells by origin and power by group in both outlines, their causes, and the insertion check extracted as sign-off extracts.
* 017-recovery-attempts.rst: placement without the placer's buffering, scan chains stitched by clock leaf, setup repair by sizing, RTL and inferred clock gates, and the clock insertion that ruled each out.
* 018-signoff-with-sign-off-extraction.rst: ``make signoff`` of both outlines from a clean checkout with the insertion check extracting as sign-off does, and the breakdown in the clean build.
* 019-recovery-attempt-5.rst: where the latest clock sink comes from, gates split by span and a trunk of their own, the tree's late branches trimmed after it is built, and the margins at global routing and in the ECO.
* 020-recovery-attempt-6.rst: release 1.1's placement and tree, trimmed in each tree trial, with the ECO in rounds: the base outline's latest sink 47 ps earlier than 1.1's, three trunk exceptions, and the compact outline's routing stop.
* 021-recovery-attempt-7.rst: the RTL clock gates on the flow of attempt 6, the gates tapped early and the tree trimmed again, and the later tree that ruled them out.
* 022-release-1.2-signoff.rst: attempt 6 taken into the flow, the compact routing stop, the scan inputs' port buffers and a detoured clock leaf net mended, ``make signoff`` of release 1.2 for both outlines from clean checkouts, and the figures against release 1.1.
* 023-port-path-and-routed-cases.rst: why the compact outline's ``cmd_ready`` port path lost a nanosecond against release 1.1, and the routed bad inputs on both layouts of release 1.2.
* 024-signoff-after-run-023.rst: ``make signoff`` of both outlines from a clean checkout after run 023's changes, held to run 022's record, and the routed bad inputs on its layouts.
* 025-release-2.0-layout.rst: release 2.0's port 1 strip, the clock trunk of its own and the leaf cluster sizes, the AXI tree's aim, trunk pieces out of a pin's reach and jogs laid one by one, and the ECO's setup margin.
* 026-release-2.0-signoff.rst: ``make signoff`` of release 2.0 for both outlines from a clean checkout, the release bars, and the figures against release 1.2.
* 027-compact-views-and-trunks.rst: why the compact view check failed (the SRAM clock pins, then a long wire from a snapshot pin), the input buffers brought to their pins, and two more trunk forms mended by the trunk ECO.
* 028-release-2.0-signoff.rst: ``make signoff`` of release 2.0 for both outlines from a clean checkout after run 027, the release bars, and the compact outline's figures against runs 022 and 026.
* 029-release-2.1-layout.rst: release 2.1's cap of three hypotheses a lane laid out, the ranker's early-queue path and the clkbuf_4 input buffers, and ``make signoff`` from a clean checkout with its failures.
* 030-release-2.1-signoff.rst: the tree's trim held to the clock pins' edges, the trunk ECO's jogs beside a macro, ``make signoff`` of release 2.1 for both outlines from a clean checkout, and the base outline's release bars.
* 031-release-2.1-signoff.rst: ``make signoff`` of release 2.1 for both outlines from a clean checkout after the trunk ECO's patch mend, with SIGNOFF PASS for both, the trunk exceptions left open, and the compact outline's release bars.
* 032-release-2.1-signoff.rst: the trunk ECO's riser and grid-aligned jog places, and ``make signoff`` of release 2.1 for both outlines from a clean checkout with clean trunk reports and the release bars of both.
* 033-axi-root-driver.rst: the clock buffer that drives the AXI tree's root ahead of its delay cells, the root chains held to the clock-path transition, ``make signoff`` of both outlines from a clean checkout with the compact view check failed, the slow model's input arcs, and the backend cases on the new layouts.
* 034-release-2.1-signoff.rst: ``make signoff`` of release 2.1 for both outlines from a clean checkout with the AXI root driver and the slow model's output paths scaled alone, and the release bars of both.
* 035-clock-net-transitions.rst: the clock transition check and its failure on run 034's compact layout, the trim held at the receiving net and at every sink, the tree stage's hold of every clock net, and the forms of the trim tried on both outlines.
* 036-release-2.1-signoff.rst: ``make signoff`` of release 2.1 for both outlines from a clean checkout with the clock nets held, with the compact trunk report's narrow jog and its mend.
* 037-release-2.1-signoff.rst: ``make signoff`` of release 2.1 for both outlines from a clean checkout with the trunk ECO's grid-step places, and the release bars of both.

runs/signoff.csv holds the figures of run 037 for both outlines (names ``bsp`` and ``bsp-compact``), written by the sign-off command (``make signoff SIGNOFF_OPTIONS=--record``). Every later whole run is held to them within 2%. Run 034's figures are in the record at commit f2ea240, run 032's at commit 86384d7, run 028's, those of release 2.0, at commit 22efd47, and run 022's, those of release 1.2, at commit fd5b3ef.
