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
     - Sustained searches with snapshots back to back, one for each decision mix of the throughput table below. Prints ``updates_per_snapshot`` and ``lane_occupancy`` for each mix and for the whole mix, and is the power workload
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

The latency run gives 2 cycles from accept to command and 5 from accept to child, on commit 9a23d62 and after, and again on commit d9782cd.

Throughput
~~~~~~~~~~

The workload first checks dispatch in a small search (R = 6, D = 1) in which roots 0 and 1 accept on their first snapshot and their eight children and roots 2 to 5 truncate after eight. Snapshots are sent one at a time, and each of snapshots 2 to 7 must add exactly ten to ``UPDATE_COUNT``, because the dispatch rule puts ten of these hypotheses in active slots. It then runs one full search of 510 beams (R = 6, D = 3) for each decision mix, with snapshots back to back and ``cmd_ready`` always high. Every beam above the deepest level accepts, so the tree keeps growing, and the leaves accept, reject or, where their count reaches the level's limit, truncate. Each search is measured over a window from 10% to 50% of its decisions. The window opens and closes with reads of ``UPDATE_COUNT``, ``SNAPSHOT_COUNT`` and ``OCCUPANCY_COUNT`` that start right after a snapshot ends, so both reads fall at the same phase of a snapshot.

Inside the window the testbench keeps reading ``DECISION_COUNT`` and compares it with the hypotheses that the commands seen so far have released (the roots, and four for every accept above the deepest level). The difference is a lower bound on the hypotheses queued, waiting in the ranker or in lanes. The run fails if a sample finds fewer than two per lane, if the search ends inside the window, if no decision falls in it, if ``SNAPSHOT_COUNT`` does not rise by exactly the snapshots sent, or if the search disagrees with the model. A rate below ten fails no run, because the sign-off goal judges it. Moved to 85% of the decisions, the window end fails this check in four of the five mixes.

Each mix prints ``updates_per_snapshot_`` and ``lane_occupancy_`` with the suffix in the table below. ``updates_per_snapshot`` and ``lane_occupancy`` total the windows of the first four mixes, the whole mix. The first-snapshot mix is reported alone. Each of its hypotheses takes exactly one update, and one codebook fetch and one expanded child a cycle start at most eight hypotheses a snapshot, so it cannot reach ten.

.. list-table:: Updates per snapshot by decision mix, ``signoff run signoff/bsp.toml --only bench`` on commit d9782cd (seed 1), and the same run with ``+seed=2`` to ``+seed=16``
   :header-rows: 1
   :widths: 18 34 12 12 24

   * - Mix (figure suffix)
     - Hypotheses
     - Seed 1
     - Occupancy
     - Seeds 1 to 16
   * - ``staggered_mix``
     - 1, 2, 3 or 4 snapshots in equal shares, at random
     - 9.263
     - 1.000
     - 9.132 to 9.400
   * - ``in_step_2``
     - Exactly 2 snapshots
     - 9.951
     - 1.000
     - 8.953 to 10.000
   * - ``in_step_3``
     - Exactly 3 snapshots
     - 10.000
     - 1.000
     - 10.000
   * - ``in_step_4``
     - Exactly 4 snapshots
     - 10.000
     - 1.000
     - 10.000
   * - Whole mix (no suffix)
     - The four mixes above
     - 9.815
     - 1.000
     - 9.640 to 9.843
   * - ``first_snapshot``
     - Exactly 1 snapshot
     - 6.303
     - 0.997
     - 5.244 to 6.581

The whole mix misses the specification's ten updates per snapshot. The losses fall where the specification's section Lane expects them: in the staggered mix, in which a quarter of the hypotheses decide on their first snapshot, and with hypotheses of exactly two snapshots, whose refills fall together when many lanes decide on one snapshot. Which lanes decide together differs from draw to draw, so that mix spreads from 9.0 to 10.0. Hypotheses of three and four snapshots lose nothing. The workload takes 3.05 ms of simulated time (234,414 core cycles) and 2.1 to 2.8 s of wall time, and the whole bench check 35 to 56 s with its build. The lowest supply that a sample found over seeds 1 to 16 is 31 hypotheses.

Coverage and mutants
--------------------

Sign-off's coverage check passes with all runs: 99.7% of lines and 98.8% of branches in a run without the random start, and above the 90% bars with it. Its mutant check passes the bars. In the default draw two mutants survive, and no test can catch either, because neither changes an output:

* Survivor 16 holds off region 0's write to its queue memory. Region 0 holds at most six roots, which its seven-entry register buffer always takes, so the memory path of region 0 is never used.
* Survivor 103 holds the chip select of ``u_queue1`` active. It adds reads of the idle memory whose data nothing uses.

When the workload stopped failing on a rate below ten, mutant 25 of the default draw survived. It hides lane 8 from the dispatch rule, so that lane 8 never runs a hypothesis and every mix reaches only 0.9 of its occupancy. The dispatch check at the start of the workload catches it with nine updates a snapshot. On commit d9782cd the coverage and mutant checks pass again, with survivors 16 and 103 only.

A draw with ``--seed 2`` left survivors in the ranker's ordering logic and in bit 5 of the search number. A test of 40 searches was added for the search number. The ranker's ordering among more than two waiting survivors is still not checked exactly.

Not covered
-----------

* Counter wrap-around, the search number's wrap, and the end word's saturation at 1023, which a search of at most 510 beams cannot reach.
* The exact ``EARLY_COUNT``, and which survivor is expanded early. The count is checked to be above zero.
* Best-first order among more than two waiting survivors.
* Region 1 overflowing its register buffer into its queue memory.
* A request that reaches the core while it is in reset, and a write waiting behind an executing read.
* ``OCCUPANCY_COUNT`` is checked only to lie between ``UPDATE_COUNT`` and ten times the snapshots.
* A drop in sustained throughput fails no bench run unless it takes a whole lane out of the dispatch check. Only the sign-off goal on ``updates_per_snapshot`` judges it, and the other mix figures have no bound.
* The throughput figures come from one draw of each mix. ``in_step_2`` moves by about 1 update a snapshot between draws.
* Scan mode, which the scan-shift simulation covers for shifting only.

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
   * - ``make check-views``
     - The abstract's outline, pin edges, counts and layers, and every arc of both timing models against the routed netlist and its parasitics at the model's corner, within 20 ps (100 ps for pulse widths). Fails on a model without the ``cmd_ready`` setup arc and on an abstract with ``cmd_valid`` on the west edge (``make check-views-cases``). The first is also the sign-off's fault ``dropped_arc``
