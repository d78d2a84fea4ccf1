Run 034: release 2.1, sign-off of both outlines with the AXI root driver
========================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 31c7b07, with the lock beside it and an empty home folder. The sign-off command with ``--release`` then ran on the same build for each outline, each with its own output folder. The commit differs from run 033's in the slow timing model, which now scales the wire resistance of the output paths' nets alone (runs/033), in the committed slow models and in documents. The layouts are run 033's: the final DEF files of both outlines equal run 033's and the working build's byte for byte.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: every check ran to its verdict   (each outline)
   trunks: 280 trunk nets, no exception      (each outline)
   insertion: axi_clk root chain from s_axi_aclk, 5 nets, worst transition 0.156 at axi_clock_driver16014/A   (base)
   insertion: axi_clk root chain from s_axi_aclk, 4 nets, worst transition 0.161 at axi_clock_driver16068/A   (compact)
   views: model check at ss_100C_1v60 passed    (each outline)
   views: model check at ff_n40C_1v95 passed    (each outline)

* Sign-off command, both outlines: every check passed.

  .. list-table::
     :header-rows: 1

     * - Figure
       - Base
       - Compact
       - Run 032, base and compact
     * - Setup slack, ss_100C_1v60
       - +0.960 ns
       - +0.556 ns
       - +0.736 and +0.556 ns
     * - Hold slack, ff_n40C_1v95
       - +0.072 ns
       - +0.095 ns
       - +0.072 and +0.095 ns
     * - Clock-pin slew, tt_025C_1v80
       - 117.9 ps
       - 133.1 ps
       - 141.6 and 127.9 ps
     * - Cells as placed
       - 75,034
       - 71,654
       - 73,038 and 71,716
     * - Power, sign-off workload
       - 71.02 mW
       - 70.39 mW
       - 71.01 and 70.33 mW
     * - Static IR drop
       - 0.041%
       - 0.038%
       - 0.041% and 0.038%

* Own checks, both outlines: every one passed.

  * The insertion check puts the latest sink at 3.455 and 3.301 ns at ss_100C_1v60, with the SRAM clock pins at 3.324 and 3.209 ns, and the AXI tree's mean arrival 0.082 ns after and 0.093 ns before the core tree's. Each clock's chain from its port to its tree's root keeps the 0.26 ns clock-path transition: 0.156 and 0.161 ns on the AXI chain, 0.234 and 0.238 ns on the core clock's port net.
  * The view check passed at both corners over 360 arcs. Every input arc lies within 2.6 ps of the block; the closest arc to the limit is the base outline's latest ``clk`` insertion at the slow corner, 18.2 ps of the 20 ps allowed (integration notes, section Checking the views).
  * The scan-shift, reset and workload simulations passed on the RTL and both netlists, with 10.0 updates per snapshot in every mix and in the latency run.

* Release bars: the sign-off command with ``--release`` on the same build gave SIGNOFF PASS for each outline:

  .. code-block:: text

     SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
     SIGNOFF PASS bsp-compact: 32 passed; not applicable: frozen, levels

``make report-transitions`` on the working build's final layouts, equal to this run's, gave the SRAM input transitions in the specification's section Input transitions.

The backend cases ran on the same layouts in run 033, with four trunk ECO cases missed (runs/033).

runs/signoff.csv now holds this run's figures.
