Inferred clock gating
=====================

The RTL places ICGs on the register groups that load together (51 in the slice, 32 in the
egress engine). We tried letting synthesis infer more gates from register enables with the
kit's ICGx1_ASAP7_75t_R, keeping the RTL's own gates, on both partitions:

.. code-block:: text

   qm_slice:  188 clock gates for 2724 bits, of which 64 keep a multiplexer (at 16 bits or more)
   qm_slice:  566 clock gates for 3021 bits (at 4 bits or more)
   qm_egress:  48 clock gates for 192 bits (at 4 bits or more)

.. list-table::
   :header-rows: 1

   * - Level
     - Gating
     - Cells
     - Cell area (um2)
   * - qm_slice
     - RTL gates only
     - 25,654
     - 3,238
   * - qm_slice
     - inferred, 16 bits or more
     - 22,925
     - 3,038
   * - qm_slice
     - inferred, 4 bits or more
     - 23,278
     - 3,113
   * - qm_egress
     - RTL gates only
     - 61,019
     - 6,841
   * - qm_egress
     - inferred, 4 bits or more
     - 62,631
     - 6,937

The egress engine grows with inferred gates, since its counts update every cycle. The slice
saves 200 um2 of cells, about 1% of its core, for 188 more gated branches in a clock tree that
has not been built yet, and an equivalence job that then needs the synthesis hints. We keep
the RTL's gates only and will look again once the slice's tree and its hold repair are
measured. The trial ran on the synthesized netlist alone, so placement and power were not
compared.
