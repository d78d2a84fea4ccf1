Long-life set-up notes
======================

Blocks of the long-life grade on sky130 time every cell with an ageing derate on top of on-chip variation, limit transitions more tightly than the library does, and route their clock trunks at twice the minimum width and spacing. ``bsp`` takes all three from one generator, ``scripts/longlife_setup.tcl``, and proves the trunks with one report, ``scripts/check_trunks.tcl``. This page tells you how another block of this grade uses both. The figures themselves are given in the specification's section Long-life set-up.

Generating the set-up
---------------------

Run the generator with the folder that is to receive the set-up::

    tclsh scripts/longlife_setup.tcl build/flow

It needs ``PDK_ROOT`` and reads two kinds of file from ``$PDK_ROOT/sky130A/libs.ref``: the technology LEF ``sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef``, and every SRAM Liberty file that matches ``sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib``. It stops with exit code 1 when ``PDK_ROOT`` is unset or a file is missing, and with 2 when the folder is not given. It prints each file that it reads and each figure that it takes from them, and writes two files.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Output
     - Contents
   * - ``longlife.sdc``
     - ``set_timing_derate`` on every cell's delay, late and early, on every net's delay, and on each SRAM cell found in the Liberty files, which have a typical view only and so get the wider band; ``set_max_transition`` on the design and, with ``-clock_path``, on ``[all_clocks]``
   * - ``longlife_trunk_rule.tcl``
     - Sets ``trunk_rule`` to ``longlife_clock_trunk`` and ``trunk_layers`` to met3 and met4, and creates that non-default rule with ``create_ndr`` unless the database already holds it. Width and spacing on each layer are twice the technology LEF's ``WIDTH`` and its ``SPACING`` (or the first row of its ``SPACINGTABLE``), 0.600 um on both layers with the installed kit

Each output names its generator and sources in a comment at its head, and is written to a temporary name and then renamed, so a failed run leaves no half-written file. In ``bsp`` the Makefile runs the generator whenever the script or one of the kit files changes in content, and every stage that reads the set-up lists it among its inputs, so a change reruns them.

The SDC names the SRAM cells by library and cell (``library/cell``), for every file that it found. A session that sources it must therefore have read those Liberty files. A block whose macros are not these must change the generator's pattern for the macro Liberty files, so that its own typical-only macros get the wider band.

Reading it in each mode
-----------------------

Source ``longlife.sdc`` in every mode's constraints once the clocks exist, because its clock transition limit applies to ``[all_clocks]``. In ``bsp`` both ``constraints/func.sdc`` and ``constraints/shift.sdc`` create the two clocks and their uncertainty, and then run::

    source build/flow/longlife.sdc

before the case analysis, the drivers and loads and the port budgets. The path counts from the project's root, where every stage and the sign-off read the constraints. The layout constraints (``constraints/flow.sdc``) source the functional constraints, so placement, the clock tree and routing see the same derates and limits, and synthesis reads the functional constraints as well.

The sign-off command holds every pin to the specification's single transition limit (``max_slew_ns``, 0.75 ns), so it does not judge the clock-path limit that the set-up gives ``[all_clocks]``. ``bsp`` holds its clock pins to that limit with its own check, ``make check-clock-transitions`` (``scripts/check_clock_transitions.tcl``). The check records the ``-clock_path`` value of each ``set_max_transition`` as the mode's constraints are read, walks each clock from its port as ``rule_trunks`` does, and measures every pin of the walk at each corner on the extracted layout, once with each mode's constraints.

Applying the trunk rule in the clock tree stage
-----------------------------------------------

The clock tree stage (``flow/cts.tcl``) sources ``longlife_trunk_rule.tcl`` and limits routing with ``set_routing_layers -signal met1-met4 -clock met3-met4``. It builds the trees with ``-apply_ndr none``, and then gives the rule by net with ``rule_trunks`` (``flow/backend.tcl``):

#. Each clock is walked from its source port through buffers, inverters and clock gates.
#. A net that reaches a register or macro clock pin is a leaf net. Every other net of the walk lies above the leaf buffers and is a trunk net.
#. Every net of the walk is typed as a clock net, because the global router keeps only clock nets to the clock layers. Each trunk net gets ``longlife_clock_trunk``, and a leaf net loses any rule that it carries.

``rule_trunks`` runs again after the AXI tree's root driver and delay cells are added and after timing repair, so that nets that repair created or moved carry the rule too. The routing stage (``flow/route.tcl``) and the ECO stage (``flow/eco.tcl``) source the rule file and set the same layers again. Routing applies ``rule_trunks`` before global and again before detailed routing, holds the trunk nets to met3 and met4 through the router's hook where the router has one, puts a via stack from each cell pin of a trunk net up to met3, and mends tapered or crowded trunk ends after the detailed route. The trunk ECO stage (``flow/trunk_eco.tcl``) then edits the routed trunk wires in place, without routing again: under the long-life spacing, which the routing stage does not judge by (it routes and mends at the wider routing rule), it widens tapered trunk pieces and cuts back trunk ends to their via pads where that keeps clear, trims by the fewest manufacturing-grid steps (at most a quarter of the half width) an end that lies a few nanometres inside the spacing where no via pad lets it be cut back, such as a corner beside a supply via's pad, and it shortens a met1 or met2 piece that is longer than the report allows, or that runs beyond the report's reach around its pin, by pulling the via up to met3, with the met3 and met4 wires joined to it, toward the pin. Where the met3 wire across the piece cannot move, because another join holds its far end or because it would pass too close to another net (a clock buffer's input pin can stand 0.69 um from the cell's own output stack), the via moves alone and a full-width met3 riser, ending flush with the via's pad, joins it to the wire. It lays a narrow jog between two parallel full-width trunk wires again at full width, trying the jog's ends, then places 0.17 um apart either side of its middle, then every grid step between its ends, all on the manufacturing grid, and a full-width jog that stands closer than the long-life spacing to a macro's obstruction or pin in the same way. Each edit is kept only where its changed shapes keep their spacing to the other nets and the router's rule check finds no violation around it. With ``CHECK_CASE`` set, the stage applies that script after indexing the shapes, saves nothing and ends in an error, as ``make check-backend-cases`` runs it.

Running the trunk report
------------------------

``make check-trunks`` runs the report on the final database of the flow::

    make check-trunks

It runs ``scripts/check_trunks.tcl`` in the layout tool with two variables: ``CHECK_DESIGN``, the routed database (here ``build/backend/6_final.odb``), and ``CHECK_REPORT``, the report to write (here ``build/backend/reports/trunks.txt``). A third, ``CHECK_CASE``, names a script to apply to the loaded design first, as the failing cases under ``tests/cases/routed/`` do. The report sources ``flow/settings.tcl`` and ``flow/common.tcl`` for the kit's paths, the corners and the procedures ``load_design`` and ``read_constraints``, and reads the constraints that ``FLOW_SDC`` names, with the clock tree marked as built. A block that takes the report over must give it the same settings and procedures, and constraints that create its clocks.

The report finds the trunk nets by the same walk as ``rule_trunks``, and takes the doubled width and spacing from the technology in the database, not from the generated rule. Every trunk net must carry a rule of at least that width and spacing on met3 and met4, and be routed. Each of its segments is then judged:

* A segment on met3 or met4 must have at least the doubled width. A narrower piece passes only where it lies wholly within the net's own via pads and full-width segments, and is listed as covered.
* A segment on met1 or met2 passes only as a piece of the via stack of at most 1 um, lying within 1 um of one of the net's cell pins.
* A segment on any other layer fails.

No shape of another net's wires or vias, of a supply wire, a port, a cell or macro pin or obstruction, or of a routing blockage on met3 or met4 may come closer to a trunk shape than the doubled spacing. The report lists every trunk net with its clock and rule, its vias and its segments with their layers, widths, lengths and places, and marks each fault ``EXCEPTION``. It ends with ``trunks: N trunk nets, no exception``, or stops with an error that gives the count of exceptions. On the final layout of run 011 it found 261 trunk nets and no exception.
