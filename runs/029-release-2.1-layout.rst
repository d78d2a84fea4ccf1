Run 029: release 2.1, the cap of three hypotheses a lane laid out, and its sign-off from a clean checkout
========================================================================================================

Release 2.1 raises the cap on hypotheses above level D from 28 to 3 x ``LANES`` (specification, section Expansion), holds the SRAM clock pins to the insertion limit, and states the reason of the ``addr1`` waiver for the live pins. This run lays the change out in both outlines and runs ``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` from a clean clone of commit 371eb3f with an empty home folder.

The cap
-------

The bench's new search of first-snapshot hypotheses above the deepest level (now part of ``+test=latency``) counts the updates of every snapshot from ``START``:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - RTL
     - Updates per snapshot
     - Figure
   * - Cap of 28 (22efd47)
     - 6 0 0 10 10 4 10 10 8 10 10 8 10 10 8 10 2
     - 9.400, fails
   * - Cap of 3 x ``LANES`` (a4c882a)
     - 6 0 0 10 10 4 10 10 10 10 10 10 10 10 10 6
     - 10.000

With a scratch copy of the bench at ``LANES`` 12 (not committed, since a netlist takes no parameter) the cap of 28 gave 12, 12, 4 in the level-2 phase and the new cap 12 in every snapshot. Every other figure stayed: 10.0 in every mix with seeds 1 and 2, and latencies of 2 and 5 cycles.

Layout trials
-------------

The first layouts of the new RTL, on the flow of release 2.0:

* The compact outline stopped at the tree stage's placement check (``DPL-0033``, padding) on ``input93`` and ``input95``, the buffers of ``snap_q[1]`` and ``snap_q[3]``. Repair had sized them to clkbuf_4, a padded clock-cell master, after the placement stage had fixed them one site from their neighbours. Such buffers now keep the clock cells' four sites.
* The compact outline then routed, but the ECO ended at -0.151 ns on the path from the ranker's held scores through its merge into the early-expansion queue, which now has 34 places. In release 2.0 the same path set the compact outline's +0.202 ns and stood at +0.35 ns in the base outline. New early expansions now wait an edge in two staging registers before they join the queue (specification, section RTL freeze). Every bench run printed the same lines before and after, and the compact outline's ECO ended at +0.410 ns.

Sign-off of 371eb3f
-------------------

.. code-block:: text

   SIGNOFF FAIL bsp (not signed off): 30 passed; failed: design; not applicable: frozen, levels, record
   SIGNOFF FAIL bsp-compact (not signed off): 28 passed; failed: design, clocks, faults; not applicable: frozen, levels, record

* Both outlines: the design check found 13 bench runs against the sign-off's 12. The search above the deepest level now runs inside ``+test=latency``.
* Compact outline: the clock-pin slew at tt_025C_1v80 was 153.07 ps against 150 ps on the 38 clock pins of ``clknet_leaf_20__000450_``, in the ranker's gated tree. Its clkinv_16 leaf cell took a 0.59 ns edge at ss_100C_1v60 from ``clknet_4_5__f__000450_``, onto which the tree's trim had moved three leaf cells for 13 ps of insertion, so that an inv_16 drove seven clkinv_16 inputs. The view check failed on the slow model's setup of ``scan_in[1]``, 20.2 ps from the block's against 20 ps, and the planted-fault check, which needs it to pass, failed with it. The trunk report was clean on 279 trunk nets.
* Base outline: the trunk report found 4 exceptions. Three are one met3 jog of ``clknet_4_4__f__000456_`` 0.43 to 0.54 um from a corner of ``u_stats1``'s obstruction, which the routing stage had widened, judging it against other nets alone. The trunk ECO now lays such jogs again clear of the macros (on this layout, 0.33 um east). The fourth is the input pin of ``clkbuf_4_0_0_clk``, which stays open (signoff/pending). Every other own check passed, the view check at both corners among them.

.. list-table:: Figures of run 029 from the sign-off command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Compact
   * - Setup slack at ss_100C_1v60
     - +0.736 ns
     - +0.412 ns
   * - Hold slack at ff_n40C_1v95
     - +0.072 ns
     - +0.094 ns
   * - Clock-pin slew at tt_025C_1v80
     - 141.6 ps
     - 153.1 ps
   * - Cells placed
     - 73,038
     - 71,600
   * - Power on the workload
     - 71.01 mW
     - 70.36 mW
   * - Latest clock sink at ss_100C_1v60 (insertion check)
     - 3.444 ns, SRAM clock pins 3.351 ns
     - 3.281 ns, SRAM clock pins 3.194 ns

The gate-level runs, the equivalence proof, coverage and the mutants passed in both outlines. The workload check passed on the RTL and both netlists in both outlines.
