Thika-QM design review
======================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the specification carries every fix below. R17 was added later, when the XON levels were worked out for the specification. A later change to the architecture gets the same review.

The last column names the testbench run (*Thika-QM verification*) or the layout run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * -
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The head cell C1 of a sub-queue is released in the cycle in which C2 arrives and queues the link from C1 to C2. The release reads C1's entry before the write lands, sees no next cell, frees C1 and answers that no head is left. C2 and the rest of its packet hang off a freed pointer, and the queue stalls inside the packet.
     - serious
     - The release reads its entry through the write queue and the arrival stages and takes the newest value. The arrival's choice between linking and becoming the head is decided against the release's result in one stage with a fixed order. The write queue is shallower than the arrival-to-release latency.
     - ``cut_through``, with the release moved from 6 cycles before to 6 after the next cell's arrival and forced bank conflicts. Link pipeline model.
   * - R2
     - Lossy load holds the pool's free count at 600, so at alpha 2 the shared limit is 150 while XOFF is set at 200. A congested lossless port-priority stops at 150 shared cells, spills into headroom, and runs out of it with XOFF low.
     - serious
     - The effective XOFF level is the lower of the XOFF threshold and the current shared limit, and any headroom charge raises XOFF. The effective XON level keeps the same gap below it.
     - ``pool_pressure``, with a MAC model that stops after the pause round trip. XOFF within 6 cycles of the first headroom charge, no lossless drop.
   * - R3
     - Four ports of slice 0 share into one congested egress port at alpha 1 and settle near 2,600 shared cells, more than the slice's 2,048 pointers, while the pool still shows about 1,300 free. Lossless first cells then find no pointer and are dropped without XOFF.
     - serious
     - A shared charge also needs the slice's free pointers above ``SHARED_RESERVE``, which covers the slice's guaranteed and lossless headroom allowances and the port reserve (1,544 at reset). The accountant stays the block-wide cap.
     - ``incast``, with lossless loss checks and every counter and the pool back at zero at the end.
   * - R4
     - Only first cells checked the pointer reserve. At 9 free pointers one first cell and then later cells of seven other ports take the count to zero, and the next later cell pops an empty list with no pointer left for its zero-byte end marker.
     - serious
     - Every cell needs more than 8 free pointers that the pop side can reach. A later cell that fails takes a reserved pointer as its packet's zero-byte last cell. With one open packet per port, at most 8 such cells exist at once.
     - ``pointer_exhaustion``, with a scoreboard of live buffer addresses. Link pipeline model.
   * - R5
     - A release writes the head of sub-queue 8 while a first cell into the empty sub-queue 100 writes its head in the same cycle. The heads memory has one write port, one write is lost, and a later release reads a stale head.
     - serious
     - Arrival head writes wait in a two-entry buffer that the release's head read searches, and drain in cycles without a release head write. A full buffer stalls the release pipeline for a cycle, and credits hold back the egress engine's commands.
     - ``cut_through``, draining a backlog while other ports cut through, and ``workload``. An assertion of at most one heads write per cycle.
   * - R6
     - Four lanes request one queue in the same cycle, or one lane requests it four cycles running before the first answer. The 2-bit pending count wraps, a promise is lost, and cells stay linked for good.
     - serious
     - A 3-bit count and at most 4 accepted, unanswered requests per queue. A further request waits in its lane with ready low, requests of one cycle to one queue are taken in lane order, and a request on an empty queue waits for a cell.
     - ``four_lanes``, with one answer checked for every request.
   * - R7
     - XON was checked only in cycles without an arriving cell. Seven ports of 64-byte packets offer 1,042 Mcells/s, above the 900 M cycles, so a descriptor arrives in every cycle and a drained lossless port-priority stays in XOFF.
     - serious
     - XON is decided in the release pipeline on every release of a port-priority in XOFF, from flop copies of its shared and headroom admitted counts. XOFF stays in the counter loop.
     - ``xon_drain``, with back-to-back descriptors on seven ports while one lossless port-priority drains.
   * - R8
     - A core reset alone, with 300 shared cells on a port-priority, empties the queues and the free list but leaves admitted minus released at 300, and that priority stays paused. At power-up the counter memories hold random values.
     - serious
     - After each core reset the slice writes zero to all 64 words of the three counter memories in parallel, and no port accepts a transfer until that is done.
     - ``reset_core``, in mid-traffic with port-priorities in XOFF, and an access in the first accepting cycle. The four-state reset simulation with the SRAMs starting unknown.
   * - R9
     - The lossless-drop flag of revision B0 on a configuration clock-gate leaf gets no clock edge for a drop in a cycle without a register write. Adding the drop to the gate's enable makes every register on the leaf load the write bus.
     - serious
     - The flag and its port-priority join a free-running leaf next to the counter loop and the register read path. A0 places spare gates and spare scan flops there, and both change scripts are tried on the routed slice before A0 is frozen.
     - Layout run: dry run of both change scripts on the routed slice, with cells added or moved, equivalence against the patched RTL, timing, and the scan shift simulation through the changed chain.
   * - R10
     - The egress engine's named flops come to about 7,400, and the count update of 256 queues with four enqueues and four requests a cycle takes about 15,000 cells more. At 35,000 to 45,000 cells it would fill 91% of the planned 110 × 80 um outline.
     - serious
     - Re-estimate at trial synthesis and plan the outline at about 110 × 145 um, which the east arm holds with the top logic above it.
     - Layout run: full-size trial synthesis of the egress engine with cell and flop counts, and placement at 50%.
   * - R11
     - Slice 3's route to the notch's south edge is at least 147 um, and the 390 ps output budget of the buffer addresses leaves little once the slice's own clock insertion is added.
     - serious
     - Every top port except clocks, resets and test pins is registered in a top flop by its pin, and the top's clock tree delivers each partition's clock early by that partition's insertion delay. The XOFF latency is then 5 cycles of the 6 allowed.
     - Layout run: top timing after placement with propagated clocks, with the slack of ``buf_wr_addr`` and ``buf_rd_addr`` per slice, and flat timing across the levels.
   * - R12
     - All three macro views are typical-only with a 50 ps hold time, and a slice has 2,010 SRAM inputs. One or two hold buffers on each would take the slice past 50% utilization.
     - serious
     - Each SRAM clock pin gets an insertion target about 50 ps early, which also gives the read path 50 ps. Area margin is kept until trial placement.
     - Layout run: slice clock tree and hold repair at FF, with the hold cells added and the utilization after.
   * - R13
     - The release round trip is 7 cycles, not 6, so one queue gets 128 Mcells/s, not 150.
     - minor
     - State 7 cycles and allow at most 9 (100 Mcells/s, above the 90.25 that one port needs), so at most one top stage each way.
     - ``four_lanes``, with one queue fed by one slice and the scheduler always requesting, and a release interval of at most 9 cycles.
   * - R14
     - A pointer space of 4,096 leaves 16 bits per link entry against the 30 needed, and the free list and the 13-bit address hold only 2,048.
     - minor
     - The feasible values are 1,024 and 2,048, and the design is built at 2,048.
     - An elaboration check on ``POINTER_SPACE``. Layout run: trial synthesis of the slice.
   * - R15
     - Drop precedence 3 still used the pool, since a shift by 3 leaves a nonzero limit.
     - minor
     - The shared limit is zero at precedence 3.
     - ``precedence``, and the reference model's drop precedence case in ``model``.
   * - R16
     - The free-list macros are single-port. A pop word and a push word in one macro in one cycle conflict.
     - minor
     - Words alternate between the two macros, with staging registers on both sides, and pops take from the push staging when the memory part is empty.
     - ``pointer_exhaustion``, with push and pop in the same cycle and the list near empty, and ``workload``.
   * - R17
     - Lossy load holds the free count at 20, so at alpha 1 the shared limit is 10 and the effective XON level is zero. A lossless port-priority paused at 10 shared cells drains to zero, but "S below zero" never holds. Once its cells are gone no release is left to run the check, and it stays paused for good.
     - serious
     - A release also clears XOFF when it leaves S at zero, and an arrival raises XOFF from the shared level only when S is above zero.
     - ``pool_pressure``, draining the paused port-priority to zero under a low free count.
