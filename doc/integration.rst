Beam-search processor integration notes
=======================================

``bsp`` is delivered as a hardened flat block of 2,816.58 x 1,884.96 um for the chip's top level, and as a compact derivative of 2,399.36 x 1,607.52 um with the same ports, pin edges, clocks and supplies (the specification's section Compact outline). This note lists what you receive, how the top should read it, and the figures that the top must allow for. The ports and their behaviour are in the interface document.

Views
-----

``make views`` writes the views below into ``build/backend/final/``, after the flow has built the final layout, and ``make OUTLINE=compact views`` writes those of the compact derivative into ``build/compact/backend/final/``. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Written by
   * - ``bsp.gds``
     - Layout with the kit's cells and the seven SRAM macros merged, port shapes on the drawing layers
     - the GDS merge (``flow/merge_gds.py``) from the final DEF
   * - ``bsp.def``
     - Placed and routed design
     - the final stage (``flow/finish.tcl``)
   * - ``bsp.v``
     - Netlist without fill and taps
     - the final stage (``flow/finish.tcl``)
   * - ``bsp.ss_100C_1v60.spef``, ``bsp.ff_n40C_1v95.spef``
     - Parasitics extracted with the kit's maximum and minimum RC rules
     - the final stage (``flow/finish.tcl``)
   * - ``bsp.lef``
     - Abstract: outline, pins, and every used layer blocked over the die
     - ``flow/views.tcl`` (``write_abstract_lef``)
   * - ``bsp.ss_100C_1v60.lib``, ``bsp.ff_n40C_1v95.lib``
     - Timing model of the block at each corner, with the clocks' insertion delays. Delays and insertion are held without the long-life derates, and the setup, hold, period and pulse-width limits carry them. The slow model is written with the resistance of the wires on its output paths, clock nets aside, scaled by 1.05/1.1235
     - ``flow/views.tcl`` (``write_timing_model``), one session for each corner
   * - ``bsp.func.sdc``, ``bsp.shift.sdc``
     - The functional and scan-shift constraints, written out flat
     - ``flow/views.tcl`` (``write_sdc``), one session for each mode

The abstract and the two timing models are also kept in the repository under ``views/``. Every file that ``flow/views.tcl`` writes begins with a comment line that names its generator, and the copies under ``views/`` equal the built files byte for byte. The sign-off's rebuilt check fails when a committed view differs from the one just built (the abstract as text, the models within 1% or 0.5 ps). After a change to the design, refresh them with one command and commit the result::

    make refresh-views

It builds the views where they are out of date and copies ``bsp.lef`` and both models to ``views/``. ``make OUTLINE=compact refresh-views`` copies those of the compact derivative to ``views/compact/``, under the same file names. Both outlines' models name the cell ``bsp``, so a top reads the views of one outline only.

Each timing model is written in a session with its own corner alone, because with several corners loaded the fast model took the slow corner's clock-to-output delays. The models are written from the functional constraints without the board's driving cell, which would otherwise be counted into every input arc. The SRAM macros have a typical view only, so every figure that passes through them is an estimate with the wider derate of the long-life set-up. Their views are also characterized only for input transitions up to 0.04 ns, which no edge at the macro pins reaches at the slow corner. The address and mask pins (``addr0`` and ``wmask0``, and from release 2.0 also ``addr1`` of the codebook macros) are held to 0.2 ns, and the data, select and clock pins reached 0.10 to 0.55 ns in run 008, so the setup and hold checks at the macros and their read delays are extrapolated estimates as well. The specification's Memories section gives the figures.

The constraint views resolve each port budget to the register clock pin whose arrival lies nearest the mean (``-reference_pin``). They therefore serve a flat timing run of the block, and tell a top that sees the block as a macro its budgets in each mode.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - West
     - snapshot
     - 26
     - met3
   * - East
     - beam commands
     - 34
     - met3
   * - South
     - ``clk``, ``s_axi_aclk``
     - 2
     - met4
   * - South
     - resets, AXI4-Lite, scan
     - 136
     - met2

Using the timing models
-----------------------

Time the top with propagated clocks and with the long-life set-up, as every block of this grade does (see the long-life set-up notes). The models hold their output delays and the clocks' insertion delays without the long-life derates, and the top's derates then apply to the output delays as to any cell. Their setup, hold, period and pulse-width limits already carry the derates, and the top's cell and net derates leave them as they are. Timed without the derates, the output delays read about a tenth short. The timer reports the insertion that a model gives for ``clk`` and ``s_axi_aclk`` (its clock tree path arcs) unscaled even with the derates set, so multiply it by the late derate of 1.1235 and the early derate of 0.95 before you balance the top's tree against it. The view check scales it in the same way. With ideal clocks the timer takes the block's registers as clocked ideally and moves the block's clock pins earlier by the insertion that the model carries.

The models are of the functional mode. They carry setup and hold arcs on ``scan_in``, because the scan flops check their scan data in every mode, but no arc on ``scan_en``, ``scan_mode`` or ``scan_out``, which the mode holds constant, and none on the AXI address bits 1:0 and protection bits, which drive nothing. The scan-shift constraints give the block's shift budgets, and no shift-mode model is delivered, so a top cannot time scan paths through the block from these views.

The arcs of ``rst_n`` and ``s_axi_aresetn`` are setup checks against ``s_axi_aclk`` that count from the clock pin, so they include the block's insertion (-1.74 ns at ss_100C_1v60). The block's own sign-off holds its bound of 6.51 ns from each pin to its synchronizer. A top that bounds the same pins with ``set_max_delay -ignore_clock_latency``, as the block's constraints do, reads them about 2.4 ns easier than that bound.

The sign-off command reads a block's views only at a level above it. There, a ``[[macro]]`` entry that gives the abstract, the GDS and a model for each corner lets its macros check hold the abstract's, the models' and the RTL's pins and directions to agree, and its corners check fails a fast model that took the slow corner's clock-to-output delays. It does not judge the block's models against the block's layout, and it times the top by the models as they are. Its models kind judges characterised cell libraries against fresh transistor-level simulations of each cell, which an extracted model of a block of 66,000 cells cannot be given, so that kind does not apply here. In this repository the sign-off command therefore judges the views through the rebuilt check alone, and the view check below compares the models with the layout. The chip's configuration can name the block like this::

    [[macro]]
    name = "bsp"
    lef = "views/bsp.lef"
    gds = "build/backend/final/bsp.gds"
    lib = { slow = "views/bsp.ss_100C_1v60.lib", fast = "views/bsp.ff_n40C_1v95.lib" }

No model of the typical corner (tt_025C_1v80) is delivered, so a top that is signed off at the typical corner as well has no view of the block there.

Checking the views
------------------

``make check-views`` checks the built views as the chip's top uses them, in three kinds of session, and ``make signoff`` runs it after the post-route checks. The first reads the abstract and holds it to the frozen die of 2,816.58 x 1,884.96 um and to the pin table above: every signal pin on its edge and layer, the count on each edge, and ``VDD`` and ``VSS`` on met5. Then, at each corner, one session times the routed netlist with its parasitics under the functional constraints, and the next reads the abstract and the model into a small top that instantiates the block. That top declares the clocks at the block's pins, the long-life set-up, a buf_4 driver and 20 fF load on every port and the budgets of the table below, each counted from the block's mean clock arrival. Both sessions then measure every arc in the same way:

* for each input, its setup and hold time against its clock, from the data at the pin to the capturing register, less the clock's latency from its pin;
* for each output, its latest and earliest delay from the clock at its pin;
* for each clock, its earliest and latest insertion to the register and SRAM clock pins (the models count the SRAMs' clock pins, which carry timing checks without a register definition, and port 1's clock pins are the earliest sinks of ``clk`` in the compact outline), its period limit, and the narrowest high and low pulse at the pin that leaves every register and macro its required width, without the common path's credit.

Because every figure counts from the block's pins, the budgets, the uncertainty and the board's driver drop out, and the block and its model must give the same figure. The check lists every arc with both figures and fails on an arc that one side has and the other lacks, or on a difference of more than 20 ps, or of more than 100 ps for a pulse width. The model stays close to the block in two ways only by construction. It holds its delays without the derates, and the top's late cell derate of 1.1235 then also scales the wire share of a path, which the block derates by 1.05 only. With the routed wires extracted as sign-off extracts them, that made the slow model 20 ps late on ``cmd_data[10]`` and 15 ps late on the insertion of ``clk`` (runs/015), so the slow model is written from parasitics in which the nets on the output paths have their resistances scaled by 1.05/1.1235, and the top's cell derate then gives those wires the net derate. The nets from the inputs keep their resistance, because the inputs' setup and hold limits carry the block's derates already and the top does not derate them again. With those nets scaled as well, the limits came out early by the scaled share of the wire delay and by the faster edge that a cell at the end of a long wire then saw: ``scan_in[1]``'s setup limit read 23.6 ps early in the compact layout of run 033, where a hold buffer stands at the end of 0.2 pF of wire from the input buffer, and 1.3 ps early with them kept. The early derates of cells and nets are equal, so the fast model's parasitics stay as extracted, and the scaling makes the slow model's early arcs up to 12 ps early, where hold is not judged. The clock nets keep their resistance in the slow model from release 2.0 on, because with them scaled the slow model's earliest insertion read 25 ps early in the first 2.0 layout. That figure, and run 026's (16 ps early in the base outline and 32.8 ps in the compact one), came from a check that measured the block's insertion over the registers alone. The models count the SRAMs' clock pins among the sinks, and port 1's ``clk1`` pins on the strip trunk are the earliest sinks of ``clk``. The check now counts them on the block's side too, and on run 026's layouts the least insertion then reads within 2 ps of the block at both corners (runs/027). The latest reads 17 ps (base) and 9 ps (compact) late at the slow corner, where the top's late cell derate also scales the clock wires' share. The models also interpolate their tables between their points of load and input edge. A margin of 20 ps is less than half the hold uncertainty of 50 ps, so that a model error that the check lets pass cannot by itself use up the top's hold margin. A model written at the wrong corner or without a stage of the tree differs by hundreds of picoseconds. The pulse-width tables take one input edge for both edges of the clock, and the buf_4 of the budgets rises and falls unequally, so those limits moved by up to 44 ps. The pulses are 6.51 ns long against limits near 1.5 ns, and 100 ps is far inside that margin.

.. list-table:: Largest differences of the view check in run 037 (release 2.1), model less block
   :header-rows: 1

   * - Arcs
     - Base, ss_100C_1v60
     - Base, ff_n40C_1v95
     - Compact, ss_100C_1v60
     - Compact, ff_n40C_1v95
   * - Input setup
     - -2.1 ps
     - -0.7 ps
     - -1.8 ps
     - -0.5 ps
   * - Input hold
     - +2.6 ps
     - +0.9 ps
     - +2.1 ps
     - +0.7 ps
   * - Output delay, latest
     - +14.9 ps (``cmd_data[1]``)
     - +11.7 ps (``cmd_data[28]``)
     - +13.2 ps (``cmd_data[27]``)
     - +7.7 ps
   * - Output delay, earliest
     - -7.7 ps (``cmd_data[9]``)
     - -4.4 ps
     - -6.1 ps
     - -1.9 ps
   * - Clock insertion
     - +17.3 ps (``clk``, latest)
     - +9.7 ps (``clk``, latest)
     - +9.2 ps (``clk``, latest)
     - +5.8 ps (``clk``, latest)
   * - Period limit
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - +0.3 ps
   * - Pulse width
     - -53.5 ps (``clk``, high)
     - -24.7 ps
     - -54.6 ps (``clk``, high)
     - -24.8 ps

In run 037 the check passed at both corners of both outlines, over the same 360 arcs at each corner. The closest arc is the base outline's latest ``clk`` insertion at the slow corner, 17.3 ps of the 20 ps allowed, which the clock wires' unscaled resistance gives.

In run 022, the release run of release 1.2, ``make check-views`` compared 360 arcs at each corner of the base outline, with these largest differences (model less block):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Input setup
     - 102
     - -7.1 ps (``scan_in[1]``)
     - -0.6 ps
   * - Input hold
     - 100
     - +11.3 ps (``scan_in[1]``)
     - +0.8 ps
   * - Output delay, latest
     - 74
     - +10.9 ps (``cmd_data[11]``)
     - +9.6 ps (``cmd_data[19]``)
   * - Output delay, earliest
     - 74
     - -10.4 ps (``cmd_data[19]``)
     - +0.6 ps
   * - Clock insertion
     - 4
     - +6.8 ps (``clk``, latest)
     - +8.8 ps (``clk``, latest)
   * - Period limit
     - 2
     - -0.4 ps
     - 0.0 ps
   * - Pulse width
     - 4
     - -44.1 ps (``clk``, high)
     - -19.8 ps

.. list-table:: Clock figures of the base outline in run 022, model and block, in ns
   :header-rows: 1

   * - Clock
     - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``clk``
     - insertion, earliest and latest
     - 2.197 / 3.042 and 2.198 / 3.035
     - 0.834 / 1.189 and 0.833 / 1.180
   * - ``clk``
     - period limit
     - 12.657 and 12.658
     - 4.244 and 4.244
   * - ``s_axi_aclk``
     - insertion, earliest and latest
     - 2.661 / 3.153 and 2.662 / 3.152
     - 1.025 / 1.216 and 1.024 / 1.213
   * - ``s_axi_aclk``
     - period limit
     - 5.970 and 5.970
     - 2.129 and 2.129

The period limit of ``clk`` at the slow corner lies 0.363 ns under the period, the setup slack that sign-off gives the same layout (+0.364 ns, the sign-off record, section Worst paths). The insertion here counts from the clock pin, without the board driver's own delay, so it lies below the figures of the clock section. The compact outline's views passed the same check in the same run. Twenty ports have no arc on either side: ``scan_en``, ``scan_mode``, ``scan_out[7:0]``, and the AXI address bits 1:0 and protection bits of both channels. ``make check-views-cases`` runs the check on two bad views from ``tests/cases/views/``, and each failed as expected: a slow model without the setup arc of ``cmd_ready`` (``views: FAIL ss_100C_1v60 cmd_ready setup clk: arc missing from the model``), and an abstract with ``cmd_valid`` moved to the west edge (``views: FAIL cmd_valid does not reach the east edge``). The first is also the sign-off's fault ``dropped_arc``, which ``signoff run --only faults`` passed: the check passed on a clean copy and failed on the planted one.

Not checked: the models at any corner but the two, the scan-shift mode, input edges other than the buf_4's, and loads other than 20 fF.

Long-life set-up
----------------

``scripts/longlife_setup.tcl`` writes the timing derates, transition limits and the clock trunk rule of this grade from the installed kit. Every mode's constraints source its output. The long-life set-up notes say how the next blocks of this grade use it and the trunk report, and the figures are in the specification's section Long-life set-up.

Clocks
------

Both clocks enter on met4 at the south edge. The top must drive ``s_axi_aclk`` from the same source as ``clk`` at half its rate, with rising edges aligned at the pins, because every path between the two clocks is timed as a synchronous path. The block's trees add the insertion delays below, measured by the own insertion check on the final layouts of run 037 (release 2.1), extracted as sign-off extracts, from the clock edge at a buf_4 driver. Port budgets count from the mean arrival, and the limit of 3.5 ns holds for every sink, the SRAM clock pins (seven ``clk0`` and the codebook macros' three ``clk1``) among them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean arrival, base and compact
     - Latest sink, base and compact
     - Latest SRAM clock pin, base and compact
   * - ss_100C_1v60
     - ``clk``
     - 2.942 and 2.903 ns
     - 3.431 and 3.409 ns
     - 3.330 and 3.146 ns
   * - ss_100C_1v60
     - ``s_axi_aclk``
     - 3.030 and 2.776 ns
     - 3.284 and 3.012 ns
     -
   * - ff_n40C_1v95
     - ``clk``
     - 1.147 and 1.118 ns
     - 1.345 and 1.315 ns
     - 1.304 and 1.213 ns
   * - ff_n40C_1v95
     - ``s_axi_aclk``
     - 1.198 and 1.109 ns
     - 1.299 and 1.203 ns
     -

Port budgets
------------

The budgets are those of the functional constraints, in nanoseconds at the block's pins from the mean clock arrival, for a board driver of the strength of a buf_4 and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - Snapshot inputs, ``cmd_ready``, scan inputs
     - ``clk`` (chain 7: ``s_axi_aclk``)
     - 5.9
     -
   * - ``cmd_valid``, ``cmd_data``, scan outputs
     - ``clk`` (chain 7: ``s_axi_aclk``)
     -
     - 5.2
   * - AXI4-Lite inputs
     - ``s_axi_aclk``
     - 13.0
     -
   * - AXI4-Lite outputs
     - ``s_axi_aclk``
     -
     - 12.5

Minimum delays are 0 everywhere. ``rst_n`` and ``s_axi_aresetn`` are asynchronous and reach only their synchronizers, within 6.51 ns of the pin.

Supplies
--------

``VDD`` and ``VSS`` are the met5 straps over the core, 1.6 um wide at a pitch of 27.2 um, from x = 10.12 um to 2,806.46 um. The kit has no metal above met5, and the abstract blocks met5 over the whole die, straps included, so the top's grid must meet the straps with met5 of its own where they lie. That connection has not been tried at a top. The block's own static drop is budgeted at 3% of each rail, and the sign-off figure for the workload is in the README.

Release 2.0
-----------

Release 2.0 keeps the block's ports, pin edges, clocks and supplies. Two changes concern the chip:

* The statistics record is one word for each beam, with a new address map on the AXI port. Threshold writes outside the recorded range are refused. The interface document's section Changes from release 1.2 lists what software of release 1.2 must change.
* Inside the block, port 1 of the three codebook macros is in use as a second read port: ``clk1`` on the core clock, ``csb1`` and ``addr1`` from registers without asynchronous reset, and ``dout1`` into capture registers at its pins. The three ``clk1`` pins are new sinks of the core clock tree. The statistics and queue macros keep port 1 tied off.

Release 2.1
-----------

Release 2.1 changes nothing at the block's ports, pins, clocks or supplies. Its views are those of its own layouts (run 037), and the insertion delays above count the SRAM clock pins, which the models have always counted.
