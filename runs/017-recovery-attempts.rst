Run 017: recovery of cells and power, attempts
================================================

Release 1.2 aims, in each outline, at a layout that adds at most 7,000 cells to the synthesized netlist and at standard cells that take at least 15% less power in the workload than release 1.1 (run 016: 22.88 mW base, 23.16 mW compact), with every margin of 1.1 kept: setup +0.2 ns at ss_100C_1v60, hold +0.05 ns at ff_n40C_1v95, the latest clock sink no later than 1.1's (3.241 ns base and 3.318 ns compact, extracted as sign-off extracts), trunks without exception, and transition, IR drop and clock-pin slew as before. The changes below were judged at the tree and, where they got that far, after routing. The three attempts that changed the netlist or the placement gave a later clock tree. A fourth took only the changes that act once the tree is built, which keeps release 1.1's tree, and still came out 21 ps later after routing in the base outline and left five slew violations in the compact one. None of them is part of the flow on main. They stand on the branches ``recovery`` (attempts 1 to 3, flow at 807b548, d733838 and 97e1a79), ``rtl-gates`` (the RTL clock gates at c568aef) and ``r12`` (attempt 4 at 467323d).

Every figure below comes from the flow's own reports (``make finish`` with 8 threads, routed stages extracted as sign-off extracts). The sign-off command was not run on any of these layouts.

Changes tried
-------------

Each change answers a cause that run 016 found.

* Placement without the placer's buffering (``global_placement -timing_driven -keep_resize_below_overflow 0``). The placer still weights nets by timing, and ``repair_design`` then buffers 3,832 nets for slew and load, the scan enable's tree among them, where the placer had put 12,473 buffers.
* Scan chains stitched again once the tree is built (``stitch_scan_chains order_by_leaf`` in the tree stage). Each chain keeps its stripe of flops, and the flops of one leaf net follow each other, so 636 links cross between leaf nets against 1,955 before.
* Setup repair by sizing and pin swaps first (``repair_setup``, with the router's hook ``repair_setup_by_sizing``), and the full repair only where sizing leaves setup short of the margin. On 1.1's placed tree, sizing alone reached +0.615 ns with no new cell, where the full repair added 3,688 buffers to reach +0.731 ns.
* A hold margin at global routing of 0.085 ns instead of 0.1 ns, the 0.05 ns aim plus the 35 ps by which the flow reads the snapshot inputs' hold better than sign-off.
* Clock gates for the three largest groups of free-clocked registers that load only on a write: the statistics unit's record buffer (848 bits), the command queue's storage (480 bits) and the queue regions' entry registers (336 bits). The gates are in the RTL and drive whole groups, as the lanes' gates do, so that the tree taps them early. The sign-off command's lock, design, bench, coverage and mutant checks pass on this RTL (throughput 10.0 and 8.08, latencies 2 and 5, mutants 28 of 30 and 18 of 20 as in 1.1), and branch coverage falls from 408 to 407 of 409 (the implicit else of ``if (record0_valid)`` in the statistics unit, which the scheduler never reaches). Synthesis gives 61,242 cells with 15 clock gates, and the placed netlist proves equal to the RTL. Four gates, one for each region, left a mutant that the sign-off command's prover could not model, so the regions share one gate.
* Each clock gate with more than 150 registers split into copies on the same enable before the tree is built, each copy amid its part of the registers. A lane's 576 registers spread over about 1.4 mm (standard deviation 190 to 400 um in x), and the tree behind a lane's gate took 1.3 to 1.8 ns. Split in four, the trees behind the copies took 0.64 to 1.34 ns. The tree trials also took eight leaf cluster sizes instead of four.
* Clock gates inferred by synthesis from the registers' enables, in three forms: gates of up to 16 bits also behind the lanes' gates (520 gates, 7,459 bits), the same but none behind an RTL gate (148 gates, 1,977 bits), and ``sky130_fd_sc_hd__sdlclkp_4`` gates of up to 64 bits (76 gates). Synthesis fell to 52,172 cells in the first form, since gates replace the enables' multiplexers.

Results
-------

.. list-table:: Attempts against release 1.1, base outline unless named, latest clock sink at ss_100C_1v60 in ns
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Attempt
     - Tree trial (max RC rules)
     - Latest sink after the tree
     - Latest sink routed
     - Cells routed, added to synthesis
     - Setup, hold routed
   * - Release 1.1 (run 015)
     - 3.086
     - 3.359
     - 3.241
     - 76,252, +14,666
     - +0.261, +0.061
   * - 1: placement without buffering, chains by leaf, sizing first, hold margin 0.085
     - 3.269
     - 3.429
     - 3.386
     - 67,593, +6,007
     - +0.579, +0.077
   * - 2: attempt 1 with the RTL gates, placer's buffers removed after the tree
     - 3.326
     - 3.616
     - not routed
     - 69,997 after the tree
     -
   * - 2, compact outline
     - 3.275
     - 3.398 (1.1: 3.235)
     - see below
     - 70,128 after the tree
     -
   * - 3: attempt 1 with the RTL gates and the lane gates split
     - 3.174
     - 3.289
     - 3.300
     - 67,332, +6,090
     - +0.458, +0.089
   * - 3, compact outline
     - 3.229
     - 3.086 (1.1: 3.235)
     - 3.250, AXI tree 3.374
     - routing left 3 rule violations
     -
   * - Inferred gates, 520
     - 4.166
     - not routed
     -
     -
     -
   * - Inferred gates, 148
     - 3.519
     - not routed
     -
     -
     -
   * - Inferred gates, 76 of up to 64 bits
     - 3.415
     - not routed
     -
     -
     -

Attempt 1 met the cell aim with room (6,007 against 7,000) and gained setup, and the hold buffers fell from 996 to 106 after the tree. Its tree came 0.145 ns later than 1.1's. The trees of attempt 1's placement were built with leaf clusters of 20 to 64 (twelve sizes): the best gave 3.269 ns, the others 3.32 to 3.90 ns. Attempt 1 also left two slew violations after the ECO (16 before it) and three trunk nets whose pieces the trunk ECO could not shorten, so its layout would have failed transition and the trunk report as well.

Attempt 2 kept the placer's buffering, so that the registers land as in 1.1, and took the placer's buffers out after the tree. On 1.1's own placement this kept 1.1's tree exactly (3.086 ns trial, 3.362 ns after it), but only buffers go: 6,393 of the placer's 12,473 cells are inverters, which stay, and ``repair_design`` then added 2,062 buffers, so the tree stage ended at 70,064 cells. With the RTL gates the netlist and thus the placement change, and the base tree came 0.24 ns later than 1.1's in trial and 0.26 ns later after it was built (3.616 against 3.359 ns). The base run was stopped after the tree.

Attempt 3 met the cell aim in the base outline (+6,090) with setup +0.458 ns and hold +0.089 ns after its ECO, and its latest sinks were again lane registers, 0.059 ns later than 1.1's. Its trunk ECO left one trunk net with a piece over 1.0 um. In the compact outline the core tree came out 0.068 ns earlier than 1.1's after routing, but the AXI tree, balanced to the core tree before routing, ended 0.056 ns past 1.1's latest sink, and the router left three rule violations, so the stage stopped.

The power of attempt 2's compact layout, the only one with the RTL gates that was routed to the end, was measured by the sign-off command's power check alone (``signoff run --only power``): 57.00 mW in the workload against 64.82 mW in 1.1. The standard cells took 15.34 mW against 23.16 mW, 34% less: the registers 8.02 mW against 13.04 mW and the clock network 6.53 mW against 9.26 mW. That layout's tree was 0.16 ns later than 1.1's after it was built, and its routed insertion was 3.389 ns.

The inferred gates sit at the leaves, so every gated branch is a gate later than a plain leaf, and the builder, which balances branches behind gates against the rest, made the whole tree that much later.

Attempt 4: changes after the tree only
--------------------------------------

Attempt 4 keeps release 1.1's RTL and placement, so the tree builder makes release 1.1's tree again (trial 3.086 ns base and 3.185 ns compact, as in run 015). Once the tree stands, the buffers among the placer's 12,473 cells are taken out (the 6,393 inverters stay) and ``repair_design`` buffers 1,807 nets again, the chains are stitched by leaf (712 links between leaf nets), setup is repaired by sizing first, and hold keeps 0.085 ns at global routing.

.. list-table:: Attempt 4 against release 1.1, flow figures after the final stage
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - 1.1 base
     - Attempt 4 base
     - 1.1 compact
     - Attempt 4 compact
   * - Cells placed, added to synthesis
     - 76,252, +14,666
     - 70,778, +9,192
     - 76,095, +14,509
     - 71,034, +9,448
   * - Hold buffers
     - 996
     - 381
     - 1,828
     - 445
   * - Setup at ss_100C_1v60
     - +0.261
     - +0.314
     - +1.235
     - +0.214
   * - Hold at ff_n40C_1v95
     - +0.061
     - +0.075
     - +0.088
     - +0.075
   * - Latest clock sink at ss_100C_1v60
     - 3.241
     - 3.262
     - 3.318
     - 3.300
   * - Slew violations after the ECO
     - 0
     - 0
     - 0
     - 5

In the base outline the latest sink is the same lane register as in 1.1 (``g_lane[0].u_lane.held_q[0][13]``), behind the same cells. Its clock arrives 5 ps later than in 1.1 after the first level, 11 ps later at the lane gate's input and 21 ps later at the register, because the routes of the tree's nets differ with the data nets around them. In the compact outline the ECO repaired 35 of 40 slew violations and left five, and the repair of slew cost 39 ps of setup. Attempt 4 thus misses the cell aim (+9,192 and +9,448 against 7,000), leaves power as in 1.1, since the clock network and the registers are unchanged, and still fails two of the margins.

What limits
-----------

The clock tree. Its latest sink moves by 0.2 to 0.8 ns between builds with the leaf cluster size and with small changes of placement, and release 1.1's base tree (3.086 ns in trial) lies at the low end of that spread. Every change of netlist or placement tried here gave a tree whose best trial lay 0.07 to 0.24 ns above 1.1's, and the routed latest sinks came 0.06 to 0.15 ns later, which the requirement that the latest sink come no later than 1.1's rules out, although each stays under the 3.5 ns limit. Trials on the same placements with other settings did not find an earlier tree: leaf clusters of 20 to 64, a skew bound of 0.15 or 0.2 ns instead of 0.3 ns, only the strongest clock cells, the clock gates moved to the middle of their registers, a longest tree wire of 300 or 450 um, and a clock-path transition limit of 0.30 ns instead of 0.26 ns each gave best trials of 3.16 to 3.66 ns. On 1.1's own placement the gates moved to the middle gave 3.38 ns and the 0.30 ns limit 3.37 ns, against its 3.086 ns. The builder's latest sink also moves by about 20 ps with the data nets routed around an unchanged tree (attempt 4). A tree whose trunk is planned rather than left to the builder's clustering would take that spread away, and was not tried.

The cell aim was met by attempts 1 and 3 (+6,007 and +6,090) and the power aim by the RTL gates (34% in attempt 2's compact layout), but each of these changes the netlist or the placement, and with it the tree. Even release 1.1's own tree, kept in attempt 4, comes out some 20 ps later when the data nets around it are routed otherwise, so the latest sink of release 1.1 is a bound that routing noise alone can break.

Not run: the sign-off command on any attempt but the power check named above, the view check, the GDS merge's DRC and LVS, the breakdown of the attempts' layouts (their counts above come from the stage logs), and the compact outline for attempt 1.
