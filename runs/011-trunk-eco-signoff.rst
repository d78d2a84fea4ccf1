Run 011: trunk ECO and sign-off
===============================

The routing stage left three trunk exceptions (runs/009 and runs/010). Both faults sat where the routing stage could not see them. It routes and mends the trunks under a rule with 0.7 um of spacing and gives them the long-life rule of 0.6 um only at its end, so a trunk end that the wider spacing kept from being cut back stayed 0.556 um from its neighbour. The met2 piece of 1.36 um joined the input of ``clkbuf_4_5__f__000453_`` to a via up to met3 that the router had put 1.53 um above the pin, because the inverter's own output trunk runs on met3 right over its input.

A new stage, ``flow/trunk_eco.tcl``, now runs between the timing ECO and the finish on the routed database. It routes nothing and moves no cell. Under the long-life spacing it widens tapered trunk pieces and cuts back trunk ends to their via pads wherever that keeps clear of the other nets, and it shortens a met1 or met2 piece that is longer than the trunk report allows by pulling the via up to met3, with the met3 and met4 wires joined to it, toward the pin. Each edit is checked against the other nets' shapes on met1 to met4 and their cuts, and kept only if the router's rule check (``drt::check_drc`` on a box around it) reports no violation. The stage reads 5_eco.odb, so only it and the finish ran again, in 12 and 10 s.

.. code-block:: text

   trunk eco: 55 trunk paths mended, on 31 nets kept
   trunk eco: clknet_3_3_0__000453_ piece (1646.570 836.740)-(1646.570 838.100) shortened from 1.360 to 0.680 um
   trunk eco: 1 pin pieces shortened, 0 left
   trunks: 261 trunk nets, no exception

The piece now ends at a via on the met3 track 0.68 um above the pin, and the met3 jog and the met4 trunk above it moved down with it. Of the 55 mended paths, one is the cut-back end of ``_000454_``, and the others widen tapers that the report had counted as covered by their via pads, or cut back ends that kept 0.6 um but not 0.7 um.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_OPTIONS=--record`` then ran in a clean clone of commit 48f1119 with the lock beside it, in 37 minutes. The flow built the same layout as run 010 up to the timing ECO. The sign-off command gave SIGNOFF PASS with 31 checks passed, and every own check passed, the trunk report among them. The record in runs/signoff.csv was written again by this run.

.. code-block:: text

   timing: 6_final ss_100C_1v60 setup wns 0.040 tns 0.000 hold wns 0.387 tns 0.000
   PASS  slack        36 of 36 items passed, 254 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bsp: 31 passed; not applicable: frozen, levels, record
   trunks: 261 trunk nets, no exception

.. list-table:: Run 010 against run 011
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Trunk exceptions
     - 3
     - 0
   * - Setup slack at ss_100C_1v60, sign-off
     - +0.388 ns
     - +0.388 ns
   * - Setup slack at ss_100C_1v60, flow
     - +0.039 ns
     - +0.040 ns
   * - Hold slack at ff_n40C_1v95, sign-off
     - +0.088 ns
     - +0.088 ns
   * - Latest clock sink at ss_100C_1v60
     - 3.296 ns
     - 3.296 ns
   * - Power in the workload
     - 64.543 mW
     - 64.543 mW
   * - Largest model difference in the view check
     - 43.6 ps (pulse width)
     - 43.6 ps (pulse width)

The timing models moved by at most a few femtoseconds and were committed again before the run, and the abstract did not change. The stage's guard, which undoes an edit that the rule check rejects, did not act in this run. It was seen to act on a bad input afterwards (commit dfbc83b): with a met3 wire laid along the pin piece after the shapes were indexed, each of five pulls met the wire, left 4 rule violations and was undone. The insertion check's late-leaf case, run at the same time, passed the check on this layout, since a leaf six times slower reached only 3.434 ns, and was made twenty times slower (5.170 ns, failed as expected).
