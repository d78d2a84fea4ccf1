Run 031: release 2.1, sign-off of both outlines after the trunk ECO's patch mend
================================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 07516f7, with the lock beside it and an empty home folder. The commit differs from run 030's in the trunk ECO alone, which now drops the router's patches along a narrow jog that it lays again (runs/030), and in documents.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: a check failed

* Both outlines: the sign-off command passed every check, the compact outline's routing and DRC checks among them, which run 030 had failed on the left patch. Its figures equal run 030's to the last digit that the record keeps: setup slack +0.736 and +0.556 ns, hold slack +0.072 and +0.095 ns, clock-pin slew 141.6 and 127.9 ps, 73,038 and 71,716 cells, 71.01 and 70.33 mW, IR drop 0.041% and 0.038%, and 26 of 30 and 17 of 20 mutants caught.
* The own checks failed on the trunk reports alone: 1 exception on 279 trunk nets in the base outline and 4 on 2 of 279 in the compact one, the same as in run 030 (signoff/pending). The insertion check put the latest sink at 3.444 and 3.237 ns, the view check passed at both corners, and the scan-shift, reset and workload simulations passed on the RTL and both netlists.
* The release bars: SIGNOFF PASS with 32 checks for the base outline on run 030's build, whose base layout equals this one (the trunk ECO's mend changes only a layout with a patch at a jog's bend, and run 030's base routing check passed). The compact outline's run with ``--release`` on this build was started after the record was written and had not ended when this record was written, so its verdict is not recorded.

The command does not judge the own trunk reports, so the pending rows are the project's own and do not hold its verdict back. Release 2.1 stays not signed off while they are open.
