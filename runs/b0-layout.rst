Revision B0 layout on the frozen slice
======================================

Revision B0 was built as two ECO stages on the routed A0 slice of run slice-signoff-7 (ECO 1,
then ECO 2 on ECO 1's database), and the variant A0+ECO2 as ECO 2 alone on A0, with ``make
eco-b0`` and ``make eco-a0-eco2``. Both were judged by the sign-off's checks of the layout:

.. code-block:: text

   signoff run signoff/qm_slice_b0.toml -j 4 --out build/signoff/b0-layout \
     --only frozen,placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks,goals

The variant and the single stages ran the same checks with a copy of the configuration whose
``[files]`` point at the stage's build folder (``build/qm_slice_eco2``,
``build/qm_slice_b0/eco1``), or whose frozen start is ECO 1's DEF for ECO 2's own count.

The first run (b0-layout-1) failed two checks:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed
         fail clock_tree: 16 changes: spare_counter_loop_flop_0 (removed), ... and 11 more
         fail placement: 8 changes: spare_counter_loop_flop_0 (removed), ... and 3 more
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 96.745 ps (at most 60), u_arrival.u_registers.request_data[31]$_DFF_P_/CLK;
           1 of 5543 pins over

The frozen failures are the eight spare flops that ECO 2 renames to its new registers. They
stay in place and in their chains, and the sign-off sees their spare names removed and the
register names added. They now stand under ``except`` in ``[frozen]``, with that reason.

The slew was on bit 31 of the captured write data, the one new register behind a clock gate.
It had taken the counter loop's spare flop 7 at (43.4, 63.5) um, and its clock pin moved to
the leaf of ``u_capture_gate`` at (172.0, 66.7) um, whose other registers stand at x = 156 to
176 um, so the leaf ran 129 um out to it. The patch now gives such a register the free spare
flop nearest to the registers of its gate, the read path's flop 3 at (95.9, 57.8) um. On the
first build with that flop, the flow read hold -6.8 ps at FF from the chain neighbour into its
scan input, which now meets the later gated clock. The layout script therefore leaves that net
to the hold repair. The rebuilt B0 passed every check run (b0-layout-2):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 16 changes
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
         pass slew/func/TT: 50.43 ps (at most 60), u_arrival.u_registers.request_data[31]$_DFF_P_/CLK
   PASS  goals        2 of 2 items passed
         pass cells_added_or_moved: 44 (at most 200)
   SIGNOFF PARTIAL qm_slice_b0 (not signed off): 10 passed; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (slice-signoff-7)
     - B0 (b0-layout-1)
     - B0 (b0-layout-2)
     - A0+ECO2 (eco2-layout-1)
   * - Cells added, moved, resized, removed
     -
     - 47, 0, 0, 8
     - 44, 0, 0, 8
     - 37, 0, 0, 8
   * - Setup, func SS
     - +114.2 ps
     - +112.6 ps
     - +112.2 ps
     - +114.2 ps
   * - Hold, FF
     - +8.8 ps
     - +5.2 ps
     - +8.8 ps
     - +8.8 ps
   * - Worst clock slew, TT
     -
     - 96.7 ps
     - 50.4 ps
     - 49.7 ps
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

ECO 1 alone against A0 (b0-layout-eco1-1) has no cell added, moved, resized or removed, 4
nets rerouted, and setup +112.7 ps and hold +8.8 ps. Its frozen check failed only on the
``except`` names, which ECO 1 does not touch. ECO 2 against ECO 1 (b0-layout-eco2-1) counts 44
cells added and 8 removed, the same as B0 against A0. Both stage runs left out placement, so
their die-area goal had no figure and failed.

A run of the B0 top's levels check alone (b0-layout-top-levels) stops where it should, on the
slice's whole run that is not there yet:

.. code-block:: text

   ERROR levels       0 of 1 items passed
         error run: macro.report: there is no file build/signoff/qm_slice_b0/report.json

Not run here: power, IR drop, DRC, LVS and the function and logic groups of B0, which the
whole run ``signoff run signoff/qm_slice_b0.toml -j 8`` covers and writes to that folder, and
every other check of the B0 top.
