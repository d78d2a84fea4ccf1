Run 027: the compact outline's view check and trunk exceptions
===============================================================

Run 026 left two open items in the compact outline: the view check failed on the slow model's earliest insertion of ``clk`` (32.8 ps early against 20 ps), and the trunk report kept 6 exceptions on 4 trunk nets. This run found the causes, mended both in the check and the flow, and built both outlines again from placement in a working build (commits de9dfab to 71a9b40). Run 028 is the sign-off of the result from a clean checkout.

The earliest insertion
----------------------

Sessions of the timer on run 026's compact block at ss_100C_1v60, under the model's constraints (no driving cell) and an ideal edge at ``clk``, gave these earliest arrivals, without the 0.95 early derate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Sink
     - Arrival (ns)
     - Model's table at slew 0
   * - ``u_codebook_fetch.u_codebook0.macro/clk1``
     - 1.6495
     - 1.64947
   * - Earliest register, ``u_codebook_fetch.capture[1][1][7]``
     - 1.6857
     -

The model's ``min_clock_tree_path`` arc equals the arrival at port 1's clock pin of ``u_codebook0``: the timing model counts the SRAM macros' clock pins among the sinks. The view check measured the block's insertion over ``all_registers -rise_clock``, which leaves out the SRAMs, because they carry timing checks but no register definition. Port 1's ``clk1`` pins are fed from the strip trunk, whose first buffer stands beside the clock pin, so in the compact outline they are the earliest sinks of ``clk`` by 34 ps. The check now adds the SRAMs' clock pins on the block's side. On run 026's layouts the earliest insertion then reads +1.7 ps (both outlines) at ss_100C_1v60 and +0.5 ps at ff_n40C_1v95.

The fast corner's snapshot hold
-------------------------------

``make check-views`` stops at the first corner that fails, so run 026 never compared the compact fast model. With the insertion mended it failed there on one arc:

.. code-block:: text

   views: FAIL ff_n40C_1v95 snap_q[3]            hold           clk          0.5063     0.4835    +0.0227 ns, beyond 0.02 ns

The placer had drawn the snapshot inputs' buffers up to 479 um into the cells, since the west edge's strip keeps its soft blockage. ``snap_q[3]`` reached its buffer through 355 um of met2, 341 ohm and 42 fF. The block timed without the driving cell, with the top's edges at the pins (0.114 ns at ``clk``, 0.098 ns at ``snap_q[3]``), gave a hold figure of 0.5056 ns, the model's 0.5063 within 1 ps. With the buf_4 driver of the check it gave 0.4835 ns: the driver shapes the edge along a long, resistive wire, which a model of arcs from the pin cannot carry. The base outline's farthest input buffer stands 126 um from its pin, and its largest port arc difference is 13 ps (``scan_in[1]`` setup, slow corner).

Three ways of bringing the buffers to their pins were built:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement change
     - Base outline
     - Compact outline
   * - Every input buffer fixed at its pin before the timing-driven placement
     - latest sink 3.559 ns and setup +0.002 ns after the tree stage (3.250 and +0.459 in run 026); stopped
     - 3.200 ns and +0.433 ns; stopped with the base
   * - Buffers over 150 um fixed at their pins before legalization
     - no buffer moved, placement as in run 026
     - 15 moved; tree of clusters of 36, latest sink 3.329 ns after the tree stage; stopped
   * - Buffers over 150 um moved after legalization, no other cell moved
     - no buffer moved, placement as in run 026
     - 13 moved; tree of clusters of 48 (3.004 ns in its trial), latest sink 3.140 ns after the tree stage

The tree builder's latest sink moved by 0.3 ns between the first two, as earlier runs found for small changes of placement (runs/017, 019). The third was taken: it changes no cell but the 13 buffers, each now within 12.8 um of its pin on a free site that keeps a site free to each neighbour. The floorplan check holds every buffered input to 150 um at placement and fails on ``tests/cases/floorplan_input_buffer_moved.tcl``.

The trunk exceptions
--------------------

Run 026's compact ECO database kept two full-width met3 ends 0.596 and 0.598 um from a supply via's pad. Neither end sits on a via pad, so the cut-back to the pad did not apply. The trunk ECO now trims such an end by the fewest manufacturing-grid steps that clear it, by at most a quarter of the half width (5 nm and 15 to 20 nm here), and keeps the edit only where the router's rule check finds nothing new around the net. On run 026's compact ECO database the stage mended both, and the trunk report kept the two narrow jogs alone. The same trim in the routing stage's mending rounds, which no rule check follows, left one Metal Spacing violation (a notch on ``clknet_3_0_0__000459_``) and stopped the routing stage, so only the trunk ECO trims.

The new compact layout's routing stage left 19 trunk nets with pieces or tapers after its 12 rounds. The trunk ECO mended 37 paths on 15 nets and laid 14 narrow jogs again at full width, and left one met2 pin piece of 1.445 um on ``clknet_4_1__f__000460_``. Its via up could not be pulled toward the pin, because the met3 wire across joins a met4 wire and another met3 wire at its far end. The stage now leaves such a wire in place, pulls the via, and joins the two with a full-width met3 riser under the trunk rule; the piece came to 1.000 um, and the trunk report found no exception on 304 trunk nets.

Figures of the working build
----------------------------

The base outline's placement, tree and routing equal run 026's, and its views are unchanged. The compact outline's flow figures, and the sign-off command's timing group alone (``--only timing``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 026 compact
     - Run 027 compact
   * - Cells at the final stage
     - 71,960
     - 72,192
   * - Setup slack at ss_100C_1v60 (sign-off)
     - +0.210 ns
     - +0.2019 ns
   * - Hold slack at ff_n40C_1v95 (sign-off)
     - +0.084 ns
     - +0.0828 ns
   * - Latest clock sink (insertion check)
     - 3.225 ns
     - 3.116 ns
   * - Trunk report
     - 6 exceptions on 4 of 267 nets
     - none on 304 nets
   * - View check
     - failed at ss_100C_1v60
     - passed at both corners

The compact setup slack keeps the +0.2 ns margin by 1.9 ps. The ECO stage repairs setup to +0.200 ns in the flow, and the flow's timing equals sign-off's within a few picoseconds here. ``make check-backend-cases`` ran the routed bad inputs on both layouts of this build. On the compact layout every case failed as expected, the blocked piece and the blocked jog among them. On the base layout every case failed as expected but the blocked jog, which stays a listed miss there: the base layout reaches the trunk ECO with no narrow met3 jog to block (``trunk eco: 0 narrow jogs laid again at full width``).
