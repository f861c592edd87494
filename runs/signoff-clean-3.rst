make signoff from a clean checkout, with each step's memory
===========================================================

``make signoff`` on a fresh clone of 18fa867 with an empty build folder (run signoff-clean-1)
passed the three partitions and then ran the two tops side by side at ``-j 7``. Thirty-three
minutes in, the kernel's out-of-memory killer ended the A0 top's sign-off (status 137): the two
sign-off processes held 14.1 and 13.5 GB and four layout and timing processes 6.5, 4.9, 3.4 and
3.4 GB, 46.7 GB in all on a machine of 47 GiB. Release 1.0's own run of the same schedule
(release-signoff-1) had passed, so whether the two tops' peaks met was a matter of timing.

Since e679308 the tops run one after the other on all 15 cores, after the three partitions side
by side at 5 cores each, and ``scripts/peak_memory.py`` samples every step's process tree (the
summed VmRSS of the process and its descendants, every 2 s) into ``build/signoff/memory/``. A
first clean run of that schedule (signoff-clean-2, 8bbb622) was ended by a restart of the machine
after the A0 slice had passed; it gave no verdict.

signoff-clean-3 ran ``make signoff`` on a clean clone of 90bf564 with an empty build folder. It
exited 0 in 10,656 s (2 hours 58 minutes). All five whole runs ended in SIGNOFF PASS with
``--record``, and the record they wrote, ``runs/signoff.csv``, came out byte-equal to release
1.0's. The own checks and the hand-off passed.

.. list-table:: Steps of signoff-clean-3 (``build/signoff/memory/``)
   :header-rows: 1

   * - Step
     - Cores
     - Wall time
     - Peak of its process tree
   * - Build of every level to GDS, with ECO 1 and ECO 2
     - make -j 3
     - 308 s
     - 3.18 GiB
   * - B0's hand-off views and bench copies
     - 1
     - 137 s
     - 1.31 GiB
   * - qm_slice, qm_egress and qm_slice_b0, side by side
     - 5 each
     - 2,012, 2,359 and 2,276 s
     - 12.15, 15.34 and 13.15 GiB
   * - thika_qm
     - 15
     - 3,252 s
     - 25.11 GiB
   * - thika_qm_b0
     - 15
     - 3,652 s
     - 26.10 GiB
   * - Own checks (flat timing, reset check, scan shift, own scripts, ECO checks)
     - 1 to 4
     - 683 s
     - 1.38 GiB
   * - Hand-off of both revisions
     - 1
     - 262 s
     - 1.28 GiB
   * - Whole command
     -
     - 10,656 s
     - 34.46 GiB, at 712 s into the partitions

The partitions' peaks came at 140, 1,399 and 324 s into their runs. Had they met, the three
would have held 40.6 GiB, which leaves 6 GiB of the machine's 47 GiB, and what they held
together at most was 34.46 GiB. A top alone peaks at about 26 GiB, so the schedule keeps every
step that can overlap within the machine with room to spare. Two tops side by side would reach
about 51 GiB at their peaks, which is what killed signoff-clean-1.

The machine was not idle during this run. Layout, power and flat timing runs of the speed grade
shared it, with loads of 10 to 25 on its 15 cores, so the wall time is an upper figure. The speed grade's two partition sign-offs were started
beside the B0 top (run signoff-1ghz-1), and the machine's own figure for memory in use reached
47.0 GiB (``peak in use, whole machine``) before they were stopped by hand. That figure
counts every process on the machine; the peaks in the table are the sign-off steps' own.
