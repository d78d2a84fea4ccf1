Run 014: arrangements of the compact outline
============================================

The compact outline puts the same netlist into a core of 2,379.12 x 1,585.76 um at 65.01% starting utilization, against 2,796.34 x 1,863.20 um at 47.53% for the base outline. Three arrangements of the seven macros were laid out from commit ca56b62 and its working versions (``make OUTLINE=compact``, 8 threads, a trial folder with 4 threads for the third, which gave the same figures). Each was judged after the clock tree and at global routing, and only the third was routed in detail. The specification's section Compact outline gives the arrangement that was kept.

Arrangement 1 kept the base outline's places, with the statistics macros in a south-west row under the codebook row, and turned the queues to face each other across a 120 um gap, because the queue column now stands under ``u_codebook2``. The cells filled a band 653 um tall and 1,850 um wide. Each lane's registers spread along it over about 1,400 um (5 to 95% of their x positions), since every lane loads phasors from all three codebook macros above and hands its samples to the energy unit, and the trees under the lane clock gates took up to 1.56 ns. Global routing overflowed in the 60 um channel between the codebook row and ``u_queue0``, where cells had been placed in the corner east of the codebook row.

Arrangement 2 moved the statistics macros to a west column (``u_stats0`` MY, ``u_stats1`` R180), which leaves the cells a square of 1,107 x 1,120 um between the columns, and kept the queue column's top channel and the corner above it free of cells. The lanes became compact in x and the insertion fell, but the cells that the placer put into the 176 um strip between the column and ``u_codebook0`` met the snapshot bus, port 0 of ``u_codebook0`` and port 0 of ``u_stats1`` there, and global routing overflowed in that strip.

Arrangement 3 keeps the strip free of cells and turns ``u_stats1`` to MY, so that its port 0 faces the gap between the statistics macros instead of the strip. Global routing then left 1,333 gcell edges over the adjusted capacity, each with free tracks, mostly in the strip below the queue column beside the command pins, and repair brought that to 675 edges. A trial that also kept that strip free of cells took 0.1 mm2 more from the placer, left 2,142 edges over capacity by 2,246 tracks and was dropped. Detailed routing of arrangement 3 ended with no violation.

.. code-block:: text

   tree: kept the tree with leaf clusters of 24
   insertion: 4_cts ss_100C_1v60 clk sinks 11264 latest 3.235 mean 2.785
   [INFO GRT-9010] 1333 gcell edges exceed the adjusted capacity by 1788 tracks; all have free tracks.
   timing: 5_1_global ss_100C_1v60 setup wns 0.218 tns 0.000 hold wns 0.286 tns 0.000
   route: 0 rule violations, 0 antenna violations
   timing: 5_route ss_100C_1v60 setup wns 1.000 tns 0.000 hold wns 0.366 tns 0.000
   insertion: 5_route ss_100C_1v60 clk sinks 11264 latest 3.411 mean 2.869
   area: 5_route 75447 cells, 786446 um2 of cells, 32048 um2 of taps, utilization 69.52%

.. list-table:: The three arrangements, flow figures at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - 1, statistics row
     - 2, statistics column
     - 3, column, strip free
   * - Setup slack placed
     - +0.542 ns
     - +0.425 ns
     - +0.249 ns
   * - Latest sink after the tree
     - 3.709 ns
     - 3.533 ns
     - 3.235 ns
   * - AXI tree's latest sink after the tree
     - not read
     - 3.591 ns
     - 3.235 ns
   * - Gcell edges over capacity at global routing
     - 1,071 (2,414 tracks)
     - 2,511 (4,279 tracks)
     - 1,333 (1,788 tracks)
   * - Setup slack at global routing, before and after repair
     - -0.099, -0.259 ns
     - -1.119, +0.076 ns
     - +0.218, +1.232 ns
   * - Detailed routing
     - not run
     - stopped at its start
     - 0 violations
   * - Base outline, same figures
     - 
     - 
     - +0.599 ns placed, 3.359 ns, 303 edges (353 tracks), +0.096 ns

The first arrangement was stopped after global routing and the second at the start of detailed routing, because neither could meet the insertion limit and both overflowed where cells had been placed in a strip that signals had to cross. The third meets every figure that the flow measures. It has less slack at placement than the others, which the flow's own repair more than made up, and its final flow setup slack of +1.000 ns is larger than the base outline's, since its wires are shorter.

The GDS merge failed on the third arrangement at first, because it matched a macro's layout to its place by the x of its centre, and the DEF reader puts a macro turned MY a macro width to the left of its place, with three macros of one master in the column at x = 60 um. It now finds each macro by its instance name (commit dad3b6a), and moved three macros in the compact layout.

Not run here: the sign-off command on the whole design and the view check, which run 015 gives, and any arrangement with the codebook macros out of the north row. The third arrangement was judged with the flow's timing, which runs/013 compares with sign-off's.
