Run 019: recovery attempt 5, the clock tree's late branches trimmed
====================================================================

Run 017 left the recovery of cells and power with one binding margin: every change of netlist or placement gave a clock tree whose latest sink came later than release 1.1's (3.241 ns base, 3.318 ns compact, at ss_100C_1v60, extracted as sign-off extracts). Attempt 5 keeps attempt 3 of run 017 (the RTL clock gates, placement without the placer's buffering, scan chains stitched again by clock leaf, setup repaired by sizing first, the lane gates split in copies of at most 150 registers) and adds a step that trims the tree's late branches once it is built. It stands on the branch ``r13``: attempt 3's commits again, then the trim at 1579869 and margins at global routing and in the ECO at f52b64c. None of it is part of the flow on main, which still builds release 1.1's layouts.

Every figure below comes from the flow's own reports (``make finish`` with 7 threads; routed stages extracted as sign-off extracts) and from probe sessions on attempt 3's placement (``try3_3_place.odb``, the checkpoint of run 017). The sign-off command ran its power check alone on one layout, as named below.

Where the latest sink comes from
--------------------------------

In release 1.1's base layout (run 018's clean build) the latest sink is a lane register 3.241 ns after the clock edge: 0.155 ns to the port, four tree inverters to the lane gate's input at 1.304 ns, 0.527 ns through the gate, and six levels behind it. Behind lane 0's gate the sinks spread from 2.775 to 3.241 ns, so one branch of one lane's tree sets the figure. The free-running registers lie at 2.893 to 3.005 ns, held back by the builder to balance them against the gated ones.

In attempt 3's base layout the lane gates are split, and the trees behind the copies take 0.5 to 1.2 ns, most of them with a spread of 10 to 20 ps. The gates' inputs, though, lie at 1.45 to 2.01 ns: the builder taps every gate at the depth of its leaf clusters and holds the gates with short trees back to the slowest, so that gated and free registers all end at 2.95 to 3.30 ns. The latest sink is then set by the slowest tree behind a gate plus the earliest tap, and the rest of the tree is delayed to meet it.

Two probes on attempt 3's placement tried to take that delay away at its source, and neither did:

* Gates split by span instead of by count (each copy's registers within 250, 400 or 600 um, giving 119, 77 and 44 gates). At 400 um the trees behind the copies fell to 0.44 to 0.86 ns, but the builder tapped the gates at 1.45 to 2.22 ns and held the free registers at 2.88 to 3.08 ns. The best trial of four cluster sizes gave 3.301, 3.218 and 3.335 ns with the maximum RC rules, against 3.174 ns for attempt 3; the other sizes gave up to 3.864 ns.
* A trunk of its own from the clock port to the gates, and another to the rest, each built by the tree builder as a separate net (77 gates, spans of 400 um). The gates' inputs came at 1.72 to 2.57 ns (clusters of 40) and 1.97 to 2.75 ns (32), and the latest sinks at 3.415 and 3.617 ns.

The trim
--------

``trim_late_branches`` (``flow/backend.tcl`` at 1579869) walks each clock from its port through buffers, inverters, clock gates and delay cells, and notes each net's polarity and the gate or delay cell that it lies behind. It takes the cell that heads the branch of the latest sink, from the leaf buffer up to the gate, and moves that cell's input to an earlier net of the same polarity, behind the same gate or delay cell and within 400 um, trying up to 16 nets from the one that brings at least 50 ps. A move stays if the latest sink then comes earlier, or as early with fewer sinks within 3 ps of it, and cells left driving nothing are removed. It stops when no move helps the latest sink. A probe of eight moves on attempt 3's tree took 8 seconds. The AXI tree's delay cells bound it, so the balance of the two trees stays; without that bound, a first version moved the AXI tree past its delay cells and took its latest sink from 3.256 to 2.430 ns.

.. list-table:: Latest clock sink at ss_100C_1v60 in ns, attempt 5
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage
     - Base
     - Compact
     - 1.1 base
     - 1.1 compact
   * - Best tree trial, maximum RC rules
     - 3.174 (clusters of 36)
     - 3.020 (44)
     - 3.086
     - 3.185
   * - After the trim, maximum RC rules
     - 3.084 (19 moves)
     - 2.995 (5 moves)
     - not trimmed
     - not trimmed
   * - Tree stage, plain estimate
     - 3.368
     - 3.086
     - 3.359
     - 3.235
   * - Routed, extracted as sign-off extracts
     - 3.234 (first route)
     - 3.229 (second route), 3.230 final
     - 3.241
     - 3.318

The trim gained 90 ps in the base outline and 25 ps in the compact one. The tail that it leaves is broad: in a probe on attempt 3's base tree, at least forty leaf nets ended within 20 ps of the latest sink after the trim, and a move that takes one of them earlier loads the net that it joins and makes another later. Routing added 0.150 ns (base) and 0.234 ns (compact) to the trimmed estimate with the maximum RC rules, against 0.155 and 0.133 ns in release 1.1.

Routing
-------

First route (1579869, the route and ECO stages of run 017):

* Base: latest sink 3.234 ns, 7 ps before release 1.1's; setup +0.429 ns and hold +0.084 ns. The router left one met3 spacing violation on the leaf net ``clknet_leaf_11_clk``, so the stage stopped.
* Compact: setup -0.020 ns on the path from the input port ``cmd_ready`` to ``u_scheduler.free[3]`` (+1.255 ns in release 1.1), which the global routes had read at +0.145 ns, and 193 slew violations, where the global routes' repair had found 149 and mended them. The placer no longer buffers, so long nets reach routing bare: ``cmd_ready``'s input buffer drives 0.24 pF and an ``and2_4`` on the path 0.13 pF at a 0.59 ns edge. The ECO's full setup repair then put 1,410 buffers and 3,085 resized cells on 19 endpoints, routed 8,666 nets again, and ended at -1.114 ns.

Second route (f52b64c): the repair at global routing keeps a fifth of each slew and load limit in hand and repairs setup to 0.3 ns, and the ECO repairs setup by sizing first.

* Compact: setup reached only +0.079 ns at global routing, -0.243 ns on the same port path after routing, with 63 slew violations. The ECO mended it by sizing, with 179 new or changed cells: setup +0.342 ns and hold +0.074 ns, but 7 slew violations stayed. The latest sink came at 3.230 ns, 88 ps before release 1.1's, and the final layout holds 70,344 cells, 9,102 more than synthesis (61,242), against the aim of 7,000. The routing stage, with these margins, added 3,742 cells.
* Base: the routing stage stopped at its placement check before the rule check: the copy ``u_scheduler.u_ranker.u_clock_gate.gate_cell_part3`` of the ranker's gate overlapped a tap cell and failed its padding check. A late round of the stage's trunk repair, which shifts clock cells along their rows to clear room for the via stacks on their pins, had moved it by four sites onto the tap.

A third compact run, with the content of 79a5cff on the same branch, trimmed in each tree trial (which kept the same tree) and repaired in the ECO in rounds, with a fifth of each slew and load limit in hand. The rounds took setup from -0.243 to +0.198, +0.012 and +0.043 ns and the slew violations from 63 to 10, 5 and 2, and the trunk ECO then left six trunk nets with pieces over 1.0 um or tapers. The layout ended at 70,777 cells.

Results
-------

.. list-table:: Attempt 5 against release 1.1 and the aims, flow figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Aim or margin
     - Base
     - Compact
   * - Cells added to synthesis
     - at most 7,000
     - not finished (5,363 after the tree)
     - 9,102
   * - Setup at ss_100C_1v60
     - at least +0.2 ns
     - +0.429 ns (first route)
     - +0.342 ns
   * - Hold at ff_n40C_1v95
     - at least +0.05 ns
     - +0.084 ns (first route)
     - +0.074 ns
   * - Latest clock sink at ss_100C_1v60
     - no later than 3.241 and 3.318 ns
     - 3.234 ns (first route)
     - 3.230 ns
   * - Slew violations, routing rule violations
     - none
     - 1 rule violation (first route), placement stopped (second)
     - 7 slew violations
   * - Standard cells' power in the workload
     - 15% under 22.88 and 23.16 mW
     - not measured
     - 16.13 mW, 30% under 1.1

The sign-off command's power check alone (``signoff run signoff/bsp.toml --only power`` with the compact outline's layout) passed on the compact layout and gave 57.79 mW in the workload, against 64.82 mW for release 1.1. Its per-instance table puts 16.13 mW in the standard cells and 13.66 mW in the macros' tables, with the 28.0 mW that the limits assume for the macros on top: the standard cells take 30% less than 1.1's 23.16 mW. ``make breakdown`` stopped on this layout, as it should on a cell that no origin rule names: the 49 gate copies of the tree stage are not among its rules, so the power by group was not read.

What limits
-----------

* The latest clock sink. Trimming moves it by tens of picoseconds, but what routing adds to the estimate with the maximum RC rules ranged from 0.12 to 0.23 ns over the layouts of runs 017 and 019 and release 1.1, a spread larger than the trim's gain, so the base outline's 7 ps is no margin. The tree builder holds every branch to its slowest one and taps the gates at its leaf depth, and neither splitting the gates by span nor a trunk of their own brought the taps earlier.
* The compact outline's port paths and slews without the placer's buffering. The margins that mend them at global routing cost the cell aim there, and the ECO still left seven slew violations.
* The base outline's second route stopped on a gate copy that the trunk repair had shifted onto a tap cell, which was not mended.

Not run: the sign-off command on either layout, but for the power check named above; the own checks, the views, and the GDS merge's DRC and LVS. The breakdown ran on the compact layout only and stopped as told above. The base outline was not finished with the second route, its placement stop was not mended, and its power was not measured.
