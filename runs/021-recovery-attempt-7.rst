Run 021: recovery attempt 7, the RTL clock gates on the trimmed tree
====================================================================

Attempt 7 asks whether the flow of attempt 6 (runs/020), which keeps release 1.1's placement flow and trims the tree in each trial, also keeps the insertion margin with the RTL clock gates of runs/017, which alone met the power aim. The RTL gates (branch ``rtl-gates``) were taken onto the flow at f15c406, the commit that mends the compact outline's routing stop (runs/022), on the branch ``r15``. Three runs were made with ``make finish`` and 8 threads. Every figure below comes from the flow's own reports, extracted as sign-off extracts, and the power from the sign-off command's power check alone (``signoff run --only power``). The sign-off command did not judge any of these layouts as a whole. None of it is part of the flow.

First run: the flow as it stands (edb6338)
------------------------------------------

.. list-table:: Attempt 7, first run, against release 1.1 (run 018) and the margins
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Margin or aim
     - Base
     - Compact
     - Release 1.1 (base, compact)
   * - Cells, added to synthesis (61,242 with 15 gates)
     - aim: at most 7,000
     - 70,778, +9,536
     - 71,242, +10,000
     - +14,666, +14,509
   * - Best tree trial, after its trim, maximum RC rules
     -
     - 3.214 ns (clusters of 32)
     - 3.151 ns (clusters of 24)
     - 3.086 ns, 3.185 ns (untrimmed)
   * - Latest clock sink at ss_100C_1v60, routed
     - no later than 1.1's
     - 3.418 ns
     - 3.357 ns
     - 3.241 ns, 3.318 ns
   * - Setup at ss_100C_1v60
     - at least +0.2 ns
     - +0.102 ns
     - +0.246 ns
     - +0.261 ns, +1.255 ns
   * - Hold at ff_n40C_1v95
     - at least +0.05 ns
     - +0.081 ns
     - +0.082 ns
     - +0.062 ns, +0.090 ns
   * - Trunk faults left by the trunk ECO
     - none
     - none
     - none
     - none
   * - Power in the workload, sign-off power check
     - standard cells: 15% under 1.1
     - not measured
     - 57.32 mW, standard cells 15.66 mW (-32%)
     - 64.54 mW, 64.82 mW (standard cells 23.16 mW)

The standard cells' power is the sum of the power table's rows other than the macros (``power/instances.tsv``). As in runs/017, the RTL gates met the power aim, and the insertion margin failed in both outlines, the base outline's setup margin as well.

Where the tree came later
-------------------------

The tree stage's own estimate read the base tree's latest sink at 3.488 ns against 3.225 ns in attempt 6, and the mean sink at 3.010 against 2.782 ns. A probe read the arrival at each clock gate's input at ss_100C_1v60 on the two tree stages' checkpoints (without the derates): in attempt 6 the twelve gates sat between 1.124 and 1.165 ns, in attempt 7 the fifteen between 1.220 and 1.639 ns. The builder, which taps a gate where the delay behind it meets the rest of the tree, tapped most of them at leaf depth, and the branches without a gate were held back to match.

Second run: gates tapped early, trimmed again (1c7d243)
--------------------------------------------------------

After the tree was kept, each gate moved to the earliest net of the tree above it, within 400 um and of the same polarity, where the latest sink came no later and the gate's output at least 20 ps earlier, and the trim ran again on the stage's own estimate. In the base outline seven gates moved and the latest sink went from 3.488 to 3.463 ns, and the second trim took it to 3.385 ns. In the compact outline eight gates moved (lane 0's output from 2.162 to 1.733 ns, the configuration gate's from 2.145 to 1.381 ns), but the latest sink moved only from 3.265 to 3.260 ns, since it lay on branches without a gate, which the builder had already held back to the late gates. The second trim took it to 3.210 ns.

Routed, the base outline's latest sink was 3.376 ns, with setup +0.389 ns, hold +0.083 ns and 71,047 cells, and the compact outline's 3.342 ns, with setup +0.271 ns, hold +0.089 ns and 71,760 cells. Both still came later than release 1.1's.

Third run: gates tapped early in each trial (667a20c, base outline only)
-------------------------------------------------------------------------

With the gates tapped inside each tree trial, before the trim, the best base trial came to 3.207 ns (clusters of 32), 7 ps before the first run's, and the tree stage read 3.394 ns. The run was stopped after the tree.

What limits
-----------

The builder balances the branches behind the gates against the free ones while it builds, and the trial figures, with the maximum RC rules, came 0.19 to 0.22 ns under the routed latest sink in the four layouts whose tree was left as its trial built it (attempt 6 in runs/022 and the first run here). To meet release 1.1's 3.241 ns in the base outline a tree would need about 3.04 ns in trial, and the best with the RTL gates was 3.207 ns. Moving the gates and trimming after the build does not take back what the builder held the other branches to. A tree whose gates are tapped at one level by plan, before the builder balances the rest, was not tried.

Not run: the sign-off command on any of these layouts as a whole, the power check on the base outline and on the second run, the views and the breakdown.
