Run 012: sign-off of the final bench
====================================

After run 011 the sign-off bench gained the places and crowding searches, which answer survivors of the mutant draws with seeds 2 and 3 (the verification document, section Coverage and mutants). The layout sources did not change.

A first ``make signoff NUM_THREADS=8`` in a clean clone of commit ce58a58, with an empty home folder, failed the design check of the sign-off command, because the two searches had been added as bench runs of their own and the bench then held fourteen runs against the limit of twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 14 runs (at most 12)
   SIGNOFF FAIL bsp (not signed off): 31 passed; failed: design

Every other check passed in that run, the record among them. The places searches now end the order run and the crowding searches begin the backpressure run (commit fa72a2d). At the end of the backpressure run the crowding searches no longer caught mutant 19 of the seed-2 draw, so they run first, from the power-up reset.

The same command in a clean clone of commit fa72a2d, with an empty home folder and without ``--record``, then passed in 41 minutes. The flow built the layout of run 011 (the same picture and view-check figures), and the record check held every figure to runs/signoff.csv.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       29 of 29 items passed
   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
   trunks: 261 trunk nets, no exception

.. list-table:: Run 011 against run 012
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Checks passed by the sign-off command
     - 31, record written
     - 32, record compared
   * - Bench runs
     - 12
     - 12, with the places and crowding searches
   * - Mutants of the default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Setup and hold slack, sign-off
     - +0.388 ns, +0.088 ns
     - +0.388 ns, +0.088 ns
   * - Trunk exceptions
     - 0
     - 0
