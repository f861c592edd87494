Speed grade at 1 GHz: paths, thresholds and the top's grid
==========================================================

The speed grade builds revision B0's RTL as new levels (``qm_slice_1ghz``, ``qm_egress_1ghz``,
``thika_qm_1ghz``) with the core clock at 1.000 ns, on the 900 MHz outlines and pins. This record
gives the runs that decided the plan: where the paths stood before any work, how each level
closed, and the grid change at the top. The egress engine's area is in its own record
(*Egress engine at 1 GHz on the 900 MHz outline*).

Paths before and after
----------------------

B0's 900 MHz layouts timed flat with the 1 GHz constraints (``make flat-timing-plan-1ghz``, run
flat-plan-1ghz-1) failed in three classes: the egress engine's count update by 57.3 ps, its
release arbiters by 35.2 ps and the top's output pins by 19.8 ps. SRAM reads kept 15.4 ps and
SRAM writes 29.2 ps. The new implementations met the clock in their first runs, and flat timing
of the speed grade reads +48.0 ps at SS in ``func``, on an egress arbiter path, and +8.7 ps of
hold at FF (run flat-1ghz-1):

.. code-block:: text

   path class count_update: 51.8 ps, 2017 endpoints, ... u_egress/u_count.g_group[1].g_queue[15].count_q[14]
   path class logic: 48.0 ps, 13339 endpoints, ... u_egress/g_slice[3].u_arbiter.last_local[0]
   path class port: 71.8 ps, 957 endpoints, from u_egress/u_count.nonempty[232] to scan_out[52]
   path class sram_read: 64.7 ps, 412 endpoints, ... u_slice1/u_arrival.xoff[26]
   flat timing func SS: setup +48.0 ps, hold +25.4 ps
   flat timing func FF: setup +238.7 ps, hold +8.7 ps

The top's first run (top-1ghz-1) missed setup by 31 ps at global route. The branch of the clock
tree to the scheduler's pin registers under the egress engine came 70 ps late at FF and 26 ps
early at SS, and hold repair put up to six delay cells on each scheduler input. The top now
repairs its tree on the global routes before timing repair (``route_clock_repair``), and met
with +72.1 ps of setup and +14.9 ps of hold after extraction (top-1ghz-2).

Thresholds
----------

.. list-table:: SLVT cells, 900 MHz and 1 GHz (``make own-vt`` and ``make own-vt-1ghz``)
   :header-rows: 1

   * - Level
     - Share allowed
     - 900 MHz
     - 1 GHz
   * - Slice
     - 12%
     - 6.1%
     - 6.4%
   * - Egress engine
     - 25%
     - 9.8%
     - 13.5%
   * - Top
     - 20%
     - 7.1%
     - 10.1%
   * - Block
     - 28%
     - 7.4%
     - 9.0%

The top's grid
--------------

The partitions' power runs at 1 GHz gave 118.63 mW a slice and 8.01 mW for the egress engine
(power-slice-1ghz-1, power-egress-1ghz-1). A partial run of the top takes no power for its
partitions from their partial runs (ir-top-1ghz-1 saw 0 mW at every partition), so the grid
trials ran on a configuration of their own that gave each partition that power and was not
committed. With the 900 MHz grid the top read VSS 1.51% over slice 1, over its 1.5%, and VDD
0.84% (ir-top-1ghz-2).

.. list-table:: Grid trials on the top (signoff --only power,ir)
   :header-rows: 1

   * - Run
     - Change below M9
     - VDD
     - VSS
     - Routing
   * - ir-top-1ghz-2
     - none (M8 2 um every 7.2 um per rail, 1.6 um apart)
     - 0.84%
     - 1.51%
     - clean
   * - ir-grid-1
     - M8 as three stripe sets, two of VSS for one of VDD
     - 114%
     - 1.66%
     - the grid generator kept only the layer's first set, so VDD had no M8
   * - ir-grid-3
     - M8 every 6.0 um per rail at 1.0 um spacing
     - 0.79%
     - 1.41%
     - clean, setup +69.7 ps at global route as before
   * - ir-grid-4
     - as ir-grid-3, with M7 every 2.176 um in place of 2.7 um
     - 0.87%
     - not run
     - 61 router markers, setup +44.5 ps at global route

The speed grade takes ir-grid-3's grid. The VSS drop at slice 1 falls from 10.54 to 9.87 mV.
Two findings of the trials stand. The grid generator takes one stripe set per layer in a grid,
so a mesh of unequal rails needs another way than several sets. And the analysis draws each
partition's current at one node on each supply pin at the partition's centre, so the drop also
follows where the top's M7 straps cross those pins: the denser M7 of ir-grid-4 raised VDD from
0.79% to 0.87% with more metal in the grid.

Layouts
-------

The pictures of the routed 1 GHz levels are ``doc/images/thika_qm_1ghz-routed.png``,
``doc/images/qm_slice_1ghz-routed.png`` and ``doc/images/qm_egress_1ghz-routed.png``, made by
``make doc/images/LEVEL-routed.png``: the partitions' from the layouts of commit 5bbbe58, the
top's from the layout of b41a0a9 built in run signoff-1ghz-3.

Whole runs
----------

``make signoff-1ghz`` ran on a clean clone of be32d89 with an empty build folder (run
signoff-1ghz-2) in 1 hour 29 minutes, with nothing else on the machine but the end of
signoff-clean-3's own checks. The build took 284 s, the slice and the egress engine ran side by
side at ``-j 7`` (1,456 and 1,985 s, peaks 13.65 and 23.37 GiB, 34.88 GiB together at most) and
the top at ``-j 15`` (2,901 s, 25.88 GiB).

.. code-block:: text

   SIGNOFF PASS qm_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_egress_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   thika_qm VSS: 1.410% (9.87 mV at u_slice1 (101.736, 287.78)), share 1.5%, run thika_qm_1ghz (PASS)
   stacked VSS at u_slice1: 1.883% (top 1.410% at its pins and qm_slice 0.473%), limit 2%
   thika_qm: FAIL footprint of build/thika_qm_1ghz/views/thika_qm_1ghz.lef differs from build/thika_qm/views/thika_qm.lef:
     pin VDD: shape M9 RECT 202.08 1.071 204.08 254.48 of the reference is missing from the other abstract

.. list-table:: 900 MHz (revision B0) and 1 GHz, sign-off's figures
   :header-rows: 1

   * - Figure
     - B0 at 900 MHz
     - 1 GHz
   * - Setup at SS (slice / engine / top)
     - +112.2 / +63.3 / +143.4 ps
     - +64.3 / +58.4 / +87.1 ps
   * - Hold at FF (slice / engine / top)
     - +8.8 / +8.7 / +13.9 ps
     - +9.7 / +8.9 / +13.0 ps
   * - Power (slice / engine / top)
     - 109.9 / 7.4 / 449.9 mW
     - 118.6 / 8.0 / 485.7 mW
   * - IR drop, top VDD and VSS
     - 0.76% and 1.40%
     - 0.79% and 1.41%
   * - IR drop stacked, VSS at slice 1
     - 1.83%
     - 1.88%
   * - Utilization (slice / engine)
     - 49.66% / 49.93%
     - 49.78% / 49.80%
   * - Slice rate and XOFF latency in the bench
     - 835 Mcells/s, 5 cycles
     - 928 Mcells/s, 5 cycles

Every own check passed (run own-checks-1ghz-1) but the footprint of the top (run
footprint-1ghz-1). The slice's and the egress engine's abstracts equal their 900 MHz ones. The
top's signal pins and the x positions and widths of its M9 supply straps are unchanged, but the
grid generator ends each M9 strap at the last M8 strap of its net, and the packed M8 moved the
north ends of the 55 long straps by up to 0.67 um and one east-arm VDD strap's end by 0.6 um.
The grid script now lengthens each M9 strap and its pin to the ends of the 900 MHz layout, and M8
starts at 3.4 um so that none would have to be shortened. The top's abstract then equals the
900 MHz one (footprint-1ghz-2), the router is clean, the flow reads +74.1 ps of setup and +14.9 ps
of hold, and the top reads VDD 0.79% and VSS 1.41% (ir-grid-5). The 900 MHz top still rebuilds
byte-equal. The whole runs of this layout follow.

Whole runs of the layout with the 900 MHz M9 ends
-------------------------------------------------

``make signoff-1ghz`` ran on a clean clone of b41a0a9 (the grid fix of 14cc002 and later
documents only) with an empty build folder and nothing else on the machine (run
signoff-1ghz-3). It exited 0 in 8,061 s (2 hours 14 minutes). The build took 385 s (4.44 GiB),
the slice and the egress engine ran side by side at ``-j 7`` (2,174 and 2,922 s, peaks 14.52
and 23.44 GiB, 35.97 GiB together at most), the top at ``-j 15`` (4,526 s, 28.67 GiB), the own
checks with the footprint check 214 s (1.50 GiB) and the hand-off 10 s. Each whole run took
about 1.5 times as long as in signoff-1ghz-2; the cause was not looked into.

.. code-block:: text

   SIGNOFF PASS qm_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_egress_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   thika_qm VDD: 0.794% (5.56 mV at clkbuf_4_1__f_clk (200.664, 121.77)), share 1.5%, run thika_qm_1ghz (PASS)
   thika_qm VSS: 1.413% (9.89 mV at u_slice1 (101.736, 287.78)), share 1.5%, run thika_qm_1ghz (PASS)
   stacked VSS at u_slice1: 1.886% (top 1.413% at its pins and qm_slice 0.473%), limit 2%
   thika_qm: footprint of build/thika_qm_1ghz/views/thika_qm_1ghz.lef equals build/thika_qm/views/thika_qm.lef: SIZE 339.12 BY 460.08, 1077 pins, 1168 pin shapes; OBS not compared, since its obstructions follow the routing inside
   flat timing func SS: setup +48.0 ps, hold +25.4 ps
   flat timing func FF: setup +235.5 ps, hold +8.7 ps

The partitions' recorded figures came out equal to those of signoff-1ghz-2, as their layouts are
the same. Of the top's, the setup slack moved from +87.07 to +87.10 ps, the hold slack from
+12.99 to +13.01 ps, the cell area from 1,066.42 to 1,066.25 um² and the wire length by 1 um;
the record of these runs is commit f84a5d1. Every own check passed (run own-checks-1ghz-2),
the footprint check found all three abstracts equal to the 900 MHz ones (run
footprint-1ghz-3), and the hand-off ``build/handoff/B0-1GHz`` holds 33 files with their
manifest.

Release bars
------------

On commit f84a5d1, the record of those runs, ``make release-1ghz`` ran ``signoff run
--release`` on the same build, with nothing else on the machine (run release-1ghz-1, 8,542 s).
The slice and the egress engine ran side by side at ``-j 7`` (2,553 and 3,605 s, peaks 13.84 and
24.55 GiB), then the top at ``-j 15`` (4,936 s, 26.18 GiB).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qm_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qm_egress_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ERROR mutants      0 of 1 items passed, 109 s
           error run: Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused cells and wires).; see .../release/thika_qm_1ghz/mutants/read_slang.log
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL thika_qm_1ghz (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The top's mutant check failed before it made a mutant. Its log of the RTL read (``read_slang``)
ends 20 s in, at the first ``opt_clean``, with no error, and the check's read with the plain
Verilog reader then stopped on the SystemVerilog. Run by hand afterwards, the same
script completed in 41 s with 487 MB, and the record run of the same top
(top-1ghz-signoff-2) read the same RTL in 40 s and caught 28 of 30 mutants. The machine had
about 10 GiB in use at that time. The cause is not known, and nothing in the design or the
configuration was changed for it.

Release 1.1
-----------

Commit 889993e adds only documents to f84a5d1. On a clean clone of it, with an empty build
folder and nothing else on the machine, the build step of ``make signoff-1ghz`` ran (497 s,
4.00 GiB), then the two partitions' whole runs with ``--record`` side by side at ``-j 7``, which
the top's levels check reads (slice-1ghz-signoff-3 in 2,300 s and egress-1ghz-signoff-3 in
4,297 s, peaks 13.31 and 23.60 GiB). Their figures came out equal to the record, and
``runs/signoff.csv`` was left unchanged. The top's run with ``--record`` was not repeated: its
record of f84a5d1 stands. ``make release-1ghz`` then ran on that build (run release-1ghz-2,
8,829 s, exit 0): the slice and the egress engine side by side at ``-j 7`` (2,245 and 3,082 s,
peaks 13.37 and 24.10 GiB, 35.19 GiB in use at most), then the top at ``-j 15`` (5,747 s,
25.31 GiB). The whole took 13,623 s (3 hours 47 minutes).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2231 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qm_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS qm_egress_1ghz: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 5729 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS thika_qm_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The top's mutant check read the RTL and caught 28 of 30 mutants and 18 of 20 on control, as in
top-1ghz-signoff-2; the slice and the egress engine caught 27 of 30 and 17 of 20 each. The
stop of release-1ghz-1's RTL read did not come again. Its cause is still not known. Release
1.1 is commit 889993e.
