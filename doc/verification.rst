Verification
============

The block is verified by a self-checking top-level testbench written from the specification, by sign-off's checks on the sources and netlists, and by the project's own scripts for what sign-off does not judge. This page says what each covers and what is left out.

Testbench
---------

The testbench (``tb/bsp_tb.sv``) drives the ports only. Its reference model (``tb/bsp_model.sv``) predicts every search bit for bit where the specification makes the outcome independent of timing. Each search uses one snapshot repeated, so every beam's energy is fixed, and the codebook and thresholds steer each beam to accept, reject or truncate after a chosen number of snapshots. The model then gives the set of hypotheses tested, each one's statistic, decision and snapshot count, the statistics records, the set of commands and the end word. Command order is checked against the rules that the specification states: the end word comes last and a parent's command precedes its children's. Protocol checkers on the command and AXI channels run in every run, and check that each transfer happens exactly once and that no address or data handshake completes while the core is held in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it covers
   * - ``+test=workload``
     - Sustained search with snapshots back to back, hypotheses of two to four snapshots, and a second search in which a third of the hypotheses decide on their first snapshot. Prints ``updates_per_snapshot`` and ``lane_occupancy`` for both, and is the power workload
   * - ``+test=latency``
     - Accept to command and accept to child without contention, as the specification's section Pipeline and latency defines them
   * - ``+test=registers``
     - Reset values, byte strobes, refused, read-only and unmapped accesses, codebook and statistics access, write before read
   * - ``+test=snapshots``
     - Gaps, restarts in mid-snapshot after one to seven samples, orphan samples, counters, searches under malformed traffic
   * - ``+test=backpressure``
     - Ranker overflow with all 510 beams accepted on their first snapshot, queue regions in deep searches, ``cmd_ready`` held low for 80 snapshots
   * - ``+test=resets``
     - Each reset alone in mid-traffic, both together at minimum length, ``rst_n`` in each cycle of an AXI read and write, ``s_axi_aresetn`` in each cycle of an executing write, ``rst_n`` during codebook writes with the whole codebook read back, an access in the first cycle after each reset
   * - ``+test=resets +seed=7`` from a random start state
     - The same from a random state of every register. The design's assertions are held off until both resets have acted, since its invariants hold only from then
   * - ``+test=review``
     - The review findings O1, O3, O4 and L3
   * - ``+test=random`` (seeds 1 to 3)
     - Full-scale snapshots and phasors, levels set from the data, saturation of the statistic at both ends

The figures measured on commit 9a23d62 and after are 10.0 updates per snapshot (lane occupancy 1.0), 9.2 updates per snapshot with the first-snapshot mix, 2 cycles from accept to command and 5 from accept to child.

Coverage and mutants
--------------------

Sign-off's coverage check passes with all runs: 99.7% of lines and 98.8% of branches in a run without the random start, and above the 90% bars with it. Its mutant check passes the bars. In the default draw two mutants survive, and no test can catch either, because neither changes an output:

* Survivor 16 holds off region 0's write to its queue memory. Region 0 holds at most six roots, which its seven-entry register buffer always takes, so the memory path of region 0 is never used.
* Survivor 103 holds the chip select of ``u_queue1`` active. It adds reads of the idle memory whose data nothing uses.

A draw with ``--seed 2`` left survivors in the ranker's ordering logic and in bit 5 of the search number. A test of 40 searches was added for the search number. The ranker's ordering among more than two waiting survivors is still not checked exactly.

Not covered
-----------

* Counter wrap-around, the search number's wrap, and the end word's saturation at 1023, which a search of at most 510 beams cannot reach.
* The exact ``EARLY_COUNT``, and which survivor is expanded early. The count is checked to be above zero.
* Best-first order among more than two waiting survivors.
* Region 1 overflowing its register buffer into its queue memory.
* A request that reaches the core while it is in reset, and a write waiting behind an executing read.
* ``OCCUPANCY_COUNT`` is checked only to lie between ``UPDATE_COUNT`` and ten times the snapshots.
* Scan mode, which the scan-shift simulation covers for shifting only.
* In the equivalence proof, the defaults of multiplexers behind register enables, which the reference gives as x and the netlist may fill with any value. The command queue's read gave x beyond its last entry as well until run 008.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it checks, and its failing case
   * - ``make check-floorplan``
     - Utilization with taps, outline, keep-outs, pin sides and counts, macro places and orientations, clock pins on met4, scan chains, routing layers. Fails on ``tests/cases/floorplan_queue_turned.tcl``
   * - ``make check-sram-inputs``
     - No SRAM input is driven through a register with an asynchronous reset (finding L2). Fails on ``tests/cases/sram_inputs_async_select.tcl``
   * - ``make check-cases``
     - The stage checks stop the flow on an unconstrained endpoint, a constraint that matches nothing, an overlapping macro and an unconnected supply
   * - ``make scan-sim``
     - A pattern shifted through all eight chains of the netlist at 20 MHz comes out intact. Fails on a chain with a flop removed
   * - ``make xcheck``
     - A four-state simulation of the RTL and of the netlist from an unknown state, in which no control output is unknown after both resets. Fails when the core reset is left out
   * - ``make equivalence``
     - The placed netlist is proved equal to the RTL with the scan controls at 0. Fails on a netlist with one gate swapped
