Run 037: release 2.1, sign-off of both outlines with the trunk ECO's grid-step places
====================================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit c872579, with the lock beside it and an empty home folder. The sign-off command with ``--release`` then ran on the same build for each outline, each with its own output folder. The commit differs from run 036's in the trunk ECO, which tries every grid step between a narrow jog's ends once its coarse places fail (runs/036). The base outline's layout is run 036's: its trunk stage's DEF equals run 036's byte for byte. In the compact outline the trunk stage lays the jog of ``clknet_4_2_0__000452_`` at full width, and its DEF equals the one built with this commit in the second working tree of runs/035, from which the committed views come; the compact views built from run 036's layout and from this one are equal.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: every check ran to its verdict   (each outline)
   trunks: 280 trunk nets, no exception      (base)
   trunks: 283 trunk nets, no exception      (compact)
   clock transitions: func ss_100C_1v60 clk pins 12782 slowest 0.3771 at clkbuf_3_0_0__000456_/A      (base)
   clock transitions: func ss_100C_1v60 clk pins 12718 slowest 0.3685 at clkbuf_leaf_36__000460_/A    (compact)
   views: model check at ss_100C_1v60 passed    (each outline)
   views: model check at ff_n40C_1v95 passed    (each outline)

* Sign-off command, both outlines: every check passed.

  .. list-table::
     :header-rows: 1

     * - Figure
       - Base
       - Compact
       - Run 034, base and compact
     * - Setup slack, ss_100C_1v60
       - +1.244 ns
       - +0.412 ns
       - +0.960 and +0.556 ns
     * - Hold slack, ff_n40C_1v95
       - +0.073 ns
       - +0.093 ns
       - +0.072 and +0.095 ns
     * - Clock-pin slew, tt_025C_1v80
       - 118.9 ps
       - 122.3 ps
       - 117.9 and 133.1 ps
     * - Cells as placed
       - 74,107
       - 71,536
       - 75,034 and 71,654
     * - Power, sign-off workload
       - 71.04 mW
       - 70.37 mW
       - 71.02 and 70.39 mW
     * - Static IR drop
       - 0.041%
       - 0.038%
       - 0.041% and 0.038%

* Own checks, both outlines: every one passed.

  * The clock transition check holds every pin on 857 (base) and 824 (compact) clock nets to the constraints' 0.5 ns at ss_100C_1v60 and ff_n40C_1v95, with the functional and then the shift constraints. The slowest pins are 0.3771 and 0.3685 ns at ss_100C_1v60, the AXI trees' 0.2123 and 0.2266 ns, and the timer's own slew check finds no clock pin past its limit.
  * The insertion check puts the latest sink at 3.431 and 3.409 ns at ss_100C_1v60, with the SRAM clock pins at 3.330 and 3.146 ns, and the AXI tree's mean arrival 0.088 ns after and 0.127 ns before the core tree's. Each clock's chain from its port to its tree's root keeps the 0.26 ns clock-path transition: 0.156 and 0.161 ns on the AXI chain, 0.234 and 0.240 ns on the core clock's port net.
  * The view check passed at both corners over 360 arcs. The closest arc to the limit is the base outline's latest ``clk`` insertion at the slow corner, 17.3 ps of the 20 ps allowed (integration notes, section Checking the views).
  * The scan-shift, reset and workload simulations passed on the RTL and both netlists, with 10.0 updates per snapshot in every mix and in the latency run.

* Release bars: the sign-off command with ``--release`` on the same build gave SIGNOFF PASS for each outline:

  .. code-block:: text

     SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
     SIGNOFF PASS bsp-compact: 32 passed; not applicable: frozen, levels

Compact setup slack is 0.144 ns less than run 034's, and base setup slack 0.284 ns more; the worst paths of this run were not read for the cause.

``make check-backend-cases`` ran on the final layouts of this commit in the second working tree, whose final DEF files equal this run's: every case failed as expected but ``trunk_eco_jog_between_ends`` in the base outline and ``trunk_eco_piece_wire_held`` in the compact outline, the misses of run 036 (README, Known issues). ``make report-transitions`` there gave the SRAM input transitions in the specification's section Input transitions.

runs/signoff.csv now holds this run's figures.
