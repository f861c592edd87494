First sign-off of the top
=========================

This was the first whole sign-off run of ``thika_qm``. The top was rebuilt from the routed
partitions' views (slice of 01:59, egress engine of 01:11), placed, given its clock tree,
routed and merged with the partitions' GDS. The layout, decks and function checks passed, and
so did IR drop, on far less current than the top will draw. The run failed on the top's
constraints for the register clock's scan chain and for ``test_mode``, on nine slews behind
the scan enable, on gate simulation from a random start, and on the levels and record
checks, which cannot pass yet.

The layout
----------

The top holds 10,181 placed cells (1,053 um2 of cells, taps aside) around the five partitions,
at 62% of the core with the partitions counted. The sign-off reads a clock latency of 423 ps
and a skew of 51 ps at the top's registers, and the tree reaches each partition's clock pin
earlier by its view's insertion delay. Flat timing of this build put each partition's mean
register arrival 0 to 22 ps after the top's at the slow corner. Global routing ended without overflow, and the
router left no marker once the notch pins stopped 96 nm short of the notch edge. The M8 and
M9 mesh takes 2 um straps every 10.8 um under bumps at 32.4 um per rail.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_slice_mcells_per_s=835 bench_xoff_latency_cycles=5 power_mw=9.9462
     setup_slack_ns=-4.2183 hold_slack_ns=0.004762 port_skew_ns=0.0267 ir_drop_pct=0.548

What failed
-----------

.. code-block:: text

   FAIL  slack        35 of 42 items passed
     fail setup/func/SS: -0.020892 ns, scan_in[60] to u_pin_register.wdata[14]$_DFF_P_/SI
     fail setup/shift/SS: -4.2183 ns, test_mode to u_pin_register.pin_rdata[9]$_SDFFE_PP0P_/D; 73 of 2839 endpoints
     fail output_setup/shift/SS: -3.1299 ns, u_pin_register.pin_rdata[6]$_SDFFE_PP0P_/QN to scan_out[60]
     (the same two shift items at TT and FF)
   FAIL  crossings    7 of 8 items passed
     fail unlisted/func: u_pin_register.pin_rdata[6] (reg_clk) to scan_out[60] (clk)
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 9 pins over; worst load_slew7892/A 0.3272 ns (at most 0.32)
   FAIL  gatesim      0 of 24 items passed
     fail synth/test=workload,seed=1: fails from seed3: qm_arrival_counts_release.sv:199:
       Assertion failed in thika_qm_tb.dut.u_u_slice2.u_arrival.u_release
   FAIL  levels       0 of 2 items passed
     fail qm_slice: no run of its own has judged this GDS
     fail qm_egress: build/signoff/qm_egress/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for thika_qm

Slack, crossings. The top's one ``reg_clk`` scan chain (bit 60) has its ``scan_in`` and
``scan_out`` timed against ``clk``, like the other 60 chains, and ``test_mode`` has its 4 ns
shift budget on ``clk`` too. All three reach ``reg_clk`` registers, where the 1,111 ps bound
of the register handshake crossing applies from the ``clk`` arrival plus the port budget.
This is a fault of the constraints, not of the layout: every path between registers, and every
other port, meets timing. Flat timing shows the same (*First flat timing of the top*).

Electrical. The nine pins are loads of the scan enable's buffer tree. The scan enable is
constant under case analysis in both modes, so repair saw no edge on its nets and left a slow
hold buffer on one of them, while sign-off holds them to the slew limit all the same.

Gate simulation. Every run fails from random start number 3, 1 ns in, on an assertion
inside slice 2. The slice is simulated as its RTL at this level, so
this is the same in every layout of the top.

Levels and record. The slice's last whole run judged an older GDS, and the egress engine's
said FAIL. The record check wants a run with ``--record``, which we leave until the figures are
worth keeping.

IR drop passed on too little current. The slice's own run did not match the slice GDS that
the top merges, so each slice counted with no power, and the whole top drew 9.9 mW. With each
slice at the 109.6 mW of its last whole run (``macro_mw``), a partial run on the next build
drew 441 mW and read 1.89% on VDD. The analysis draws each partition's current at one node
near its centre, which a grid sized for spread current does not carry. On the build after,
with the M8 and M9 mesh every 7.2 um, VDD fell to 0.94% but VSS read 1.86%, 13 mV at the
centre of slice 0. Our own analysis with the same tool reproduced both figures within 1 mV,
and showed that a bump pair at each partition's centre does not move the VSS figure, while M7
straps every 2.7 um over the partitions bring it to about 1.4%.

Fixes
-----

- Constraints: time ``scan_in[60]`` and ``scan_out[60]`` against ``reg_clk``, and bound the
  ``reg_clk`` paths from ``test_mode`` in shift mode on their own. With the first change alone,
  functional flat timing met by +50.7 ps of setup and +3.7 ps of hold.
- Layout: the scan enable is buffered under ``-case_ports``, and after timing repair the nets
  behind ``scan_en`` and ``test_mode`` are repaired with the case analysis lifted. On the same
  placement the worst scan-enable pin then read 73 ps at SS, against 337 ps before.
- Configuration: each slice counts with 109.6 mW (``macro_mw``) until a slice run judges the
  merged GDS. The bumps are written again from the routed DEF on the same 32.4 um grid.
- Power grid: M8 and M9 straps every 7.2 um instead of 10.8, and M7 straps every 2.7 um
  instead of 5.4.
- The assertion under a random start is taken up with the testbench (*Second sign-off of the
  top*).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Limit
   * - Setup slack, func SS
     - -20.9 ps (``scan_in[60]``); +50.7 ps flat with the constraint fix
     - 0
   * - Setup slack, shift SS
     - -4.218 ns (``test_mode``)
     - 0
   * - Hold slack, FF
     - +4.8 ps
     - 0
   * - Scan-enable pin slew, SS
     - 327 ps
     - 320 ps
   * - IR drop, VDD and VSS
     - 0.55% and 0.52% at 9.9 mW; 1.24% and 1.14% estimated at 447 mW
     - 1.5%
   * - Router markers
     - 0
     - 0

The run took 2 h 36 min on 8 jobs, most of it in the DRC deck over 313 windows while a slice
run shared the machine. The partitions' views changed during the run (engine at 03:11, slice
at 03:36), after the checks that read them had finished.
