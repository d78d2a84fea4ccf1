Run 017: recovery of cells and power, attempts
================================================

Release 1.2 aims, in each outline, at a layout that adds at most 7,000 cells to the synthesized netlist and at standard cells that take at least 15% less power in the workload than release 1.1 (run 016: 22.88 mW base, 23.16 mW compact), with every margin of 1.1 kept: setup +0.2 ns at ss_100C_1v60, hold +0.05 ns at ff_n40C_1v95, the latest clock sink no later than 1.1's (3.241 ns base and 3.318 ns compact, extracted as sign-off extracts), trunks without exception, and transition, IR drop and clock-pin slew as before. The changes below were judged at the tree and, where they got that far, after routing. None of them kept the clock insertion, so none is part of the release flow on main. They stand on the branch ``recovery`` (flow changes at 2222425 and 4ce4715) and ``rtl-gates`` (the RTL clock gates at c568aef).

Every figure below comes from the flow's own reports (``make finish`` with 8 threads, routed stages extracted as sign-off extracts). The sign-off command was not run on any of these layouts.

Changes tried
-------------

Each change answers a cause that run 016 found.

* Placement without the placer's buffering (``global_placement -timing_driven -keep_resize_below_overflow 0``). The placer still weights nets by timing, and ``repair_design`` then buffers 3,832 nets for slew and load, the scan enable's tree among them, where the placer had put 12,473 buffers.
* Scan chains stitched again once the tree is built (``stitch_scan_chains order_by_leaf`` in the tree stage). Each chain keeps its stripe of flops, and the flops of one leaf net follow each other, so 636 links cross between leaf nets against 1,955 before.
* Setup repair by sizing and pin swaps first (``repair_setup``, with the router's hook ``repair_setup_by_sizing``), and the full repair only where sizing leaves setup short of the margin. On 1.1's placed tree, sizing alone reached +0.615 ns with no new cell, where the full repair added 3,688 buffers to reach +0.731 ns.
* A hold margin at global routing of 0.085 ns instead of 0.1 ns, the 0.05 ns aim plus the 35 ps by which the flow reads the snapshot inputs' hold better than sign-off.
* Clock gates for the three largest groups of free-clocked registers that load only on a write: the statistics unit's record buffer (848 bits), the command queue's storage (480 bits) and the queue regions' entry registers (336 bits). The gates are in the RTL and drive whole groups, as the lanes' gates do, so that the tree taps them early. The sign-off command's lock, design, bench, coverage and mutant checks pass on this RTL (throughput 10.0 and 8.08, latencies 2 and 5, mutants 28 of 30 and 18 of 20 as in 1.1), and branch coverage falls from 408 to 407 of 409 (the implicit else of ``if (record0_valid)`` in the statistics unit, which the scheduler never reaches). Synthesis gives 61,242 cells with 15 clock gates, and the placed netlist proves equal to the RTL. Four gates, one for each region, left a mutant that the sign-off command's prover could not model, so the regions share one gate.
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

Attempt 2 kept the placer's buffering, so that the registers land as in 1.1, and took the placer's buffers out after the tree. On 1.1's own placement this kept 1.1's tree exactly (3.086 ns trial, 3.362 ns after it), but only buffers go: 6,393 of the placer's 12,473 cells are inverters, which stay, and ``repair_design`` then added 2,062 buffers, so the tree stage ended at 70,064 cells. With the RTL gates the netlist and thus the placement change, and the base tree came 0.33 ns later than 1.1's. The base run was stopped after the tree.

The inferred gates sit at the leaves, so every gated branch is a gate later than a plain leaf, and the builder, which balances branches behind gates against the rest, made the whole tree that much later.

What limits
-----------

The clock tree. Its latest sink moves by 0.2 to 0.8 ns between builds with the leaf cluster size and with small changes of placement, and release 1.1's base tree (3.086 ns in trial) lies at the low end of that spread. Every change of netlist or placement tried here gave a tree 0.15 to 0.33 ns later, which the requirement that the latest sink come no later than 1.1's rules out, although each stays under the 3.5 ns limit. A tree whose trunk is planned rather than left to the builder's clustering would take that spread away, and was not tried.

The cell aim was met by attempt 1 (+6,007) and missed by attempt 2 (about +8,800 after the tree). The power aim was not measured: no layout with the RTL gates was judged by the sign-off command's power check. By run 016, the three gated groups took up to 5.1 mW of the standard cells' 22.9 mW, which would be 22% if they were idle as often as the lanes are.

Not run: the sign-off command on any attempt, the view check, the GDS merge's DRC and LVS, and the compact outline for attempt 1.
