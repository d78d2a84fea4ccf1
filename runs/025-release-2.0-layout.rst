Run 025: release 2.0, port 1's strip and the clock tree
======================================================

Release 2.0 reads the codebook through port 1 as well as port 0 (specification, sections Dispatch and Memories). Port 1's data pins lie on the north edge of each codebook macro, 50 um below the core edge, so the floorplan had to give its capture registers a place at the pins, a route to the odd lanes and a clock. The arrangement was judged at placement and at the tree stage before any layout was routed to the end. All runs are of the base outline unless named compact, at 8 threads, on the RTL of commit 57acc44, which synthesizes to 61,804 cells (11,155 registers) against 61,586 in release 1.2. The floorplan reads 47.38% (base) and 64.80% (compact), inside both windows.

Port 1's capture registers
--------------------------

First trial, with the strip above the codebook row soft-blocked as in release 1.2 and the capture registers left to the timing-driven placer: half of the 96 registers of port 1 went below the row (x 1,300 to 2,000 um, y 1,250 to 1,350 um), behind ``dout1`` wires that run round the macros from the north edge, and placement met timing with +0.670 ns. The capture registers are now fixed at their pins before placement (``flow/place.tcl``), each on the free sites of the strip nearest its ``dout1`` pin.

Second trial, with the strip open to the placer as well: the base outline placed at +0.160 ns (a ranker path), but the compact outline placed at -2.334 ns. The placer had drawn the phasor registers of lanes 1 and 3 into the strip beside the capture registers (their 90th percentile at y = 1,588 and 1,553 um in a core 1,585.76 um tall), which stretched lane 1's multiply-accumulate path (``g_slot[1].phasor[8]`` to ``accumulator_q[19]``, 14.49 ns of data path). The strip keeps its soft blockage for the placer, and the fixed capture registers stand in it anyway.

The first placement with both mends left 44 of 96 registers more than 20 um from their pins, because the register search took the lowest row first and drifted along it past the tap cells. It now takes the free sites nearest by their distance along the row and up to it, and the floorplan check (``make check-floorplan``) fails unless all 96 stand within 20 um of their pins. At the next placement all 96 did, and placement met timing with +0.410 ns.

The routes from the strip run down the channels between the codebook macros. The base and compact layouts routed with no rule violation at the first try.

The clock tree
--------------

With the strip's 96 registers and three ``clk1`` pins among the clock port's sinks, the tree builder made every sink later. The tree stage measured the latest sink at 3.665 ns (mean 3.109 ns) against 3.225 ns (mean 2.782 ns) in release 1.2, and its trials gave 3.417 to 4.065 ns with the maximum RC rules after the trim, against 3.011 ns for release 1.2's kept tree. A probe of the tree stage's database showed every group of sinks about 0.4 ns later than in release 1.2, the strip's among them, with the lane gates tapped at 1.22 to 1.61 ns instead of 1.12 to 1.16 ns. The strip had widened the port tree's span by about a fifth.

.. list-table:: Latest sink at the tree stage, ss_100C_1v60
   :header-rows: 1
   :widths: 52 16 16 16

   * - Strip clocked
     - Trials (ns)
     - Kept (ns)
     - Strip sinks (ns, probe)
   * - among the port's sinks
     - 3.417 to 4.065
     - 3.665
     - 3.281
   * - through one buffer at the foot of the channel nearest the clock pin
     - 3.228 to 3.680
     - 3.528
     - 3.205
   * - through one buffer for each macro at the foot of a channel
     - 3.261 to 3.757
     - 3.510
     - 3.195
   * - through a trunk from beside the clock pin, joined after the port tree
     - 3.331 to 3.734
     - 3.528
     - 2.468
   * - the same, with nine leaf cluster sizes
     - 3.190 to 3.734
     - 3.421
     - 2.552

Trials are with the maximum RC rules after the trim, the kept figure is the stage's own report of the kept tree, and the strip's figure is from a probe that estimates the placed wires without the rules. Behind buffers at the foot of the channels the port tree still tapped the strip late: a chain of three single-fanout buffers led to the buffer at 2.095 ns. The trunk from beside the clock pin joins the port's net only after the port tree is built, so the port tree neither spans the strip nor delays it, and the strip takes its clock first (``flow/cts.tcl``). The lanes and the scheduler were then the latest sinks, and the trials at the four cluster sizes of release 1.2 (48, 32, 24 and 40) gave no better than 3.331 ns. Nine sizes are now tried. 56 gave 3.190 ns. A trial with ``-max_skew`` at 0.4 ns instead of 0.3 ns, which the builder's messages had named as room, gave the same trees at 48 and 32 and was stopped.

At the next placement (with the capture registers at their pins) the tree stage kept a tree at 3.250 ns for ``clk``, but the AXI tree came last at 3.319 ns: it was delayed at its root to a tenth of a nanosecond past the core tree's mean (3.062 against 2.869 ns). That tenth was set when routing added about 0.2 ns more to the core trunks, but the routed stages are now extracted as sign-off does, and routing moved both means alike (core -0.014 ns, AXI -0.024 ns, from the tree stage to the ECO). The AXI tree now aims at the core tree's mean.

Trunk pieces and setup margin
-----------------------------

The base layout of that placement kept two trunk exceptions on ``clknet_0_port1_clock``: a met1 piece of 0.70 um that continued a run of 0.68 um from a clock inverter's pin, and a 0.17 um met2 piece on its far end. Each was under the 1 um limit, which the trunk ECO judged piece by piece, so it left them, and the trunk report faulted them as beyond the reach of the pin. The trunk ECO now judges each piece as the report does, by the box of its wire around the pin from which its run starts. On that layout it shortened those two pieces, touched no other piece, and the trunk report found no exception on 272 trunk nets.

The compact layout of that placement routed with +0.343 ns of setup at the tree stage but +0.081 ns after routing, below the release's +0.2 ns, on a ranker path (``held_score[1][2]`` to ``early_child_queue[13][2]``, launched at 3.07 ns on the port tree and captured at 2.63 ns behind the ranker's gate). The ECO ran only on a negative slack, so it passed the layout on unchanged. It now repairs setup, by sizing first, to +0.2 ns.

.. list-table:: Layouts before the last two mends
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Compact
   * - Setup at ss_100C_1v60 after the ECO (flow)
     - +0.545 ns
     - +0.081 ns
   * - Hold at ff_n40C_1v95 after the ECO (flow)
     - +0.074 ns
     - +0.092 ns
   * - Latest sink, clk and axi_clk (flow)
     - 3.268 and 3.295 ns
     - 3.193 and 3.254 ns at the tree stage
   * - Trunk report
     - 2 exceptions, mended as above
     - not run

What was not run: a detailed route of any arrangement other than the strip above the row, and a trial of the codebook row moved down. Run 026 gives the layouts of release 2.0 with all mends and their sign-off.
