Equivalence against a moving RTL
================================

The first equivalence job on the stitched slice netlist failed, with the designs found not
equal (exit 1). The checker suspected that the register of ``buf_rd_addr[0]`` in the link unit
held the complement of the reference's, and 222 compare points rested on registers without a
partner and were not compared in full.

The netlist had been synthesized at 22:50, and the link unit's sources changed at 22:53, before
the job read them for its reference. The job compared two different designs.

Fix
---

The reference, without the scan outputs that layout now drives, is read in the synthesis rule
right after the netlist, from the same list of sources. The job copies it with the netlist.
A rebuild from the same sources was proved equal, with the registers left free rather than
paired one to one. The checker's own lines from both jobs are kept with the tools
(``tools/logs/equivalence-reference.log``).

The pass holds with scan_en held low and the scan outputs left out of both sides. Clock
crossings are not judged by this job.
