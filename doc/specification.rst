Beam-search processor specification
===================================

The beam-search processor (block ``bsp``) finds the best receive beam of the Ka-band user terminal. It correlates pilot snapshots of eight subarrays against codebook beams, decides each beam hypothesis with a sequential probability ratio test (SPRT), and descends a codebook tree of up to four levels, best beams first. Accepted beams leave as 32-bit commands to the phase-shifter serializer. The block is built flat on sky130hd at 76.8 MHz with seven SRAM macros, at the long-life grade of the terminal, which is sold for 15 years of continuous rooftop service.

This specification is the reference for the RTL, the reference model and the testbench. The ports, registers and word formats are in the interface description (doc/interface.rst), and are not repeated here.

Search
------

Codebook tree
~~~~~~~~~~~~~

The codebook holds up to 512 beams as a forest of R roots at level 0, with four children for every beam down to level 3. Beams are stored level by level. Level l starts at index base(l) = R(4^l - 1)/3, so base(0) = 0, base(1) = R, base(2) = 5R and base(3) = 21R. The children of beam b at level l are base(l+1) + 4(b - base(l)) + k for k = 0 to 3. With R = 6 the tree holds 510 beams. ``SETUP`` gives R and the deepest level D, and beams below level D are never tested.

Hypothesis test
~~~~~~~~~~~~~~~

A hypothesis is one beam under test in one lane. For every complete snapshot that a hypothesis takes part in, its lane forms the beam sample

  y = sum over k of x(k) conj(w(k)),   k = 0 to 7

with x(k) the 12-bit sample of subarray k and w(k) the beam's 6-bit phasor. In parts, y_i = sum(x_i w_i + x_q w_q) and y_q = sum(x_q w_i - x_i w_q). Each part lies in [-2^20, 2^20] and is held in 22 bits. The energy unit rounds each part down by six bits (an arithmetic shift, so toward minus infinity) and squares:

  E = (y_i >>> 6)^2 + (y_q >>> 6)^2

E is below 2^30. The statistic S of the hypothesis starts at 0 and is updated by

  S' = sat(S + (E >> SHIFT_l) - BIAS_l)

where sat clamps to the signed 32-bit range and l is the beam's level. The snapshot count n goes up by one. The hypothesis then decides, in this order of precedence:

1. accept, when S' >= ``ACCEPT_l``;
2. reject, when S' <= ``REJECT_l``;
3. truncation, when n' reaches ``MAX_SNAPSHOTS_l`` (0 acts as 1);
4. otherwise it continues with the next snapshot.

Accept, reject and truncation are final decisions. Each writes the beam's statistics record with S', the decision, n' and the low bits of the search number. The lanes keep S at 32 bits, and only the record clamps S' to its own range (interface description, section Statistics record).

Dropping six bits before squaring loses nothing that matters to the test. The squarers shrink from 21 to 15 bits of magnitude, and with ``SHIFT_l`` chosen to bring E into the thresholds' range of -2^18 to 2^18 - 1, a threshold is set in steps of one part in 2^18 of that range.

Expansion
~~~~~~~~~

An accepted beam sends one beam command. If its level is above D it also becomes a survivor, which the ranker holds with its S' as the score. The ranker holds up to 16 survivors. Whenever the expander is free, the ranker releases the best survivor of the deepest level whose child queue region holds fewer than four hypotheses, and the expander writes its four children into that region as one entry, which holds the first child's index and the count of four, in one cycle. The roots are queued the same way, as one entry of R. The rule counts the hypotheses of a region, including the rest of a partly dispatched entry and the four children of a survivor that the expander has taken but not yet written, so that a release in one cycle sees the release of the cycle before. Of two survivors that arrive at one edge while the ranker holds none, the better is released first, and the lower lane's on a tie. A survivor that finds others in the ranker competes from edge a + 4 on, with a its accept, two edges after one that finds the ranker empty (section Pipeline and latency). Children are so queued only shortly before lanes need them, and a better survivor that arrives later is still expanded first, unless a survivor already held is released in the two edges before the better one competes. Ties in score go to the survivor that arrived first.

When a survivor arrives at a full ranker, the lower-scored of the newcomer and the ranker's worst survivor is expanded at once (early expansion), and ``EARLY_COUNT`` goes up by one. Ties go against the newcomer. Nothing is dropped, so every accepted beam above level D has its four children tested. The order stays best-first among the 16 best survivors. An early-expanded survivor's children are queued ahead of better survivors that the ranker still holds. This and the two edges before a survivor that finds others in the ranker competes are the only departures from best-first order.

Each level has its own queue region of 128 entries. An entry holds one to four children of one parent, or the one to six roots, as a first beam index and a count of consecutive indices, so a region holds no more entries than hypotheses. Each region keeps a count of its hypotheses, and the bounds below count hypotheses. A region never overflows: region 0 holds at most 6 roots, region 1 at most 24 children, and a region below can gain hypotheses only while their parents are in lanes or the expander. With deepest-first dispatch, as below, a region is filled beyond the three that the release rule leaves, plus the four of the release, only by early expansions of parents that were in lanes or in the fetch pipelines. A hypothesis above level D is dispatched only while fewer than C = 3 x ``LANES`` such hypotheses are in lanes or in the fetch pipelines (the cap). The cap equals the lanes' positions, since a lane holds up to three hypotheses, so that lanes whose hypotheses all decide on their first snapshot still take ``LANES`` new ones a snapshot above level D (section Throughput). With the two decision pipelines the cap bounds a region at 4 x (C + 2) + 7 hypotheses, which is 111 with eight lanes, 135 with ten and 159 with twelve. Each region's count of hypotheses is as wide as this bound needs, 8 bits with ten lanes. Its entries number at most C + 6, the three hypotheses and the release that the rule allows and one early expansion for each of the C + 2 parents, which is 42 with twelve lanes against the region's 128 entries.

Survivors that are to be expanded early wait for the expander in a buffer of C + 4, 34 with ten lanes. A hypothesis above level D is also dispatched only while the ranker and this buffer have room for every such hypothesis in lanes or in the fetch pipelines to become a survivor, so an arrival never waits. The buffer is sized to the cap plus the four survivors that the two decision pipelines and the ranker's input can hold. The ranker's room counts its 16 places and the buffer, at most 16 + C + 4 = 56 with twelve lanes, within its 6-bit count.

Dispatch
~~~~~~~~

Hypotheses are dispatched in one order: the deepest non-empty region first, its entries in the order in which they were queued, and within an entry by increasing beam index. A dispatched hypothesis leaves its entry, whose first index and count then step on.

The lanes form two classes by beam parity. Even beams go only to the even lanes (0, 2, 4, 6 and 8) and are fetched on stream A, and odd beams go only to the odd lanes and are fetched on stream B (section Memories). A lane so takes loads from one stream only. Lane j hands its samples to E pipeline j mod 2, so each pipeline serves one class.

A hypothesis is dispatched in two steps. It leaves the queue in the order above, and it is then sent to a lane of its class. Each class has ten skid registers, which hold the hypotheses that have left the queue, in that order, until a lane of the class takes them.

In every cycle the scheduler looks at the first hypothesis in the order (H1) and the one after it (H2). H1 leaves the queue when the skid registers of its class have room and either its class can send in this cycle or H2 leaves with it. H2 leaves only together with H1, and only when it has the other parity, its class can send, and its skid registers have room. A hypothesis above level D leaves only under the cap and with room in the ranker and its buffer (section Expansion), counted for both hypotheses of the cycle, and it counts as in the fetch pipelines from then on. The queue is so read strictly in order, and only as far as a class can take hypotheses. A class whose lanes are all full holds the other class back by at most its ten skid registers.

A class can send when it has a target lane and, if that lane holds no hypothesis, a free command-queue entry. It then sends the oldest hypothesis of its skid registers, or the one that leaves the queue in this cycle when they are empty, to the target lane through its own stream. Each class sends at most one hypothesis a cycle, so the two sends of one cycle go to lanes of different classes, and never to one lane. A hypothesis that finds its skid registers empty and its class able to send goes to its lane in the cycle in which it leaves the queue, with no added latency. When both classes need an entry for a lane that holds no hypothesis and only one entry is free, the even class takes it.

Within its class, a hypothesis goes to the lowest-numbered lane that holds no hypothesis, or else to the lowest-numbered lane that holds one, or else to the lowest-numbered lane that holds two. The count of a lane includes the hypotheses sent to it and still in its fetch pipeline, and counts a final decision of the same edge as gone. A lane so holds up to three hypotheses, and the position that a load takes is chosen in the lane when it arrives.

H2 is taken from the queue regions' registers as follows:

* the second hypothesis of the head entry of the deepest non-empty region, when that entry holds two or more
* the first hypothesis of the region's next entry, when the head entry holds one
* the first hypothesis of the next non-empty region, the next shallower one, when the deepest non-empty region holds only one hypothesis

The next non-empty region can lie more than one level above the deepest. An entry that is in the queue memory or on its way back from it is not a candidate, and H2 then does not leave. A family that the expander writes in the same cycle into a region deeper than the next region comes before that region's head in the order, so H2 is then not taken from the next region either. A region so gives up two hypotheses in one cycle, from one entry or across the boundary of two entries, and two regions can give one each.

When the expander writes an entry while its region and every deeper region are empty, its first two children can leave as H1 and H2 straight from the expander (queue bypass), each toward its own class. Children have consecutive indices, so these two always have opposite parities. The bypass follows the same rules and checks as any other hypothesis that leaves the queue. The entry is queued with the rest of its count, its first index raised and its count lowered by the number of children that took the bypass. The roots never take the bypass.

The command queue has 24 entries. The end word reserves one when the search starts. A hypothesis reserves one when it becomes active in a lane, and a reject or truncation gives it back. An accept keeps it until the serializer takes the command. A dispatch to a lane that holds no hypothesis waits for a free entry. A shadow that becomes active at a final decision while no entry is free takes the active slot but waits for an entry before its first update. It keeps accumulating, and its first update is the first snapshot whose sample the energy unit takes after the lane holds an entry. The prefetch register moves into the freed slot as usual. Entries are granted two a cycle, lowest lane first. A serializer that holds ``cmd_ready`` low so stops the search without loss.

A hypothesis in a prefetch register waits for both hypotheses ahead of it in its lane, at most 2 x ``MAX_SNAPSHOTS`` of their levels, even while other lanes are empty. Dispatch fills empty lanes and shadow slots first, so this happens only when every lane of its class held two hypotheses when it was sent. It can lengthen the end of a search, and loses no hypothesis.

End of search
~~~~~~~~~~~~~

A live-hypothesis count is set to R when the search starts, raised by four for each survivor expanded, and lowered by one for each final decision. The search ends when the count is zero and the ranker and expander are idle. This cannot happen while a hypothesis is in a queue, in a skid register or either fetch pipeline, or in a lane, because each of those is still counted.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``snapshot_in``
     - Input registers at the west pins, subarray count, malformed-snapshot detection, and the registered broadcast of each sample and its subarray index to the lanes, delayed by one more register stage for each lane pair
   * - ``lane`` (x ``LANES``)
     - Two hypothesis slots (active and shadow), each with beam, level and phasor registers and its own complex multiply-accumulate, and a prefetch register that holds a third hypothesis's beam, level and phasors. The statistic S and snapshot count of the active hypothesis. Double-buffered beam sample. Loads come from one fetch stream, stream A for the even lanes and stream B for the odd ones
   * - ``energy_unit``
     - Two E pipelines shared by all lanes in round robin, two lanes a cycle, with the SPRT update and decision
   * - ``scheduler``
     - Decision collection, survivor ranker, child expander, queue regions with their pointers and two pops a cycle, live-hypothesis count, dispatch of up to two hypotheses a cycle, one to each lane class, with queue bypass, command-queue credits, the search sequence and the search counters
   * - ``codebook_fetch``
     - Two fetch streams through the three codebook macros, stream A on port 0 and stream B on port 1, each with its own address registers and its own capture registers at its port's data pins, and each with a 96-bit phasor broadcast to the five lanes of its class. AXI access to the codebook through port 0 while no search runs
   * - ``stats_unit``
     - Statistics record writes, one record a cycle into each statistics macro through a write register of one record per macro, AXI reads of the records, and their collisions
   * - ``command_out``
     - 24-entry command queue and the registered output at the east pins
   * - ``config_regs``
     - Configuration and status registers, AXI request execution in the core clock, and the core reset sequence
   * - ``axi_slave``
     - AXI4-Lite protocol in the AXI clock, one read and one write in flight
   * - ``clock_gate``, ``reset_sync``, ``sync_bit``
     - Wrappers of sky130_fd_sc_hd__sdlclkp and of the synchronizer flops
   * - ``sram_512x32``, ``sram_256x32``
     - Wrappers of the SRAM macros. The 512x32 wrapper brings out the read port 1, which the codebook macros use and the statistics macros tie off. The 256x32 wrapper ties port 1 off
   * - ``bsp``
     - Top level, wiring only

``LANES`` is a parameter of ``bsp``, 10 by default. Ten updates every eight cycles need at least ten lanes, and two E pipelines serve up to 16 lanes. With ten lanes each class has five.

Size
~~~~

The requirement expects about 39,000 cells as placed. The first synthesis of the full design with ten lanes gave 54,686 cells, of which 9,605 are registers (flat synthesis at ss_100C_1v60, kept registers), and placement with scan flops and repair buffers gave 64,569 cells besides the taps (run 001). Ten lanes are the fewest that meet the throughput, and 11 or 12 would move the size further from 39,000, so ``LANES`` stays at 10 and the plan is about 55,000 cells from synthesis and 65,000 as placed. The function is unchanged. Run 006 synthesized 54,763 cells and placed 66,204. The cell count in the specification's limits, 78,000, is a ceiling at twice the requirement's 39,000 and not a planned size. The prefetch registers and the broadcast stages added after the RTL freeze raise the flat synthesis to 58,618 cells, of which 10,886 are registers, and placement to 70,043 cells besides the taps (``make synth`` and ``make place`` at commit 4f4d00a). With the larger statistics buffer and the queue entries of whole families, the flat synthesis gives 61,302 cells, of which 11,386 are registers, and placement 72,921 cells besides the taps (``make synth`` and ``make place`` at commit 4b5084d).

Release 2.0 synthesizes flat to 61,804 cells, of which 11,155 are registers, and places 73,989 cells in the base outline and 73,873 in the compact one besides the taps (``make synth`` and ``make place`` at commit 57acc44). The table gives a synthesis of the whole design with the hierarchy of every unit kept, for release 1.2 at commit 4b5084d (62,241 cells in all) and for release 2.0 at commit 57acc44 (62,367 cells).

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Unit
     - Release 1.2
     - Release 2.0
     - Note
   * - ``lane``
     - 3,456 each
     - 3,461 each
     - 34,610 for ten lanes in release 2.0
   * - ``energy_unit``
     - 6,183
     - 6,275
     -
   * - ``scheduler``
     - 12,336
     - 14,263
     - Ranker 8,469 and 8,595, queue regions 2,459 and 3,025. Release 2.0 adds the second pop, the second dispatch and the ten skid registers of each lane class
   * - ``codebook_fetch``
     - 343
     - 473
     - Release 2.0 adds stream B's address and capture registers
   * - ``command_out``
     - 2,108
     - 3,210
     - 16 and 24 entries
   * - ``config_regs``
     - 2,081
     - 2,007
     -
   * - ``stats_unit``
     - 3,632
     - 399
     - Write buffer of 16 two-word records, and a write register of one record for each macro
   * - ``snapshot_in``
     - 523
     - 533
     - Four delayed copies of the broadcast
   * - ``axi_slave``
     - 337
     - 338
     -
   * - ``bsp``
     - 138
     - 252
     - Top level

The ranker is the main excess over the plan. It inserts up to two survivors a cycle into a list of 16 entries kept in score order, which takes 32 comparators of 32 bits, and it holds 32 survivors waiting for early expansion.

Release 2.0's second stream, pop and dispatch and its longer command queue add about 3,400 cells, and the one-word record takes about 3,200 out of ``stats_unit``, so the flat synthesis stays within 300 cells of release 1.2's 61,586. The base floorplan reads 47.38% and the compact one 64.80%, both inside their windows, so neither outline is derived again.

Lane
~~~~

A lane's two slots each hold a beam index, a level, 96 bits of phasors and a 22-bit complex accumulator. Both slots accumulate every snapshot with their own phasors. A third hypothesis waits in the lane's prefetch register, which holds only its beam, level and phasors and has no multiplier. A load goes to the active slot of an empty lane, else to the shadow slot, else to the prefetch register. Every lane takes its loads from the fetch stream of its class, so it needs no select between the streams.

When the active hypothesis decides on snapshot n, its decision arrives while the lane accumulates snapshot n+1. On a final decision, registered in the energy unit at edge d, the lane takes the decision at edge d + 1. The shadow hypothesis then becomes active, and its accumulated sample of n+1 is its first update if it was loaded before n+1 began. At the same edge d + 1 the prefetch register moves into the freed slot, which becomes the new shadow and accumulates from snapshot n+2 on. A hypothesis that decides on its first snapshot therefore finds a shadow that has accumulated the next snapshot, and the lane loses no snapshot, as long as the prefetch register was refilled in time.

Lane pair c (lanes 2c and 2c+1) receives the broadcast samples c edges after lane pair 0, through one register stage per pair in ``snapshot_in``. Each pair so completes its beam samples in the edge in which the energy unit takes them, and every lane sees its own decision 5 edges after its own last sample, whatever its number. The move from the prefetch register then always lands one edge before the first sample of snapshot n+2 reaches the lane. Without the delay, lanes 4 to 9 would decide one to three edges too late for the move. The register stages also break the snapshot bus into five shorter segments, one for each lane pair. Their valid bits are cleared by the core reset, like the broadcast register, so no sample from before a reset reaches a lane after it.

A load arriving in the edge in which the lane frees a slot goes to the position that the rule gives after the move, so a lane never drops a load. A final decision with an empty prefetch register leaves the shadow slot empty, and the next load goes there.

Each lane has its own clock gate, which stops both slots while the lane holds no hypothesis.

Energy unit
~~~~~~~~~~~

Lane j hands its beam sample to E pipeline j mod 2 in cycle floor(j/2) after lane pair 0's sample is complete, which is the edge at which lane j's own sample completes. Each pipeline rounds, squares, updates S and decides in registered stages. Ten lanes are served in five cycles, well inside the eight cycles of the next snapshot.

Scheduler
~~~~~~~~~

The scheduler takes up to two decisions a cycle, one from each E pipeline. It queues each accept's command at once and writes accepted survivors into the ranker. It sends every decision's record to ``stats_unit`` on the record port of its pipeline, record 0 for pipeline 0 and record 1 for pipeline 1. A lone decision of pipeline 1 stays on record port 1, because the port names the statistics macro that takes the record. The ranker keeps its 16 entries in registers and keeps its best eligible survivor registered for the expander. The queue regions live in ``u_queue0`` (levels 0 and 2) and ``u_queue1`` (levels 1 and 3), so that a parent's region and its children's region are never in one macro. Each region has a read and a write pointer in registers. Up to two hypotheses a cycle leave the regions' registers (section Dispatch).

Statistics writes
~~~~~~~~~~~~~~~~~

A record is one 32-bit word (interface description, section Statistics record), and the record of beam b lies in ``u_stats0`` for even b and in ``u_stats1`` for odd b. E pipeline p decides only for the lanes of parity p, which hold only beams of parity p, so the records of pipeline 0 go to ``u_stats0`` and those of pipeline 1 to ``u_stats1``. Records arrive one edge after their decisions, at most one a cycle from each pipeline, on the record port of that pipeline. Each macro writes one record a cycle through port 0, so a record never waits, and each macro needs a write register of one record and no buffer. The bound of the write buffer is thus one record per macro. An assertion in ``stats_unit`` checks in every run that the beam parity of every record equals the number of its record port, and so of its macro. With that, two records of one cycle always go to different macros, and no macro receives a record while its write register still holds one.

An AXI read of a record goes through port 0 of the record's macro, in a cycle in which that macro takes no record. The write goes first and the read waits. A class has five lanes, and each lane decides at most once in any 8 cycles, so a macro takes at most five records in any 8 consecutive cycles, and a read waits at most five cycles.

Release 1.2 kept a record of two words, one in each macro, and wrote one record a cycle from a buffer of 16 records, of which at most 13 could be full while one fetch a cycle fed the lanes. Every final decision writes a record, so the first-snapshot mix was bound at 8 updates per snapshot by the writes alone. Two single-port macros take 16 words per snapshot, so a record of two words could not reach ten at any buffer depth. Two records of one word a cycle, one in each macro, take 16 per snapshot, and the ten lanes make at most 10.

Pipeline and latency
--------------------

All times are in ``clk`` edges. Let t be the edge at which the last sample of a snapshot is taken at the ports. The decision of the hypothesis in lane j on that snapshot is registered at edge t + 7 + floor(j/2).

.. list-table:: Accept to command and to child, from the accept at edge a
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Edge
   * - Accept registered in the decision output
     - a
   * - Beam command registered in the scheduler, survivor written to the ranker
     - a + 1
   * - Command in the queue's output register, ``cmd_valid`` high
     - a + 2 (bound a + 4)
   * - Child index registered, ranker and queue bypassed
     - a + 2
   * - Codebook macros sample the address
     - a + 3
   * - Read data captured at the macros
     - a + 4
   * - Phasors, beam and level loaded into a free lane
     - a + 5 (bound a + 7)

These hold without contention, that is with an empty command queue, an empty ranker and child region, and a free lane in the class of each child. The first two children of the accept take the queue bypass together, each on the fetch stream of its class, so both are loaded at a + 5, and the bypass adds no stage to either stream. A hypothesis loaded into lane j at edge E takes part in every snapshot whose first sample is taken at the ports at edge E - floor(j/2) or later, because lane j sees the samples floor(j/2) edges late. A hypothesis that moves from the prefetch register into a slot at edge E takes part by the same rule. Each queue region keeps its next seven entries in registers, so a child behind other entries of its region reaches a lane in the same four edges from its dispatch as a bypassed one, and a child that has to be read back from the macro first takes four edges more.

Throughput
~~~~~~~~~~

Every active hypothesis is updated by every complete snapshot, so ``LANES`` lanes make ``LANES`` updates every eight cycles when snapshots arrive back to back and no lane waits for a hypothesis. ``UPDATE_COUNT`` counts only updates that enter a hypothesis's statistic. The sustained workload reads it with ``SNAPSHOT_COUNT`` and ``OCCUPANCY_COUNT`` over windows that include decisions, and reports updates per snapshot with the lane occupancy.

A lane makes its update on snapshot n+2 only if a hypothesis accumulated n+2 from its first sample. That is the active hypothesis if it continues, else the shadow. When the shadow itself decides on its first snapshot, the next hypothesis must have been in the freed slot by the first sample of n+2. The decision on n is registered at edge d, 5 edges after the lane's last sample of n, and by the rule above the freed slot must hold its next hypothesis by edge d + 2 to take part in n+2. A refill that the scheduler dispatches in the cycle after d reaches the lane at d + 4 (fetch registers at d + 1, macros sample at d + 2, capture at d + 3), so it cannot arrive in time. The prefetch register removes that wait. The refill of the prefetch register, requested at d, has until edge d + 8k + 2, with k the snapshots of the next hypothesis, because a load that arrives in the two edges after the next final decision goes straight into the freed slot.

In a mix whose hypotheses average k snapshots, the lanes need 10/k new hypotheses per snapshot and make as many final decisions, each with its record. The worst mix is the first-snapshot mix, in which every hypothesis decides on its first snapshot (k = 1). It needs 10 new hypotheses and 10 records per snapshot, 5 of each in each class, and every stage on the way serves more:

* Fetch: two fetches a cycle, one on each stream, start up to 16 hypotheses per snapshot, 8 on each stream against the 5 that a class of five lanes needs.
* Queue regions: two pops a cycle take up to 16 hypotheses per snapshot from the regions' registers.
* Expander: one entry of four children a cycle, up to 32 hypotheses per snapshot.
* Statistics: two records a cycle, one in each macro, up to 16 per snapshot, 8 in each macro against the 5 of a class (section Statistics writes).

The lanes, at 10, are therefore the limit of this mix as of every other. In release 1.2 one fetch a cycle and one record a cycle each bound it at 8, and the bench measured 8.08 updates per snapshot.

The order of dispatch alternates in parity within each region. The first child of beam b at level l is base(l+1) + 4(b - base(l)), and base(l+1) = R(4^(l+1) - 1)/3 has the parity of R, so every entry that the expander writes holds four consecutive indices that begin with the parity of R and end with the other. An entry whose first child or first two children took the bypass was the only one of its region when it was written, and it also ends with the other parity. The roots, 0 to R - 1, are one entry. Two hypotheses of one parity therefore follow each other only where the order passes from one region to the next, and there H2 waits for the next cycle.

In the first-snapshot mix every lane decides on every snapshot, lane pair c at d + c, with d the decision of lane pair 0. The two lanes of a pair are of different classes, so their two refills leave together as H1 and H2 in the cycle after d + c and are loaded at d + 4 + c. Each is needed by d + 10 + c (k = 1), so every lane has six edges to spare on every snapshot, however long the run lasts. While the run is above level D, each lane holds three hypotheses above it, the active one deciding on snapshot n, the shadow accumulating n+1 and the prefetch register holding the one for n+2. The cap of three a lane (section Expansion) therefore holds back no refill. A refill held back a cycle at a region boundary delays the refills behind it by one cycle, and the three cycles without decisions at the end of the snapshot take the delay back. Release 1.2 dispatched the ten refills one a cycle in lane order, and from the third such snapshot in a row on its single fetch held the lanes to 8 updates per snapshot. Hypotheses of two or more snapshots in step need ten refills in 16 cycles or more.

This needs the hypotheses to be waiting. Each queue region keeps its next seven entries in registers, and refills them from its macro, reads ahead of the expander's writes. The expander writes an entry straight into the registers while none of the region's entries is in the macro or on its way back and the registers have room, and otherwise into the macro, which keeps the order. Early expansions fill a region beyond its registers whenever the ranker is full. In the bench's workload at commit 4b5084d, regions 2 and 3 held up to 56 and 41 hypotheses in 14 and 11 entries (``make check-ranker``). Queued one child to an entry, as the frozen RTL did, the path through the macro gave only half a hypothesis a cycle, 4 per snapshot, below the 5 that hypotheses of two snapshots need, and the bench measured 9.415 updates per snapshot for hypotheses of two snapshots in step at commit 43fec84.

The old arrangement, without the prefetch register, lost a snapshot after every first-snapshot decision, and about six shadows were refilled in time when ten lanes decided together. In run 005 the bench measured 9.2 updates per snapshot in a search in which a third of the hypotheses decided on their first snapshot and the rest after two to four.

These bounds remain:

* The command port carries one command a cycle, so sustained accepts stay at 8 per snapshot or fewer. A mix in which more than eight of every ten decisions accept is bound below ten by the requirement's own interface. In the first-snapshot mix a share f of accepts above 0.8 holds the block at 8/f updates per snapshot.
* The queue is read in order and each class has five lanes. When the next hypothesis belongs to a class whose lanes all hold three, it waits in that class's skid registers while hypotheses of the other class behind it go on. Once those ten registers are full, nothing leaves the queue, and the other class can run out of hypotheses. In the first-snapshot mix both classes free one position a lane on every snapshot and the order alternates, so this does not arise. When the hypotheses of one parity are lastingly longer than those of the other, the short class is served at about the long class's rate once the skid registers fill, and no finite number of them removes this. With strict pairs and no skid registers the staggered mix gave 9.849 updates per snapshot, with eight registers 10.0 on seven of eight seeds and with ten on all eight (bench workload, seeds 1 to 8, commit 22b6a30 and trials of it).
* A region served from its macro spends one write and one read of the macro's single port on each entry, so it gives one entry of four hypotheses every two cycles, two hypotheses a cycle. This matches the two fetches with nothing to spare, and an entry that lost children to the bypass gives fewer.
* Early expansion fills regions beyond their registers, so that they are served through their macros as above. The cap and the room in the ranker and its buffer can hold back the next hypothesis above level D, and since the queue is read in order nothing leaves it then, not even a hypothesis of level D behind it.

Command entries
~~~~~~~~~~~~~~~

While every lane is active, the end word and the ten active hypotheses hold 11 of the command queue's entries, and 13 are left for accepts whose commands the serializer has not yet taken. Rejects and truncations return their entries at once. An accept at edge a keeps its entry until its command is taken, at a + 3 at the earliest and one command a cycle. The hypothesis that becomes active in its lane at a + 1 is granted an entry at a + 2 at the earliest, when one is free. No hypothesis waits for an entry as long as, at every grant, the accepts registered up to the decision edge less the commands taken up to the following edge number at most 13.

In a run of accepts in step that begins with no command waiting, lane pair c of the run's snapshot k (counted from 0) accepts at d + 8k + c. After the run's first lane pair, 10k + 2c + 2 accepts are registered by then and 8k + c - 1 commands are taken by the next edge, which leaves 2k + c + 3. The count grows by two per snapshot of the run and peaks at each snapshot's last lane pair, at 2(k + 1) + 5. It stays within 13 through four whole snapshots (13 at k = 3, c = 4) and the first three lane pairs of the fifth. Lane pair 3 of the fifth snapshot is the first that can find too few entries, and only when both of its lanes accept, as the run's 47th and 48th accepts. A run of 47 accepts or fewer, whatever lane pair it begins at, so waits for nothing. A hypothesis that waits takes part from the first snapshot whose sample the energy unit takes after its lane holds an entry (section Dispatch).

In the bench's first-snapshot mix (R = 6, D = 3) every beam of levels 0 to 2 accepts. Half of the leaves are planned to accept, and a third of all leaves are then made to truncate on their one snapshot, so about one leaf in three accepts and about half of all decisions accept. Between runs the serializer, at 8 a snapshot, therefore empties the queue quickly. Deepest-first dispatch sends level 2 while region 3 is empty, and the cap holds at most 30 hypotheses above level D in lanes and fetch pipelines. Once one of them accepts, its survivor is released into region 3, and every later accept of level 2 adds a survivor of four leaves, against at most two hypotheses dispatched a cycle. Region 3 is then refilled faster than it empties, and level 2 leaves region 2 again only in a cycle in which region 3 holds a single hypothesis, as H2, or none, while the expander serves another region. A run of the mix so holds the hypotheses above level D that were in lanes and fetch pipelines when its first level-2 hypothesis accepted, at most 30, the few that leave region 2 in such cycles, and the accepting leaves among and around them. A run of 30 in step takes at most 11 of the 13 entries (k = 2, c = 4, and no more at any other first lane pair). A run of 47 would need 17 leaves accepting beside the 30, each with a chance of about one in three. The bound therefore rests on the cap and on the share of leaves that accept, and not on a limit of the design. A mix whose leaves all accept makes runs as long as its search, and the command port then bounds it as above. At the start of a search every decision accepts until the first leaf decides, and the hypotheses of level 1, which the cap counts as well, lengthen that run. Its length is not derived here, and the measurement of release 2.0 shows whether its last lanes wait.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Instances
     - Macro
     - Content
   * - ``u_codebook0..2``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - Word m of every beam's phasor vector. Port 0 serves stream A and the AXI codebook access, port 1 serves stream B
   * - ``u_stats0..1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - The statistics record of beam b, in ``u_stats0`` for even b and in ``u_stats1`` for odd b, at word floor(b/2). Words 256 to 511 are not used
   * - ``u_queue0..1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Queue regions of levels 0 and 2, and of levels 1 and 3, 128 entries each. Entry bits 8:0 hold the first beam index and bits 11:9 the count of hypotheses, 1 to 6, never 0

Every macro is used through port 0 in the core clock. The codebook macros also read through port 1, whose clock ``clk1`` is the core clock, and the statistics and queue macros keep port 1 tied off. A macro samples its inputs at the rising edge and returns read data after the falling edge. Each read is captured by a register placed at the data pins of its port (``dout0`` or ``dout1``), which so gets half a period less the macro's delay. Nothing else uses read data in the cycle in which it appears.

Each fetch stream has its own pipeline through all three codebook macros, since each macro holds a third of every phasor vector. For a hypothesis dispatched in the cycle after edge e, the stream's address and select registers at the macros take the beam at e + 1, the macros sample it at e + 2, the stream's capture registers take the three words at e + 3, and the lane loads them at e + 4. AXI reads and writes of the codebook use port 0 and are refused while a search runs, so they never meet a fetch.

Regions 0 and 1 never reach their macro, because region 0 holds one entry (the roots) and region 1 at most six (one family for each root), which their seven registers always take.

Every macro input, of either port, comes from a register without asynchronous reset. The chip selects (``csb0``, and ``csb1`` of the codebook macros) are held inactive by a synchronous reset, so a reset never writes a word and never starts a read.

Half-cycle budget
~~~~~~~~~~~~~~~~~

The read data path starts at the falling edge, 6.51 ns after the rising one. The macro's typical view gives 0.38 to 0.53 ns from the falling edge to data, and 0.62 ns with the 17.7% derate of a typical-only view at the long-life grade. With 0.4 ns of setup uncertainty and 0.1 ns of register setup, about 5.4 ns remain for the wire to the capture register and its clock skew. The capture registers therefore sit at the data pins, and the path from the capture register onward has a full period. The capture registers of the codebook macros' port 1 sit at the ``dout1`` pins, on the macro's north edge in R0, with the same half-period budget, and the path from them to the odd lanes has a full period. The read delay is an extrapolated estimate, as the next section explains.

Input transitions
~~~~~~~~~~~~~~~~~

The macros' view is characterized for transitions of 1.25 to 40 ps at every input and at the clock pin, and it limits the address and mask pins (``addr0``, ``wmask0`` and ``addr1``) to 0.04 ns, the top of that range. No cell of the library reaches it at the slow corner, because even buf_12 driving only the 6.9 fF pin gives 0.042 ns. Sign-off therefore holds these pins to the constraints' data limit of 0.75 ns, and the layout held them to the same limit up to run 006.

The worst transitions at ss_100C_1v60 on the routed layouts, with their extracted parasitics and the long-life derates, are given below for run 006, before the 0.2 ns limit, and for release 2.1 (``make report-transitions`` on the final layouts of run 037). The clock pins are held to the long-life clock limit of 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 24 24

   * - Pins
     - Limit
     - Run 006
     - Run 037, base
     - Run 037, compact
   * - ``addr0``
     - 0.2 ns
     - 0.535 ns
     - 0.116 ns (``u_codebook2``)
     - 0.172 ns (``u_stats0``)
   * - ``wmask0`` (codebook macros)
     - 0.2 ns
     - 0.405 ns
     - 0.138 ns (``u_codebook1``)
     - 0.120 ns (``u_codebook2``)
   * - ``addr1`` (codebook macros)
     - 0.2 ns
     - tied off
     - 0.164 ns (``u_codebook1``)
     - 0.135 ns (``u_codebook1``)
   * - ``din0``
     - 0.75 ns
     - 0.569 ns
     - 0.616 ns (``u_codebook2``)
     - 0.619 ns (``u_codebook2``)
   * - ``csb0``
     - 0.75 ns
     - 0.321 ns
     - 0.412 ns (``u_stats0``)
     - 0.400 ns (``u_stats1``)
   * - ``csb1`` (codebook macros)
     - 0.75 ns
     - tied off
     - 0.451 ns (``u_codebook0``)
     - 0.318 ns (``u_codebook2``)
   * - ``web0``
     - 0.75 ns
     - 0.429 ns
     - 0.416 ns (``u_codebook1``)
     - 0.357 ns (``u_codebook2``)
   * - ``clk0``
     - 0.5 ns
     -
     - 0.169 ns (``u_codebook1``)
     - 0.166 ns (``u_codebook0``)
   * - ``clk1`` (codebook macros)
     - 0.5 ns
     -
     - 0.108 ns (``u_codebook1``)
     - 0.112 ns (``u_codebook0``)

In run 006 the address and mask nets were driven from up to 700 um away and buffered only to the 0.75 ns limit. Sign-off's own extraction gave 0.565 ns at ``u_stats1`` ``addr0[1]`` in run 006 and 0.158 ns at ``u_stats0`` ``addr0[1]`` in run 008.

The address and mask pins are now limited to 0.2 ns. A transition inside the characterized range cannot be reached, so the limit is set where a driver beside the macro holds it with room to spare. At the slow corner a buf_4 gives 0.06 ns into the pin's 6.9 fF and reaches 0.2 ns only at about 40 fF, so a buffer within some 100 um of the pin meets the limit. A scan register drives a pin directly only from close by, because sdfxtp_1 reaches 0.2 ns at about 12 fF. At 0.2 ns the pins lie five times above the characterized range instead of nineteen times, and run 008 met the limit with at least 0.041 ns (20%) to spare, run 030 with at least 0.032 ns. The timer takes no transition limit on a pin from the constraints, so the layout's run-time macro views carry 0.2 ns in place of the kit's 0.04 ns, and repair holds the pins to it. Sign-off still holds them only to 0.75 ns, so the 0.2 ns rests on the layout's repair and on the measurement above. ``din0``, ``csb0``, ``web0`` and ``csb1`` have no pin limit in the view and are held to 0.75 ns alone. Stream B drives ``addr1`` and ``csb1`` of the codebook macros, and ``addr1`` is held to 0.2 ns like ``addr0``.

Every figure through the macros is therefore an extrapolated estimate, besides resting on a typical-only view. Every switching input edge and every clock edge at the macros lies beyond 40 ps, and the view's tables are flat across their grid: setup is 0.103 ns and hold -0.056 ns at every point, and the read delay depends on the load alone. The timer carries these values unchanged to the slower edges, and nothing in the view says how the macro behaves there.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Clock
     - Source port
     - Period
     - Sinks
   * - ``clk``
     - ``clk``
     - 13.020 ns (76.8 MHz) in mode ``func``, 50 ns in ``shift``
     - All core logic and the seven macros
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 26.040 ns (38.4 MHz) in ``func``, 50 ns in ``shift``
     - ``axi_slave`` and the reset synchronizers

The AXI clock is divided from the core clock outside the block and rises with every second rising edge of ``clk``. The constraints declare both clocks with aligned edges, so every path between them is a 13.02 ns setup path, timed as a synchronous path. No asynchronous clock enters the block.

Each clock has its own tree. The two trees share no buffer, so hold between them gets no pessimism removal. The AXI tree is therefore delayed at its root until its mean arrival lies within 0.3 ns of the core tree's at both corners. The tree builder roots it in a large inverter (41 fF at its input at the slow corner), which the delay cells are too weak to drive within the clock-path transition, so a clock buffer drives the root's input and the delay cells stand ahead of it, each driving the next cell's small input. The tree stage stops, and the insertion check fails, where a pin on a clock's chain from its port to its tree's root is slower than the layout constraints' 0.26 ns clock-path transition at either corner.

Insertion budget
~~~~~~~~~~~~~~~~

The requirement caps the insertion delay at 3.5 ns to every register and macro clock pin, at every corner with its derates, because the front end and the serializer share the chip's tree. The core clock enters on met4 at the south edge just east of the statistics macros, the point nearest the centre that no macro blocks, so the farthest sink is about 1.5 mm away. The trunk above the leaf buffers runs on met3 and met4 at twice minimum width, whose lower resistance keeps a 1.5 mm trunk with repeaters under about 2 ns at the slow corner with the 12.35% derate. The leaf level takes the rest.

The twelve clock gates (one for each lane, the ranker and the configuration registers) each drive 400 to 1,000 registers. The trees below the gates are built before the trees from the clock ports, so that the tree builder knows the delay behind each gate and taps the gates early, at about 1.1 ns at the slow corner. Built in one pass, the gates were tapped at the depth of the registers, and the gated registers came about 0.4 ns later than the others.

The tree builder holds every branch to its slowest one, and its latest sink moves by some tenths of a nanosecond between builds of one placement. Once each trial tree is built, its late branches are trimmed: the cell that heads the branch of the latest sink (a leaf buffer, a tree cell above it or a clock gate) is moved to an earlier net of the tree of the same polarity, behind the same clock gate or AXI delay cell and within 400 um, and the move is kept only if the latest sink comes earlier, or as early with fewer sinks within 3 ps of it, and if, at the slow corner with the maximum RC rules, no sink comes more than 3 ps later, the edges that the moved cell drives keep their limit or get no slower, and every pin of the net that receives the cell keeps its limit: 0.21 ns at a register or macro clock pin and 0.26 ns at any other pin. A moved cell brings its input and the wire to it onto the receiving net, and a far cell can bring hundreds of microns. Its load makes every sink below the receiving net later, and routing adds more to a loaded trunk than the estimate does, so that sinks a move makes later can end as the latest of the routed layout. The trial with the earliest latest sink after its trim is built again. At the end of the tree stage no clock net may stand more than 10 ps past these limits, or, where the builder left it past them, more than 10 ps beyond that, so that the strip trunk's root, the AXI tree's driver and delay cells, the moves off the supply grid's stacks and the legalizations are held as well. Under these rules the trim makes few moves: one in the kept base tree (leaf clusters of 28, 3.239 to 3.238 ns with the maximum RC rules) and none in the kept compact tree (clusters of 48, 3.304 ns) (run 037).

Port 1's strip (section Port 1 strip) lies about 1.85 mm north of the clock pin, beyond every other sink. Among the port tree's sinks, its 96 capture registers and three ``clk1`` pins widened the tree and made every sink about 0.4 ns later (3.665 ns at the tree stage of the first 2.0 layout). They therefore have a trunk of their own. A clock buffer beside the clock pin drives them, the tree builder builds the trunk and its leaves with the trees below the clock gates, and the buffer joins the port's net only once the port tree is built, so that the port tree spans the same sinks as before and does not delay the buffer to balance it. The trunk runs north through the lane band and the channel between ``u_codebook1`` and ``u_codebook2``, whose middle lies within 10 um of the clock pin's x. The strip so takes its clock about 0.5 ns ahead of the registers it feeds, which the paths from the capture registers to the lanes pay in hold margin, and the paths into the macros' ``addr1`` pins in setup. Release 2.0's placement also gave later trees than release 1.2's at the four leaf cluster sizes tried before (3.33 to 3.73 ns with the maximum RC rules after the trim), and the earliest at 56, so nine sizes are tried.

Sign-off also holds the transition at every register clock pin to 150 ps at the typical corner. Clock edges at the slow corner, for which the tree is built, are about 1.7 times as slow, so the layout constraints give the tree a 0.26 ns transition limit in place of the long-life set-up's 0.5 ns. The builder's own estimate leaves some trunk nets past 0.26 ns, and routing adds to every net, so the final layout is held to the set-up's 0.5 ns: ``make check-clock-transitions`` measures every pin on every clock net, from each clock port through the trees and the gated-clock trees, at both corners with the functional and with the shift constraints, on the layout extracted as sign-off extracts it. It stands in for the sign-off command's transition check, which judges every pin against the 0.75 ns data limit only. Every clock buffer, inverter and clock gate keeps four free sites at each side, which leaves the router room for the wide trunk wires and the via stacks on their pins.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Clocks
   * - ``func``
     - 0, 0
     - ``clk`` 13.02 ns, ``axi_clk`` 26.04 ns
   * - ``shift``
     - 1, 1
     - Both 50 ns (20 MHz)

Every register is a scan register, in eight chains stitched by location. The ``axi_clk`` registers form chain 7 alone. The chains are stitched after the first placement and again once the clock tree is built, when each chain keeps its registers and takes those of one leaf net of the tree one after another. Each chain's new first register takes the output of the port buffer that the placement stage put on its ``scan_in`` port, so that the port still drives one buffer beside it. A shift link from one leaf net to another needs hold buffers where the leaves' clocks differ, and such links took 870 of release 1.1's 996 hold buffers. No chain ends on the first stage of a synchronizer. The clock gates are sdlclkp cells with their test enable on ``scan_en``.

Resets
------

Neither reset has an asynchronous effect inside the block. ``rst_n`` and ``s_axi_aresetn`` each pass a two-flop synchronizer (``reset_sync``) in ``axi_clk``, and every register that they clear is cleared synchronously. In scan mode the synchronizers are bypassed by the raw pins.

``rst_n`` first closes the AXI side at an AXI edge, then holds the core in reset from one AXI cycle later. ``axi_slave`` answers a request that it took but did not hand over with SLVERR, and lets any response complete. On release the core leaves reset first and the AXI side opens one AXI cycle later. No port so accepts a transfer while the logic behind it is in reset, and a master never sees a handshake that the block did not count.

No request is handed to ``config_regs`` while the core is in reset. ``axi_slave`` hands a request over only at an AXI edge at which it is open, and it is closed after the closing edge A until one AXI cycle after the release edge D, while the core is held only from one AXI cycle after A until D. A request handed over at A or earlier can still be in the core when the reset begins, because a codebook or statistics read waits for its memory, whereas a register access ends before the reset begins. Such a request was taken but not executed, so it is answered with SLVERR and read data 0, as the interface description states in its section Resets.

``s_axi_aresetn`` clears only ``axi_slave``, synchronously, so the request registers that ``config_regs`` samples never change in the middle of a sample. A request that ``config_regs`` has taken is completed whole.

The minimum lengths in the interface description follow from these chains. ``rst_n`` needs three AXI edges to close the AXI side, one AXI cycle before the core reset, and at least two core cycles of reset for the deepest pipeline (the command queue's output register and the macros' chip selects), which is five AXI cycles. Eight are required to leave margin for the release. ``s_axi_aresetn`` needs three AXI edges to reach the interface and one to clear it, which is four.

Unit interfaces
---------------

``config_regs`` and ``axi_slave`` meet the rest of the core at the signals below. All are in the core clock unless marked. ``reset`` is the core's synchronous reset, active high, from ``config_regs``.

.. list-table:: ``axi_slave`` to ``config_regs`` (four-phase handshake, both sampled synchronously)
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - From
     - Function
   * - ``request_valid``
     - axi
     - A request is held. It stays high until ``request_done`` is seen high, then falls
   * - ``request_write``, ``request_address[13:0]``, ``request_wdata[31:0]``, ``request_wstrb[3:0]``
     - axi
     - Stable while ``request_valid`` is high
   * - ``request_done``
     - core
     - Rises when the request has been executed, falls after ``request_valid`` falls
   * - ``request_resp[1:0]``, ``request_rdata[31:0]``
     - core
     - Stable while ``request_done`` is high
   * - ``core_hold``
     - axi
     - Synchronized ``rst_n``, high while the core is to be held in reset
   * - ``core_running``
     - core
     - High when the core is out of reset, so that ``axi_slave`` can open one AXI cycle later

.. list-table:: ``config_regs`` to the core
   :header-rows: 1
   :widths: 36 64

   * - Signal
     - Function
   * - ``roots[2:0]``, ``deepest[1:0]``
     - ``SETUP`` fields
   * - ``accept_threshold[0:3][31:0]``, ``reject_threshold[0:3][31:0]``
     - Level thresholds
   * - ``bias[0:3][23:0]``, ``shift[0:3][4:0]``, ``max_snapshots[0:3][7:0]``
     - Level update settings
   * - ``search_start``
     - One-cycle pulse on an accepted ``START``
   * - ``search_number[15:0]``
     - Number of the running or last search, raised at ``search_start``
   * - ``search_busy`` (in)
     - From the scheduler, high from the cycle after ``search_start`` until the end word is queued
   * - counters (in)
     - ``snapshot_count``, ``malformed_count``, ``update_count``, ``occupancy_count``, ``accept_count``, ``decision_count``, ``early_count``, each 32 bits, kept by the units that see the events
   * - ``codebook_request``, ``codebook_write``, ``codebook_beam[8:0]``, ``codebook_word[1:0]``, ``codebook_wdata[31:0]``, ``codebook_wstrb[3:0]``
     - Codebook access while no search runs. ``codebook_fetch`` takes it at once
   * - ``codebook_rvalid``, ``codebook_rdata[31:0]`` (in)
     - Read data, a fixed number of cycles later
   * - ``stats_request``, ``stats_beam[8:0]``
     - Statistics read of one record, held until ``stats_rvalid``
   * - ``stats_rvalid``, ``stats_rdata[31:0]`` (in)
     - Read data, after the record writes of the record's macro (section Statistics writes)

RTL freeze
----------

The RTL is frozen at commit 73dd30e, the first whose testbench passed in full and whose layout was placed, routed and judged by sign-off (runs 001 and 002). The outline that the 46% starting utilization gave is frozen with it: a core of 2,796.34 x 1,863.20 um and a die of 2,816.58 x 1,884.96 um (5,309,141 um2), which the specification's limits hold as a goal on die_area_um2. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and runs/ records it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 36 46 18

   * - Change
     - Reason
     - Record
   * - ``command_out`` reads its 15 storage entries by comparing the read pointer with each entry, and gives zero for the pointer value 15, which never occurs. Synthesis grows by 57 cells to 54,820.
     - The reference of the equivalence check flagged the indexed read ``storage[read_pointer]``, whose 4-bit pointer can name a sixteenth entry that the storage lacks. Simulation gives x there, and the proof let the netlist take any value, so that read was not compared. After the change the reference has no x from it.
     - run 008
   * - Commit 4f4d00a gives each lane a prefetch register, delays the broadcast by one register stage for each lane pair, fills a lane with up to three hypotheses, and caps hypotheses above level D at 28 with a 32-survivor early-expansion buffer.
     - Finding R5 of the design review. The old lanes lost a snapshot after every decision on a first snapshot and refilled only about six shadows in time when ten lanes decided together (9.2 updates per snapshot in run 005). The Throughput section derives the gain, and the design review's section on the lane change lists the cases that its reading found.
     - Bench at b0287d9
   * - The statistics write buffer grows from 8 to 16 records.
     - With the prefetch registers a lane can decide on first snapshots in a row, and up to 13 records can wait (section Statistics writes).
     - Commit 352bf39
   * - Commit 4b5084d queues a whole family as one entry, as the sections Expansion, Dispatch and Memories specify.
     - With one child to an entry, a region that early expansions had filled beyond its seven registers was served through its macro at half a hypothesis a cycle. At commit 446cf46 the workload measured 9.415 updates per snapshot for hypotheses of two snapshots in step and 9.897 in the whole mix (seed 1).
     - Bench at 4b5084d
   * - ``codebook_fetch`` fetches up to two hypotheses a cycle, stream A through port 0 and stream B through port 1 of the codebook macros, each stream with its own address and capture registers. The 512x32 wrapper brings out port 1.
     - When every hypothesis decides on its first snapshot, release 1.2 measured 8.08 updates per snapshot against the goal of 10.0, because one fetch a cycle starts at most 8 hypotheses per snapshot (section Throughput).
     - Release 2.0
   * - Each lane takes loads from the stream of its class only, the even lanes from stream A and the odd lanes from stream B.
     - Finding D3 of the design review: a select between the two streams at every lane costs about 1,070 cells, and the frozen base die leaves only about 1,400 to 2,400 cells to the top of its utilization window for the whole change.
     - Release 2.0
   * - The scheduler dispatches up to two hypotheses a cycle, one to each class, through ten skid registers for each class that keep the order within the class, and the queue bypass takes the first two children of an entry.
     - Two fetches a cycle need two dispatches a cycle to reach the figure of 10.0, and the bypass of two children keeps the latency from accept to child at a + 5. Without the skid registers a class whose lanes were full held back the other, and the staggered mix fell to 9.849 updates per snapshot (section Throughput).
     - Release 2.0
   * - ``queue_regions`` gives up a second hypothesis a cycle, from the head entry, the next entry or the next region.
     - Finding D1 of the design review: with one pop a cycle from the head of the deepest region, refills from the queue stayed at 8 per snapshot and the second stream served only bypass cycles.
     - Release 2.0
   * - ``command_out`` holds 24 entries instead of 16.
     - Finding D2 of the design review: with 16 entries the ten active hypotheses and the end word left five for accepts, which a run of level-2 accepts at ten a snapshot used up in about 20 cycles (section Command entries).
     - Release 2.0
   * - The statistics record is one word. ``stats_unit`` writes the records of pipeline 0 into ``u_stats0`` and those of pipeline 1 into ``u_stats1`` through a write register of one record per macro, and the scheduler no longer moves a lone record of pipeline 1 to record port 0.
     - A two-word record took both statistics macros for each record and held the first-snapshot mix at 8 records per snapshot (section Statistics writes). Finding D4 of the design review sized the fields, and finding D3 counted on the smaller write buffer to offset the growth of the second stream.
     - Release 2.0
   * - ``config_regs`` refuses a write of ``ACCEPT_l`` or ``REJECT_l`` outside the range of the recorded statistic, and both reset to values inside it.
     - Finding D4 of the design review: the record stores a narrower S', and an accept at a threshold beyond its range would record a value below the threshold that it crossed.
     - Release 2.0
   * - The scheduler caps hypotheses above level D at 3 x ``LANES`` instead of 28. The early-expansion buffer follows the cap, 34 survivors with ten lanes, and the queue regions' counts of hypotheses take the width of the bound in section Expansion, 8 bits with ten lanes.
     - A lane whose hypotheses decide on their first snapshot holds three at once, so the cap of 28 held the lanes to 28/3 hypotheses a snapshot above level D, whatever their number. A search whose levels above D decided on their first snapshot made 8 updates in every third snapshot of its level-2 phase, 9.33 on average, while level-2 hypotheses still waited in the queue.
     - Release 2.1
   * - ``survivor_ranker`` holds new early expansions for an edge in two staging registers, counted in the fill and offered from there while the early queue is empty, before they join the queue.
     - With 34 places, the merge's overflow drove every place of the early queue, and in the compact outline that path missed the clock by 0.15 ns after the ECO. The order, fill and head of the queue are those of a single queue at every edge.
     - Release 2.1

At commit 4b5084d the workload measures 10.0 updates per snapshot for two snapshots in step and in the whole mix with seeds 1 and 2. When every hypothesis decides on its first snapshot it measures 8.08 with both seeds, against 7.06 and 7.52 at 446cf46, over a window of 25 snapshots that begins with hypotheses already waiting in the lanes. The latencies stay at a + 2 and a + 5 (``+test=workload`` with ``+seed=1`` and ``+seed=2``, and ``+test=latency``, in the bench that ``signoff run --only lock,design,bench`` builds).

The outline stays frozen, since the limits hold the die area. The floorplan utilization rises from the 46.02% of run 001 to 46.99% at commit 4f4d00a and 47.52% at 4b5084d, and after placement from 49.40% to 50.00% (``make place``). The floorplan figure so lies above the 46% for which the outline was sized, and the utilization checks hold it between 45.5% and 48%. A change that takes the floorplan figure above 48% cannot keep the frozen die. The outline is then derived again at 46%, and the die goal is listed as open with the new die and its reason. The compact core is derived again at 65% whenever its floorplan figure leaves 64.5 to 65.5% (section Compact outline).

Release 2.0 changes the RTL, the testbench and the layout, so it is a new major release under this rule. Its reason is the first-snapshot figure of 8.08 updates per snapshot against the goal of 10.0, and every other figure must stay as it is (10.0 in the whole mix and in every in-step mix, latencies a + 2 and a + 5). ``LANES`` stays 10, and the seven macros keep their number, size and role. Release 1.2 stays buildable from commit 62e9e11 (run 024). The runs of release 2.0 are recorded in runs/ once its RTL is in place.

Release 2.1 changes the cap of section Expansion and lays the block out again. Its reason is a search whose hypotheses above level D decide on their first snapshot, in which the lanes made 9.33 updates per snapshot, and every other figure must stay as it is.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core area, as the sign-off placement figure counts it. It is taken at the floorplan with the synthesized netlist and its taps, and the outline is set for 46% with a 3:2 aspect ratio.

The floorplan stage derives the outline in two passes, because the tap area depends on the rows and so on the outline. The first pass sizes the core for cells and macros alone, lays out the rows, macros and taps, and measures the taps' share of the row area. The second solves for the core that puts cells, taps and macros at 46%, and the width and height are rounded to the site (0.46 um) and row (2.72 um) grid. In run 001 the synthesized cells took 537,803 um2, the seven macros 1,804,118 um2 and the taps 56,025 um2, so the core is 2,796.34 x 1,863.20 um (5.21 mm2, aspect 1.501) at 46.02%. The die adds a margin of 10.12 um in x and 10.88 um in y, for a die of 2,816.58 x 1,884.96 um. Scan flops and placement repair then raise the figure to 48.1% with the outline unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Macros
     - Place
     - Orientation
   * - ``u_codebook0..2``
     - North row, 50 um below the core edge, 60 um apart from x = 60 um
     - R0, port 0 faces the lane array
   * - ``u_queue0``
     - East column, upper, below the codebook row, 50 um from the east edge
     - MX, port 0 faces the free area to the north-east and west
   * - ``u_queue1``
     - East column, lower, 60 um below ``u_queue0``
     - R0, port 0 faces south and west
   * - ``u_stats0..1``
     - South-west row, 50 um above the core edge, 60 um apart
     - MX, port 0 faces north

The lanes fill the middle band under the codebook row from west to east, with ``snapshot_in`` at the west pins and the snapshot bus running east along them. ``energy_unit`` sits at the centre of the lanes, ``scheduler`` between the lanes and the queues, and ``command_out`` at the south-east corner by its east pins. ``axi_slave`` and ``config_regs`` take the south span east of the statistics macros, where the south pins are. Soft blockages keep placement out of the channels between macros, and the channels keep their tap rows.

Pins: 26 on the west edge (snapshot), 34 on the east edge (commands) and 138 on the south edge (clocks, resets, AXI4-Lite and scan). ``clk`` and ``s_axi_aclk`` are on met4.

Port 1 strip
~~~~~~~~~~~~

Port 1 of a codebook macro faces away from port 0. In R0 its data pins ``dout1`` lie on the north edge, 143.5 to 530.8 um along the macro and about 12.3 um apart, and ``clk1``, ``csb1`` and ``addr1`` lie near the north-east corner and on the east edge, with ``addr1[7:8]`` on the south edge near the east end. The codebook row keeps its place 50 um below the north core edge, so port 1 reads into the strip between the row and the core edge, which faces no logic.

The strip is 45 um tall outside the macros' 5 um halo, 16 rows. A capture register (a scan flop of 9.66 to 11.04 um) is narrower than the pitch of the data pins, so the 32 capture registers of a macro stand side by side in the strip's lowest rows, each above its pin, between the tap cells. The placement stage fixes them there before the first global placement, on the free sites nearest each pin. The half-period read path from ``dout1`` to its capture register so stays a few microns long, and only the full-period path from the capture register to the odd lanes crosses to the cells. The strip keeps its soft blockage for the global placer, because in the first compact trial the placer drew the odd lanes' phasor registers into the open strip beside the capture registers, and lane 1's multiply-accumulate path missed by 2.3 ns at placement. Repair buffers can still stand in the strip.

The captured words run down the channels between the codebook macros and the channel west of ``u_codebook0``, and ``u_codebook2``'s words also along its east side, to the odd lanes. Each channel is 50 um wide between the halos, about 100 met2 tracks and 40 met4 tracks clear of the grid's straps, and carries at most the 64 wires of the two macro halves beside it and the port 1 address and selects. The 96 capture registers and the three ``clk1`` pins take their clock through a trunk of their own, which enters the strip through the channel between ``u_codebook1`` and ``u_codebook2``, on met3 and met4 under the trunk rule (section Insertion budget). The floorplan check fails unless every ``dout1`` pin drives one register in the strip within 20 um of the pin.


Placement density
~~~~~~~~~~~~~~~~~

The global placer spreads the cells until no bin holds more than the target density of 0.62. The outline follows from the 46% utilization, which counts the macros, so the cells leave most of the area between the macros free. In run 006 the placer counted 2.94 mm2 of free area for 0.598 mm2 of cells, a minimum feasible density of 0.204. A target of 0.62, three times that, lets each unit stay compact beside its macros and pins instead of spreading over the whole core, which keeps the snapshot, phasor and command buses short.

Routing bounds the target from above, because signals have only met1 to met4, and met4 loses 18% of its tracks to the grid. At 0.62 the placer's routing estimate put its worst 5% of tiles 1% over capacity horizontally and its worst 1% 11% over (run 006). The global router then left 249 tile edges over the adjusted capacity, each with free tracks, and detailed routing ended with no violation. The density has held at 0.62 since the first layout (run 001), and no other value was tried in a recorded run.

Compact outline
~~~~~~~~~~~~~~~

The compact outline is a derivative of the block in a smaller die, built from the same netlist with ``make OUTLINE=compact``. It keeps the pin edges, layers, grid layers, trunk rule, clocks, modes and every limit of the specification's limits file, whose die area goal it meets with room. It departs from the requirements' outline on purpose, because it starts at 65% utilization instead of 46%, counted as above. Its own floorplan and utilization checks hold 65% with a tolerance of 0.5 points and the orientations of its table below. The derivation gives a core of 2,379.12 x 1,585.76 um (3.77 mm2, aspect 1.500) at 65.01%, with the synthesized cells at 616,468 um2, the macros at 1,804,118 um2 and the taps at 32,048 um2, and a die of 2,399.36 x 1,607.52 um (3,857,018 um2). The outline is frozen at that size.

The macros take 47.8% of the smaller core, so their arrangement decides the rest. The codebook row needs 60 + 3 x 683.1 + 2 x 60 = 2,229 um of the 2,379 um width, so it stays as in the base outline, and the queue column at the east edge then stands under u_codebook2 rather than beside it. A south-west row of statistics macros under the codebook row would leave the cells a band 653 um tall and 1,850 um wide. Each lane's registers then spread along the band, because every lane loads phasors from all three codebook macros above and hands its samples to the energy unit below, and the arrangement was dropped (runs/014 gives the figures of each arrangement that was tried). The statistics macros stand in a west column instead, and the cells take the square between the columns, 1,107 x 1,120 um below the codebook row.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Macros
     - Place
     - Orientation
   * - ``u_codebook0..2``
     - North row, as in the base outline
     - R0, port 0 faces the cells
   * - ``u_stats0``
     - West column, 60 um from the west edge and 50 um above the south edge
     - MY, data pins on the south edge, control pins on the east edge facing the cells
   * - ``u_stats1``
     - West column, 60 um above ``u_stats0``
     - MY, port 0 faces the gap between the two statistics macros
   * - ``u_queue0``
     - East column, 50 um from the east edge and 60 um below the codebook row
     - R0, port 0 faces the gap between the two queue macros
   * - ``u_queue1``
     - East column, 120 um below ``u_queue0``
     - MX, port 0 faces the same gap

Every channel between macros and every strip along the core edge carries a soft blockage, as in the base outline. Three more strips are kept free of cells, because cells placed in them overflowed the horizontal tracks in the trial layouts: the 60 um channel between the codebook row and ``u_queue0``, with the corner east of the codebook row above it, the 176 um strip between the statistics column and ``u_codebook0``, and the strip below the queue column. Signals then cross each of them without cells, and the horizontal tracks of met1 and met3 that the global router leaves after its adjustments (0.55 and 0.85 of 2.94 and 1.47 tracks per um) are enough:

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Strip or channel
     - Height
     - Horizontal tracks
     - Wires that cross it
   * - Codebook row to ``u_queue0``
     - 60 um
     - about 170
     - 19 data pins of ``u_codebook2`` above the column
   * - Between the queue macros
     - 120 um
     - about 340
     - port 0 of both queue macros, about 150
   * - Statistics column to ``u_codebook0``
     - 176 um
     - about 500
     - port 0 of ``u_codebook0`` (80) and the snapshot bus (26)
   * - Between the statistics macros
     - 60 um
     - about 170
     - port 0 of ``u_stats1``, about 80
   * - Below ``u_stats0``
     - 50 um
     - about 140
     - port 0 of ``u_stats0``, about 80
   * - Below the queue column
     - 144 um
     - about 410
     - the command port (34)

The snapshot pins enter the west edge in the strip above the statistics column, the command pins leave the east edge below the queue column, and the other pins stand on the south edge east of the statistics column. The strip keeps its soft blockage, so the timing-driven placer drew the snapshot inputs' buffers up to 479 um into the cells, and the long, resistive wire from a pin to its buffer made the block depart from its timing model, which gives an input's arcs from an ideal edge at the pin (``snap_q[3]``'s fast hold 22.7 ps over the block's, against the view check's 20 ps). The placement stage therefore moves any input buffer that the legalized placement leaves more than 150 um from its pin to the free site nearest the pin, and fixes it: 13 snapshot inputs in this outline, none in the base outline, whose farthest buffer stands 126 um from its pin. Every other cell keeps its place. ``clk`` enters on met4 at the middle of the die's south edge (x = 1,200.1 um), which lies under the middle of the cells, so the trunk rises into the cells without threading a macro channel. The trunk reaches the clock pins of ``u_codebook1`` and ``u_codebook2`` through the channels west of them, that of ``u_codebook0`` along the strip above the statistics column and up the west channel, the statistics macros' clock pins on their east edges, which face the cells, and the queue macros' clock pins through the west mouth of the gap between them. The farthest clock pin, that of ``u_codebook0``, lies about 2.4 mm from ``clk`` along the routes, against about 2.9 mm in the base outline, but the latest sinks are lane registers in both outlines, because the trees below the lane clock gates are the deepest branches. The insertion measured 3.318 ns at ss_100C_1v60 after routing in runs/015 (3.241 ns in the base outline), extracted as sign-off extracts (runs/016), inside the 3.5 ns limit with less margin. Turning ``u_codebook0`` to MY would put its clock and control pins on the channel east of it, which opens onto the cells, and was not tried.

The read data paths keep their half period, but their capture registers no longer sit at the data pins. The channels and strips that the data pins face are kept free of cells, so each capture register stands at the mouth, up to about 550 um from the farthest data pin (``u_stats0``, whose data leave along the south edge). A data pin drives at most 27.56 fF, about 300 um of met3 with the register, so repair puts a buffer beside each pin that drives further, inside the soft blockage, and the longest net from a ``dout0`` pin was 67 um in runs/014. The buffer and the wire to the mouth fit the half-cycle budget of about 5.4 ns many times over, and sign-off's setup check covers these paths.

The placer counts 1.202 mm2 of free area in this outline for 0.688 mm2 of cells after scan, a minimum feasible density of 0.572 against 0.204 in the base outline. The target density stays at 0.62, only 1.08 times the minimum, so the cells fill nearly all of the free area. A higher target would pack them closer in an area that they already fill, and at 0.62 the arrangement that was kept routed in detail with no violation (runs/014).

Power grid
----------

The grid has met1 rails, met4 straps over the standard-cell area and met5 straps over the whole core. The met5 straps cross each macro's met4 supply rings and are the block's supply pins. Signals use met1 to met4 only. The static drop budget is 3% of each rail, 54 mV at 1.8 V, with 4 mW assumed for each SRAM macro. The block is flat, so the whole budget is its own, and the chip's grid above the met5 pins is budgeted at chip level.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Layer
     - Width
     - Pitch of each net
     - Use
   * - met1
     - 0.48 um
     - every second row boundary
     - Rails along the rows, joined to every met4 strap by a via stack
   * - met4
     - 1.6 um
     - 27.14 um (59 sites)
     - Vertical straps over the standard cells, VDD and VSS alternating
   * - met5
     - 1.6 um
     - 27.2 um (10 rows)
     - Horizontal straps over the whole core, 68 for VDD and 69 for VSS, the block's supply pins

Current
~~~~~~~

Sign-off put the block at 60.8 mW on the sustained workload at tt_025C_1v80 in run 005. Of this, 19.2 mW is in the standard cells, 13.7 mW is what the SRAM views give, and 28 mW is the 4 mW assumed for each of the seven macros (instance table of run 006, whose layout is that of run 005). At 1.6 V, the lowest supply of the corners, 60.8 mW is 38 mA in each rail. The standard cells draw 12 mA of it, about 4 nA per um2 over the 2.94 mm2 of free area that placement counted in run 006. A 2 kbyte macro draws 3.8 mA under the assumption (6.14 mW).

Electromigration
~~~~~~~~~~~~~~~~

The technology LEF of sky130_fd_sc_hd gives the average current limits (DCCURRENTDENSITY, at a junction temperature of 90 C) used below. The table compares each element with the largest current that it sees in this grid.

.. list-table::
   :header-rows: 1
   :widths: 40 18 24 18

   * - Element
     - Limit
     - Current
     - Share
   * - met5 strap, 1.6 um at 10.17 mA/um
     - 16.3 mA
     - 0.56 mA (38 mA over 68 straps)
     - 3.4%
   * - via4 into a macro ring, one 0.8 um cut
     - 2.49 mA
     - 0.13 mA (3.8 mA over 15 straps, each crossing both sides of the ring)
     - 5%
   * - met4 strap, 1.6 um at 6.8 mA/um
     - 10.9 mA
     - 3 uA (the cells of one 27.14 x 27.2 um tile)
     - below 0.1%
   * - met1 rail, 0.48 um at 2.8 mA/um
     - 1.34 mA
     - 0.3 uA (the cells along 27.14 um of two half rows)
     - below 0.1%
   * - via stack from met1 to met4, 1 x 5 and 1 x 4 cuts
     - 1.45 mA
     - 0.3 uA
     - below 0.1%

Even at three times the average cell density, the local peak that the placement density allows, no element goes above about 5% of its limit, so electromigration sets none of the widths.

IR drop
~~~~~~~

Sign-off's static analysis gave 0.03% (0.55 mV) in each rail in run 005, against the 3% budget of 54 mV. The worst point lies at a macro (``u_stats0`` for VDD and ``u_codebook0`` for VSS in run 006), where the assumed 4 mW enters through the ring's via4 cuts. In the cell area the drop is in microvolts. A met1 rail segment of 27.14 um has 7.1 ohm (0.125 ohm per square), and fed from both ends with its 0.3 uA it drops below 1 uV. A met4 segment of 27.2 um has 0.8 ohm and carries 3 uA. The drop grows with the current, so the budget would hold about 100 times the present load.

Widths and pitches
~~~~~~~~~~~~~~~~~~

Current and drop would allow a far sparser grid, so the widths follow the layers and the pitches follow the routing:

* met5 is 1.6 um wide, its minimum width. Its pitch of 27.2 um is ten rows and eight met5 tracks, so every strap sits at the same place in the row pattern. met5 carries no signal, so the straps cost no routing, and the pitch gives the chip's grid 68 and 69 pin shapes and each macro ring about 15 straps of each net.
* met4 is 1.6 um wide, the width that lands one 0.8 um via4 cut with its enclosure and matches the met5 straps, so each crossing is a square of one cut.
* met4 is also the top signal layer and carries the clock trunks at twice minimum width and spacing. A 1.6 um strap with its spacing blocks about 2.7 of the met4 tracks (0.92 um pitch), so the VDD and VSS straps at 27.14 um take about 18% of the met4 tracks over the cells. Run 006 routed with that share, with no overflow left after global routing (249 tile edges over the adjusted capacity, each with free tracks) and no violation after detailed routing, and met4 carried 371 mm of signal wire, the least of the four signal layers. A doubled pitch would return about 9% of met4, which routing did not need. A halved one would take 36%.

These widths and pitches have held since the first layout (run 001), and no other grid was tried in a recorded run.

Compact outline grid
~~~~~~~~~~~~~~~~~~~~

The compact outline keeps the widths and pitches of the grid. The pitches follow the rows and the met4 tracks, which are the same in both outlines, and the current of the block does not change with the outline. Over the smaller core the same 38 mA per rail spread over fewer straps, 58 met5 straps of each net instead of 68, which raises the current of a met5 strap from 0.56 to about 0.66 mA, 4% of its limit, and leaves the cell area's drop in microvolts. The worst drop lies at a macro, as in the base outline, where the assumed 4 mW enters through the ring's via4 cuts, and the number of straps over each macro ring is the same.

Timing in the flow
------------------

The flow judges and repairs every layout with its own timing, which reads the same derates, uncertainty, propagated clocks and pessimism removal as sign-off. Each routed stage is extracted as sign-off extracts it, by OpenROAD's extractor with the kit's rules files and cut resistances, one corner in a session of its own, and timed with the inputs of a gate that share a net switching apart, as sign-off times them. Up to release 1.0 the flow took the router's own extractor, which put about 0.29 fF more on every pin of a net, so that the flow read setup 0.35 ns worse than sign-off (+0.040 against +0.388 ns) and hold 12 to 32 ps better. With the extraction changed, the five worst setup and hold endpoints of both timers agreed within 1 ps on that layout (runs/013), and the flow's figures stand for sign-off's on register paths.

Port paths still differ, because their budgets count from the register nearest the mean clock arrival, and with both corners loaded the flow picks another register than sign-off's sessions of one corner. The flow reads hold on the snapshot inputs up to 35 ps better than sign-off at ff_n40C_1v95, and the command outputs up to 167 ps worse. Hold repair therefore keeps 0.085 ns at global routing, the 0.05 ns aim and those 35 ps, and 0.05 ns in the timing ECO. The ECO repairs in rounds, up to three, while the extracted routes show a setup, hold or slew violation, or a clock leaf net whose pins break the layout's 0.26 ns clock-path transition limit, since the nets that a round routes again can break a limit anew. Such a leaf net, which the routing stage laid along a detour, loses its wires and its global route and is laid again (runs/022). Setup repair sizes cells and swaps pins first, and rebuffers or rebuilds logic only where that leaves setup short of its margin. On release 1.1's placed tree sizing alone reached +0.615 ns with no new cell, where the full repair added 3,688 buffers (runs/016). The timing-driven placer's own buffers, 12,473 in release 1.1 and all on nets with 0.5 ns or more of setup slack, stay until the clock tree is built, because the registers land differently without them and the tree came 0.15 ns later then (runs/017). Once the tree stands, the buffers among them are taken out and the nets that then break a slew or load limit are buffered again. The insertion check extracts the routed layout as the routed stages do (runs/016). The estimates before routing still use the router's own models.

Long-life set-up
----------------

``scripts/longlife_setup.tcl`` reads the installed kit and writes the set-up that every stage and mode reads. It is also handed over for the next blocks on this grade.

* Timing derates at both corners: late 1.05 x 1.07 = 1.1235 and early 0.95 on standard-cell delays, data and clock; late 1.10 x 1.07 = 1.177 and early 0.90 on the SRAM instances, which have a typical view only; 1.05 and 0.95 on nets.
* Maximum transition 0.75 ns on data nets and 0.5 ns on clock nets.
* A non-default rule of twice the technology LEF's minimum width and spacing on met3 and met4, for every clock net above the leaf buffers, which route on met3 and met4 only.

The trunk report reads the routed design and lists every clock net above the leaf buffers with its segments, layers and widths. The via stack down to a cell pin may use met1 and met2 pieces of at most 1 um beside the pin. Every other segment must be on met3 or met4 at twice minimum width, on a net that carries the rule, and no shape of another net, supply or obstruction may lie closer to it than twice the minimum spacing of its layer.
