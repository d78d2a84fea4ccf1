Run 016: where the cells and the power of release 1.1 go
=========================================================

``make breakdown`` (``scripts/breakdown.py``) was run on the layouts of run 015, the clean-checkout builds of release 1.1 at commit 3c7973c, for both outlines. It reads the DEF checkpoint and the log of every stage and the sign-off command's power table of the workload run, and names each cell of the final layout by the stage and step that made it. Its counts agree with the stage logs wherever a log gives a count. The sign-off total of 64.54 mW is the power table's 36.54 mW plus 28.0 mW that the specification's limits assume for the seven macros (4 mW each).

Cells by origin
---------------

.. list-table:: Cells of the final layout by origin, release 1.1 (run 015)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Origin
     - Stage
     - Base
     - Compact
   * - Synthesis, logic (50,200 made)
     -
     - 46,533
     - 47,259
   * - Synthesis, flops swapped to scan twins
     - floorplan
     - 11,386
     - 11,386
   * - Scan output gates, tie cells, port buffers
     - placement
     - 315
     - 324
   * - Timing-driven placement buffering
     - placement
     - 10,285 of 12,473
     - 10,263 of 12,255
   * - Slew and load repair
     - placement, routing, ECO
     - 179
     - 342
   * - Clock tree and AXI delay cells
     - tree
     - 821
     - 917
   * - Setup repair
     - tree, routing
     - 5,598
     - 3,668
   * - Hold repair
     - tree, routing, ECO
     - 996
     - 1,828
   * - Antenna repair
     - routing
     - 139
     - 108
   * - Placed cells
     -
     - 76,252
     - 76,095

Synthesis gave 61,586 cells, so the layout adds 14,666 (base) and 14,509 (compact). Of the synthesized cells, 3,667 (base) went in the layout's repairs, mostly buffers that the placer dropped and gates that setup repair rebuilt.

Power by group
--------------

.. list-table:: Power in the workload at tt_025C_1v80, release 1.1 (run 015), mW
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Base
     - Compact
     - Cells
   * - Clock tree buffers and inverters
     - 8.952
     - 9.223
     - 818 and 915
   * - Clock gates and AXI delay cells
     - 0.042
     - 0.040
     - 15 and 14
   * - Registers
     - 13.038
     - 13.041
     - 11,386
   * - Logic of synthesis
     - 0.404
     - 0.430
     -
   * - Logic of the layout's repairs
     - 0.445
     - 0.412
     -
   * - Standard cells in all
     - 22.882
     - 23.160
     -
   * - Macros, Liberty view
     - 13.661
     - 13.661
     - 7
   * - Macros, assumed supply power
     - 28.000
     - 28.000
     -
   * - Total
     - 64.543
     - 64.821
     -

Leakage is 0.108 mW in all, nearly all in the macros. The registers' power is internal power at the clock pin. The 5,760 lane registers, behind the lanes' clock gates, take 0.08 uW each, since the lanes run about 3% of the workload, while the 4,028 core registers on the free clock take 3.06 uW each, 12.3 mW together: the energy unit (1,000, 3.07 mW), the statistics unit (1,004, 3.07 mW), the scheduler outside the ranker (879, 2.69 mW), the command queue (525, 1.60 mW), the snapshot input (236, 0.73 mW) and the codebook fetch (219, 0.68 mW).

Causes
------

The causes were read from the base outline's checkpoints, with the router's timer on each checkpoint.

* Placement buffering (12,473 cells). The timing-driven placer buffers and sizes as it spreads the cells. Every one of its buffers sits on a net whose driver has 0.5 ns or more of setup slack, and 5,765 on nets with 4 ns or more. 1,032 build the scan enable's tree (11,398 pins), 619 the phasor broadcast from the codebook fetch into the ten lanes, and 4,049 sit at fanout 1 inside the lanes' multiply-accumulate, behind weak gates that drive full-adder inputs.
* Setup repair (5,598 cells). The repair after the tree rebuilt logic and buffered nets on the lanes' multiply-accumulate (2,725), the ranker (934) and the energy unit's decision compare (540). Before it ran, setup stood at +0.257 ns, and sizing alone meets the margin there: on the same placed tree, a repair by sizing and pin swaps reached +0.615 ns with no new cell, where the full repair added 3,688 buffers.
* Hold repair (996 cells). 870 pad scan shift links, a flop's output straight into the next flop's scan input across two leaf nets of the tree. Of the rest, 93 are functional (41 into the energy unit from the lanes, 28 in the AXI slave across the two trees, 21 on the lanes' snapshot capture) and 24 on ports. The chains were stitched after the first placement, before the tree existed, so a link joins flops of different leaves as often as not.
* Slew and load repair placed only 219 buffers at placement and 4 at routing (179 of them in the final layout), because the placer's own buffers had already split the long and high-fanout nets. Its nets were not read one by one.
* Power. The clock network and the registers on the free clock take 21.3 of the standard cells' 22.9 mW. Logic, at the workload's low activity, takes under 1 mW, so the layout's buffers cost area and leakage but little power. The macros' Liberty figure (13.66 mW, 13.55 mW of it internal) follows their input activity, and whether the SRAM inputs toggle while a macro is deselected was not read. The largest groups of free-clocked registers that load only on a write are the statistics unit's record buffer (848 bits), the command queue's storage (480 bits) and the queue regions' entry registers (336 bits).

Insertion check
---------------

The insertion check extracted the routed layout with the router's own extractor, which puts about 0.3 fF more on every pin than sign-off (run 013). It now extracts each corner from the layout's DEF in a session of its own, as the routed stages and sign-off do. Both versions were run on the final databases of run 015. The new one gives the flow's own final figures exactly, and the late-leaf case still fails (5.050 ns). Release 1.2 is held to the new figures.

.. list-table:: Latest clock sink and mean arrival of clk at ss_100C_1v60, release 1.1 (run 015), ns
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outline
     - Figure
     - Router's extraction
     - Sign-off's extraction
   * - Base
     - latest, mean
     - 3.296, 2.799
     - 3.241, 2.741
   * - Compact
     - latest, mean
     - 3.411, 2.869
     - 3.318, 2.806

The AXI tree's mean lies 0.185 ns (base) and 0.150 ns (compact) after the core tree's with the new extraction. At ff_n40C_1v95 the base outline's latest core sink reads 1.283 ns, 35 ps later than before.

Not run here: the breakdown's causes were read on the base outline only, apart from the placement buffers of the compact one, which follow the same pattern (12,255, 1,009 of them on the scan enable).
