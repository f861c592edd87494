Revision A0 at its outlines, every level on one commit
=====================================================

Once the locked limits added the outline goals, revision A0 was closed again with the egress
engine at its 50% outline (*Egress engine at its 50% outline*) and the top rebuilt on it with the
hold ECO stage (*Hold of the top's inputs at the fast corner*). The three whole runs ran from a
clean worktree of commit e477320, each with ``--record``. The slice and the egress engine ran
side by side at ``-j 6``, and the top at ``-j 10`` once both had passed, since its levels check
and its power read their reports.

.. code-block:: text

   SIGNOFF PASS qm_egress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS thika_qm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   levels     qm_slice    build/signoff/qm_slice/report.json says PASS
   levels     qm_egress   build/signoff/qm_egress/report.json says PASS
   goals      die_area_um2   1.5602e+05 (at most 1.561e+05)
   slack      hold/func/FF   0.013947 ns, u_reg_bus.cfg_addr[1]$_DFF_P_/QN to u_reg_bus.cfg_wdata[28]$_DFF_P_/SI
   ir         drop/VSS       1.3956 % (at most 1.5), 9.77 mV at u_slice1 (101.736, 287.78)

The runs took 1 hour 54 minutes (egress engine) and 1 hour 31 minutes (slice) side by side, with
other work on the machine at a load of 20 to 38, and 2 hours 1 minute (top, 7,246 s of it in DRC
over 320 windows).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Earlier runs (egress-signoff-5, slice-signoff-7, top-signoff-3)
     - This round (egress-signoff-6, slice-signoff-8, top-signoff-4)
   * - Egress die and utilization
     - 17,468 um², 47.53%
     - 16,648 um² (goal 16,780), 49.93%
   * - Setup at SS (slice / engine / top)
     - +114.2 / +78.4 / +118.1 ps
     - +114.2 / +63.3 / +143.4 ps
   * - Hold at FF (slice / engine / top)
     - +8.8 / +9.4 / +1.6 ps
     - +8.8 / +8.7 / +13.9 ps
   * - IR drop, top VDD and VSS
     - 0.76% and 1.40%
     - 0.76% and 1.40%
   * - Power (slice / engine / top)
     - 109.9 / 7.3 / 450.0 mW
     - 109.9 / 7.4 / 450.1 mW

The project's own checks ran on the same layouts. Flat timing passed in both modes (func setup
+53.7 ps at SS and hold +9.1 ps at FF). The four-state reset check and the scan shift simulation
through every chain passed, the latter now on each level's routed netlist too. Utilization
(49.65% and 49.93%), channels (7.29 and 10.80 um, plain), the threshold mix (7.4% SLVT over the
block), the clock figures and the stacked IR drop (1.835% on VSS at slice 1) passed.

Still thin are the top's VSS drop and the stacked drop at slice 1, which the specification
states with their cause, and the partitions' hold, which is set by the repair margin of 10 ps.
