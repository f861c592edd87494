Slice scan chains over 600 flops
================================

The specification bounds a chain at about 600 flops, and the interface gives a slice 8 chains.
Since the slice's RTL grew to 5,521 flops, layout stitches chains of 691 (run slice-place-2),
and the floorplan check stops the flow:

.. code-block:: text

   scan: 5521 scan flops on 8 chains
   FAULT the chain from scan_in[0] has 691 flops, over 600
   ...
   FAULT the chain from scan_in[7] has 684 flops, over 600

.. list-table::
   :header-rows: 1

   * - Slice flops
     - Chains
     - Longest chain
   * - 5,178 (first complete RTL)
     - 8
     - 648
   * - 5,521 (run slice-place-2)
     - 8
     - 691
   * - 5,521
     - 10
     - 553, if the interface gives 10

The fix is in the package and the top's port list (``SLICE_SCAN_CHAINS``), not in layout, so
it stays open here. Until then the CI layout target fails on this check, although synthesis,
placement and the equivalence of the stitched netlist pass.
