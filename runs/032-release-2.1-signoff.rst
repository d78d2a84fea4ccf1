Run 032: release 2.1, sign-off of both outlines with clean trunk reports
========================================================================

``make signoff NUM_THREADS=7 SIGNOFF_OPTIONS=--record`` ran for both outlines side by side in a clean clone of commit fbb16da, with the lock beside it and an empty home folder. The sign-off command with ``--release`` then ran on the same build for each outline, each with its own output folder. The commit differs from run 031's in the trunk ECO stage, in its two new backend cases, in the timing models that the stage's edits change, and in documents. Every stage before the trunk ECO is unchanged, and at a fixed count of seven threads it gave run 031's routed layouts again.

The trunk ECO's mends
---------------------

Run 031 left two forms of trunk exception, and each had its cause in the trunk ECO stage.

* Narrow jogs (compact outline, ``clknet_4_4__f__000458_`` and ``clknet_5_2_0_clk``): the router steps a trunk across by 0.615 um with a narrow jog. The stage slides a full-width piece across from the jog's ends toward its middle. It counted the places from the middle of the ends, which lies off the 5 nm manufacturing grid when the ends are an odd count of grid steps apart. Both ends of these two jogs stood too close to other nets. Every place between them that kept clear of other nets was off the grid, and the router's rule check found six Off Grid violations at each one it was given. The middle is now taken to the grid. Both jogs were laid again at full width, 0.68 um and 0.85 um from the middle.
* Pin piece (base outline, the input of ``clkbuf_4_0_0_clk`` on ``clknet_3_0_0_clk``):
  * The routed via up to met3 stood 1.7 um below the pin. The stage pulls such a via toward the pin together with the met3 wire across the piece, here 14.5 um long.
  * Near the pin, the via's pad would come within the long-life spacing of the cell's own output stack on ``clknet_4_0_0_clk``, 0.69 um from the pin.
  * Further down, the moved wire would pass within 0.6 um of another net's met3 wire at its far end.
  * The stage now keeps the wire and joins it to the pulled via by a full-width met3 riser. The riser ends flush with the via's pad, so its end stands no nearer the output stack than the pad.
  * A first try pulled the via to the 1 um limit. The trunk report still faulted the piece there, because the report takes a piece only within 1 um of the pin's box, ends included. The stage now also pulls a long piece to the pin's reach where that reach is shorter. The piece is now 0.84 um long.

What the stage did in this run:

.. code-block:: text

   base:    74 trunk paths mended, on 32 nets kept
            clknet_3_0_0_clk piece (867.330 1121.320)-(867.330 1119.620) shortened from 1.700 to 0.840 um under a riser
            3 pin pieces shortened, 0 left; 2 narrow jogs and 1 jog beside a macro laid again at full width
   compact: 82 trunk paths mended, on 27 nets kept; 18 narrow jogs laid again at full width
   both:    0 trunk nets with pieces over 1.0 um or tapers left

Two new backend cases each build a form on any layout:

* ``trunk_eco_jog_between_ends``: a narrow jog whose ends stand 601 grid steps apart, with both end places blocked in the shape index.
* ``trunk_eco_piece_wire_held``: a met3 wire of another net beside the wire across a pin piece, at the long-life spacing.

Both missed their lines on both layouts of run 031 with the stage as it was before the mends (its jog grouping moved ahead of the case hook). On the final layouts of fbb16da, whose DEF files equal this run's byte for byte, ``make check-backend-cases`` failed every case as expected in both outlines, ``trunk_eco_blocked_piece`` among them. That case had missed on the base layout since run 030.

Results
-------

.. code-block:: text

   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS bsp-compact: 31 passed; not applicable: frozen, levels, record
   signoff: every check ran to its verdict   (each outline)
   trunks: 279 trunk nets, no exception      (base)
   trunks: 280 trunk nets, no exception      (compact)

* Sign-off command, both outlines: every check passed. The figures equal run 031's to the last digit the record keeps:
  * setup slack +0.736 and +0.556 ns;
  * hold slack +0.072 and +0.095 ns;
  * clock-pin slew 141.6 and 127.9 ps;
  * 73,038 and 71,716 cells;
  * 71.01 and 70.33 mW;
  * IR drop 0.041% and 0.038%.
* Own checks, both outlines: every one passed.
  * The trunk reports are clean.
  * The insertion check puts the latest sink at 3.444 and 3.237 ns at ss_100C_1v60, with the SRAM clock pins at 3.351 and 3.142 ns.
  * The view check passed at both corners over 360 arcs. Its largest differences equal run 030's, as the integration notes give them.
  * The scan-shift, reset and workload simulations passed on the RTL and both netlists, with 10.0 updates per snapshot in every mix and in the latency run.
* Release bars: the sign-off command with ``--release`` on the same build gave SIGNOFF PASS for each outline:

  .. code-block:: text

     SIGNOFF PASS bsp: 32 passed; not applicable: frozen, levels
     SIGNOFF PASS bsp-compact: 32 passed; not applicable: frozen, levels

CI's test command passed on a clean clone of commit 23651f3, which adds this record's first form to fbb16da, with an empty home folder, in 13.9 minutes beside the two release runs.

Nothing stands open in signoff/pending, so the file is removed.
