First sign-off of the egress engine
===================================

This was the first whole sign-off run of ``qm_egress``, on the first routed database of the
engine. The layout came from the new stages after placement: the clock tree with setup and
hold repair at the slow and fast corners, global route, repair on its wires, detailed route,
fill and the GDS merge. The engine routed with no marker, and every layout, decks and timing
check passed. The run still failed, mostly because of the design description that the
configuration reads.

The layout
----------

The tree has 395 buffers in five levels for 7,908 registers, with an insertion delay of
207 ps at the slow corner. Hold repair after the tree added 1,062 cells, nearly all of them on
the short scan paths from one flop's output to the next flop's scan input. Global routing
started with 4,408 tracks of overflow and ended with none beyond the real capacity (8 gcell
edges over the adjusted one, all with free tracks). The first detailed route left 67 markers on
M5 at the north and south pins, where the M5 straps ran out to the die edge beside them. The
straps now end at the core edge, and the route closes with no marker in about a minute on
8 threads.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   slack setup/func/SS | 0.065865 ns, u_count.event_member[56]$_DFF_P_/QN to u_count.g_group[13].g_queue[8].count_q[13]$_SDFF_PP0_/D
   slack hold/func/FF  | 0.0092 ns, u_count.g_group[7].g_queue[7].count_q[4]$_SDFF_PP0_/QN to u_count.g_group[1].g_queue[7].count_q[3]$_SDFF_PP0_/SI
   clocks port_skew/func/SS/clk | 0.020163 ns (at most 0.05555); 0 of 664 port registers over
   clocks slew/func/TT | 41.159 ps (at most 60)

What failed
-----------

.. code-block:: text

   ERROR design       error bench: the bench's files do not hold its top, thika_qm_tb
   ERROR bench        the bench does not build: %Error: Specified --top-module 'thika_qm_tb' was not found in design.
   ERROR rtl          read_slang: rtl/egress/qm_egress.sv:130:5: error: unknown module 'qm_egress_lane'
   ERROR mutants      Yosys cannot read the RTL: ERROR: Design elaboration failed
   ERROR coverage, gatesim, power, ir: the bench does not build
   FAIL  structure    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[0], ...
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2 (clk)
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
   ERROR record       runs/signoff.csv has no row for qm_egress: run once with --record, and commit it

The design description of the engine (``designs/qm_egress.json``) was written before the
engine's RTL was split into its units and before the testbench existed. It names only
``qm_egress.sv`` of the engine and no testbench file, so every check that elaborates the RTL
or builds the bench stops at once. Regenerating it (``make design-json``) is the next fix, and
it will be the first time that power, IR drop, gate simulation and the RTL comparison run on
this layout.

The write data of the register bus is unread because every egress register is read only, so
the configuration now lists it under ``[[allow]]``. The reset synchronizer is listed as a
reset crossing in functional mode. ``test_mode`` is constant under case analysis, which
``buffer_ports`` skips, so it met two gates directly. Placement now gives each such input a
buffer of its own, kept from the repairs that would take it out again.

Before and after
----------------

We rebuilt the layout from placement with the port buffer and ran the four checks that the
fixes touch (structure, crossings, electrical and slack).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - Setup slack, SS
     - 65.9 ps
     - 59.4 ps
   * - Hold slack, FF
     - 9.2 ps
     - 9.4 ps
   * - structure, crossings, electrical
     - fail
     - pass
   * - Logic cells after routing, fill and taps aside
     - 67,964
     - 68,773
   * - Cell area after routing, taps included
     - 7,998 um2 (47%)
     - 8,045 um2 (48%)

The record check stays open until a run with ``--record`` whose figures we want to keep.

Second run
----------

The design description was regenerated with the slice's arrival unit, and the second whole
run took the layout with the port buffer and the 10% margin on slews and capacitances. Every
layout, decks and timing check passed again. The bench, coverage, the RTL comparison, power
and IR drop passed all their items, and failed only on the pending rows of the first run,
which had nothing left under them and have been removed.

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail pending/run: nothing fails under the pending row qm_egress:bench:run: remove the row
   power total | 7.175 mW on the run test=workload,seed=1, mode func, corner TT
   ir drop/VDD | 0.20386 % (at most 0.5), 1.43 mV at clkbuf_leaf_5_clk (85.59, 73.17)
   ir drop/VSS | 0.19886 % (at most 0.5), 1.39 mV at clkbuf_2_1__f_clk (37.53, 110.16)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  gatesim      fail synth/test=workload,seed=1: fails from seed3: %Error: qm_free_list.sv:217: Assertion failed in
                      thika_qm_tb.dut.u_slice1.u_link.u_free_list.free_count_bounded

Gate simulation of the engine runs the slices as RTL, and from the third random start the
slice's assertion on its free count fires at the first clock edge, before the slice's
synchronized reset has been asserted. The slice's own gate simulation passed. Both misses
belong to the RTL and the testbench, and stay in the pending list with their figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS
     - 65.9 ps
     - 77.7 ps
   * - Hold slack, FF
     - 9.2 ps
     - 9.4 ps
   * - Cells, utilization
     - 67,980, 47.3%
     - 68,609, 47.5%
   * - Checks that missed, record and pending rows aside
     - 11
     - 2 (mutants, gate simulation)

Third run
---------

The testbench now lets both resets fall before the first clock edge, so the slices'
synchronized reset acts from a random start, and the layout was rebuilt with repair seeing
the test pins' trees. Every check passed and the run ended OPEN, on the record alone.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN qm_egress (not signed off): 26 passed; open: record

Setup slack is 78.4 ps at the slow corner and hold slack 9.4 ps at the fast one, with
7,968 um2 of cells and 7.18 mW on the workload.

A fourth run on the same layout, with ``--record``, wrote the engine's figures to the sign-off
record and ended in SIGNOFF PASS (26 checks passed, 68,620 cells at 47.5%).

Fifth run, on a new machine
---------------------------

The build folder was empty on a new machine, so the engine was rebuilt from synthesis to GDS by
``make qm_egress-handoff`` on the RTL of 6cfdf3f, unchanged since the fourth run. The layout came
out the same (68,604 cells, 48% of the core after routing), and the whole run with ``--record``,
on the testbench with the second review's scenarios and the new admission and XON rules, passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.07842 hold_slack_ns=0.009402 power_mw=7.3128 cell_area_um2=7967.9
   SIGNOFF PASS qm_egress: 26 passed

Power rose from 7.18 to 7.31 mW with the workload's new traffic. Every other figure equals the
fourth run's.
