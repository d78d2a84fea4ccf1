Run 001: trial placement
========================

The full design with ten lanes was synthesized at ss_100C_1v60 and placed, from a clean checkout of commit 00898a2 (``make ci``, 8 threads). It decided the lane count and showed that placement meets the core clock without RTL changes.

Synthesis gave 54,686 cells, 9,605 of them registers, against the plan's 39,000 as placed. The cells by unit are in the specification's section Size. The ranker is the largest excess (7,943 cells against 4,500 for the whole scheduler in the plan), because it inserts two survivors a cycle into a sorted list. Ten lanes are the fewest that give ten updates per snapshot, so ``LANES`` stays at 10 and the planned size was corrected in the specification.

.. code-block:: text

   floorplan: pass 1 core 2763.68 x 1841.44 um, taps 54063 um2, utilization 47.080%
   floorplan: pass 2 core 2796.34 x 1863.20 um, taps 56025 um2, utilization 46.025%
   scan: swapped 9605 flops to their scan twins
   timing: 3_1_global wns 0.398 ns tns 0.000 ns over ss_100C_1v60 ff_n40C_1v95
   timing: 3_place wns 0.342 ns tns 0.000 ns over ss_100C_1v60 ff_n40C_1v95
   area: 3_place 64569 cells, 645893 um2 of cells, 56025 um2 of taps, utilization 48.10%

The worst path is a lane's multiply-accumulate, from a phasor register through a 12 x 6 product and the 22-bit accumulator to the beam-sample register: 11.79 ns of data against 12.13 ns required, with ideal clocks. The scan flop's setup time of 0.49 ns is part of the budget. This path has the least margin for the clock tree's skew, so it is the first to watch after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 001
   * - Utilization at the floorplan
     - 46%
     - 46.02%
   * - Core aspect
     - 3:2
     - 1.501
   * - Placed WNS, func, ideal clocks
     - at least -0.65 ns
     - +0.342 ns
   * - Scan chains
     - 8, ``axi_clk`` alone on chain 7
     - 7 of 1,354 or 1,355 flops and one of 122

Not judged in this run: hold, clock insertion, routing, IR drop and every sign-off check after placement.
