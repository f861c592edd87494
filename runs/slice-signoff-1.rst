First sign-off of the slice
===========================

This was the first whole sign-off run of ``qm_slice``, on the RTL of 6d4742c with the arrival
unit and ten scan chains. The layout went through the same stages as the egress engine's. The
function, logic, timing and decks checks passed, the testbench among them (833 Mcells/s per
slice, XOFF in 5 cycles). The run failed on IR drop, on twelve slews 1% over their limit, on
the mutant score and on the unread upper half of the register write data.

The layout
----------

Synthesis gave 25,872 cells, and the core holds 30,336 after routing at 49.8%. The register
tree has an insertion delay of 191 ps at the slow corner. The SRAM clock pins are on a tree of
their own from the clock port, which arrives 19 to 35 ps ahead of the registers around each
macro, against the 50 ps that the plan aims at.

The design review (R12) asked how many hold cells the SRAM inputs cost at the fast corner,
with 2,010 of them at 50 ps hold. Repair after the tree added 373 hold cells for the whole
slice, scan paths included, at 50% utilization. Repair at global route added 153 more cells
for setup and hold together.

The first detailed route left 600 markers on M4 at the pin edges of two link-memory macros.
A V4 that the router dropped from an M5 track onto a 24 nm pin spread M4 to within the
end-of-line space of the macro's own supply bars. M5 is now blocked over every SRAM pin edge,
and the route closes with no marker.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   slack setup/func/SS | 0.076495 ns, u_arrival.u_limits.xoff_level[14]$_DFF_P_/QN to u_arrival.u_limits.xon_level[27]$_DFF_P_/D
   slack hold/func/FF  | 0.00748 ns, u_arrival.u_limits.xon_level[9]$_DFF_P_/QN to u_link.port_previous[6]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk | 0.01859 ns (at most 0.05555); 0 of 331 port registers over

What failed
-----------

.. code-block:: text

   FAIL  ir           fail drop/VDD: 1.7204 % (at most 0.5), 12 mV at u_arrival.u_admissions.u_macro (27.292, 89.568)
                      fail drop/VSS: 1.5504 % (at most 0.5), 10.9 mV at u_arrival.u_admissions.u_macro (27.292, 89.568)
   FAIL  electrical   fail slew/func/SS: 12 pins over; worst rebuffer67/A 0.3222 ns (at most 0.32)
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
   ERROR record       runs/signoff.csv has no row for qm_slice

The worst drop sits at an SRAM. Each macro takes its supply from the M4 bars of its LEF,
which reach the M6 pins of the slice only through the one or two 0.12 um M5 straps that cross
it at the core's 5.4 um pitch. The workload also charges each macro 6.7 mW from its Liberty
view (99.8 of the slice's 109.5 mW), where the specification takes 2 mW per SRAM. The next
fix is a denser M5 grid over the macros, tied to their M4 bars and to M6. How the sign-off
configuration applies the 2 mW figure is open.

The twelve slews are the loads of one scan-enable buffer, which met the limit on the flow's
estimates and missed it by 2 ps once extracted. Repair now keeps 10% of every slew and
capacitance limit in hand. The slice's registers are at most 16 bits wide, and the upper half
of the write data is ignored by the interface, so those bits go under ``[[allow]]``. The
mutant score is the testbench's, with nine survivors listed in the run's mutants.csv.

Nothing was left out of this run. The power and IR figures rest on the SRAMs' typical-only
Liberty views and are estimates.

Second run
----------

The second run took the layout with M5 straps of its own over every SRAM (a quarter of the
core pitch, tied to the macro's M4 bars and to M6), the 10% margin on slews and
capacitances, and the upper write-data bits under ``[[allow]]``. Structure and electrical
passed, apart from the two pending rows that no longer had anything under them and have been
removed. The drop fell to 0.66% on VDD and 0.72% on VSS, and its worst places moved from the
macros to the SRAM clock buffers beside the north row, at the ends of row segments that the
thin M2 rails feed from one side.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - IR drop, VDD and VSS
     - 1.72%, 1.55%
     - 0.66%, 0.72%
   * - Slews over the limit at SS
     - 12
     - 0
   * - Setup slack, SS
     - 76.5 ps
     - 65.3 ps
   * - Hold slack, FF
     - 7.5 ps
     - 7.1 ps
   * - Hold cells after the tree
     - 373
     - 302
   * - Cells, utilization
     - 30,336, 49.8%
     - 29,825, 49.6%
   * - Power (SRAMs)
     - 109.5 mW (99.8)
     - 109.6 mW (99.8)

The drop still misses 0.5%. The next layout halves the M5 pitch of the core grid to 2.7 um, so
that no rail runs more than 1.35 um from a strap.

Third and fourth runs
---------------------

With M5 at 2.7 um the drop passed, at 0.45% on VDD and 0.43% on VSS, now worst at a macro of
the north row. The third run failed on 27 slews instead, all in the scan-enable tree:

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst rebuffer196/A 0.3311 ns (at most 0.32), rebuffer197/A 0.3311 ns (at most 0.32)

The tree's nets are constant under the functional constraints (``scan_en`` is held at 0), and
the layout tool then gives them next to no slew, so repair never looked at them: it read 20 ps
on the net where the sign-off read 331 ps. Repair now frees the test pins while it fixes
slews and loads, read 343 ps on that net and split it. The fourth run passed everything but
the mutant score, which belongs to the testbench, and the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
     - Fourth run
   * - IR drop, VDD and VSS
     - 0.66%, 0.72%
     - 0.45%, 0.43%
     - 0.45%, 0.43%
   * - Slews over the limit at SS
     - 0
     - 27
     - 0
   * - Setup slack, SS
     - 65.3 ps
     - 112.9 ps
     - 111.1 ps
   * - Hold slack, FF
     - 7.1 ps
     - 9.8 ps
     - 9.8 ps
   * - Cells, utilization
     - 29,825, 49.6%
     - 30,268, 49.6%
     - 30,257, 49.6%
   * - Mutants caught
     - 70%
     - 80%
     - 80%

The SRAM clocks lead their registers by 15 to 31 ps on this layout, and hold repair after the
tree added 309 cells. Power and IR drop rest on the SRAMs' typical-only Liberty views (99.8 of
109.6 mW) and are estimates. The sign-off configuration does not yet apply the
specification's 2 mW per SRAM, so the drop is judged at more than three times that power.

A fifth run on the same layout, with ``--record``, wrote the slice's figures to the sign-off
record and ended OPEN, with 26 checks passed and the mutant score (80%, 24 of 30) the only
miss.

Sixth and seventh runs, on the frozen RTL
-----------------------------------------

The slice RTL changed for the second review's cases (commits 4edc873, 5884828 and 302d96e):
truncation markers are charged to G, XON clears at S = H = 0 or below the effective level only
while the free pointers exceed the reserve plus the gap, and a marker's release makes no buffer
read. The slice also gained 104 spare cells after global placement for revision B0. On a new
machine with an empty build folder, ``make qm_slice-handoff`` rebuilt it from synthesis to GDS
and views in about five minutes.

The sixth run, with ``--record``, passed every check that judges the design, and the mutant
score met both bars (26 of 30, 15 of 20 in control logic). It failed only because the pending
list still held the slice's mutant row, which the run had read at its start:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed
     fail pending/all: nothing fails under the pending row qm_slice:mutants:all: remove the row
   SIGNOFF FAIL qm_slice (not signed off): 26 passed; failed: mutants

With the row gone, the seventh run on the same layout signed the slice off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=26213 cell_area_um2=4128.2 power_mw=109.94 setup_slack_ns=0.11421
     hold_slack_ns=0.008785
   SIGNOFF PASS qm_slice: 27 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-5
     - slice-signoff-7
   * - Setup slack, SS
     - 111.1 ps
     - 114.2 ps
   * - Hold slack, FF
     - 9.8 ps
     - 8.8 ps
   * - Cells, utilization
     - 30,257, 49.6%
     - 29,917, 49.65%
   * - Mutants caught, all and control
     - 24 of 30, 14 of 20
     - 26 of 30, 15 of 20
   * - Power on the workload
     - 109.6 mW
     - 109.9 mW

The SRAM clocks now lead their registers by only 15 to 37 ps at the tree's estimate (16 to 32 ps
at SS in the own clock check), against the specification's aim of about 50 ps, and hold repair
after the tree added 342 cells. Power and IR drop rest on the typical-only SRAM views and are
estimates. Sign-off adds the locked 2 mW per SRAM to each macro's Liberty power, where the
specification takes 2 mW in all, so the slice's 109.9 mW and its drop of 0.44% are pessimistic.
