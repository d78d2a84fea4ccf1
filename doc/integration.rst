Beam-search processor integration notes
=======================================

``bsp`` is delivered as a hardened flat block of 2,816.58 x 1,884.96 um for the chip's top level. This note lists what you receive, and the figures that the top must allow for. The ports and their behaviour are in doc/interface.rst.

Views
-----

``make views`` writes the views below into ``build/backend/final/``, after the flow has built the final layout. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bsp.gds``
     - Layout with the kit's cells and the seven SRAM macros merged, port shapes on the drawing layers
   * - ``bsp.lef``
     - Abstract: outline, pins, and every used layer blocked over the die
   * - ``bsp.def``, ``bsp.v``
     - Placed and routed design, and its netlist without fill and taps
   * - ``bsp.ss_100C_1v60.spef``, ``bsp.ff_n40C_1v95.spef``
     - Parasitics extracted with the kit's maximum and minimum RC rules
   * - ``bsp.ss_100C_1v60.lib``, ``bsp.ff_n40C_1v95.lib``
     - Timing model of the block at each corner, with the long-life derates and the clocks' insertion delays
   * - ``bsp.func.sdc``
     - The functional constraints, written out flat with the port budgets resolved

Each timing model is written in a session with its own corner alone, because with several corners loaded the fast model took the slow corner's clock-to-output delays. The models are written from the functional constraints without the board's driving cell, which would otherwise be counted into every input arc. The SRAM macros have a typical view only, so every figure that passes through them is an estimate with the wider derate of the long-life set-up. Their views are also characterized only for input transitions up to 0.04 ns, which no edge at the macro pins reaches at the slow corner. The address and mask pins are held to 0.2 ns, and the data, select and clock pins reached 0.10 to 0.55 ns in run 008, so the setup and hold checks at the macros and their read delays are extrapolated estimates as well. The specification's Memories section gives the figures.

Long-life set-up
----------------

``scripts/longlife_setup.tcl`` writes the timing derates, transition limits and the clock trunk rule of this grade from the installed kit. Every mode's constraints source its output, and the next blocks of this grade can use it unchanged. The figures are in the specification's section Long-life set-up.

Clocks
------

Both clocks enter on met4 at the south edge. The top must drive ``s_axi_aclk`` from the same source as ``clk`` at half its rate, with rising edges aligned at the pins, because every path between the two clocks is timed as a synchronous path. The block's trees add the insertion delays below, measured by the own insertion check on the final layout of run 005. Port budgets count from the mean arrival, and the limit of 3.5 ns holds for every sink.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean arrival
     - Latest sink
   * - ss_100C_1v60
     - ``clk``
     - 2.624 ns
     - 3.101 ns
   * - ss_100C_1v60
     - ``s_axi_aclk``
     - 2.627 ns
     - 2.849 ns
   * - ff_n40C_1v95
     - ``clk``
     - 0.994 ns
     - 1.173 ns
   * - ff_n40C_1v95
     - ``s_axi_aclk``
     - 1.020 ns
     - 1.107 ns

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

``VDD`` and ``VSS`` are the met5 straps over the whole core, 1.6 um wide at a pitch of 27.2 um. The top joins them from above. The block's own static drop is budgeted at 3% of each rail, and the sign-off figure for the workload is in the README.
