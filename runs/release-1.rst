Release 1.0: both revisions from a clean checkout
=================================================

Run release-signoff-1 is ``make signoff`` on a fresh clone of commit 073e76b. The build folder was
a link to an empty cache folder, and the run had all 15 cores of the machine to itself. The target
ended with exit status 0 after 3 hours 39 minutes of wall time (19:07 to 22:46). Its largest
process held 18.6 GB.

.. list-table:: Where the time went
   :header-rows: 1

   * - Step
     - Start and end
     - Minutes
   * - Every level of A0 and B0 to GDS, views and hand-off views, with the two ECO stages and their
       equivalence and scan shift checks (``make -j 3``)
     - 19:07 to 19:24
     - 17
   * - The slice, the egress engine and B0's slice, side by side at ``-j 5`` each
     - 19:24 to 20:13, 20:26 and 20:20
     - 49, 62 and 56
   * - The A0 top and the B0 top, side by side at ``-j 7`` each, once their partitions had ended
     - 20:26 to 22:36 and 22:35
     - 130 and 129
   * - Flat timing of both revisions, reset check, scan shift, own scripts, hand-off
     - 22:36 to 22:46
     - 10

The five verdicts, each run with ``--record``:

.. code-block:: text

   SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_egress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS thika_qm_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs are named slice-signoff-9, egress-signoff-7, b0-slice-signoff-1, top-signoff-5 and
b0-top-signoff-1 in the run table. The layout flow is deterministic at its pinned thread count.
The recorded figures of the three A0 levels came out equal to those of slice-signoff-8,
egress-signoff-6 and top-signoff-4 (commit e477320), so the only new rows in the record are B0's.
The GDS files differ from the earlier build in their time stamps alone. The routed DEF of every
level, and of B0's slice, matched the earlier build byte for byte.

Revision B0, excerpts of its two reports:

.. code-block:: text

   frozen   ports, pins, pin_order, outline, clock_tree, placement   0 changes each
   goals    cells_added_or_moved   44 (at most 200)
   goals    die_area_um2           18830 (at most 18880)
   slack    setup/func/SS   0.11221 ns, u_arrival.u_release.update_port_priority[1]$_DFF_P_/QN to u_arrival.xoff[45]$_SDFF_PP0_/D
   slack    hold/func/FF    0.008777 ns, u_arrival.written_word[2]$_DFF_P_/QN to u_arrival.decision_word[5]$_DFF_P_/SI
   ir       drop/VDD        0.44371 % (at most 0.5), 3.11 mV at u_link.u_tails.u_tails.u_macro
   lvs      opens           0 of 31864 nets open

   levels   qm_slice    build/signoff/qm_slice_b0/report.json says PASS
   levels   qm_egress   build/signoff/qm_egress/report.json says PASS
   slack    setup/func/SS   0.14343 ns, u_pool.pool_size[0]$_SDFFE_PP0P_/QN to u_pool.pool_free[13]$_SDFF_PP0_/D
   slack    hold/func/FF    0.013947 ns, u_reg_bus.cfg_addr[1]$_DFF_P_/QN to u_reg_bus.cfg_wdata[28]$_DFF_P_/SI
   ir       drop/VSS        1.395 % (at most 1.5), 9.76 mV at u_slice1

The B0 slice's frozen figures are 44 cells added, 8 removed (spare cells renamed into the ECO's
logic, listed under ``frozen.except``), none moved and none resized. Its worst setup path runs
from the release path's port-priority register through ECO 1's XON check into the XOFF flops, at
+112.2 ps. A0's worst path (+114.2 ps) runs from the admission counters' SRAM into the XOFF flops.
The B0 top's timing equals A0's, since the slice's views differ only inside the slice.

The project's own checks in the same run all passed:

- Flat timing of both revisions: func setup +53.7 ps at SS and hold +9.1 ps at FF, and shift
  +683.8 ps and +9.1 ps (flat-timing-a0-3 and flat-timing-b0-2).
- The four-state reset check on the RTL and on both partitions' netlists, with both planted faults
  caught.
- The scan shift through every chain of every level at global placement, placement and routing,
  with a broken chain caught at each level. B0's chains were shifted at each ECO stage.
- Utilization, channels, threshold mix, clock figures and stacked IR drop (own-checks-5).
- The hand-off: ``build/handoff/A0`` with 33 files and ``build/handoff/B0`` with 44 files, each
  with a SHA-256 manifest.

Two checks of B0 were added after the release commit. Each was run on files equal to the release
build's (the same SHA-256 hashes):

- the four-state reset check on B0's RTL and routed slice netlist (xcheck-b0-1);
- B0's utilization, threshold mix and stacked IR drop (own-checks-b0-1): 49.66%, 6.1% SLVT in the
  slice, and 1.834% on VSS at slice 1.

What was not run
----------------

- The sign-off command checks DRC on a sample of windows, and gives each run's count in a note:
  320 of the top's 1,598 windows, 40 of the slice's 198 and 36 of the egress engine's 180. No other
  seed was drawn for this release, so about four fifths of each die has not been checked against
  the deck in this run. Other seeds were drawn afterwards on the same layouts, and every draw
  passed (run drc-seeds-1).

Release bars
------------

The release bars (``signoff run --release``) compare a run with the record that this run wrote,
commit 165f701, and fail on any open item. All five configurations ran them on 165f701, in the
build folder of this run:

- The two tops side by side at ``-j 7``, from 22:49 to 01:01: release-top-1 and
  release-b0-top-1, each SIGNOFF PASS with 30 checks passed and 18 of 18 figures within 2% of
  the record.
- Then the three partitions side by side at ``-j 5``, from 01:21 to 02:15: release-slice-1
  (SIGNOFF PASS, 29 checks passed, 46 minutes), release-egress-1 (SIGNOFF PASS, 28 checks
  passed, 54 minutes) and release-b0-slice-1 (SIGNOFF PASS, 30 checks passed with the frozen
  check, 54 minutes). Their record checks passed with 18, 18 and 19 figures within 2%.

The five verdicts of the release bars, from the runs' logs:

.. code-block:: text

   SIGNOFF PASS thika_qm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS thika_qm_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_egress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qm_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each top's sign-off process held 13 GB or more, so the partitions did not run beside the tops.
