Run 013: flow timing against sign-off
=====================================

On the release layout the flow's final report gave a setup slack of +0.040 ns at ss_100C_1v60, where sign-off gave +0.388 ns, and a hold slack of +0.100 ns at ff_n40C_1v95, where sign-off gave +0.088 ns. The routing stage's figure decides whether the timing ECO runs, so the two were compared path by path on one routed database.

The database is the clean rebuild of commit b2c0690 by ``make signoff NUM_THREADS=8``, which ended with SIGNOFF PASS (32 checks) and a clean trunk report, and which built the layout of runs 011 and 012. Its 6_final.odb was timed in sessions of the router's timer with 4 threads, two at a time, from copies of the build's reports, parasitics and scripts. Each session changed one setting against the flow's final report: the constraints (flow.sdc or func.sdc), the corners loaded (both or one), and the parasitics (the flow's SPEF files or sign-off's, from its parasitics folder). The extraction was then repeated in sessions of its own.

.. code-block:: text

   timing: 6_final ss_100C_1v60 setup wns 0.040 tns 0.000 hold wns 0.387 tns 0.000
   timing: 6_final ff_n40C_1v95 setup wns 4.490 tns 0.000 hold wns 0.100 tns 0.000
   PASS  slack        36 of 36 items passed, 357 s
   SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels

Sessions
--------

Worst slack in ns, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 18 15 15

   * - Session
     - Constraints
     - Corners loaded
     - Parasitics
     - Setup
     - Hold
   * - flow's final report, again
     - flow.sdc
     - both
     - flow's
     - +0.0396
     - +0.1003
   * - constraints and corners as sign-off
     - func.sdc
     - slow only
     - flow's
     - +0.0396
     - not timed
   * - parasitics as sign-off
     - flow.sdc
     - both
     - sign-off's
     - +0.3874
     - +0.0878
   * - constraints as sign-off
     - func.sdc
     - both
     - sign-off's
     - +0.3874
     - +0.0878
   * - all as sign-off
     - func.sdc
     - one per session
     - sign-off's
     - +0.3874
     - +0.0878
   * - sign-off
     - func.sdc
     - one per session
     - own extraction
     - +0.3876
     - +0.0878

The parasitics alone move the worst slacks. Setting the constraints and corners as sign-off has them changes neither worst slack.

Endpoints
---------

The five worst setup and hold endpoints of each timer, with the flow's slack before and after the change below, in ns. A rank is given where an endpoint is not among the other timer's five worst.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 12 26

   * - Endpoint (register D or SCD pin)
     - Flow
     - Sign-off
     - Flow, changed
     - Cause
   * - setup ``u_energy_unit.decision_final[1]``
     - +0.040 (1)
     - +0.388 (1)
     - +0.387
     - parasitics
   * - setup ``u_energy_unit.stage2_cross_i[0][14]``
     - +0.096 (2)
     - +0.388 (2)
     - +0.388
     - parasitics
   * - setup ``g_lane[5].u_lane.held_i[0][13]``
     - +0.109 (4)
     - +0.401 (3)
     - +0.401
     - parasitics
   * - setup ``u_config_regs.request_rdata[21]``
     - +0.272 (42)
     - +0.408 (4)
     - +0.408
     - parasitics, and 11 ps from gate inputs on one net
   * - setup ``g_lane[5].u_lane.g_slot[0].accumulator_i[19]``
     - +0.133 (8)
     - +0.420 (5)
     - +0.420
     - parasitics
   * - setup ``u_energy_unit.decision_kind[0]``
     - +0.108 (3)
     - +0.454 (12)
     - +0.454
     - parasitics
   * - setup ``g_lane[3].u_lane.held_q[1][15]``
     - +0.120 (5)
     - +0.428 (6)
     - +0.427
     - parasitics
   * - hold ``g_lane[0].u_lane.held_q[1][11]`` (SCD)
     - +0.100 (1)
     - +0.088 (1)
     - +0.088
     - parasitics
   * - hold ``g_lane[0].u_lane.x_q[4]``
     - +0.120 (50)
     - +0.092 (2)
     - +0.092
     - parasitics
   * - hold ``g_lane[0].u_lane.x_i[7]``
     - +0.120 (55)
     - +0.094 (3)
     - +0.094
     - parasitics
   * - hold ``g_lane[0].u_lane.x_i[10]``
     - +0.128 (108)
     - +0.096 (4)
     - +0.095
     - parasitics
   * - hold ``g_lane[1].u_lane.x_q[8]`` (SCD)
     - +0.112 (24)
     - +0.097 (5)
     - +0.097
     - parasitics
   * - hold ``u_axi_slave.wdata_in[31]``
     - +0.103 (2)
     - +0.103 (13)
     - +0.102
     - input port, agrees
   * - hold ``g_lane[1].u_lane.prefetch_phasors[90]`` (SCD)
     - +0.103 (3)
     - +0.098 (7)
     - +0.098
     - under 10 ps
   * - hold ``u_axi_slave.wdata_in[21]``
     - +0.104 (4)
     - +0.101 (9)
     - +0.100
     - input port, under 10 ps
   * - hold ``u_axi_slave.wdata_in[0]``
     - +0.104 (5)
     - +0.112 (42)
     - +0.111
     - input port, under 10 ps

Cause
-----

The flow extracted the routed wires with the router's own extractor, and sign-off extracts them with OpenROAD's, from the same rules files. On the release database the router's extractor gave 720.9 pF in all at the maximum rules against 659.8 pF, and 566.0 pF against 533.3 pF at the minimum ones. A fit over the 79,792 nets puts the difference at about 0.29 fF for each pin of a net, whatever the wire's length (0.33 fF on a two-pin net of 3.6 fF on average, 2.3 fF on a net of ten pins). The router's resistance was 4.5% lower. Setting the cut resistances as sign-off does, which the technology LEF leaves at zero, raised it by 1.3%. The extractor's own options (context depth, coupling reach and threshold, resistance limit, cut resistances and the process corner) did not change its capacitance.

On the worst path the extra load made the data 0.347 ns later (11.740 ns from the launching clock pin against 11.393 ns) and both clock paths about 58 ps later, so the slack was 0.348 ns worse. The same load slows the early paths, so the flow read hold 12 to 32 ps better than sign-off on sign-off's five worst hold endpoints. Everything else on the five worst paths matched: the derates (1.1235 and 0.95 on cells, 1.05 and 0.95 on nets, 1.177 and 0.9 on the SRAM masters), the uncertainty, the propagated clocks, reconvergence pessimism (0.104 ns against 0.101 ns on the worst path) and the library setup time. The flow's run-time SRAM views differ from the kit's, which sign-off reads, only in the input transition limit of 0.04 ns, raised to 0.2 ns. With both timers on sign-off's parasitics, every register path through a macro agreed within 3 ps.

One endpoint differed in the timer as well. With sign-off's parasitics, func.sdc and one corner, ``u_config_regs.request_rdata[21]`` read 0.398 ns in the router and 0.408 ns in sign-off. Its path passes an a222oi_1 (``_058275_``) whose inputs A2 and C1 share a net, as do B2 and C2. The router times such inputs as switching together unless told otherwise, which slowed that gate's output edge from 0.412 to 0.444 ns and the next stage by 11 ps.

Change
------

Commits d1628e9 (tools) and 9349045 (flow) extract every routed stage as sign-off does. ``extract_corners`` writes the stage's DEF, runs ``flow/extract.tcl`` in an OpenROAD session for each corner, with the cut resistances and the rules that sign-off uses, and reads the SPEF files back. The routed stages, once extracted, also turn the joint timing of gate inputs off through a hook in tools/. Turned off in every stage, as first committed, it changed the timing-driven placement and the clock tree of both outlines (the base tree's latest sink went from 3.359 to 3.499 ns before routing), so it now applies only where the routed parasitics are timed, and the stages before routing build the layouts of runs 011 and 014. The stage stops if the extraction fails or leaves no SPEF file, which was seen on an empty DEF and on an extractor that exits with an error.

Run on the release database with flow.sdc and both corners loaded, the changed extraction wrote SPEF files whose totals and per-net ratios of capacitance and resistance equal sign-off's at both corners. The five worst setup and hold endpoints of both timers then agreed within 1 ps.

.. code-block:: text

   corr: ss_100C_1v60 max worst 0.3874
   corr: ff_n40C_1v95 min worst 0.0878

The session, with both extractions, took 81 s.

Differences left
----------------

After the change, every endpoint that differs from sign-off by more than 5 ps is a port path or a path from the reset synchronizers:

- Port budgets count from a reference register that ``at_mean_arrival`` picks (constraints/func.sdc). The router and sign-off pick different registers near the mean, and with both corners loaded the router picks one that is nearest the mean at both. The flow then reads setup on ``cmd_ready`` (``u_scheduler.free[3]``, ``free[4]``) 68 ps worse and hold on the command outputs up to 167 ps worse. It reads hold on the snapshot inputs (``u_snapshot_in.i_in[*]``) 33 ps better than sign-off, because the reference register that it picks with both corners loaded has an early arrival of 1.019 ns at ff_n40C_1v95, against 0.976 ns for the one that it picks with that corner alone (which reads ``i_in[0]`` 10 ps worse than sign-off). Their sign-off hold slack is 0.121 ns and more.
- The flow frees ``scan_en`` and ``scan_mode`` (constraints/flow.sdc), so it also times paths that sign-off's functional mode holds constant. Those from the reset synchronizers into ``u_axi_slave.hold_delayed`` and ``u_axi_slave.aw_offered`` read worse in the flow, by 0.23 ns for hold and up to 15 ns for setup, and did not with func.sdc.

Effect on a rebuild
-------------------

The routed database of the rebuild (5_route.odb), extracted the new way, reads setup +0.261 ns and hold +0.061 ns, where the flow read -0.100 ns and +0.062 ns and the timing ECO added 52 cells. With the change the ECO finds no violation and passes the routed design on unchanged. A clean rebuild therefore gives a different layout of both outlines, whose sign-off slack should lie near +0.26 ns and +0.06 ns for the base outline, and the committed timing models are refreshed with it. Run 015 gives the rebuilt figures.

Not run
-------

No rebuild or sign-off with the change was run here; run 015 is the rebuild. The comparison covers the functional mode at ss_100C_1v60 and ff_n40C_1v95. The shift mode and tt_025C_1v80 were not compared. Estimates before routing still foretell the router's extractor, and the insertion check (``make check-insertion``) still extracts with it, so both stay about 0.3 fF a pin pessimistic. The hand-off views were not written from the new SPEF files.
