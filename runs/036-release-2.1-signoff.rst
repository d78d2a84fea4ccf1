Run 036: release 2.1, sign-off of both outlines with the clock nets held
======================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 0d64ce1, with the lock beside it and an empty home folder. The commit holds the trim's and the tree stage's limits of runs/035, ``make check-clock-transitions`` among the own checks, and the views of the layouts of runs/035's third form. The final DEF files of both outlines equal those layouts byte for byte.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: every check ran to its verdict                  (base)
   trunks: 280 trunk nets, no exception                     (base)
   trunks: exception clknet_4_2_0__000452_ met3 segment (1015.825 988.030)-(1015.825 988.375) is 0.300 um wide   (compact)
   trunks: exception clknet_4_2_0__000452_ met3 segment (1015.825 988.030)-(1016.060 988.030) is 0.300 um wide   (compact)
   signoff: a check failed                                  (compact)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - Setup slack, ss_100C_1v60
     - +1.244 ns
     - +0.412 ns
   * - Hold slack, ff_n40C_1v95
     - +0.073 ns
     - +0.093 ns
   * - Clock-pin slew, tt_025C_1v80
     - 118.9 ps
     - 122.3 ps
   * - Cells as placed
     - 74,107
     - 71,536
   * - Power, sign-off workload
     - 71.04 mW
     - 70.37 mW
   * - Static IR drop
     - 0.041%
     - 0.038%
   * - Latest sink, ss_100C_1v60 (SRAM clock pins)
     - 3.431 ns (3.330 ns)
     - 3.409 ns (3.146 ns)
   * - Slowest clock pin, ss_100C_1v60, both modes
     - 0.3771 ns at ``clkbuf_3_0_0__000456_/A``
     - 0.3685 ns at ``clkbuf_leaf_36__000460_/A``

* Base outline: every own check passed, among them the clock transition check in both modes at both corners (857 clock nets), the insertion check, the view check at both corners and the scan-shift, reset and workload simulations.
* Compact outline: every own check passed but the trunk report. The trunk ECO had found no clear place for the narrow met3 jog of ``clknet_4_2_0__000452_``: its ends stand 0.235 um apart, between a met3 supply stripe below one wire and ``net3945``'s met3 wire above the other, and the stage tried the two ends and places 0.17 um apart from the middle. The clear places lie a few grid steps apart, between the coarse ones. Commit c872579 tries every grid step between the ends once the coarse places fail; on this layout it lays the jog at x = 1015.955 um, and the trunk report then finds no exception on 283 trunk nets. The base outline's trunk stage writes the same DEF with it.
* The sign-off command with ``--release`` was started on this build for both outlines and stopped before its verdict, once the trunk ECO's mend made run 037 necessary.

``make check-backend-cases`` on the same layouts, in a second working tree: every case failed as expected but ``trunk_eco_jog_between_ends`` in the base outline (the stage finds no clear place for the jog that the case builds on ``clknet_1_0_0_clk``) and ``trunk_eco_piece_wire_held`` in the compact outline, where the stage stops with a Tcl error (``invalid command name "70 185 130 205"``) after the case has laid its met3 wire. Both clock transition cases failed in both outlines, at 1.4930 and 0.9545 ns (base) and 1.4953 and 0.5680 ns (compact).

runs/signoff.csv was written by this run and again by run 037.
