Run 018: sign-off of main with the insertion check extracting as sign-off does
================================================================================

``make signoff`` ran for both outlines in a clean clone of commit a7fe481 with the lock beside it and an empty home folder, with 8 threads, the base outline first. The layouts are those of release 1.1, since the flow is unchanged since run 015. The run checks that the changed insertion check and the breakdown serve a clean build.

.. code-block:: text

   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
   trunks: 261 trunk nets, no exception
   insertion: ss_100C_1v60 clk sinks 11264 latest 3.241 at g_lane[0].u_lane.held_q[0][13]$_DFFE_PP_/CLK mean 2.741
   signoff: every check ran to its verdict
   SIGNOFF PASS bsp-compact: 32 passed; not applicable: frozen, levels
   trunks: 261 trunk nets, no exception
   insertion: ss_100C_1v60 clk sinks 11264 latest 3.318 at g_lane[5].u_lane.statistic[5]$_DFFE_PP_/CLK mean 2.806
   signoff: every check ran to its verdict

Both outlines were held to the record of run 015 and passed it. Every figure of the sign-off report equals run 015's: setup +0.261 and +1.255 ns, hold +0.062 and +0.090 ns, 76,252 and 76,095 cells, 64.54 and 64.82 mW, clock-pin slew 117.0 and 118.9 ps, IR drop 0.031%. The insertion check, which now extracts as sign-off does, gave 3.241 and 3.318 ns, the figures of runs/016, and the view check, the scan-shift and reset X simulations of the final netlists passed. ``make breakdown`` then read both layouts and their sign-off output in the clone and wrote its reports.

The base outline's sign-off command took 33 minutes and the compact outline's 28, after the flows of both, which were built side by side in about 15 minutes. Nothing failed, and the release bars (``--release``) were not asked for.
