Whole sign-off of both releases' configurations on the current machine (signoff-clean-4, signoff-1ghz-4)
===========================================================================================================

The machine that runs the project was replaced after release 1.1. On commit a5b4608, whose
RTL, testbench, constraints, flow, design descriptions and sign-off configurations are
byte-equal to those of release 1.1 (commit 889993e), ``make signoff`` ran on a clean clone with
an empty build folder and nothing else on the machine (run signoff-clean-4). ``make
signoff-1ghz`` then ran in the same clone (run signoff-1ghz-4), so its build found the 900 MHz
abstracts already made. Both exited 0. Every whole run wrote its figures with ``--record``, and
``runs/signoff.csv`` came out byte-equal to the committed record in both. The own checks include
the reset check with its later cells after power-on and after a core reset in mid-packet
(*Thika-QM verification*, Packet state across a reset), on the A0 and B0 netlists and on the
speed grade's.

.. code-block:: text

   SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_egress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS thika_qm_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qm_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_egress_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   xcheck B0 routed slice: slice 0, 1423 cycles checked after reset, 104 cells written, read and answered, 16 written and lost to the core reset, 0 errors
   xcheck 1 GHz netlists: slice 3, 1423 cycles checked after reset, 104 cells written, read and answered, 16 written and lost to the core reset, 0 errors
   flat timing func SS: setup +53.7 ps, hold +28.4 ps        (A0)
   flat timing func SS: setup +48.0 ps, hold +25.4 ps        (1 GHz)
   stacked VSS at u_slice1: 1.886% (top 1.413% at its pins and qm_slice 0.473%), limit 2%   (1 GHz)

.. list-table:: Steps (``build/signoff/memory/``)
   :header-rows: 1

   * - Step
     - Cores
     - Wall time
     - Peak of its process tree
   * - Build of every level to GDS, with ECO 1 and ECO 2
     - make -j 3
     - 227 s
     - 2.56 GiB
   * - B0's hand-off views and bench copies
     - 1
     - 101 s
     - 1.31 GiB
   * - qm_slice, qm_egress and qm_slice_b0, side by side
     - 5 each
     - 1,404, 1,812 and 1,652 s
     - 11.80, 15.08 and 12.59 GiB; 32.86 GiB in use at most
   * - thika_qm
     - 15
     - 2,311 s
     - 24.89 GiB
   * - thika_qm_b0
     - 15
     - 2,352 s
     - 27.54 GiB
   * - Own checks and the ECO checks
     - 1 to 4
     - 503 s
     - 1.46 GiB
   * - Hand-off of both revisions
     - 1
     - 185 s
     - 1.29 GiB
   * - ``make signoff``, whole
     -
     - 7,493 s
     -
   * - Build of the speed grade's levels
     - make -j 3
     - 191 s
     - 2.56 GiB
   * - qm_slice_1ghz and qm_egress_1ghz, side by side
     - 7 each
     - 1,058 and 1,422 s
     - 13.51 and 23.80 GiB; 36.19 GiB in use at most
   * - thika_qm_1ghz
     - 15
     - 1,996 s
     - 26.41 GiB
   * - Own checks and footprint check of the speed grade
     - 1 to 4
     - 88 s
     - 1.17 GiB
   * - Hand-off of the speed grade
     - 1
     - 4 s
     - 0.09 GiB
   * - ``make signoff-1ghz``, whole
     -
     - 3,702 s
     -

The recorded figures are those of release 1.0's and release 1.1's runs: setup +114.2, +63.3 and
+143.4 ps and hold +8.8, +8.7 and +13.9 ps for A0's slice, egress engine and top, +112.2 ps of
setup for B0's slice, and +64.3, +58.4 and +87.1 ps of setup and +9.7, +8.9 and +13.0 ps of hold
at 1 GHz. The mutant checks caught 26 of 30 and 15 of 20 in A0's slice, 27 and 17 in the egress
engine, B0's slice and both 1 GHz partitions, and 28 and 18 at every top. The whole runs took
between 0.44 and 0.77 times as long as in signoff-clean-3 and signoff-1ghz-3 on the machine
before; the cause was not looked into.

The release bars (``make release``, ``make release-1ghz``) were not run on this commit.
