Run 035: release 2.1, clock nets held to the clock-path transition
=================================================================

The functional and shift constraints read the long-life set-up's ``set_max_transition -clock_path 0.5 [all_clocks]``, and the requirements limit clock nets to 0.5 ns. The sign-off command's transition check holds every pin to the specification's single ``max_slew_ns`` of 0.75 ns, so it passed run 034's compact layout (commit f2ea240 gives the same layouts) with eight pins of one gated-clock net above 0.5 ns. This run adds an own check of every clock pin, mends the tree stage, and builds both outlines again in the working build from the placements of f2ea240, at seven threads.

The check on run 034's layouts
------------------------------

``scripts/check_clock_transitions.tcl`` ran as ``make check-clock-transitions`` runs it, on the final layouts of run 034's build: the functional mode extracting each corner from the DEF as sign-off does, then the shift mode reading that extraction.

.. code-block:: text

   compact:
   clock transitions: func ss_100C_1v60 clk pins 12712 slowest 0.5272 at clkbuf_leaf_43__000460_/A
   clock transitions: FAIL clk at ss_100C_1v60 in mode func: 8 pins above the clock-path limit of 0.50 ns, slowest 0.5272 ns at clkbuf_leaf_43__000460_/A
   clock transitions: func ss_100C_1v60 timer slew check: 8 clock pins past their limits
   clock transitions: func ff_n40C_1v95 clk pins 12712 slowest 0.2575 at clkbuf_leaf_43__000460_/A
   clock transitions: FAIL clk at ss_100C_1v60 in mode shift: 8 pins above the clock-path limit of 0.50 ns, slowest 0.5272 ns at clkbuf_leaf_43__000460_/A
   base:
   clock transitions: func ss_100C_1v60 clk pins 12780 slowest 0.3774 at clkbuf_3_0_0__000456_/A
   clock transitions: every pin on 857 clock nets within the clock-path limits of constraints/func.sdc at ss_100C_1v60 and ff_n40C_1v95
   clock transitions: every pin on 857 clock nets within the clock-path limits of constraints/shift.sdc at ss_100C_1v60 and ff_n40C_1v95

The eight compact pins are those of ``clknet_4_0__f__000460_`` in lane 0's gated-clock tree: seven clkinv_16 inputs and the driver's output, 0.5080 to 0.5272 ns. The AXI trees' slowest pins are 0.2384 ns (compact) and 0.2118 ns (base). Its two failing cases, 0.3 pF on the first clock gate's output net and 0.5 pF on an AXI leaf net in the shift mode, failed on the base layout of run 034 at 1.4929 and 0.9545 ns.

Cause
-----

The tree's trim moved ``clkbuf_leaf_24__000460_`` and ``clkbuf_leaf_43__000460_``, at x = 1,193 and 1,387 um, onto ``clknet_4_0__f__000460_``, whose own leaves stand at x = 765 to 873 um. It judged the moved cell's output net only, never the net that received it, which the tree stage's estimate already gave 0.445 ns. No later step judged the tree's nets: the tree builder holds only its own, the design repair leaves clock nets alone, the tree stage's guard and the insertion check hold only the chains from the ports to the trees' roots, and the sign-off command's check holds 0.75 ns.

Mends, in the order tried
-------------------------

1. The trim holds every pin of the receiving net to its limit (0.21 ns at a register or macro clock pin, 0.26 ns elsewhere), and the tree stage ends with every clock net within 10 ps of those limits or of the builder's own excess over them (commit ad81087). The stage's guard first stopped both outlines on seven nets 10 to 26 ps slower than built. The cause was the estimate, not the layout: once plain estimates were chosen, the rules file alone did not bring back the rule-based model, so the guard measured with another model than the trim. The estimate hook now sets the model again (commit e57497a), and the two measurements then agreed within 4 ps at every step of the stage.

   - Compact: the trim of the kept tree (clusters of 48) made 7 moves and refused 12, 3.304 to 3.190 ns with the maximum RC rules. The final layout gave the latest sink at 3.294 ns, setup +0.540 ns, hold +0.081 ns, 282 trunk nets without exception, and the slowest clock pin at 0.3682 ns (``clkbuf_leaf_36__000460_/A``) in both modes.
   - Base: the trim of the kept tree (clusters of 28) made 5 moves and refused 6, 3.239 to 3.221 ns. The routing stage failed: it left one met4 spacing violation between ``clknet_4_4__f__000456_`` and ``u_stats_unit.u_stats1.macro``, and its latest sink was 3.537 ns. That sink is ``g_lane[1].u_lane.statistic[0]``. On its clock path as a setup check's capture path times it at the routing stage (early arrivals), it came 70 ps later than in run 034, and 21 ps of that came at ``clkbuf_1_0_0_clk``, which drove 0.269 pF against 0.246 pF there; because the trim had moved lane 5's clock gate onto that first-level trunk, for no gain in the latest sink (3.234 to 3.234 ns, with fewer sinks near it). The load made every sink below the trunk later, which the estimate counted as free while the latest sink lay elsewhere.

2. Refusing only such moves without gain when any sink came more than 3 ps later stopped the base trim after 2 moves (3.234 ns). The base routing stage then passed with no violation and a latest sink of 3.506 ns, still above 3.5 ns. This form was not kept.

3. Every move is kept only if no sink comes more than 3 ps later, the window of the latest sink (commit 60f8607). The trim then makes 1 move in the kept base tree (3.239 to 3.238 ns) and none in the kept compact tree (3.304 ns); the kept sizes are the same.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Base
        - Compact
      * - Latest sink at the routing stage, ss_100C_1v60
        - 3.434 ns
        - 3.409 ns
      * - Latest sink, final layout
        - 3.431 ns
        - 3.409 ns
      * - Setup and hold slack, final layout, by the flow
        - +1.243 and +0.073 ns
        - +0.411 and +0.083 ns
      * - Trunk report
        - no exception on 280 nets
        - 2 exceptions on ``clknet_4_2_0__000452_`` (run 036)
      * - Slowest clock pin, ss_100C_1v60, both modes
        - 0.3771 ns at ``clkbuf_3_0_0__000456_/A``
        - 0.3685 ns at ``clkbuf_leaf_36__000460_/A``

   The compact layout's trunk ECO found no clear place for one narrow met3 jog of ``clknet_4_2_0__000452_`` (README, Known issues).

4. A move may make no sink later than the larger of its gain at the latest sink and 3 ps. The base tree was the third form's, byte for byte at the tree stage. The compact trim made 3 moves (3.304 to 3.170 ns); the routing stage gave 3.364 ns and -0.041 ns of setup, the ECO +0.214 ns, and the trunk ECO found no clear point for a pin piece of ``clknet_1_0_0__000450_`` and counted one trunk net with a piece over 1.0 um left. The trunk report was not run on this layout. This form was not kept: like the third, it left a trunk fault in the compact outline, and each further form of the trim would only have drawn another routing of the compact tree.

The third form is the flow of run 036, which builds both outlines again from a clean checkout. Its layouts were built here in a second working tree, from which the committed views were refreshed; the clean checkout's final DEF files equal them byte for byte.
