Run 007: hand-off views and their check on the layout of run 006
=================================================================

The routed build of run 006 was taken as the starting point, and ``make views``, ``make refresh-views``, ``make check-views`` and ``make check-views-cases`` ran on it at commit f72aa70 with ``NUM_THREADS=4``. Every stage stamp up to the final stage matched its inputs, so only the views were written again, in under a minute. The abstract and both models came out byte for byte as in run 006 below their first line.

The functional constraint view of run 006 had been written from the layout constraints, so it held the scan controls free and the tree builder's 0.26 ns clock edge. It now comes from the functional constraints, with the scan controls at 0, and the shift constraints are written beside it.

The first try of the rebuilt check put the generator's line into the committed copies only. The sign-off compares a LEF as text, and the abstract's item failed while both models passed:

.. code-block:: text

   FAIL  rebuilt      2 of 3 items passed, 0 s
           fail views/bsp.lef: differs from build/backend/final/bsp.lef

The line is now written into the built views, in place of the writer's own stamp, and ``signoff run --only rebuilt`` passed all three items.

The view check timed the routed netlist with its parasitics and the models in a small top at both corners, and compared 360 arcs at each. The first comparison drove the clock pins without their board driver's delay in the block but with it in the top, which put 0.15 ns into both insertion figures of ``clk``. Both sides now count from the arrival at the clock port.

.. list-table::
   :header-rows: 1

   * - Largest difference, model less block
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Input setup and hold (202 arcs)
     - 1.6 ps
     - 0.7 ps
   * - Output delays (148 arcs)
     - +10.8 ps
     - +5.5 ps
   * - Clock insertion and period (8 figures)
     - +7.1 ps
     - +4.2 ps
   * - Pulse width (4 figures)
     - -43.8 ps
     - -19.8 ps

.. code-block:: text

   views: ss_100C_1v60 cmd_data[3]          output_max     clk          4.8883     4.8776    +0.0108
   views: ss_100C_1v60 clk                  pulse_high     clk          1.4496     1.4934    -0.0438
   views: model check at ss_100C_1v60 passed
   views: model check at ff_n40C_1v95 passed

The output differences come from the model's delays, which it holds without the cell derates, so the top's late derate of 1.1235 also scales the wires that the block derates by 1.05. The pulse widths move because the model's tables take one input edge for both clock edges while the buf_4 rises and falls unequally. In a trial outside the check, at the slow corner with an ideal edge on every pin and the constraints that the models were written from, the pulse figures agreed to a tenth of a picosecond and the output delays within 8.5 ps. The tolerances of 20 ps and 100 ps and their reasons are in the integration notes, section Checking the views.

Both bad views failed as expected. The sign-off's fault ``dropped_arc`` passed in 22 s:

.. code-block:: text

   views: FAIL ss_100C_1v60 cmd_ready setup clk: arc missing from the model
   PASS  faults       1 of 1 items passed, 22 s
           pass dropped_arc: the command exited with 2 and printed 'arc missing from the model'

Not run: a whole ``make signoff``, and the flow from a clean checkout. Found and not mended: no model of the typical corner and none of the shift mode is written, and the abstract blocks met5 over the block's own supply straps. The integration notes list all three.
