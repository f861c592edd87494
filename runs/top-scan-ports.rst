Top placement: scan ports across the die
========================================

The first placement of the top (run top-place-1) missed the clock by 390 ps. Every failing
path was a scan port in functional mode, where the specification gives the test pins 555 ps:

.. code-block:: text

   -390.5 u_pin_ingress0.desc[3]$_DFF_P_ -> scan_out[51]
   -178.2 scan_in[6] -> u_slice0
   -110.8 u_egress -> scan_out[39]
   -108.4 u_slice0 -> scan_out[0]

All 53 scan pins had gone to the south edge, while slice 0's chains start and end some 400 um
to the north, and the top's own chain 51 ended on a pin flop by the west edge. The paths are
real in timing, since the scan flops' SI setup checks do not depend on scan_en, so we fixed
the placement rather than the constraints.

Fix
---

Chains are now stitched so that they start and end at one edge of their level: each band of
flops is threaded in an even number of serpentine strips, and the scan pins are put on the
nearest free track beside the chain's first and last flop. The slices keep their scan pins on
the west edge, the egress engine on the south edge. At the top, the pins of a partition's
chains sit level with the partition's own pins, and those of the top's chains at their ends.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - top-place-1
     - -0.390
     - -2.747
     - scan port across the die
   * - top-place-2
     - +0.026
     - 0
     - top reset synchronizer to slice 0's XOFF pin flops

The worst path of top-place-2 is the top's synchronized reset fanning out to 1,039 flops over
the whole L, which the clock tree stage has to keep in view. Timing is at placement with ideal
clocks and the partitions' placed views, so it is an estimate.
