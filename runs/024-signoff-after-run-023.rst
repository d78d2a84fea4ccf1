Run 024: make signoff of both outlines after run 023's changes
=============================================================

Run 023 changed the routed cases' target, one routed case and the README and added ``make report-paths``; none of these is an input of a layout stage. To show that the release still signs off as the README says, ``make signoff NUM_THREADS=8`` ran for both outlines in a clean clone of commit 62e9e11 with an empty home folder and the lock beside it, without ``--record``, so that the sign-off command held the figures to runs/signoff.csv (run 022). ``make check-backend-cases`` then ran on both final layouts of the same clone (4 threads).

Results
-------

* Base outline: SIGNOFF PASS, 32 checks passed (``frozen`` and ``levels`` not applicable), the record check among them. Setup slack +0.364 ns, hold slack +0.081 ns, 64.592 mW, 70,823 cells after the final stage, latest clock sink 3.191 ns at ss_100C_1v60, 261 trunk nets with no exception. Every own check passed, and so did the view check.
* Compact outline: SIGNOFF PASS, 32 checks passed, the record check among them. Setup slack +0.272 ns, hold slack +0.083 ns, 64.506 mW, latest clock sink 3.225 ns, 249 trunk nets with no exception. Every own check passed, and so did the view check.
* The figures equal run 022's; the final layouts are the same ones, since no stage input changed.
* ``make check-backend-cases``: on the base layout every bad input failed as expected, the blocked-piece case after lowering the limit to 0.675 um. On the compact layout five failed as expected, the blocked-piece case after lowering the limit to 0.845 um, and the target failed on its listed miss: "check-backend-cases: missed: trunk_eco_blocked_jog", since the compact layout has no narrow met3 jog to block.

Not run
-------

* The release bars (``--release``), which fail while the first-snapshot throughput is open in signoff/pending.
* ``make breakdown`` and ``make check-breakdown-case``, whose inputs did not change since run 022.
