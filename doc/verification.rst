Verification
============

The block is verified by a self-checking top-level testbench written from the specification, by sign-off's checks on the sources and netlists, and by the project's own scripts for what sign-off does not judge. This page says what each covers and what is left out.

Testbench
---------

The testbench (``tb/bsp_tb.sv``) drives the ports only. Its reference model (``tb/bsp_model.sv``) predicts every search bit for bit where the specification makes the outcome independent of timing. Each search uses one snapshot repeated, so every beam's energy is fixed, and the codebook and thresholds steer each beam to accept, reject or truncate after a chosen number of snapshots. The model then gives the set of hypotheses tested, each one's statistic, decision and snapshot count, the statistics records, the set of commands and the end word. Command order is checked against the rules that the specification states: the end word comes last and a parent's command precedes its children's. Where the specification fixes the whole order, as in the order run, the commands are compared in sequence. Protocol checkers on the command and AXI channels run in every run, and check that each transfer happens exactly once and that no address or data handshake completes while the core is held in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it covers
   * - ``+test=workload``
     - Sustained searches with snapshots back to back, one for each decision mix of the throughput table below. Prints ``updates_per_snapshot`` and ``lane_occupancy`` for each mix and for the whole mix, and is the power workload
   * - ``+test=latency``
     - Accept to command and accept to child without contention, as the specification's section Pipeline and latency defines them. The first two children (lanes 1 and 0) must be loaded at one edge, one through each codebook port. Then hypotheses above the deepest level that decide on their first snapshot (R = 6, D = 3). Every beam of levels 0 and 1 accepts and every beam of level 2 rejects, so the 96 hypotheses of level 2 all count against the cap on hypotheses above D. The search is run once for each snapshot k, with snapshots back to back from its start, and stopped after snapshot k to read the counters, which gives the updates of every snapshot. A snapshot must make ``LANES`` updates when at least two hypotheses a lane wait for it, counting the children of accepts three or more snapshots earlier. Prints the counts and ``updates_per_snapshot_above_deepest`` over the snapshots judged
   * - ``+test=registers``
     - Reset values, byte strobes, refused, read-only and unmapped accesses, codebook and statistics access, write before read, and a write to the codebook word that a read is executing, started 0 to 13 AXI cycles after the read. The read must return the old word, the write must then take effect, and at least one write must be taken while the read executes. Threshold writes at and beyond the recorded range, whole and by byte, an accept exactly at the largest threshold and one beyond it, and a record read again after the search tag wraps (finding D4)
   * - ``+test=snapshots``
     - Gaps, restarts in mid-snapshot after one to seven samples, orphan samples, counters, searches under malformed traffic
   * - ``+test=backpressure``
     - Ranker overflow with all 510 beams accepted on their first snapshot, queue regions in deep searches, ``cmd_ready`` held low for 80 snapshots. Runs of 50 accepts in step at full rate (finding D2), after the roots and ten level-1 hypotheses have decided one snapshot at a time so that lanes and region 2 are full, with ``cmd_ready`` high (ten updates in each of the five snapshots) and low (the search stops with every entry held, and every command leaves once), with records read while both statistics macros take records. Six searches each started in the cycle after the last one's end word, with snapshots going on
   * - ``+test=resets``
     - Each reset alone in mid-traffic, both together at minimum length, ``rst_n`` in each cycle of an AXI read and write, ``s_axi_aresetn`` in each cycle of an executing write, ``rst_n`` during codebook writes with the whole codebook read back, ``rst_n`` in each of 40 cycles of a codebook read, which must be answered once (OKAY with the word or SLVERR with 0, both seen), an access in the first cycle after each reset, and ``rst_n`` while both fetch streams load lanes in the first-snapshot mix
   * - ``+test=resets +seed=7`` from a random start state
     - The same from a random state of every register. The design's assertions are held off until both resets have acted, since its invariants hold only from then
   * - ``+test=review``
     - The review findings O1, O3, O4 and L3, a prefetch register parked behind two long hypotheses, two equal survivors of one edge, and a snapshot in each of the ten cycles after a core reset (section Review run below)
   * - ``+test=random`` (seeds 1 to 3)
     - Full-scale snapshots and phasors, levels set from the data with thresholds inside the recorded range, the statistic clamped in the record at both ends
   * - ``+test=order``
     - Release order at the ports. In three searches six roots accept on one snapshot, with gaps long enough that every dispatch ends before the next snapshot, so each release fills the next four lane slots in lane order and the children's commands leave in release order. Roots 0 and 1 hold the two best scores and go first. Their eight children keep region 1 at four hypotheses or more until five of them are dispatched, so roots 2 to 5 all wait in the ranker at the third release. The commands must match the specification's order exactly: with near scores and a tie one edge apart, with ties within one edge, and with scores above 2^17. Also 24 level-1 survivors with scores above 2^17, region 3 filled past its seven registers by early expansions and read back from its queue memory, the command queue holding 23 accepts and the end word 24 times (so that the full queue meets every place of its storage), and two entries freed at once to ten waiting lanes with ``cmd_ready`` low, after which the search must stop at exactly 23 accepts and 28 decisions. Last, a search of six roots that all reject, with one command entry free beside its end word and ``cmd_ready`` low, which must end before ``cmd_ready`` rises (section Changes for release 2.0)
   * - Places searches, at the end of ``+test=order``
     - Ranker places under ties and mixed levels. Twenty-four level-1 survivors of one score fill the ranker, back to back and with gaps of 40 cycles, so that every arrival ties with the places ahead of it. Then eight searches (R = 6, D = 3) in which every level-1 beam accepts with a high score and a quarter to all of the level-2 beams accept with a low one, so that a lone survivor of the deepest level sits at a low place while the regions above it are full. The bench checks these searches as sets, and the scoreboard of ``make check-ranker`` checks their release order (section Draw with seed 3)
   * - Crowding searches, at the end of ``+test=backpressure``
     - Two cases for survivors of the mutant draw with seed 2 (section Coverage and mutants). After a core reset, roots 2, 4 and 5 run four snapshots while the children of roots 0, 1 and 3 fill the other lanes and the shadows of lanes 0 to 4. The last four snapshots arrive back to back, and the search must end after the fifth, which needs every shadow to take part in the snapshot that began before the hypothesis ahead of it decided. Then two searches of 510 beams (R = 6, D = 3) in which root 0 accepts at once and roots 1 to 5 on their sixth or eighth snapshot with the lowest scores, every beam of levels 1 and 2 accepts on its first snapshot and every leaf truncates after two, with snapshots back to back. The full ranker meets survivors in pairs, and early expansions of two levels wait six deep

The latency run gives 2 cycles from accept to command and 5 from accept to child, on commit 9a23d62 and after, and again on commit d9782cd.

Changes for release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changes the statistics record, the threshold registers, the lane classes and the command queue, so the model and the bench change with them. Every run, test, check and figure of release 1.2 stays, and the new cases join existing runs, since the bench may hold twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - The model keeps one record word per beam at 0x1000 + 4b, with the decision, the snapshots, the search tag (bits 2:0 of the search number) and S' clamped to -262,144 to 262,143. Reads and writes of 0x1800 to 0x1FFF expect DECERR. Every read of a record in the bench reads one word, and S is taken from bits 18:0
     - The interface's section Statistics record and register map
   * - The model refuses a write of ``ACCEPT_l`` or ``REJECT_l`` whose value after the strobes lies outside that range, with SLVERR and no effect, and resets them to 0x0003_FFFF and 0xFFFC_0000
     - The interface's access rules and register map
   * - Tests that set a threshold that is never reached (the latency, order and places searches, the saturation test) write the ends of the range instead of 0x7FFF_FFFF and 0x8000_0000. Their hypotheses decide on one snapshot of at most 123,008, so the ends are never reached either
     - Writes of the old values are now refused and leave the register as it was
   * - The random test chooses each level's shift so that every step is below 2^17. Its thresholds, up to one and a half steps, then lie inside the range
     - Thresholds beyond the range are refused, and the test would have run with the thresholds of the level before
   * - The saturation test of the random run checks the clamp of S' in the record at both ends (0x3FFFF and -262,144) instead of the 32-bit saturation of S
     - S lies inside the threshold range before every step, and a step is below 2^30, so S can no longer saturate
   * - The write cut by ``s_axi_aresetn`` in the resets run writes thresholds inside the range
     - A random word is almost always refused, and the test then sees neither the old nor the new value
   * - The full-queue tests count 24 entries: 22 held accepts before a new search, 23 accepts when ``cmd_ready`` is held low (O5), and 23 accepts and the end word, 24 times, each followed by a search of its end word alone so that a round moves the wrap point by 25 words. The full-queue searches let every reject decide while entries are free
     - The specification's command queue of 24 entries. A reject that meets a full queue waits for ``cmd_ready``, which stops the search as the specification allows, so the search of R = 6 first tried here never cleared ``BUSY``
   * - Entries freed two at once to ten waiting lanes: R = 6, D = 2, with a second wave of level-1 accepts and level-2 hypotheses waiting, so that the search stops at 23 accepts and 28 decisions
     - With 24 entries the search of release 1.2 never runs out of entries
   * - The parked-prefetch test (N3) plans beams 7 and 15 to truncate after eight and expects beam 25 in the prefetch register of lane 1
     - Odd beams go only to odd lanes, so beam 25 is parked behind the first two odd children
   * - One free command entry for both classes, at the end of the order run. With ``cmd_ready`` low, 22 searches whose one root rejects leave their end words in the queue, so a search of six roots (R = 6, D = 0) starts with one entry free beside its own end word's. Every root rejects and gives the entry back, so ``BUSY`` must clear while ``cmd_ready`` is still low. Once it rises, the 23 end words must leave in the order of their searches. The even class takes the entry whenever both classes want it, which puts roots 1 and 3 in the odd skid registers, and the odd roots then take it in turn with no even root left
     - The specification's sections Dispatch and Command entries: a class sends to an empty lane when an entry is free, the even class takes a single entry that both classes want, and a reject returns its entry at once. No run had the odd class send to an empty lane with fewer than three entries free, so survivor 22 of the default draw at commit e0f6d41 was not caught (section Coverage and mutants)
   * - New cases: threshold range, accept at the largest threshold, tag wrap (registers run), both children of a bypass loaded at one edge (latency run), accept runs with ``cmd_ready`` high and low, record reads during them, searches started straight after an end (backpressure run), a core reset with both streams busy (resets run)
     - Findings D2 and D4 and the release 2.0 cases of the plan

Throughput
~~~~~~~~~~

The workload first checks dispatch in a small search (R = 6, D = 1) in which roots 0 and 1 accept on their first snapshot and their eight children and roots 2 to 5 truncate after eight. Snapshots are sent one at a time, and each of snapshots 2 to 7 must add exactly ten to ``UPDATE_COUNT``, because the dispatch rule puts ten of these hypotheses in active slots. It then runs one full search of 510 beams (R = 6, D = 3) for each decision mix, with snapshots back to back and ``cmd_ready`` always high. Every beam above the deepest level accepts, so the tree keeps growing, and the leaves accept, reject or, where their count reaches the level's limit, truncate. Each search is measured over a window from 10% to 50% of its decisions. The window opens and closes with reads of ``UPDATE_COUNT``, ``SNAPSHOT_COUNT`` and ``OCCUPANCY_COUNT`` that start right after a snapshot ends, so both reads fall at the same phase of a snapshot.

Inside the window the testbench keeps reading ``DECISION_COUNT`` and compares it with the hypotheses that the commands seen so far have released (the roots, and four for every accept above the deepest level). The difference is a lower bound on the hypotheses queued, waiting in the ranker or in lanes. The run fails if a sample finds fewer than two per lane, if the search ends inside the window, if no decision falls in it, if ``SNAPSHOT_COUNT`` does not rise by exactly the snapshots sent, or if the search disagrees with the model. A rate below ten fails no run, because the sign-off goal judges it. Moved to 85% of the decisions, the window end fails this check in four of the five mixes.

Each mix prints ``updates_per_snapshot_`` and ``lane_occupancy_`` with the suffix in the table below. ``updates_per_snapshot`` and ``lane_occupancy`` total the windows of the first four mixes, the whole mix. The first-snapshot mix is reported alone. Each of its hypotheses takes exactly one update and makes one decision. In release 1.2 one codebook fetch a cycle started at most eight hypotheses a snapshot, and the statistics macros took at most one decision's record a cycle, so it could not reach ten. The table below gives release 1.2.

.. list-table:: Updates per snapshot by decision mix, ``+test=workload`` with ``+seed=1`` to ``+seed=16`` under the simulator of ``make check-ranker``, on commit 3ebf877
   :header-rows: 1
   :widths: 18 34 12 12 24

   * - Mix (figure suffix)
     - Hypotheses
     - Seed 1
     - Occupancy
     - Seeds 1 to 16
   * - ``staggered_mix``
     - 1, 2, 3 or 4 snapshots in equal shares, at random
     - 10.000
     - 1.000
     - 10.000
   * - ``in_step_2``
     - Exactly 2 snapshots
     - 10.000
     - 1.000
     - 10.000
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
     - 10.000
     - 1.000
     - 10.000
   * - ``first_snapshot``
     - Exactly 1 snapshot
     - 8.080
     - 1.000
     - 8.080

With the prefetch registers and the queue entries of whole families, every mix but the first-snapshot mix reaches ten updates per snapshot for every seed. In release 1.2 the first-snapshot mix stayed at that release's bound of 8, listed in signoff/pending against the requirement's ten. Its 8.080 lay just above the bound because its window of 25 snapshots opens with hypotheses already waiting in the lanes' prefetch registers. ``signoff run --only bench`` on the same commit gave the same figures for its one seed.

Release 2.0 was run on a local merge of the RTL branches of the two fetch streams (commit 22b6a30) and of the one-word record (commit 3052f7c), with the port-1 tie-off of the statistics macros added by hand where the two met, and the bench of this branch, built as sign-off's bench check builds it (Verilator with ``--binary --timing``). ``+test=workload`` gives 10.000 updates per snapshot in every mix, the first-snapshot mix included, and lane occupancy 1.000, with ``+seed=1`` and ``+seed=2``. The latency run gives a + 2 and a + 5. On the integrated RTL of commit 57acc44 the same figures came from ``signoff run --only bench`` (every mix 10, latencies 2 and 5) and from the simulator with seeds 1 and 2 (``make check-workload``, which also runs the synthesized and the placed netlists and must see every figure of updates per snapshot at 10.0 or more; its failing case, one dispatch a cycle, gives 8.043 in the first-snapshot mix).

On the same RTL, an accept run of five snapshots sent right after the roots' snapshot, before region 2 had filled, made 44 updates instead of 50. The specification derives ten a snapshot only with hypotheses waiting and leaves the run at the start of a search open, so the case now begins after two snapshots sent one at a time, where it makes 50.

Before these changes, the bench check of commit d9782cd gave 9.815 for the whole mix (9.640 to 9.843 over seeds 1 to 16), 9.263 for the staggered mix, 9.951 for two snapshots in step and 6.303 for the first-snapshot mix, and at commit 446cf46, with the prefetch registers alone, 9.897, 10.0, 9.415 and 7.061 (seed 1).

Review run
----------

The review run sends its snapshots one at a time, with gaps long enough that every decision, release and dispatch ends before the next snapshot. The specification then fixes which lane position each hypothesis takes, so the order of the commands follows from the release order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Progress line
     - What it checks
   * - "O1 dispatch order with a later, better survivor while lanes are busy"
     - R = 3. The roots accept at once, root 2 last, so that A (beam 11) and B (beam 12) take the active slots of lanes 8 and 9 and two holders the shadows of lanes 0 and 1. Eight parents accept at once and queue 32 blockers of level 2, which truncate after ten. A accepts barely over its threshold on its third snapshot and B well over it on its fifth. With D = 2 the blockers are of the deepest level and fill the 26 lane positions beside A, B and the holders, with 6 left in region 2. With D = 3 they are above D, and the cap of three such hypotheses a lane lets them fill the same 26 positions, so region 2 again keeps 6. Region 2 holds at least four when A and B arrive in both cases, so both wait. B's four children take lane positions ahead of A's and accept at once, so all of B's commands must leave before any of A's. Snapshots 2 to 12 must each add ten to ``UPDATE_COUNT``
   * - "N3 parked prefetch ..."
     - R = 6, D = 1. Roots 0 to 4 accept at once, released in root order, and root 5 truncates after two. Their 20 children find five empty even lanes and four empty odd ones (root 5 holds lane 5), and then the shadow slots of their class, so beam 25 is dispatched while every odd lane holds two and is parked in lane 1 behind beams 7 and 15, which truncate after eight. In release 1.2, with one class of ten lanes, it was parked in lane 0 behind beams 6 and 15. All other children reject at once. ``UPDATE_COUNT`` must rise by 6, 10 and 10 on the first three snapshots and by 1 on each of the next fifteen, and beam 25 must accept on snapshot 18, the first after its 16-snapshot wait
   * - "F two survivors of one edge with equal scores, lower lane first"
     - R = 6, D = 1. Roots 4 and 5 (one lane pair) accept at once with equal scores and roots 0 to 3 truncate after two. Root 4 must be released first, and the commands must leave exactly in the order 4, 5, 22 to 29
   * - "N12 samples into the core reset ..."
     - A search runs, a snapshot is cut after four samples by ``rst_n``, and samples go on in every cycle of the reset. After the release the input is idle for 0 to 9 cycles, then one snapshot follows. There must be one first cycle from which the snapshot counts whole, with ``MALFORMED_COUNT`` and ``UPDATE_COUNT`` at 0. The interface description bounds the delay of the synchronizer only for the assertion (three AXI edges), so the bench allows the same for the release and fails a first cycle more than seven cycles after ``rst_n`` rises. Before it, exactly the samples taken after the reset count, each as a malformed orphan. A search then runs against the model. A sample kept through the reset in a lane pair's register stage would reach a lane only while every lane is empty and its clock stopped, so no port shows it. The stage check (``tb/stage_reset_check.sv``), bound into the snapshot input in the runs of ``make check-ranker`` and ``make check-review-case`` but not in the bench that sign-off runs, fails if any stage holds a sample in the cycle after an edge in core reset

On commit 80cd488 the children's commands left in the order 51 52 53 54 47 48 49 50 with D = 2 and 53 54 51 52 47 48 49 50 with D = 3, and the first counted snapshot started 5 cycles after ``rst_n`` rose, with 3 to 7 orphans before it (``+test=review`` under the simulator of ``make check-ranker``). In that run the scoreboard saw 232 releases and 312 early expansions in 14 searches, at most 16 survivors held, and regions holding at most 0, 0, 44 and 12 entries.

``make check-review-case`` applies each patch below to a copy of the RTL and runs the review bench with the stage check and without the scoreboard. The bench must fail with the lines that the patch names.

* ``tests/cases/simulation/ranker_arrival_order.patch`` places every arrival behind the survivors already held, so the ranker releases in arrival order. O1 fails in both arrangements, with A's children first (47 48 49 50 51 52 53 54 with D = 2).
* ``tests/cases/simulation/ranker_pair_tie_to_odd_lane.patch`` offers the second of two equal survivors of one edge first. The pair test fails with the commands 4 5 26 27 28 29 22 23 24 25.

* ``tests/cases/simulation/lane_prefetch_jumps_shadow.patch`` makes a prefetched hypothesis active at the first final decision in its lane, ahead of the waiting shadow. The N3 test fails with beam 25 accepted on snapshot 10.
* ``tests/cases/simulation/stage_valid_kept_in_reset.patch`` keeps the stages' valid bits through the core reset. The ports do not show it (the N12 test's counters stay as on the design), and the stage check fails.

The ranker patch ``ranker_ties_to_later_arrival.patch`` does not fail the pair test, because it changes only how an arrival is placed among held survivors, not which of two arrivals at an empty ranker is offered first.

Two rules of the specification's sections Expansion and Dispatch have no test, because they are not observable at the ports:

* The roots are queued as one entry of R and never take the bypass. The specification gives no time from ``START`` to the first root in a lane, and a bypassed root would take the same lane. The order run checks that the roots fill lanes 0 to R-1 in root order.
* A release sees the release of the cycle before, since a region's count includes the family that the expander has taken but not written. A second release in the next cycle would change only the order of two survivors of one level whose children then share the lane positions, and the specification gives no time within which the ranker offers its next survivor, so no port sequence tells the two apart. The scoreboard counts region entries as they are written and cannot see a taken family either.

Ranker scoreboard
-----------------

At the ports the ranker's order shows only in the order and timing of hypotheses, which the specification fixes in a few arrangements only. A scoreboard (``tb/ranker_scoreboard.sv``) is therefore bound into ``scheduler``, where it watches the survivors reaching the ranker, the releases, the early expansions, the families that the expander takes, the dispatches and ``EARLY_COUNT``. It keeps its own model of the 16-entry ranker from the arrivals and checks every event against the specification's rules:

* A release takes the survivor that is ahead of every other settled survivor whose region was open at this edge and the one before. A survivor is ahead of another when its level is deeper, or at one level when its score is higher, or with equal scores when it arrived first. The released survivor's region must hold fewer than four entries, and no early expansion may be waiting.
* An early expansion takes the survivor that met a full ranker, the lower-scored of the newcomer and the worst survivor held. Ties go against the newcomer, and the worst of several equal scores is the latest arrival.
* The expander may not stay free for two edges while a settled survivor could go or an early expansion waits.
* Each region reads as open exactly when it holds fewer than four hypotheses. A family counts whole from the edge at which the expander takes it, and each dispatch, a bypassed child included, counts one less.
* Every dispatch takes the next beam of the oldest entry of the deepest region that holds one, so entries leave in the order in which they were queued, also through the queue memory.
* At the end of every search ``EARLY_COUNT`` equals the model's count, and the ranker is empty.
* Both queue macros are deselected at every edge of a core reset, as the specification's section Memories requires of every chip select. The summary line gives the number of such edges.

The specification leaves some timing and order open, and the scoreboard assumes the following:

* A survivor settles three edges after it reaches the ranker's inputs. A release may take a survivor that has not settled, but is never faulted for passing one over.
* Two survivors that reach the ranker at one edge arrive in the order of their lanes, lower first, as their commands leave. This decides a tie between them and which of them meets a full ranker first.
* Two survivors expanded early at one edge may leave in either order. The design expands the higher-scored one first.
* A survivor takes its place one edge after it reaches the ranker's inputs, and a release at that edge makes room for it first. Whether it met a full ranker is judged then.

``make check-ranker`` builds the bench with the scoreboard and runs it under the simulator in every run below, in 10 s on an idle machine and 24 s beside two mutant runs. A run passes only with ``BENCH PASS``, no scoreboard failure and the scoreboard's summary line with at least one release, in the order run region 2 or 3 must also hold eight entries or more, and in the backpressure run, which ends with the crowding searches, six survivors of two child levels must wait for early expansion at once. The summary line gives the most that waited, and the most of two levels. The bench that sign-off runs may not look inside the design, and sign-off draws its mutants in a flattened copy of the design, so the scoreboard cannot run there. Its failing case, ``tests/cases/simulation/ranker_ties_to_later_arrival.patch``, gives ties to the later arrival. ``make check-ranker-case`` applies it to a copy of the RTL, and the scoreboard must fail the backpressure run, which the bench itself passes on that ranker.

Since commit 4b5084d, region 1 overflowing its register buffer into its queue memory cannot happen any more, and neither can region 0. By the specification's section Expansion, the R roots are queued as one entry, and every other entry holds the children of one parent. Region 0 so holds one entry. Region 1 takes only the families of the at most six roots, one entry each, because a family whose first child takes the bypass is queued as one entry with the rest of its count. Region 1 so holds at most six entries (24 hypotheses, the bound of that section), and its seven registers take every one. A region needs eight entries to reach its memory, and only regions 2 and 3 get there, filled by early expansions while the ranker is full. The order run's part "region 3 beyond its register buffer" now exercises a region read back from its memory: every beam accepts on its first snapshot with gaps of 40 cycles between snapshots, and region 3 holds up to 12 entries (47 hypotheses), whose dispatch order the scoreboard checks. The workload run gets region 2 to 14 entries and region 3 to 11.

.. list-table:: Scoreboard results, ``make check-ranker NUM_THREADS=4`` on commit dfc80d8
   :header-rows: 1
   :widths: 24 12 14 12 10 28

   * - Run
     - Releases
     - Early expansions
     - Searches
     - Most held
     - Region maxima, hypotheses (entries)
   * - ``workload``
     - 442
     - 190
     - 6
     - 16
     - 6 5 56 41 (1 2 14 11)
   * - ``latency``
     - 16
     - 0
     - 16
     - 0
     - 1 3 0 0 (1 1 0 0)
   * - ``registers``
     - 1
     - 0
     - 41
     - 0
     - 2 3 0 0 (1 1 0 0)
   * - ``snapshots``
     - 10
     - 0
     - 2
     - 0
     - 4 3 3 0 (1 1 1 0)
   * - ``backpressure``
     - 331
     - 89
     - 6
     - 16
     - 6 7 51 45 (1 2 13 12)
   * - ``resets``
     - 146
     - 94
     - 3
     - 16
     - 6 5 56 34 (1 2 14 9)
   * - ``review``
     - 48
     - 0
     - 10
     - 6
     - 6 5 7 0 (1 2 2 0)
   * - ``order``
     - 213
     - 23
     - 33
     - 16
     - 6 6 7 47 (1 2 2 12)
   * - ``random`` seeds 1, 2, 3
     - 11, 15, 40
     - 0
     - 9 each
     - 1, 1, 2
     - at most 6 5 5 5 (1 2 2 2)

On commit f89e67e the same command gives the figures of the table for every run above, and for the places run 707 releases, 70 early expansions in 10 searches, at most 16 held and regions of at most 6 7 7 44 hypotheses (1 2 2 11 entries).

On commit c61a8e1 the crowding run gives 193 releases and 62 early expansions in 3 searches, at most 16 survivors held and 6 waiting for early expansion, all 6 of two levels, and region maxima of 6 7 42 32 hypotheses in 1 2 11 8 entries. The other runs keep the figures of the table, and no earlier run had more than 5 waiting. The requirement on the crowding run fails when its log lacks the line or holds fewer than six (tried on the order run's log, with 0 of two levels, and with no crowding log at all).

The places and crowding searches ran as bench runs of their own until commit ce58a58, where the clean-checkout sign-off failed its design check, because the bench may hold twelve runs at most and held fourteen. Since commit fa72a2d the backpressure run begins with the crowding searches, from the power-up reset as in a run of their own, and the order run ends with the places searches. The stimulus draws restart after the crowding searches and before the places searches. Placed at the end of the backpressure run, with or without that restart, the crowding searches still had six survivors of two levels waiting, but the seed-2 draw no longer caught its mutant 19, so that figure alone does not show that they reach what they were written for. On commit fa72a2d, ``make check-ranker`` gives 523 releases and 152 early expansions in 9 searches for the backpressure run (at most 16 held, 6 waiting for early expansion, all 6 of two levels, regions of at most 6 7 48 45 hypotheses in 1 2 12 12 entries), and the seed-2 draw catches mutants 19 and 104 again, in the backpressure run.

The scoreboard found no fault in any run. At commit c0fc352, with the chip-select check added, every run passes again with the figures of the table, and the queue macros are deselected at each of the 16 edges of the power-up reset in every run, and at 1,584 and 176 edges in reset in the resets and review runs. The bench failed its review run at finding O1, whose test expects the children of the later, better survivor to be dispatched first.

Coverage and mutants
--------------------

Sign-off's coverage check passes with all fourteen runs on commit ce58a58 (``signoff run signoff/bsp.toml --only bench,coverage,mutants``): 100% of lines (937 of 937) and 99.76% of branches (408 of 409). The one branch not reached is the scan-mode bypass in ``reset_sync``.

The mutant check passes its bars in the default draw, which is the one that sign-off judges. On commit ce58a58 the default draw catches 28 of 30 and 18 of 20, with survivors 17, 21, 103 and 109 as below, in the same run. The table gives the mutants caught in each draw that was run, against bars of 26 of 30 for the whole design and 14 of 20 for the control logic.

.. list-table:: Mutants caught, ``signoff run --only mutants`` with ``--seed`` as given
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - Whole design, commit 84cad73
     - Whole design, this bench
     - Control, commit 84cad73
     - Control, this bench
   * - default
     - passed, count not recorded
     - 28 of 30, 1 proved equivalent (c0fc352)
     - passed, count not recorded
     - 18 of 20 (c0fc352)
   * - seed 2
     - not recorded
     - 27 of 30, 2 set aside (c61a8e1)
     - not recorded
     - 15 of 20 (c61a8e1)
   * - seed 3
     - 20 of 30, fails
     - 23 of 30, fails (f89e67e)
     - 17 of 20
     - 18 of 20 (f89e67e)
   * - seed 4
     - 28 of 30
     - 29 of 30 (b71cd92)
     - 18 of 20
     - 18 of 20 (b71cd92)

The queue entries of whole families (commit 4b5084d) moved the default draw. At commit c0fc352 it leaves four survivors, two in each part, and the bars are met with 28 of 30 and 18 of 20 (``make function NUM_THREADS=4``, and ``signoff run signoff/bsp.toml --only mutants -j 4`` at commit ad10988 with the same bench). None of the four changes an output, so no bench run can catch it. Mutant 103 breaks a rule of the specification that the ranker scoreboard checks, and the other three cannot change any state that the design reaches. Sign-off's analysis decided none of them within its time.

.. list-table:: Survivors of the default draw, commit c0fc352
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Mutant
     - Answer
   * - 17
     - Region 0 never writes its queue memory (``!port_busy[r % 2]`` stuck at 0 in ``memory_write``, in the instance of region 0 only). The same change was survivor 16 of the earlier runs
     - Not caught, and no test can catch it. Region 0 holds one entry, the R roots, so its write always goes to its register buffer and ``memory_write`` of region 0 is never high. The same input of regions 2 and 3 holds back a family that meets a prefetch read of its macro, and that case is reached in region 3 only (below)
   * - 21
     - A load into place 6 of region 0's register buffer writes its count into place 6 of region 2 (bit 1 of the region index inverted at that write). ``mutants.csv`` names it only as the address of a memory write (``memwr_v2``). In the flattened netlist the places of a region run backwards through its 21-bit word, and the write whose index is inverted stores bits 2:0, which is place 6
     - Not caught, and no test can catch it. Region 0 takes one entry a search, a ``START`` during a search is refused, and the search ends only after every root has been dispatched, so its buffer holds at most one entry and every load goes to place 0
   * - 103
     - The chip select of ``u_queue1`` held active
     - Not caught by the bench, and caught by ``make check-ranker``. At the ports it changes nothing: the idle cycles become reads whose data nothing takes, because a read is captured only when it was issued, and the one write that it can add is a family registered at the first edge of a core reset, into a word that is written again before it is read, because the reset clears the pointers. The specification holds every chip select inactive during a reset, and the scoreboard checks this for both queue macros. On a copy of the RTL with the select of ``u_queue1`` tied active, the latency run of ``make check-ranker`` failed at every edge of the power-up reset with "queue macro chip selects 01 in reset" (16 errors), while the bench itself passed
   * - 109
     - An offer counted as taken while the queue regions cannot take the family (``emit_done`` stuck at 1 in ``wants_offer && emit_done``)
     - Not caught, and no test can catch it. The ranker offers a survivor only to a region that holds fewer than four hypotheses. Every entry in a queue memory, or read from it and not yet in the buffer, holds four hypotheses: a shorter entry comes only from a bypass, which needs an empty region and so goes to the buffer, and the roots stay in region 0. A region that is open so has nothing in its memory or on its way back and fewer than seven buffered entries, and takes the family into its buffer at once. ``write_ready`` is therefore high whenever an offer is made, and the stuck input changes nothing

A probe bound into the queue regions and the scheduler, run once with sign-off's bench simulator on commit ad10988 and not kept, confirmed these bounds in the workload, latency, backpressure, resets, review, order and random (seeds 1 to 3) runs. Region 0 never offered a write to its memory and never loaded past place 0, and of 7 to 442 edges with an offer per run none met ``write_ready`` low. A family did meet a prefetch read of its macro in region 3 (early expansions, 5 times in the workload, 2 in the order and backpressure runs and 7 in the review run), but never in region 2.

Release 2.0 moved the default draw again. On the integrated RTL and bench of commit e0f6d41 it caught 27 of 30 and 18 of 20, below the bar of 28 of 30 that the release needs, with survivors 18, 19 and 22 of the whole design and 103 and 108 of the control logic (``signoff run signoff/bsp.toml --only mutants``). The case of one free command entry in the order run catches survivor 22. The other four were answered from the flattened copy of the design that sign-off mutates, which shows the one instance each of 18 and 19 changes, and from simulations of copies of the RTL with each fault applied by hand and the design's assertions removed, as sign-off removes them, under the simulator that sign-off's bench check uses. In each of the twelve runs a module bound into ``bsp`` hashed every output port at every core edge from the end of the power-up reset. With survivors 18, 19 and 103 every run passed and every hash equalled that of the unchanged RTL (bench of commit bb2be7f). A probe bound into the scheduler, run in the twelve runs of the bench of commit e0f6d41, saw the condition of survivor 108 at no edge. With the case, ``signoff run signoff/bsp.toml -j 4 --only mutants`` on commit 7f700aa (bench of commit bb2be7f) catches 28 of 30 and 18 of 20, which meets the release's bar, with survivor 22 caught in the order run and survivors 18, 19, 103 and 108 as below. The twelve bench runs pass on the same commit, and the order run, the one that changed, took 3.0 s against 3.8 s before the case on a busier machine, with its simulated time still under 5 ms.

.. list-table:: Survivors of the default draw, commit e0f6d41
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Mutant
     - Answer
   * - 18
     - Region 0 never writes its queue memory (``!port_busy[r % 2]`` stuck at 0 in ``memory_write``, in the instance of region 0 only, whose output feeds ``stored`` and ``write_pointer`` of region 0). This is survivor 17 of commit c0fc352
     - Cannot change an output. Region 0 takes only the entry of the roots, once a search and while it is empty, so its write always goes to its register buffer and ``memory_write`` of region 0 is never high. Regions 2 and 3 reach their macros in the workload and resets runs, and the same fault applied to all four regions fails the order and workload runs
   * - 19
     - Every arrival in the odd class also writes place 9 of the odd skid registers (the comparison ``4'h9 == skid_count[1] - send[1]`` stuck at 1, in the instance of class 1 and place 9 only)
     - Cannot change an output. Place 9 holds a hypothesis only while all ten odd skid registers are full, and no hypothesis leaves the queue toward a class whose skid registers are full. The arrival that fills place 9 writes it in both designs, and the next send from a full set moves it to place 8, after which place 9 is read only once it has been filled again. The same fault on every place of both classes fails the workload, backpressure, order and random runs
   * - 22
     - The odd class checks for a free command entry against the grants and the even reserve with bit 1 of their sum inverted
     - Caught by ``+test=order`` ("one free command entry for both classes"): ``BUSY`` does not clear, because the odd roots never get the one free entry, and only 22 of the 23 end words leave once ``cmd_ready`` rises
   * - 103
     - The chip select of ``u_queue1`` held active
     - Cannot change an output, as for commit c0fc352 above. The idle edges become reads that nothing captures, and the one write that it adds, at the first edge of a core reset, goes to a word that is written again before it is read. ``make check-ranker``, which failed on this fault at commit c0fc352, was not run again here
   * - 108
     - The next region above the deepest is taken to be the one just above it, whether or not it is empty (``!region_empty[r]`` stuck at 1 in ``next_region``)
     - Not caught. The fault acts only when the deepest non-empty region holds one hypothesis, the region just above it is empty, and a region further up has its head in its registers with the other parity. H2 then waits, and leaves as H1 a cycle or more later. The order of dispatch stays the same, so the commands, records and counters do too, and only the edge at which one hypothesis is loaded moves. No run reaches the condition. A port test needs a search in which region 3 or 2 drains to one hypothesis while the region above it is empty and a shallower one still holds hypotheses, with a snapshot started at the edge that separates the two loads, as in the odd-lane latency case of the order run, or with ``cmd_ready`` held low so that the first hypothesis can leave only together with the second. Such a search was not worked out

When the workload stopped failing on a rate below ten, mutant 25 of the default draw survived. It hides lane 8 from the dispatch rule, so that lane 8 never runs a hypothesis and every mix reaches only 0.9 of its occupancy. The dispatch check at the start of the workload catches it with nine updates a snapshot. On commit d9782cd the coverage and mutant checks pass again, with survivors 16 and 103 only.

The draw with ``--seed 4`` was run for review on commit 84cad73 and again on commit b71cd92, where it passes both bars. The table gives each survivor of the first run and its answer. Numbers are those of sign-off's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw, number
     - Mutant
     - Answer
   * - 4, 18
     - An entry that moves from place 1 to place 2 loses bit 17 of its score
     - Caught by ``+test=order`` ("level-1 survivors with scores above 2^17 arriving in pairs")
   * - 4, 27
     - Bit 25 of ``OCCUPANCY_COUNT`` inverted at its register
     - Cannot change an output. The inverted bit also feeds the adder, so the count reads right at every second core edge and 2^25 too high at the others. Every register read samples the count at the same phase of the AXI clock, which is the right one, because the core reset and every request move at AXI edges
   * - 4, 94
     - Lane 6's slot flag ``aged`` not cleared at a load or final decision
     - Cannot change an output. The flag follows the slot's valid bit one edge later anyway, so it stays high for one edge after the slot is freed and passes that on to ``settled`` for one more. A slot is loaded at least three edges after it is freed, because the codebook read lies between, and the load clears ``settled`` and the snapshot flags that it may have set while the slot was empty
   * - 4, 97
     - Region 0's buffer written at every edge without an arrival
     - Cannot change an output. The write goes to the first free place of the buffer, so it changes only places that hold no entry, and every entry written later is written by its own arrival

Draw with seed 2
~~~~~~~~~~~~~~~~

At commit 2f2623c, ``signoff run signoff/bsp.toml --only mutants --seed 2 -j 3`` caught 26 of 30 mutants of the whole design and 14 of 20 in the control logic, which meets both bars with nothing to spare in the control part. It left survivors 19, 28, 30 and 31 of the whole-design draw and 91, 92, 94, 96, 103 and 104 of the control draw. The crowding run (``+test=crowding``, commit c61a8e1) catches 19 and 104. With it, the same command on commit c61a8e1 catches 27 of 30 and 15 of 20, both mutants 19 and 104 in the crowding run, and leaves survivors 28, 30, 31, 91, 92, 94, 96 and 103. On commit fa72a2d, with the crowding searches at the start of the backpressure run, it gives the same, 27 of 30 and 15 of 20 with the same survivors (section Ranker scoreboard gives why they moved there). The numbers below are those of this draw at commit 2f2623c. Earlier runs of the same seed drew other mutants under the same numbers, and their mutant 28 is mutant 30 here.

.. list-table:: Survivors of the draw with seed 2, commit 2f2623c
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Mutant
     - Answer
   * - 19
     - When the early-expansion queue moves up, place 4 keeps its own child level instead of taking the level of place 5
     - Caught by the crowding searches of ``+test=backpressure``. The fault shows only when six or more early expansions wait and places 4 and 5 hold families of different levels, and no earlier run had more than five waiting. The wrong level sends the children of one family to another level, so the commands and records differ from the model. The crowding run's two deep searches queue six of two child levels (scoreboard: at most 6 waiting for early expansion, 6 of two levels). On a copy of the RTL with the change, the run failed with "unexpected or repeated command 0x618b0302"
   * - 28
     - When region 1 retires its head entry, place 3 of its buffer takes the count of place 4 but keeps its own first beam
     - Not caught. No stimulus reaches the state and no bound excludes it. The fault shows only when region 1 retires its head entry while it holds five entries or more. The ranker offers a family to region 1 only while the region holds fewer than four hypotheses, that is one entry at most, so a release leaves two entries at most. Every further entry must be a root expanded early at a full ranker before region 1 is dispatched again, and region 1 can be dispatched whenever regions 2 and 3 are empty. Five entries are five root families, so only one other root's family, and the dispatched part of the head entry, can have reached the lanes, and only their subtrees can fill the ranker while the other roots wait. Directed searches built on this route, run once on commit 8158bc6 with the simulator of ``make check-ranker`` and a probe bound into the queue regions (not kept), did not get past four entries. The 890 searches were set up for this route: root 0 accepts on the first snapshot and its tree fills the ranker, root 1 accepts on snapshot 2 to 8, and roots 2 to 5 accept on snapshot 3 to 13 with the lowest scores, the first of them meant to be released behind the deeper regions. Leaves ran 1 to 15 snapshots, snapshot gaps were 0 to 8 cycles, and in 230 of the searches ``cmd_ready`` was high only 5 to 44% of the time. The 13 runs of ``make check-ranker`` on the same commit held at most two entries in region 1
   * - 30
     - When place 15 moves up, place 14 takes its own score instead of the score of place 15
     - Caught by ``make check-ranker`` in the workload run and the crowding searches ("early expansion of child 122, expected child 62"), not at the ports. The wrong score only changes which survivor is expanded early or released first. Every survivor is still expanded, so the commands, records and counters of a search stay the same, and the specification fixes the release order at the ports only for an empty ranker
   * - 31
     - Two early expansions at one edge count three in ``EARLY_COUNT``
     - Caught by ``make check-ranker`` in the workload, backpressure, resets and order runs and the crowding searches ("EARLY_COUNT 21 at the end of the search, expected 17"), not at the ports. The bench predicts ``EARLY_COUNT`` only where it must be 0, because how many survivors meet a full ranker depends on when releases happen. A search whose count follows from the specification alone would need 16 survivors held while every region they need is closed, and then one lane pair accepting alone. Worked through snapshot by snapshot for one family of searches (R = 6, D = 3, leaves longer than the window, 1 to 4 snapshots for the level-1 beams in shadow places, alike in each lane pair, and 1 to 5 for those in prefetch places), none was found: each burst of decisions frees lane positions, dispatch opens a region, and a release follows
   * - 91
     - The ranker reads as idle while survivors wait in its list
     - Cannot change an output. While the live count is zero every region is empty and open, so a survivor in the list is offered and taken at once, which raises the count by four. The only survivor that meets a zero count is that of the search's last decision, in the one edge after it enters the list and before the expander takes it. In that edge the statistics unit is still writing the decision's record, and the end of the search waits for that as well
   * - 92
     - When the early-expansion queue moves up, place 29 keeps its own child index
     - Not caught. No stimulus reaches the state and no bound excludes it. The fault needs an early expansion waiting in place 29, so 30 or more must wait. The expander takes one at every edge while any wait, unless a prefetch read of region 2 or 3 holds the queue macro of the family's region. Survivors arrive at most two an edge and ten in eight edges, and the room rule holds back hypotheses above the deepest level once the waiting expansions, the held arrivals and those hypotheses reach 32 beside a full ranker. The bound that was attempted counts the edges that a prefetch read can hold. Apart from its first seven entries, a region reads its memory only as fast as it retires entries from its registers, and an entry in memory holds four hypotheses, so with one dispatch an edge about one edge in four can be held. That still lets the queue grow by four in every snapshot in which ten survivors meet a full ranker, and the fetch lets eight new hypotheses start in each snapshot, so the estimate does not exclude 30. A tighter bound would have to follow how long survivors can go on arriving faster than the expander takes them, and it was not derived. A probe bound into the ranker on commit 8158bc6 saw at most six waiting in the 13 runs of ``make check-ranker`` and at most four in 80 of the directed searches of survivor 28
   * - 94
     - The ranker's clock gate enabled at every edge
     - Cannot change an output, as mutant 19 of the seed-3 draw. At an edge without an arrival, a release or an early expansion, every valid entry stays in its place with its score, the count and the early queue stay as they are, and only the places beyond the count take 0. Those are read only under their valid bits. The gate only saves power
   * - 96
     - Region 1 prefetches from its memory even while region 3 would (``stored[3] != 0`` taken as true in region 1's read request)
     - Cannot change an output. Region 1 never writes its memory (section Ranker scoreboard), so it never requests a read
   * - 103
     - The expander takes early expansions also while the roots of a new search wait
     - Cannot change an output. The roots wait only from a ``START`` until the expander takes them. A ``START`` is taken only between searches, a search ends only with the early-expansion queue empty, and a core reset empties it, so no early expansion is waiting then
   * - 104
     - Lane 2 clears the snapshot flags of slot 1 at every edge while slot 1 holds the shadow
     - Caught by the crowding searches of ``+test=backpressure``. The shadow loses the snapshot that began before the hypothesis ahead of it decided, so it can show only with snapshots back to back, and there the workload saw only a lower rate, which fails no run (9.854 updates a snapshot for the whole mix on a copy of the RTL with the change, against 10.000). In the crowding run the shadows behind roots 2 and 4 must decide on the fifth snapshot, the last one sent. On a copy of the RTL with the change, the run failed with "search not ended 300 cycles after its fifth snapshot"

A probe bound into the design, run once under the simulator of ``make check-ranker`` on commit c61a8e1 in all thirteen bench runs (1,374,880 edges out of reset) and not kept, confirmed the answers for 91, 94, 96 and 103. The end condition of mutant 91 never held without the design's own, no edge with the ranker's clock gate closed would have changed a valid entry, the count or the early queue, region 1 never stored an entry and its read request never differed under mutant 96, and no early expansion waited while roots did. The same probe counted the edges at which the other faults act: mutant 19's in the crowding run only (2 edges), mutant 30's in six runs, mutant 31's in seven, and none for 28 and 92.

Draw with seed 3
~~~~~~~~~~~~~~~~

``signoff run signoff/bsp.toml --only mutants --seed 3 -j 3`` at commit 2f2623c caught 22 of the 30 mutants of the whole design, against the bar of 26, and 18 of the 20 in the control logic, against 14. The places run (commit f89e67e) catches survivor 19 at the ports, and the same command on that commit gives 23 of 30 and 18 of 20. With the places searches at the end of the order run, the command gives the same 23 of 30 and 18 of 20 with the same survivors on commit fa72a2d. The whole-design bar still fails, and no test can make it pass: five of the seven remaining survivors cannot change an output or any state that the bench or the scoreboard can see, so at most 25 of 30 can be caught. Survivors 16 and 24 change only the release order, and are caught by the ranker scoreboard in the places run, which sign-off's bench does not contain. Sign-off's proof did not decide any of them within its time.

The table gives every survivor of the run at commit 2f2623c. Numbers are those of sign-off's ``mutants.csv`` for this draw, which differ from the numbers of the earlier runs of the same seed. Where the answer rests on a probe, the probe was a module bound into the unit, run once in all 13 bench runs with the simulator of ``make check-ranker`` on commit f89e67e and not kept. The probes for survivors 2, 3, 20 and 23 were seen to fail on copies of the RTL with the faults that they look for. The probe for survivor 107 was not.

.. list-table:: Survivors of ``--seed 3``, commit 2f2623c
   :header-rows: 1
   :widths: 8 38 54

   * - Number
     - Mutant
     - Answer
   * - 2
     - Bit 0 of the lane index of E pipeline 1 stuck at 1 at its register. Sign-off names it ``decision_lane[0]``, but its netlist compares it with lanes 1, 3, 5, 7 and 9 only
     - Not caught, and no test can catch it. Pipeline 1 serves the odd lanes alone, and its lane index is an OR of odd numbers, so bit 0 is 1 whenever a decision of that pipeline is valid. The probe found bit 0 set in every one of 5,718 decisions of pipeline 1. The same fault on pipeline 0 fails the backpressure, review and order runs
   * - 3
     - Bit 5 of region 0's write pointer stuck at 0 at the address of ``u_queue0``
     - Not caught, and no test can catch it. Region 0 takes one entry a search, the roots, which always goes to its register buffer, so it never writes its memory and its write pointer stays 0. The probe saw no memory write of region 0 and a write pointer of 0 at every edge out of reset
   * - 9
     - Clock gate of lane 7 always enabled
     - Not caught, and no test can catch it. While a lane holds no hypothesis its registers only take samples and flags that a load clears or overwrites: the load clears the slot's snapshot flags, the accumulator restarts at every first sample and the held sample is written at every last one. A copy of the RTL with every lane's gate always enabled passed all 13 bench runs. The gate only saves power
   * - 16
     - The levels present in the ranker take the level of place 8 for place 9
     - Caught by ``make check-ranker`` in the places searches, not at the ports. When place 9 holds the only survivor of the deepest eligible level, the ranker misses that level and releases a survivor of a shallower level first, or none. The scoreboard reports "release of child 70 (level 2, score 73008, arrival 569), but child 362 (level 3, score 30000, arrival 574) is ahead of it". No earlier run reaches this state at commit 2f2623c, and the scoreboard passed all of them with the fault
   * - 19
     - Place 11 compared with an arrival as if bit 5 of the arrival's score were set (``ahead_of_a``)
     - Caught by the places searches of ``+test=order``. Twenty-four level-1 survivors of one score, with bit 5 clear, fill the ranker, so that each arrival ties with the places ahead of it. With the fault, place 11 no longer counts as ahead, two entries merge into one place and survivors are lost: "search 1 does not end within 40000 cycles". The bench fails in the same way with the fault on the second arrival's comparator
   * - 20
     - Ranker clock gate enabled at every edge
     - Not caught, and no test can catch it. At an edge that the gate blocks there is no arrival, release or early expansion, so the merge writes every entry back into its place, and places beyond the count hold 0 from the first reset on. The probe checked at every blocked edge (291,326 in the places run alone) that the merge would leave every place and the valid bits unchanged. The gate only saves power
   * - 23
     - Bit 2 of region 0's prefetch room inverted
     - Not caught, and no test can catch it. Region 0 stores nothing in its memory, as for survivor 3, so it never prefetches. The probe saw region 0's memory count at 0 and no prefetch of region 0 at every edge
   * - 24
     - The levels present in the ranker take place 13 as empty when it holds a survivor, and as full when it is empty (``valid[13]`` inverted)
     - Caught by ``make check-ranker`` in the places searches, not at the ports. An empty place holds level 0, which the search for the levels present skips, so only a survivor at place 13 is missed, as for survivor 16. The scoreboard reports "release of child 66 (level 2, score 73008, arrival 677), but child 382 (level 3, score 30000, arrival 678) is ahead of it". No earlier run catches it at commit 2f2623c
   * - 105 (control)
     - The pair offer takes the second arrival's region as open
     - Not caught. It delays a release by two edges when two survivors reach an empty ranker together and the second is deeper with its region full. The specification gives no latency for a release after two arrivals, so no test written from it can tell. ``make check-ranker`` passes all its runs with this fault, because the scoreboard allows a release to wait for a survivor to settle
   * - 107 (control)
     - The end word's entry is also taken in the edge in which the search ends (``!ending`` stuck at 1 in ``reserve_end``)
     - Not caught, and no test can catch it. The next search's end word then holds its entry from the end of the previous search instead of from its first busy edge, where the correct design takes it with at least as many free entries. The probe saw no lane waiting for an entry and no dispatch at any edge while a search ended or none ran, so every search runs with the same free entries either way

A port test for survivors 16 and 24 was not built. The fault changes only the edge at which the lone deep survivor's children are queued, and deepest-first dispatch hides that unless every lane position is held, the cap holds back the shallower region, and the ranker holds exactly 9 or 13 survivors at the arrival. A search that reaches such a state one snapshot at a time, as the review run does for finding O1, is possible in principle, but it was not worked out.

Not covered
-----------

Release 2.0:

* Finding D1 has no directed case at the ports yet. Two pops in one cycle across an entry boundary need an entry with an odd number of hypotheses left, which arises only when one dispatch of a cycle went alone (its partner's class full, or one command entry free for two empty lanes), and across regions they need the deepest region to hold exactly one. No search was worked out in which the order of such pops shows in the command order. Two pops from one entry, and the alternating parities of the order, are exercised in every run. The ranker scoreboard of ``make check-ranker`` checks the order of every hypothesis that leaves the queue, and its eleven runs passed on the 2.0 RTL in the CI run of commit 87a37f3.
* The same codebook address on both ports in one cycle cannot be reached: both streams would have to fetch one beam, and a beam of one parity is fetched on one stream only, once a search. The latency run checks both ports reading in one cycle instead.
* Two records to one statistics macro in one cycle cannot be reached, because the records of one cycle come from the two E pipelines, which serve lanes of different parity. Records of one macro in consecutive cycles come from lanes 2c and 2c + 2 deciding on one snapshot, which every search with snapshots back to back contains, and every record is compared with the model.
* The write register of one record per macro is at its bound whenever a lane pair decides, in every search. The ports cannot show that it never holds two.
* The lanes' 32-bit saturation of S cannot be reached with thresholds inside the recorded range.
* The new checks of release 2.0 were seen to fail on the release 1.2 RTL only where the record and the threshold registers changed: every run fails there on its first record read or threshold read (for example ``read of 0x00001000: 0x0000bea9, expected 0x4048bea9`` in the backpressure run, and ``read of 0x00000100: 0x7fffffff, expected 0x0003ffff`` in the registers run). The bench stops after ten errors, so the accept runs, the load of both children at one edge and the 24-entry cases were not reached there, and were not seen to fail.

Release 1.2:

* Counter wrap-around, the search number's wrap, and the end word's saturation at 1023, which a search of at most 510 beams cannot reach.
* At the ports, ``EARLY_COUNT`` is predicted only where it must be 0, and checked to be above zero after an overflow. The scoreboard checks it exactly in every search of its runs.
* At the ports, the release order is compared exactly only for six roots accepted on one snapshot, and the first two releases there are fixed by the scores alone. The specification gives the release latency only for an empty ranker, so the order run assumes that a survivor can be released four edges after it reaches the ranker. Longer queues of waiting survivors, mixed levels and early expansions are checked by the scoreboard alone, under the assumptions stated above. Its timing allowances (a survivor settles in three edges, the expander may stay free for one edge) are the scoreboard's, not the specification's.
* The memory paths of regions 0 and 1 cannot be reached (section Ranker scoreboard), nor can places 1 to 6 of region 0's buffer, so a fault in them changes no output. Survivors 17 and 21 of the default draw are such faults.
* A family that arrives while its region's macro issues a prefetch read, and so waits a cycle, is reached in region 3 only, never in region 2.
* Survivor 103 of the default draw (``u_queue1`` always selected) is caught by the scoreboard only, and survivor 109 cannot be caught (section Coverage and mutants).
* Survivors 16 and 24 of the seed-3 draw are caught by the scoreboard only, and its control survivor 105 is not caught (section Draw with seed 3).
* Survivors 28 and 92 of the seed-2 draw are not caught. Five entries in region 1 and 30 early expansions waiting were neither reached nor shown unreachable (section Draw with seed 2).
* The runs of ``make check-ranker`` take their stimulus from the bench's own generator, but some older bench calls draw two values among one call's arguments, which the simulator of ``make check-ranker`` evaluates in another order than sign-off's simulator. Those runs therefore see other vectors and levels than sign-off's runs of the same name, and pass with both.
* ``OCCUPANCY_COUNT`` is checked only to lie between ``UPDATE_COUNT`` and ten times the snapshots.
* A drop in sustained throughput fails no bench run unless it takes a whole lane out of the dispatch check. Only the sign-off goal on ``updates_per_snapshot`` judges it, and the other mix figures have no bound.
* The throughput figures come from one draw of each mix. ``in_step_2`` moves by about 1 update a snapshot between draws.
* Scan mode, which the scan-shift simulation covers for shifting only.
* In the equivalence proof, the defaults of multiplexers behind register enables, which the reference gives as x and the netlist may fill with any value. The command queue's read gave x beyond its last entry as well until run 008.
* A stale sample from before a core reset could reach a lane only while the lane holds a hypothesis, and no hypothesis is loaded until a ``START`` after the reset, many cycles later. The first-sample check therefore sees a stale sample only in the counters.
* Mutants 30 and 31 of the seed-2 draw are caught by the scoreboard only. Mutants 28 and 92 of that draw are not caught, because no stimulus was found that puts five entries into region 1 or 31 survivors into the early-expansion queue (section Draw with seed 2).

A request cannot reach the core for the first time while the core is in reset, as the specification shows in its section Resets, so that case has no test. A read that is still in the core when the reset begins is tested in the resets run.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it checks, and its failing case
   * - ``make check-floorplan``
     - Utilization with taps, outline, keep-outs, pin sides and counts, macro places and orientations, clock pins on met4, scan chains, routing layers, with the targets of each outline (``OUTLINE=compact`` for the compact one), and at placement port 1's capture registers at their pins and each buffered input's buffer within 150 um of its pin. Fails on ``tests/cases/floorplan_queue_turned.tcl`` in both outlines, which CI runs, on ``tests/cases/floorplan_capture_moved.tcl`` and on ``tests/cases/floorplan_input_buffer_moved.tcl`` (``102 of 103 inputs feed one cell within 150 um of the pin, 1 farther``)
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
     - The abstract's outline, pin edges, counts and layers, and every arc of both timing models against the routed netlist and its parasitics at the model's corner, within 20 ps (100 ps for pulse widths). Fails on a model without the ``cmd_ready`` setup arc and on an abstract with ``cmd_valid`` on the west edge (``make check-views-cases``). The first is also the sign-off's fault ``dropped_arc``, planted in each outline's views by its sign-off run
   * - ``make check-clock-transitions``
     - Every pin on every clock net of the final layout, from each clock port through the trees and the gated-clock trees below the clock gates, at or under the clock-path transition limit that the constraints set (0.5 ns from the long-life set-up), at ss_100C_1v60 and ff_n40C_1v95, with the functional and then the shift constraints, on the layout extracted as sign-off extracts it. The timer's own slew check must agree: a clock pin that it finds past its limit must be one that the walk found past the same limit. Part of ``make check-backend`` and so of ``make signoff``; it stands in for the sign-off command's transition check, which judges every pin against the 0.75 ns data limit only. Fails on 0.3 pF on a clock gate's output net (``clock_transitions_slow_gated_net.tcl``, functional constraints) and on 0.5 pF on an AXI leaf net (``clock_transitions_shift_slow_leaf.tcl``, shift constraints), and failed in both modes on the compact layout of commit f2ea240, whose ``clknet_4_0__f__000460_`` reached 0.5272 ns at ss_100C_1v60 (runs/035)
   * - ``make check-backend-cases``
     - The trunk report, the insertion check, the clock transition check and the utilization check each fail on their bad inputs in ``tests/cases/routed/``. The trunk ECO's cases change the routed database after the stage has indexed its shapes, and the stage must print the lines that each names: it undoes every edit that meets a met3 wire laid along a long pin piece (``trunk_eco_blocked_piece.tcl``, which lowers the stage's limit to one grid step below the longest met1 or met2 piece where every piece keeps the limit) or across a narrow jog (``trunk_eco_blocked_jog.tcl``, which fails with its own message where a layout has no narrow met3 jog); it joins a pin piece's pulled via to the met3 wire across by a full-width riser where a met3 wire of another net beside that wire holds it (``trunk_eco_piece_wire_held.tcl``); and it lays a narrow jog whose ends stand 601 grid steps apart again at full width between its ends, where two indexed shapes block both ends (``trunk_eco_jog_between_ends.tcl``). The last two build their form on any layout, and both missed their lines on both layouts of run 031 with the stage as it was before the riser and the grid-aligned places (with its jog grouping moved ahead of the case hook, which the jog case calls). The insertion check counts the SRAM clock pins (seven ``clk0`` and the three codebook macros' ``clk1``) beside the registers: its late-leaf case slows one leaf buffer twenty times, and its late-macro-clock case slows the buffer that drives one SRAM clock pin alone twenty times. It also holds each clock's chain from its port to its tree's root to the clock-path transition of 0.26 ns, and its slow-root-chain case puts 0.3 pF on the net into the AXI tree's root (``insertion_slow_root_chain.tcl``). The check failed on the chain of the base layout of commit 86384d7, whose delay cell drove the AXI tree's root at 0.638 ns. On the final layouts of run 037 (commit c872579), the cases of the trunk report, the insertion check, the clock transition check and the utilization check failed as expected in both outlines, and so did every trunk ECO case but one in each outline, which stand as misses (runs/036 and runs/037): in the base outline the stage finds no clear place for the jog that ``trunk_eco_jog_between_ends`` builds on ``clknet_1_0_0_clk`` and leaves it unmended; in the compact outline the stage stops with a Tcl error (``invalid command name "70 185 130 205"``) once ``trunk_eco_piece_wire_held`` has laid its met3 wire, before it joins the pulled via by a riser, and whether the fault lies in the stage or in the case was not found. The target runs every case and fails at the end with the list of those that missed. Three parts of the trunk ECO have no case of their own: the edit that lays again a full-width jog too close to a macro's obstruction or pin, the places at every grid step between a narrow jog's ends that it tries once its coarse places fail, and the stage's own closing count, which judges pieces by length alone and not by the pin's reach, so that only the trunk report after the final stage sees a piece left beyond that reach
   * - ``make check-breakdown-case``
     - The cell and power breakdown (``make breakdown``) stops on a route checkpoint cut short, a missing or short-rowed power table and a table of log messages without one that it needs (``tests/cases/breakdown/``). It needs a routed layout and the sign-off output, so CI does not run it; it was run on the layouts of run 015 and on the base layout of run 022. The insertion check extracts as sign-off does since run 016, and its late-leaf case still fails (5.050 ns on the base layout of run 015, runs/016)
   * - ``make check-ranker``
     - The ranker scoreboard in every bench run that makes survivors, as described above, with the queue macros deselected in reset, and region 2 or 3 past its register buffer in the order run; the stage check of section Review run in every run
   * - ``make check-ranker-case``
     - The scoreboard fails the backpressure run on a ranker whose ties go to the later arrival, ``tests/cases/simulation/ranker_ties_to_later_arrival.patch``
   * - ``make check-review-case``
     - The review run fails on a ranker that releases in arrival order, on one that takes the higher lane of a tied pair first, on a lane whose prefetched hypothesis jumps the shadow and on stages that keep their valid bits through a core reset, as described in section Review run
