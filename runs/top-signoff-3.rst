Top sign-off on the frozen RTL
==============================

The second whole run of ``thika_qm`` judged the third top build of run top-partial-3, made on
the views of the slice with the frozen RTL (302d96e) and spare cells, and of the egress engine.
Both partitions had passed whole runs on the GDS that the top merges (slice-signoff-7 and
egress-signoff-5), so each counted with its own run's power, and the levels check could pass.
The pending list was empty. The run, with ``--record``, ended in SIGNOFF PASS.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  crossings    8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 8101 s
   PASS  levels       2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=3106 cell_area_um2=1207.2 power_mw=449.99 setup_slack_ns=0.11814
     hold_slack_ns=0.001638
   SIGNOFF PASS thika_qm: 29 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-3
     - Limit
   * - Setup slack, func SS
     - −20.9 ps
     - +118.1 ps
     - 0
   * - Setup slack, shift SS
     - −4.218 ns
     - +526.8 ps
     - 0
   * - Hold slack, FF
     - +4.8 ps
     - +1.6 ps
     - 0
   * - IR drop, VDD and VSS
     - 0.55% and 0.52% at 9.9 mW
     - 0.76% and 1.40% at 450 mW
     - 1.5%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - Line and branch coverage
     - over 90%
     - 99.2% and 98.3%
     - 90%

The run took 2 hours 15 minutes, 8,101 s of it in the DRC deck over 320 windows of the merged
GDS, while a CI rehearsal shared the machine. The hold slack of 1.6 ps at FF is on
``scan_in[39]`` into slice 3's scan pin through one buffer, where the flow's own parasitics gave
10.2 ps. It passes, with less margin than any other path. With the partitions' own power, the
project's own IR check stacks the top's drop at each partition's pins on the partition's own
drop: 1.84% on VSS at slice 1, against 2% (run own-checks-3, ``make own-ir`` on the three
recorded reports).
