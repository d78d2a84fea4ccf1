Run 033: release 2.1, the AXI tree's root driver, and the slow model's input arcs
===============================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit 171f614, with the lock beside it and an empty home folder. The commit differs from run 032's in the tree stage, the insertion check, the breakdown's name rules, one new backend case, the committed views and documents.

The AXI tree's root chain
-------------------------

The tree builder roots the AXI tree in a clkinv_16, with 41 fF at its input at ss_100C_1v60. Up to commit 86384d7 the balance step put its delay cells between the port and that input, and the first cell that it added, a clkdlybuf4s50_1, drove the root's input. Rebuilt from commit 86384d7 at seven threads, which gives run 032's layouts again, the base layout showed:

.. code-block:: text

   tree stage (estimate):  axi_clock_delay16014/X -> clkbuf_0_s_axi_aclk/A  0.632 ns   (layout's clock-path limit 0.26 ns)
   insertion check (extracted, new code): axi_clk root chain: clkbuf_0_s_axi_aclk/A at 0.638 ns, above the clock-path transition of 0.26 ns

The functional and shift constraints allow 0.5 ns on clock paths. No stage judged these pins: the tree builder holds only its own nets, the design repair leaves clock nets alone, and the ECO stage leaves out nets under the trunk rule, which these carry. The compact layout's tree stage showed 0.627 ns at the same pin.

A clkbuf_16 (``axi_clock_driver``) now drives the root's input, and the delay cells stand ahead of it. The tree stage stops where a pin on the chain from ``s_axi_aclk`` to the root is slower than the clock-path transition; that guard, run on the tree stage's database of commit 86384d7, stopped at 0.632 ns. The insertion check holds each clock's root chain to the same limit on the extracted layout, and its new case ``insertion_slow_root_chain`` (0.3 pF on the net into the AXI root) must fail it.

.. code-block:: text

   base:    balance: 3 delay cells, core minus AXI mean arrival ss_100C_1v60 -0.096 ff_n40C_1v95 -0.008
            insertion: axi_clk root chain from s_axi_aclk, 5 nets, worst transition 0.156 at axi_clock_driver16014/A
            insertion: clk root chain from clk, 1 nets, worst transition 0.234 at clkbuf_0_clk/A
   compact: balance: 2 delay cells, core minus AXI mean arrival ss_100C_1v60 0.054 ff_n40C_1v95 0.032
            insertion: axi_clk root chain from s_axi_aclk, 4 nets, worst transition 0.161 at axi_clock_driver16068/A
            insertion: clk root chain from clk, 1 nets, worst transition 0.238 at clkbuf_0_clk/A

With the AXI tree's timing changed, the tree stage took out more of the placer's buffers on nets with slack (1,711 against 1,454 in the base outline), and its repair inserted 3,591 buffers against 2,835. The base layout has 75,034 cells against run 032's 73,038.

A timer report with the functional and with the shift constraints, and the final parasitics of both corners, on the working build's final layouts (equal to this run's), finds the slowest pin on a clock net at 0.285 ns (base, ``clkbuf_4_2__f__000458_/Y``) and 0.323 ns (compact). The same report on the base layout of commit 86384d7 gave 0.592 ns at ``axi_clock_delay16014/X``. This report is not a committed check.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF FAIL bsp-compact (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record
   views: FAIL ss_100C_1v60 scan_in[1]  setup  clk  -0.7033  -0.6797  -0.0236 ns, beyond 0.02 ns

* Base outline: every check of the sign-off command passed, with setup slack +0.960 ns, hold slack +0.072 ns, clock-pin slew 117.9 ps, 75,034 cells, 71.02 mW and 0.041% IR drop. Every own check passed.
* Compact outline: the planted-fault check failed, because the view check failed without the fault. The slow model gave ``scan_in[1]`` a setup limit 23.6 ps earlier than the block, beyond the check's 20 ps. Every other check passed, with setup slack +0.556 ns, hold slack +0.095 ns, clock-pin slew 133.1 ps, 71,654 cells and 70.39 mW.

The slow model's input arcs
---------------------------

The path from ``scan_in[1]`` runs through its input buffer, a clkbuf_16 driving 0.2 pF of wire, to a hold buffer (buf_2) that the routing stage's hold repair placed at the far end. The edge there is 0.467 ns at ss_100C_1v60. In run 032 the hold buffers stood ahead of the input buffer, and the long wire ended at the register's scan input.

The slow model was written from parasitics with the resistance of every net but the clock nets scaled by 1.05/1.1235, so that the top's late cell derate gives the wires the net derate. The top derates delay arcs, but the model's setup and hold limits carry the block's derates already, and the top leaves them as they are. On the input nets the scaling made the limits early: by the scaled share of the wire delay and by the faster edge at the hold buffer's input. The slow model now scales only the nets in the fan-in of the outputs (258 nets in the compact outline). On the working build's compact layout, ``scan_in[1]``'s setup limit then read 1.3 ps early, every input arc within 2.6 ps in both outlines, and the output and insertion arcs were as before. Run 034 is the sign-off with that change.

Backend cases
-------------

``make check-backend-cases NUM_THREADS=1`` ran on the working build's final layouts of commit 20d2d3c, which have the same flow as this run and whose final checkpoints this run's equal. The insertion check failed on all three of its cases, ``insertion_slow_root_chain`` among them, and the trunk report and the utilization check on theirs. Four trunk ECO cases missed:

* base, ``trunk_eco_blocked_jog``: the layout has no narrow met3 jog, and the case stops with ``trunk eco: no narrow met3 jog to block``.
* base, ``trunk_eco_piece_wire_held``: the stage laid the riser and shortened the piece under it as the case expects, but the case's lowered limit also took a second piece of the same net, and the stage printed ``2 pin pieces shortened, 0 left`` where the case expects ``1``.
* compact, ``trunk_eco_jog_between_ends``: the stage found no clear place for the jog that the case built on ``clknet_1_0_0_clk``, and left it narrow.
* compact, ``trunk_eco_piece_wire_held``: the stage found no clear point for the piece of ``clknet_3_0__f_port1_clock``, whose shortening left one rule violation at every length tried, and left two pieces over the lowered limit.

The cases and the stage are unchanged; the misses are listed in Verification, section Own checks, and under Known issues in the README. The trunk reports of both final layouts find no exception on 280 trunk nets each.
