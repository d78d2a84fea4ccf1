Run 009: clock insertion and the trunk repair after the lane change
====================================================================

The lane prefetch change, the larger statistics buffer and the family queue entries took the placed design from 66,204 to about 75,000 cells. Each layout below is ``make finish check-backend NUM_THREADS=8`` in the working tree, on the sources of the commit named, from synthesis to GDS in 12 to 17 minutes. Experiments on the routing stage alone started from the clock tree database of layout B. The sign-off command did not run on any of them.

Clock insertion
---------------

Layout A, on the sources of 80b784e, read 3.452 ns at the clock tree stage and 3.878 ns after routing at ss_100C_1v60, and 10,696 of 11,191 sinks were over the 3.5 ns limit. The latest sinks were in lanes 3 to 5, through the port tree, a lane's clock gate and the six levels of its gated tree.

Two causes showed. The tree stage measured its builds with the placement estimate, which read about 0.4 ns short of the extracted routes on every level of the tree, and with the kit's maximum RC rules read in, it came within 0.3 ns of them (3.574 ns against 3.878 ns on the same tree). The stage also tore a tree down and built the best cluster size again, which gave another tree (3.295 ns, then 3.456 ns for clusters of 32). Cluster sizes from 32 to 80, a larger cluster span, a higher load limit on tree cells, buffers instead of inverters and clock gates moved to the centre of their registers were tried on the placed database of layout A, and each stayed between 3.25 and 3.65 ns by the placement estimate or made it worse, so none of them was kept.

The tree stage now builds each size in a trial, measures it with the maximum RC rules and takes it back, and builds the best size again from the same start, which gives the same tree. The aim is 3.2 ns, 0.3 ns under the limit. Layout B read 3.087 ns by that measure and 3.306 ns after routing.

.. code-block:: text

   tree: leaf clusters of 48, latest sink 3.528 ns at ss_100C_1v60 with the maximum RC rules
   tree: leaf clusters of 32, latest sink 3.087 ns at ss_100C_1v60 with the maximum RC rules
   insertion: ss_100C_1v60 clk sinks 11264 latest 3.296 at g_lane[4].u_lane.slot_phasors[1][82]$_DFFE_PP_/CLK mean 2.799

Trunk repair
------------

The routing stage's trunk repair did not converge in any layout of the larger design, as run 008 had seen. Layout A ended twelve rounds with 4 faulty nets and the trunk report found 4 exceptions. Layout B ended with 16 and the report found 10: seven met2 pieces of 1.02 to 1.36 um beside pins, a met1 piece, a taper and a trunk shape 0.600 um from a supply via. The repair had counted a narrow piece only when it was longer than a via pad, so it passed tapers that the report counts, and it checked no spacing at all. In layout A, repair had also sized 140 tree cells to buf_16 and inv_16, which are not among the padded clock masters.

.. list-table:: Routing stage alone, from the clock tree of layout B
   :header-rows: 1

   * - Change
     - Faulty nets after round 12
     - Trunk report
   * - Trunks routed first, kept to their guides' layers
     - 10
     - not run
   * - The same, with vias kept in pins up to met3
     - 7
     - 9 exceptions
   * - Trunks routed under 0.1 um more spacing
     - 4
     - 10 exceptions (tapers)
   * - All three
     - 1
     - 5 exceptions (tapers and a met2 piece)

The routing stage now does all three, pads every cell on a trunk net by instance, and judges a narrow piece by the report's own rule, through the decoder that both now share (scripts/trunk_shapes.tcl). The via stacks on trunk pins keep the routing spacing in both the tree stage, which clears room for them, and the routing stage. Clock cells keep four free sites each side instead of two.

.. list-table:: Whole layouts
   :header-rows: 1

   * - Layout
     - Sources
     - Cells
     - Insertion, ss (ns)
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
     - Trunk report
   * - A
     - 80b784e
     - 75,252
     - 3.878
     - +0.214
     - +0.083
     - 4 exceptions
   * - B
     - 13aeecf
     - 75,303
     - 3.306
     - +0.968
     - +0.063
     - 10 exceptions
   * - C
     - a7b4edb
     - 75,613
     - 3.298
     - +0.584
     - +0.062
     - 4 exceptions
   * - D
     - bfa5d10
     - 76,287
     - 3.296
     - +0.039
     - +0.100
     - 3 exceptions

Figures are the flow's own at the final stage, with its extraction, the long-life derates and 0.4 ns of setup uncertainty. Layout D's worst setup path runs in ``energy_unit`` from ``stage3_energy`` to ``decision_final``, and the ECO stage had taken it from -0.100 ns after routing to +0.046 ns. The wider padding cost about half a nanosecond of setup slack against layout C.

Three exceptions are left in layout D:

.. code-block:: text

   EXCEPTION clknet_3_3_0__000453_ met2 segment (1646.570 836.740)-(1646.570 838.100) of 1.360 um is no via stack piece beside a pin
   EXCEPTION clknet_leaf_0_clk met3 shape (1314.150 827.600 1315.440 828.200) lies 0.556 um from _000454_ (1315.990 828.280 1336.600 828.880)
   EXCEPTION _000454_ met3 shape (1315.990 828.280 1336.600 828.880) lies 0.556 um from clknet_leaf_0_clk (1314.150 827.600 1315.440 828.200)

The two met3 shapes are 0.55 um apart in x and 0.08 um in y, so the router held the spacing along each axis but not between the corners. A trial that saved the routes after the repair, ran the trunk report on them and routed the nets that it named again, with the nets around their cells and a new seed each time, left 3 to 4 exceptions in each of six tries, and was not kept. The item stands in signoff/pending.

Not done: the sign-off command on layouts A to D, and a layout with four sites of padding and the old routing stage.
