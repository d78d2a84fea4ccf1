Design review
=============

The plan of the beam-search processor was reviewed before design work, with only the requirements and the plan as input, and a second set of cases came later from a reading of the plan and the requirements. Each finding below gives the failing case, its severity, the fix that the specification now holds, and the test or run that covers it. Bench tests are named by their run (``+test=NAME``) and by the progress line that the test prints. The own checks of the routed design ran on the committed back end, and runs/002 records the first whole sign-off.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With all lanes busy, survivor A (S = accept + 3) was expanded at once and survivor B (S = accept + 200), accepted a snapshot later, had its children queued behind A's. Levels 1 and 3 also shared one queue.
     - high
     - The ranker releases the best survivor of the deepest level whose region holds fewer than four entries. Each level has its own 128-entry region.
     - ``review``: "O1 dispatch order with a later, better survivor while lanes are busy"; ``order``: "release order of five waiting roots with a tie"; ``make check-ranker`` on every release
   * - O2
     - A decision comes 3 to 9 cycles after a snapshot and the next hypothesis reached its lane after the next snapshot had begun, so a lane idled two snapshots per hypothesis (6.7 updates per snapshot at four snapshots a hypothesis).
     - medium
     - Each lane has a shadow slot filled before the decision. The shadow also accumulates every snapshot (see R5).
     - ``workload``: ``FIGURE updates_per_snapshot`` and ``FIGURE lane_occupancy``
   * - O3
     - Only accepts were written and nothing cleared the statistics, so a beam accepted in search 1 and rejected in search 2 read "accepted".
     - medium
     - Every final decision writes a record with the search number, through an 8-record write buffer.
     - ``review``: "O3 statistics over two searches"
   * - O4
     - All lanes rejected while one queued hypothesis was still in the queue and codebook pipeline, so the end word passed it.
     - high
     - A live-hypothesis count ends the search.
     - ``review``: "O4 end word after hypotheses in flight"
   * - O5
     - With ``cmd_ready`` low, ten accepts in one snapshot filled an 8-entry queue, and the next command had nowhere to go.
     - high
     - A 16-entry queue with credits, one reserved by the end word and one by each active hypothesis.
     - ``backpressure``: "O5 cmd_ready held low for 80 snapshots, then released"

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``rst_n`` reached the AXI side two AXI cycles after the core, so the port accepted handshakes for up to 52 ns while the logic behind it was in reset.
     - high
     - The AXI side closes at an AXI edge before the core enters reset, a request taken but not executed is answered with SLVERR, and the AXI side opens after the core leaves reset (changed again by R1).
     - ``resets``: "L1 rst_n asserted in each cycle of an AXI read" and "... of an AXI write", with the protocol checker's assertion that no handshake completes while the core is held
   * - L2
     - Reset skew cleared an address bit before the clock edge and the write enable after it, so another word was overwritten.
     - medium
     - No register has an asynchronous reset, and the chip selects are held inactive by a synchronous reset.
     - ``resets``: "L2 rst_n during codebook writes", with the whole codebook read back; the netlist check ``make check-sram-inputs``
   * - L3
     - Writing R from 1 to 6 during a search made a level-2 beam expand to another beam's children.
     - medium
     - Every configuration and codebook write is refused with SLVERR while a search runs.
     - ``review``: "L3 configuration and codebook writes during a search"

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Every clock net ends on met1 cell pins through met1 and met2, so a trunk check that allows only met3 and met4 could never pass.
     - high
     - The trunk report allows the via stack with met1 and met2 pieces of at most 1 um at a cell pin. Clock pins are on met4.
     - ``make check-trunks`` on the routed design, with its failing case ``tests/cases/routed/trunks_met2_detour.tcl``
   * - B2
     - A registered ``cmd_ready`` let a word transfer twice, and registered ``bready`` and ``rready`` repeated B and R beats.
     - high
     - The three ready inputs drive the output enables and pops directly.
     - Protocol checkers on the command and AXI channels under random ready, in every run
   * - B3
     - A 42-bit E needed four 21-bit squarers, about 5,500 cells, not 3,500.
     - medium
     - The specification rounds each part of y by six bits before squaring, so the squarers take 15 bits of magnitude.
     - First synthesis, cells by unit in runs/
   * - B4
     - Separate trees with no common buffer left a hold gap of 1.5 to 2.3 ns on every AXI-to-core bit.
     - medium
     - The AXI tree's root is delayed until its mean arrival is within 0.3 ns of the core tree's at both corners.
     - ``make check-insertion`` at both corners, with its failing case ``tests/cases/routed/insertion_late_leaf.tcl``, and the edge on the chain of delay cells and the root driver held to the clock-path transition there, with its failing case ``tests/cases/routed/insertion_slow_root_chain.tcl``
   * - B5
     - ``u_queue0``'s port faced the blocked channel between the queues, so its capture registers could not sit at the pins.
     - medium
     - ``u_queue0`` is placed MX.
     - ``make check-floorplan``
   * - B6
     - Taps were left out of the utilization, so a core sized without them read 47%.
     - low
     - Utilization counts cells, taps and macros at the floorplan.
     - ``make check-floorplan``
   * - B7
     - The SRAM address and mask pins carry a 0.04 ns transition limit that no cell meets.
     - low
     - The pins are listed as macro pins with that reason, and sign-off holds them to the constraints' limit. The layout holds them to 0.2 ns through its run-time macro views.
     - Sign-off electrical check, passed in runs/002, and the pin figures of runs/008
   * - B8
     - A clock pin in the east half of the south edge added about 0.35 ns of insertion delay, and the south pin count was wrong.
     - low
     - ``clk`` enters just east of the statistics macros, and the south edge has 138 pins.
     - ``make check-floorplan``; ``make check-insertion``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` fell 5 ns before an AXI edge with ``arvalid`` and ``arready`` high. The ready flag cleared at once, so the block saw no handshake while the master, which samples ``arready`` up to 12.5 ns later, counted one and waited for ever.
     - high
     - ``rst_n`` passes a synchronizer in the AXI clock, and the ready flags clear at an AXI edge, so both sides see the same handshakes. The core reset starts one AXI cycle later, and the minimum length is 8 AXI cycles.
     - ``resets``: "L1 rst_n asserted in each cycle of an AXI read" and "... of an AXI write"
   * - R2
     - ``s_axi_aresetn`` cleared the request flag, address and data flops at different times just before the core sampled them, so a wrong register or word could be written.
     - high
     - ``axi_slave`` is reset synchronously from a synchronized ``s_axi_aresetn``. A request that the core has taken completes whole.
     - ``resets``: "s_axi_aresetn asserted in each cycle of an executing write"
   * - R3
     - With R = 6, LANES = 10 and every beam accepted on its first snapshot, the 16-entry ranker dropped at least four survivors by the third round, and their subtrees were never tested.
     - high
     - A survivor that meets a full ranker is expanded at once if it is the worst, or else the ranker's worst is. Nothing is dropped.
     - ``backpressure``: "ranker overflow, every one of 510 beams accepted on its first snapshot"; ``make check-ranker`` on every early expansion and ``EARLY_COUNT``
   * - R4
     - A signal wire at the ordinary 0.3 um spacing beside a met3 trunk passed both DRC and a trunk report that checked only layer, width and the rule.
     - medium
     - The trunk report measures the distance from every trunk shape to other nets' shapes and fails below twice the minimum spacing.
     - ``make check-trunks``, with its failing case ``tests/cases/routed/trunks_neighbour_at_minimum.tcl``
   * - R5
     - With back-to-back snapshots, the decision on snapshot 4 arrived during snapshot 5, which the lane still accumulated with the old phasors, so ten lanes made eight useful updates per snapshot at four snapshots a hypothesis.
     - high
     - The shadow slot has its own accumulator and accumulates every snapshot, so the next hypothesis uses the snapshot during which its predecessor decided. ``UPDATE_COUNT`` counts only useful updates. Two losses stayed open at first: a lane lost a snapshot after every decision on a first snapshot, and one codebook fetch a cycle refilled only about six shadows in time when ten lanes decided together (9.2 updates per snapshot in the workload of runs 005 and 006). The prefetch register in each lane, the staggered broadcast and the queue entries of whole families (below) close both for every mix but the one in which every hypothesis decides on its first snapshot, whose bound is 8.
     - ``workload``: ``FIGURE updates_per_snapshot`` (whole mix) and ``FIGURE updates_per_snapshot_staggered_mix``, ``_in_step_2``, ``_in_step_3``, ``_in_step_4`` and ``_first_snapshot``
   * - R6
     - With the credit taken when a hypothesis enters a lane, ten active and ten shadow hypotheses need 20 entries of a 16-entry queue, so five lanes had no shadow and lost a snapshot at every decision.
     - high
     - A hypothesis takes its credit when it becomes active. A shadow holds none.
     - ``workload``: ``FIGURE updates_per_snapshot``
   * - R7
     - Ten decisions in five cycles meet one write port for the statistics.
     - medium
     - A write buffer of 16 records. With the prefetch registers a lane can decide on first snapshots in a row, and the specification's Statistics writes section bounds the backlog at 13 records. An assertion guards overflow.
     - Assertion in ``stats_unit``, in every run; ``workload``: first-snapshot mix

Lane prefetch change
--------------------

The prefetch register in each lane, the staggered sample broadcast and the fill of three hypotheses a lane changed the architecture after the RTL freeze, so the changed specification was read against the requirements alone before the RTL was written. The cases below are those that the reading showed, with the specification's answer to each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With three hypotheses a lane, 30 parents can sit in lanes, and early expansions can then fill a region to 4 x (30 + 2) + 7 = 135 hypotheses, above its 128 entries.
     - high
     - A hypothesis above level D is dispatched only while fewer than C = 3 x ``LANES`` such hypotheses are in lanes or in the fetch pipeline, which bounds a region at 4 x (C + 2) + 7 hypotheses, 135 with ten lanes, in at most C + 6 entries, since an entry holds a whole family. The region counts are as wide as the bound needs (section Expansion).
     - Region bound and entry assertions in ``queue_regions`` and the cap assertion in ``scheduler``, in every run; ``latency``, whose search of first-snapshot hypotheses above level D shows that the cap holds back no refill; ``backpressure``: "ranker overflow, every one of 510 beams accepted on its first snapshot"
   * - N2
     - Ten lanes that accept on one snapshot with a full ranker hand over more survivors for early expansion than the buffer before the expander holds, so an arrival would wait or be lost.
     - high
     - An early-expansion buffer of C + 4 survivors, 34 with ten lanes, and a hypothesis above level D is dispatched only while the ranker and the buffer have room for every such hypothesis in lanes or in the fetch pipeline.
     - ``make check-ranker`` on every early expansion; ``backpressure`` as for N1
   * - N3
     - A hypothesis parked in a prefetch register behind two long hypotheses waits while other lanes are empty.
     - low
     - Stated as a property of the dispatch rule: it happens only when every lane held two hypotheses at the dispatch, can lengthen the end of a search, and loses nothing.
     - ``review``: "N3 parked prefetch waits for both hypotheses ahead of it while other lanes are empty"
   * - N4
     - A shadow that becomes active at a final decision while the command queue has no free entry had no defined behaviour.
     - medium
     - It takes the active slot and waits for an entry before its first update, while it keeps accumulating. Entries are granted two a cycle, lowest lane first.
     - ``backpressure``: "O5 cmd_ready held low for 80 snapshots, then released"
   * - N5
     - Two dispatches in consecutive cycles to a lane with one free position both saw it free, because the first load was still in the fetch pipeline.
     - high
     - The count of a lane includes loads in the fetch pipeline and counts a final decision of the same edge as gone. The lane chooses the position when the load arrives.
     - Lane assertion against a load with no free position, in every run; ``workload``: the dispatch check at its start
   * - N6
     - The edge of the move from the prefetch register was not given, so the first snapshot that the new shadow takes part in was open.
     - medium
     - The lane takes a final decision at d + 1, and the move happens at the same edge. The Lane section gives the first snapshot.
     - ``workload``: ``FIGURE updates_per_snapshot_first_snapshot``
   * - N7
     - The refill of the region's seven registers from its macro was not described, so a region beyond its registers could starve the lanes.
     - medium
     - The Throughput section states the read-ahead, and later found its rate too low (family entries below).
     - ``workload``: ``FIGURE updates_per_snapshot_in_step_2``
   * - N8
     - With ten accepts in step, the end word and ten active hypotheses hold 11 of 16 entries, so later accepts wait for entries.
     - low
     - Stated in the Throughput section: lane 9 can miss one update, and the serializer limits accepts to 8 per snapshot in sustained work.
     - ``workload``: ``FIGURE updates_per_snapshot``
   * - N9
     - Every hypothesis deciding on its first snapshot needs ten refills per snapshot against one fetch a cycle.
     - high
     - Bound stated as 8 updates per snapshot, below the requirement's ten. Ten would need the codebook macros' second port and a second statistics record written a cycle, which the two statistics macros cannot take (specification, section Statistics writes).
     - ``workload``: ``FIGURE updates_per_snapshot_first_snapshot``, listed against the bound of 8
   * - N10
     - ``OCCUPANCY_COUNT`` counted a lane whose active hypothesis waited for a command-queue entry as occupied.
     - low
     - The interface counts a lane only while its active hypothesis holds an entry, at the lane's own sample edge.
     - ``registers`` and ``workload`` (occupancy against ``UPDATE_COUNT``)
   * - N11
     - The interface's full-queue row said that lanes take no new hypothesis, which the shadow rule contradicts.
     - low
     - The row now says that a dispatch to an empty lane waits and a new active hypothesis waits for an entry.
     - ``backpressure`` as for N4
   * - N12
     - A sample held in a lane pair's register stage at a core reset could reach a lane after the reset.
     - medium
     - The stages' valid bits are cleared by the core reset, like the broadcast register.
     - ``review``: "N12 samples into the core reset and a snapshot in the first cycle after it", and the stage check of ``make check-ranker`` (Verification, section Review run)
   * - N13
     - Two snapshots of first-snapshot decisions in step were claimed to lose nothing, but from the third on lane 9's refill comes late.
     - low
     - The Throughput section gives the edges and the loss from the third such snapshot on.
     - ``workload``: ``FIGURE updates_per_snapshot_first_snapshot``

Family queue entries
--------------------

Queue entries of whole families changed the queue and the expander, and the changed specification was read the same way before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The release rule counted only written entries, so a survivor released in the cycle after another of the same level, whose four children were taken but not yet written, found the region open and the region's bound no longer held.
     - high
     - The rule counts a region's hypotheses, including the rest of a partly dispatched entry and a family that the expander has taken but not written.
     - Region bound assertion in ``queue_regions``; ``make check-ranker``, whose scoreboard counts a family when it is taken. Not observable at the ports (Verification, section Review run)
   * - F2
     - A bypassed family of one left an entry with a count of zero, which dispatch would read as a family.
     - medium
     - The rest of a bypassed entry is queued only if one is left. The entry format never holds a count of zero.
     - Count assertions in ``queue_regions``, in every run
   * - F3
     - The specification did not say whether the roots, written as one entry of R when a search starts, take the bypass, so the edge at which the first root reaches a lane was open.
     - low
     - The roots never take the bypass.
     - No test. The scoreboard of ``make check-ranker`` queues the roots as one entry, but a bypassed root would take the same lane, and the rule is not observable at the ports (Verification, section Review run)
   * - F4
     - A bypass needed only an empty region and a waiting lane, so it could pass the cap, a full ranker or a lane without a command-queue entry.
     - high
     - The bypass is a dispatch and needs the cap, room in the ranker and its buffer, and a free entry for an empty lane.
     - Cap assertion in ``scheduler``, in every run; ``backpressure`` as for N1
   * - F5
     - Two survivors that arrive at one edge had no order, so the scoreboard could not predict which family is queued first.
     - low
     - They arrive in lane order, the lower lane first.
     - ``review``: "F two survivors of one edge with equal scores, lower lane first"; ``make check-ranker``

Compact outline
---------------

The compact outline changed the floorplan and the power grid, and the changed specification was read with only the requirements beside it, after the trial layouts of runs/014 and before the layout of the release. Each case below was worked from the macros' and the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The section said that the outline keeps every limit of the base outline, while it starts at 65% against the requirements' 46%, turns four macros differently and has a smaller die.
     - high
     - The section says that the outline departs from the requirements' 46% on purpose, that it meets the limits file's die area goal with room, and that its own checks hold 65% and its orientations.
     - ``make OUTLINE=compact check-floorplan`` and ``check-utilization`` (65.01% at the floorplan, 69.52% at the end in runs/014)
   * - C2
     - A ``dout0`` pin may drive 27.56 fF, about 300 um of met3, but the capture registers stand at the mouths of cell-free channels up to 550 um away, against the Memories section's register at the data pins.
     - high
     - The section says where the capture registers stand and that repair buffers each data pin beside it inside the soft blockage. The longest ``dout0`` net is 67 um.
     - Sign-off's electrical check (capacitance) and setup check on the compact layout, run 015
   * - C3
     - The section gave no insertion budget, and the route to the clock pin of ``u_codebook0`` at the Insertion budget section's rate of 2 ns for 1.5 mm would take 3.1 ns.
     - medium
     - The section gives the measured insertion, 3.318 ns after routing with sign-off's extraction (3.411 ns with the router's, run 015), and names the lane registers as the latest sinks.
     - ``make OUTLINE=compact check-insertion``, run 015
   * - C4
     - The clock pin of ``u_codebook0`` faces the west channel, not a channel between codebook macros, so its trunk runs along the cell-free strip above the statistics column.
     - low
     - The section states the route. Turning ``u_codebook0`` to MY, as suggested, was not tried.
     - ``make OUTLINE=compact check-trunks`` (no exception on 261 trunk nets in runs/014) and check-insertion
   * - C5
     - The strip below the queue column is 144 um tall, not 104 um, with about 410 horizontal tracks.
     - low
     - Corrected in the table.
     - No test. Arithmetic of the specification
   * - C6
     - The free area that the placer can use is at most 1.24 mm2, not about 1.4 mm2, so the minimum density is at least 0.56.
     - low
     - The section gives the placer's 1.202 mm2 and a minimum density of 0.572, and justifies the target of 0.62 by the routed layout.
     - Placement log of runs/014 (GPL utilization 57.21%)

Release 2.0
-----------

Release 2.0 adds a second codebook fetch stream, a second pop and a second dispatch a cycle, a 24-entry command queue and a one-word statistics record, which changes the architecture after the RTL freeze. The changed specification, interface description and integration notes (commit 266d463) were read against the requirements, the plan's section on release 2.0 and the plan review's findings D1 to D4, with the RTL of release 1.2 and the codebook macro's LEF in the installed kit for context. Nothing was run. The figures are arithmetic from these documents, and the entry counts of the Command entries section were also checked with a short script for runs of 28 and of 46 to 49 accepts from every first lane pair. The 2.0 RTL was not read.

The first table holds the plan review's findings with the fix that the specification now gives. The second holds the cases that this reading found in the changed documents, with the fix that the specification then took.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In the first-snapshot mix ten decisions a snapshot need 1.25 refills a cycle. The queue regions popped one hypothesis a cycle from the head of the deepest region, so refills from the queue stayed at 8 a snapshot and the second stream served only bypass cycles.
     - high
     - Up to two hypotheses a cycle leave the queue in order. H2 is the head entry's second hypothesis, the next entry's first or, when the deepest region holds one, the next region's head. It must have the other parity, since the lanes form two classes by beam parity, one per stream, and each class keeps the hypotheses that have left the queue in ten skid registers until one of its lanes takes them. Each region keeps seven entries in registers, and a region served from its macro gives two hypotheses a cycle (sections Dispatch and Throughput).
     - ``workload``: ``FIGURE updates_per_snapshot_first_snapshot`` at 10 with seeds 1 and 2. ``make check-ranker``, whose scoreboard checks the order of every hypothesis that leaves the queue, in runs that take two pops from one entry, across an entry boundary, across regions and through the bypass. No directed case at the ports makes a pop across an entry boundary or across regions, which is listed as a gap in the verification document
   * - D2
     - Level-2 hypotheses accept in runs at ten a snapshot against one command a cycle. Ten active hypotheses and the end word held 11 of 16 entries, so new hypotheses waited for entries about 20 cycles into a run.
     - high
     - 24 entries. The Command entries section shows that a run of 47 accepts in step from an empty queue waits for nothing, that the 48th can wait at lane pair 3 of the fifth snapshot, and that a run of 30 takes at most 11 of the 13 spare entries. The accept run at the start of a search is not derived there, and the measurement of release 2.0 has to show whether its last lanes wait.
     - ``workload``: first-snapshot mix at ten with ``cmd_ready`` high. ``backpressure``: runs of 50 accepts in step at full rate, with ``cmd_ready`` high ten updates in each of their five snapshots, and with ``cmd_ready`` low the search stopped with all 24 entries held and every command delivered once and in order
   * - D3
     - The base floorplan reads 47.53% against the window's 48%, and the compact one 65.01% against 65.5%, which leaves about 1,400 to 2,400 cells. A select between the streams at every lane costs about 1,070.
     - medium
     - Each lane takes loads from the stream of its class only, and a write register of one record per statistics macro replaces the 16-record buffer. Release 2.0 is synthesized before any floorplan work, and the size table then takes its figures. The fallback if the base outline leaves its window is not stated (T7).
     - Synthesis of release 2.0 with cells by unit in the size table. ``make check-floorplan`` and ``check-utilization`` on both outlines
   * - D4
     - With a 16-bit saturating S an accept at ``ACCEPT_l`` 0x0010_0000 recorded 0x7FFF, below the threshold that it crossed. A 4-bit tag made search N-16's record read as search N's.
     - medium
     - The record holds the decision, the snapshots, a 3-bit tag and S' at 19 bits, clamped to -262,144 to 262,143. Threshold writes outside that range are refused with SLVERR, the reset values lie inside it, the level is dropped and the tag's wrap of eight searches is stated (interface description, section Statistics record).
     - ``registers``: writes of 262,144 and -262,145, also through byte strobes, refused. ``review``: an accept at ``ACCEPT_l`` = 262,143 with S' far above it, a reject at -262,144, and a record read eight searches later. ``random``: saturation at both ends in the record

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The Half-cycle budget section places stream B's capture registers at the ``dout1`` pins, but both outlines keep the codebook row 50 um below the core edge with the strip above it and the channels between the codebook macros under soft blockages. In R0, ``dout1[0]`` to ``dout1[31]`` lie 143 to 531 um along the north edge, and ``dout1[15]`` is 330 and 352 um from the two sides of its macro. Stream B's address pins lie on three edges, ``addr1[0:1]`` on the north edge, ``addr1[2:6]`` and ``csb1`` on the east edge and ``addr1[7:8]`` on the south edge, so one address register cannot sit at all of them. For ``u_codebook0`` and ``u_codebook1`` the nearest area open to cells is down a channel, about 750 um from the middle data pins, beyond the 300 um of met3 that the pin's 27.56 fF allows.
     - medium
     - The section Port 1 strip gives the arrangement: the 45 um strip above the codebook row, each capture register fixed in it above its ``dout1`` pin before placement, the route of the captured words down the channels to the odd lanes, and the clock trunk into the strip.
     - ``make check-floorplan`` on both outlines fails unless each ``dout1`` pin drives one register in the strip within 20 um of it (bad input ``floorplan_capture_moved``). Sign-off's capacitance and setup checks on the ``dout1`` and ``addr1`` nets. ``make check-insertion`` with the three ``clk1`` sinks
   * - T2
     - Region 3 holds one hypothesis X, region 2's head is Y, and in this cycle the expander writes a family F into region 3, taken in the cycle before. Read with the region count that the release rule uses, which includes F, region 3 holds five, F is not yet in the registers, and H2 is not dispatched. Read with the registered entries, H2 is Y, and a level-2 hypothesis leaves ahead of the level-3 family that was queued at the same edge. Read like the bypass, H2 is F's first child. The order run compares commands in sequence, and the Command entries section's count of level-2 hypotheses leaving region 2 depends on the reading.
     - medium
     - The section Dispatch now says that only entries in the regions' registers are candidates, that a family written in the same cycle into a deeper region keeps the next region's head back, and that the next non-empty region can lie more than one level up.
     - ``make check-ranker``, whose scoreboard checks every hypothesis that leaves the queue against the search order in every bench run. No directed case makes this sequence at the ports
   * - T3
     - The 3-bit tag brings back O3 after eight searches. Search 1 accepts beam 6, a child of root 0. In searches 2 to 9 root 0 rejects, so beam 6 is never written again, and in search 9 its record reads "accepted" with tag 1, which matches ``STATUS.SEARCH`` bits 2:0. A word that no search has written matches the current search with probability 3/32 (a decision other than 00 and a matching tag), against 3/262,144 with the 16-bit number of release 1.2.
     - medium
     - The tag stays at 3 bits, since a narrower S' would refuse the thresholds that the workload uses. The interface says that a record names its search only among the last eight, that an unwritten word can carry any tag, and how software tells the last search's records apart.
     - ``registers``: a record read again after the tag wraps, eight searches later
   * - T4
     - Release 2.0 changes the statistics map and refuses thresholds that release 1.2 took, but ``ID`` stays 0x4253_5001. A driver cannot tell the releases apart, and on release 1.2 a read of 0x1004 for beam 1's record returns word 1 of beam 0.
     - low
     - ``ID`` reads 0x4253_5002, and the interface's table of changes lists it.
     - ``registers``: reset value of ``ID``
   * - T5
     - The interface's row "Fetches on both codebook ports of the same word in one cycle" cannot occur. Codebook word m of beam b lies at address b of macro m, stream A fetches only even beams and stream B only odd ones, so the two ports never read one address during a search, and no test can make them.
     - low
     - The row says that the case cannot occur, for that reason. The two ports reading in one cycle is the case that is tested.
     - ``latency``: the first two children load at one edge, one through each port. An assertion in ``codebook_fetch`` checks the parity of each stream's beam
   * - T6
     - The Hypothesis test section still says that a threshold can be set in steps of one part in 2^29 of full scale. With thresholds limited to 2^18 - 1, a threshold near full-scale E (2^29 as that section counts it) needs a ``SHIFT`` of at least 11, so its steps are 2^11 of E, one part in 2^18 of full scale.
     - low
     - The Hypothesis test section gives the steps for the limited range, one part in 2^18 of it.
     - No test. Arithmetic of the specification
   * - T7
     - The plan sets a rule for the case in which the base floorplan leaves its window of 46 to 48%: the outline is derived again at 46%, and the die goal is listed as pending with the new die. The compact core is derived again whenever it leaves 64.5 to 65.5%. Neither rule is in the specification, and its RTL freeze section still calls the outline frozen and quotes a window of 45.5 to 48%.
     - medium
     - The RTL freeze section gives both rules.
     - ``make check-floorplan`` and ``check-utilization`` on both outlines after the 2.0 synthesis
