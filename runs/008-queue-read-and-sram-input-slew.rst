Run 008: the command queue read and the SRAM address pin limit
==============================================================

Two changes followed run 006. The reference of the equivalence check flagged the command queue's indexed read, and the SRAM address and mask pins were held only to the 0.75 ns data limit while the macros' view is characterized up to 0.04 ns. ``make finish equivalence NUM_THREADS=4`` ran in the working tree on the sources that 7040c7b commits, from synthesis to GDS in 20 minutes, followed by the own back-end checks, ``signoff run --only timing`` and ``signoff run --only bench``. Two more layouts took each change alone, to tell their effects apart. The sign-off command did not run in full, and DRC, LVS, IR drop and power were not run on any of the three layouts.

Command queue read
------------------

``command_out`` read ``storage[read_pointer]`` from 15 entries with a 4-bit pointer. The pointer wraps at 14, but the proof leaves registers free, and the reference gave x for the value 15, where the proof lets the netlist take any value. On the placed netlist of run 006 the reference carried two kinds of x, one of them this read (line 84 of ``rtl/command_out.sv``, a read that can pass the end of entries 0 to 14). The read now compares the pointer with each entry and gives zero for 15. On the placed netlist of this run the reference carried one kind of x, and the proof passed:

.. code-block:: text

   equivalence: PASS bsp_compared.v equals the RTL (33 s)

The remaining x are multiplexer defaults behind register enables. Synthesis grew by 57 cells to 54,820, the same with the macro views of run 006, so the RTL change accounts for all of it. ``signoff run --only bench`` passed 15 of 15 runs with the figures of run 006 (10.0 and 9.2 updates per snapshot, 2 and 5 cycles).

SRAM input transitions
----------------------

An OpenROAD session, which the repository does not keep, read the transition at every macro input at ss_100C_1v60 from the routed DEF and the flow's SPEF, with the functional constraints and the long-life derates.

.. list-table::
   :header-rows: 1

   * - Pins, worst of seven macros
     - Run 006
     - Run 008
   * - ``addr0``
     - 0.535 ns
     - 0.159 ns
   * - ``wmask0``
     - 0.405 ns
     - 0.154 ns
   * - ``din0``
     - 0.569 ns
     - 0.554 ns
   * - ``csb0``
     - 0.321 ns
     - 0.422 ns
   * - ``web0``
     - 0.429 ns
     - 0.423 ns
   * - ``clk0``
     - not read
     - 0.186 ns

Sign-off's own extraction gave 0.565 ns at ``u_stats1`` ``addr0[1]`` in run 006 and 0.158 ns at ``u_stats0`` ``addr0[1]`` in this run. Placement repair found 114 slew faults where run 006 had 162, and the repair after global routing found 26 where run 006 had 3.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
     - RTL change alone
     - Pin limit alone
   * - Placed cells, final
     - 66,204
     - 66,743
     - 66,860
     - 66,125
   * - Trunk report
     - 189 nets, no exception
     - 228 nets, 10 exceptions
     - 226 nets, 6 exceptions
     - 215 nets, no exception
   * - Latest clock sink, ss_100C_1v60
     - 3.101 ns
     - 3.449 ns
     - 3.362 ns (flow)
     - 3.093 ns
   * - Sign-off setup and hold slack
     - +0.989 and +0.073 ns
     - +0.857 and +0.086 ns
     - +0.953 and +0.080 ns
     - +0.513 and +0.073 ns
   * - Sign-off slew at ss_100C_1v60
     - pass
     - 9 pins over 0.75 ns
     - pass
     - pass
   * - Worst address or mask pin, sign-off extraction
     - 0.565 ns
     - 0.158 ns
     - 0.445 ns
     - 0.126 ns
   * - Other timing checks of sign-off
     - pass
     - pass
     - pass
     - pass

The trunk repair of the route stage ended its twelve rounds with 10 trunk nets still faulty, and the report then found tapers of 0.3 um on met3, met1 and met2 pieces longer than 1 um beside pins, and two trunk shapes 0.600 um from a supply strap. The same sources built with 8 threads, as ``make signoff`` runs them, gave the same trunk faults and the same insertion delay. The layout with the RTL change alone failed the same way, and the one with the pin limit alone closed. Run 004 met the same failure of the repair to converge, so the repair rather than either change is at fault, and any change to the netlist can bring it back.

The nine slew faults of sign-off lie on two nets of ``energy_unit`` (worst ``rebuffer1564/A`` at 0.878 ns), away from the macros. Neither layout of a single change showed them. The worst setup path of the layout with the pin limit alone also lies in ``energy_unit``, between its first and second stages, and not at a macro. Each of the three layouts passed sign-off's slack, clocks, sdc, constrained, exceptions, corners and parasitics checks, and the insertion check where it ran.

Not done: a layout of both changes that passes the trunk report and sign-off's slew check, the whole sign-off of any of the three layouts, and the hand-off views, which still come from run 006.
