Run 004: clock edges, gate trees and the npc.2 markers
======================================================

Run 003 left the clock-pin slew at the typical corner open (169.6 ps against 150 ps on 728 register clock pins), eight npc.2 markers, and the shift simulation of the final netlist, which stopped in its chain tracer. Three layout runs in the working tree, from synthesis to GDS with 8 threads, and a set of clock-tree trials on the placed database decided the fixes. The commits are 632ecc5, a3525f2 and 17aac53.

Clock-pin slew
--------------

Sign-off's own extraction gave 0.277 ns at ss_100C_1v60 on the worst pins, where the tree builder had reported 0.287 ns, so the builder's estimate was sound and the library's 0.5 ns limit on clock paths let the leaf drivers, each under 20 to 24 registers on nets up to 400 um long, run that slow. Edges at the slow corner are 1.6 to 1.85 times as slow as at the typical one. The layout constraints now give the tree a 0.26 ns limit on clock paths. ``signoff run --only clocks`` then read 124.4 ps on the first layout and 132.5 ps on the last.

Insertion delay
---------------

The tighter edges cost the core tree levels. With leaf clusters of 32, the latest sink lay at 3.14 ns at the tree and at 3.573 ns after routing (own insertion check, 575 sinks over 3.5 ns). The latest sinks were the gated registers of ``config_regs``, next to the clock port. The builder had tapped the twelve clock gates at the depth of the registers (1.5 to 1.9 ns) and put the gate and its tree of four levels below that. Trials on the placed database, each a single tree build with the sink arrivals listed by clock gate:

.. list-table::
   :header-rows: 1

   * - Build
     - Leaf clusters
     - Gates tapped at
     - Latest sink at the tree
   * - One pass
     - 32
     - 1.53 to 1.89 ns
     - 3.205 ns
   * - One pass, clock gates copied
     - 32
     - not listed
     - 3.052 ns
   * - Gate trees first
     - 24, 32, 40
     - 1.18 to 1.52 ns with 32
     - 3.146 to 3.209 ns
   * - Gate trees first
     - 48
     - 1.08 to 1.10 ns
     - 2.796 ns
   * - Gate trees first
     - 64
     - not listed
     - 3.449 ns

A longer distance between tree buffers changed nothing (the default already allows long runs), and without clkinv_4 the latest sink stayed within the trials' spread. The stage now builds the trees below the gates first and then the trees from the ports, trying leaf clusters of 48, 32, 24 and 40 in that order. In the last layout the first size met the aim of 2.95 ns, and the own check read 3.101 ns after routing, with the AXI tree 0.003 ns after the core tree's mean.

Trunks and the scan controls
----------------------------

In the first layout the trunk repair kept two faulty trunk nets after twelve rounds, and the trunk report found four exceptions on the two nets at a clock gate under the grid's via pads. Neither the gate nor the leaf buffer beside it found a free place within 30 sites. Clock cells now keep two free sites each side at every legalization, and the cells that the repair moves keep that padding clear of taps and other fixed cells. The repair then ended in seven rounds with no faulty net, and the report found no exception on 204 and then 189 trunk nets.

The same layout missed setup by 0.060 ns, on paths from ``scan_mode`` through the scan output gates to ``scan_out``. These exist only in the layout constraints, where the scan controls are left free. With the full input budget the path had too little time for setup and too much hold to fix at once, since the scan output gates were now kept from repair. ``scan_mode`` is fixed in every mode and now has a 2 ns budget there.

npc.2
-----

All eight markers of run 003 lay at the left edge of an and2_0, beside an o21ai_0, a21boi_0, buf_1, clkbuf_1 or nand2_1, and none beside a tie cell as run 003 had it. A two-cell layout of o21ai_0 and and2_0 side by side gives the same 0.16 um gap in a probe of the NPC layer. Synthesis and repair no longer use and2_0, and the same probe found no npc.2 pair outside the macros in the last GDS.

Shift simulation of the final netlist
-------------------------------------

Repair had replaced two scan output gates with other cells, one a nor2b. The gates are now kept from repair once they are connected, and ``make scan-sim xcheck SCAN_NETLIST_FROM=build/backend/6_final.odb`` passed on all 8 chains in both later layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - First layout
     - Second layout
     - Last layout
   * - Setup slack, ss_100C_1v60, flow
     - +0.332 ns
     - -0.060 ns (``scan_mode``)
     - +0.558 ns
     - +0.808 ns
   * - Hold slack, ff_n40C_1v95, flow
     - +0.063 ns
     - +0.015 ns
     - +0.081 ns
     - +0.082 ns
   * - Latest sink, ss_100C_1v60
     - 3.398 ns
     - 3.362 ns
     - 3.573 ns
     - 3.101 ns
   * - Trunk exceptions
     - 0
     - 4
     - 0
     - 0
   * - Clock-pin slew, tt_025C_1v80
     - 169.6 ps
     - not run
     - 124.4 ps
     - 132.5 ps

Not run in these layouts: the whole sign-off. Run 005 is the run from a clean checkout.
