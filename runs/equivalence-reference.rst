Equivalence against a moving RTL
================================

The first equivalence job on the stitched slice netlist failed:

.. code-block:: text

   diagnosis: suspect: u_link.buf_rd_addr[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) net _01923_, may have
     to be the complement of the golden's buf_rd_addr[0]
   diagnosis: 222 points rest on registers without partner and were not compared in full
   Verdict: NOT-EQUIVALENT (exit 1)

The netlist had been synthesized at 22:50, and the link unit's sources changed at 22:53, before
the job read them for its reference. The job compared two different designs.

Fix
---

The reference, without the scan outputs that layout now drives, is read in the synthesis rule
right after the netlist, from the same list of sources. The job copies it with the netlist.
A rebuild from the same sources then gave:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The pass holds with scan_en held low and the scan outputs left out of both sides. Clock
crossings are not judged by this job.
