Thika-QM design review
======================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the specification carries every fix below. R17 was added later, when the XON levels were worked out for the specification. A later change to the architecture gets the same review. R18 to R25 review the changes made during RTL design (the split link entry, the heads write buffer, the sub-queue flags, the egress lanes and the pool guard). We worked their cases on the unit notes and the RTL, and the figures come from scratch simulations of the units. A change that held up under its cases is listed as checked. R26 to R30 come from a second review of the plan, which worked five further cases through it. We ran each case as a directed scenario on the design, and the fix column says what the design does now. R31 to R33 come from a review of the 1 GHz speed grade's plan against its budgets (*Thika-QM specification*, Speed grade at 1 GHz).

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
     - A shared charge also needs the slice's free pointers above ``SHARED_RESERVE``, which covers the slice's guaranteed and lossless headroom allowances and the port reserve (1,544 at reset then, 1,608 since R28). The accountant stays the block-wide cap.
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
   * - R18
     - The link unit holds back release commands while its waiting link writes and held successors add up to 8. When the eight ports of one slice send packets into one sub-queue, each port holds the next port's packet as its successor, up to 7 at once, so one or two link writes in flight reach the level. With packets of 1 to 6 cells in 80% of the cycles and a backlog of 1,300 single-cell packets in 64 other sub-queues released as fast as the slice allows, the slice released 0.49 cells per cycle (438 Mcells/s, below the 722 that the requirements need). The same load spread over eight sub-queues gave 0.92. At a cell every cycle the figures were 0.36 and 0.88.
     - serious
     - A held successor owes a write only when its port's last cell arrives, so it is left out of the sum, and releases are held at 6 waiting or staged writes. From 5, the seven successor writes, three clears in flight and one arrival bring the buffer to 16 at most. With that change the same runs gave 0.93 and 0.87, the unit's own tests still passed, and no more than 6 slots waited.
     - The unit testbench's incast of eight ports into one sub-queue with the backlog released (*Slice link and release unit*, Verification so far), at 0.93 releases per cycle. ``incast``, with a backlog of other queues released during it and the lowest slice release rate against 722 Mcells/s.
   * - R19
     - Queue 11 (egress port 1, lossless priority 3) holds one cell, and its only source is a port-priority that is paused by its shared cells in queue 19 (egress port 2). The scheduler serves egress ports 0 to 7 on lane 0 and requests queue 11 once a cycle while ``deq_nonempty[11]`` is high, which may lag by 6 cycles. Six requests for queue 11 are accepted, then one for queue 19. One is answered, four fill the pending count, and the sixth waits at the head of lane 0 for another cell of queue 11. That cell never comes, because the pause ends only when queue 19 drains, so the lane waits for good. In a scratch run of the egress engine the request for queue 19 was still unanswered after 5,000 cycles, and one more cell of queue 11 released it.
     - serious
     - The interface gains a rule for the scheduler: at most 4 accepted, unanswered requests per queue, which it counts from its own requests and the queue field of the answers. A request then never waits at a lane head for a full queue. Four requests cover the 7-cycle round trip of one queue with room to spare. A larger pending count would not help, because a scheduler that keeps asking fills any count.
     - ``four_lanes``, with the scheduler at the rule's limit on every lane and a check that no lane head waits for a full queue, and ``xon_drain``, with the source of a requested queue paused.
   * - R20
     - Queue 11 holds 2,000 cells. Lane 0 carries a request for queue 11 in every cycle, and lane 1 one request for queue 11 followed by one for queue 19. The pending count of queue 11 falls below 4 once per answer, every 7 cycles, and lane 0's head wins each time, so lane 1's head is never taken. In 5,000 cycles of the scratch run queue 11 was answered 714 times and queue 19 not at all, until lane 0 stopped.
     - minor
     - The rule of R19 limits the requests of one queue on all lanes together to 4, so a lane head for a queue with fewer than 4 pending waits only while lower lanes take theirs, one cycle each. The lane order stays as the interface states it.
     - ``four_lanes``, with one queue requested on all four lanes at the rule's limit and the wait of every lane head bounded.
   * - R21
     - Split link entry. The release of head C1 meets the link write from C2 decided 0 to 4 cycles before the release's decision. In the same cycle the decision order settles it, and after that the release finds the link in the link stage, a buffer slot, the bank's last write (for a read at the write's edge) or the bank. A later cell's next-present comes from its port's previous cell, which changes exactly when the next cell is decided, and a pointer is not freed before its release. The buffer sum rises by at most one per arrival, and above 10 at least one slot leaves per cycle, so with the stall at 8 and three clears still in flight it stays at 14 or below. The clear pass writes word n of every bank at edge n + 2 and has cleared words 0 to 86 when the first link write can land at edge 88 (descriptors from cycle 80). Pointer k is handed out at edge 84 + k or later, and a bank takes at most two link writes per pointer of its own, so the pass stays ahead. A freed pointer is pushed at the edge that loads ``buf_rd_addr`` and popped one edge later at the earliest, the interface's minimum at the pins. The clear of a pointer's old life merges with the first link write of its new life, which wins.
     - checked, no fault
     - No fault. The specification (Link and release pipeline, Memories) still describes one 32-bit entry with a next-present bit, a write queue shallower than the arrival-to-release latency and a head-present flag per sub-queue, and must follow the unit note.
     - ``cut_through``, with the release moved from 6 cycles before to 6 after the next cell, ``pointer_exhaustion`` for the reuse distance, ``reset_core`` with a descriptor in cycle 80, and the link pipeline model.
   * - R22
     - Heads write buffer of 8 with the stall at 6. The buffer grows only in a cycle with both a release write and an arriving head. Once 6 entries wait, the releases issued in the two cycles before still write, so the buffer reaches 8 and no more. A release's search retires the entry it finds, which then leaves without a write and cannot overwrite the next head later. An entry that drains at the edge of the search is still found. When a release finds no successor and an arrival becomes the head of that sub-queue in the same cycle, the release writes nothing, so the two never meet on the port. An entry can wait through any run of release writes, and the search finds it meanwhile. With 0.53 arriving heads per cycle while a backlog drained, the slice still released 0.92 cells per cycle.
     - checked, no fault
     - No fault. The specification still describes the plan's two-entry buffer.
     - ``cut_through``, draining a backlog while other ports cut through, ``workload``, and the assertion of one heads write per cycle.
   * - R23
     - No head-present flag per sub-queue. Port 0's packet A (cells A1, A2) is the open tail and port 1's first cell B1 is held as its successor. A1 is released before A2 arrives, finds no successor from port 0's state, answers no head and marks port 0 waiting. A2 becomes the head, sends ``avail`` and writes B1 into its own packet link. A2's release then moves the head to B1 and clears the valid bit. A2 arriving in the cycle of A1's decision becomes the head at once, and a cycle earlier it is linked and found by forwarding. If B ends before A, B's last cell becomes the closed tail and a later packet links behind it, while A's last cell writes no tail. A tail written at the edge of the next arrival's read is forwarded. The egress engine applies an answer before an ``avail`` of the same cycle.
     - checked, no fault
     - No fault.
     - ``cut_through``, with a successor packet held while the head packet's first cell is released before its second, and the release moved across the second cell's arrival.
   * - R24
     - Egress lane buffer of 6 with registered ready. Ready is set only while the fill, the request in the input flop and the last three ready values total 5 or less. A request and a take in every cycle keep the total at 5, so a lane carries a request per cycle, and without takes the sixth entry is the last that can arrive. A queue takes one request per cycle and only while pending is under 4, and an answer removes one, so the 3-bit count stops at 4 and no request is lost. A request accepted at edge n is in the count at n + 3 and shows at the pins in cycle n + 6, inside the bound of 6. A cell whose enqueue message leaves at c + 5 shows in cycle c + 11, inside 12.
     - checked, no fault
     - No fault. R19 and R20 cover the waits that the lane order and the pending limit allow.
     - ``four_lanes``, with four lanes on one queue in one cycle and a request every cycle on each lane, and ``workload`` for the nonempty latencies.
   * - R25
     - Pool guard of 32. A charge loads the slice's ``pool_charge`` at edge 0, the accountant's input register at 1, the count at 2 and the broadcast at 3. The slice's port flop takes the free count at 4 and the limit register at 5, the limit enters the lookup stage at 6, and the first decision based on it loads at 7. A decision therefore misses 7 charges of each slice, its own included, or 28 in all. A charge needs a free count of at least 1, so at most ``POOL_SIZE`` − 33 + 28 = ``POOL_SIZE`` − 5 cells are in use. A scratch run of the four slices and the accountant, with every slice charging in every cycle, agreed. The pool was never overdrawn with the guard at 27, and at 26 it went one cell over.
     - checked, no fault
     - No fault. The guard leaves room for one top stage on the charge or broadcast path, not two. The top note counts 8 edges, with 4 from the slice's input register to its decision where the RTL has 3.
     - ``pool_pressure``, with all four slices charging every cycle at a low ``POOL_SIZE`` and ``POOL_USED`` never above it.
   * - R26
     - The other slices have emptied the pool, so the shared limit and the effective XON level are zero. A lossless port-priority fills its guarantee, its next cell goes to headroom and raises XOFF, and all its cells are released while the pool is still empty. "S below zero" never holds, so no release clears XOFF, and with nothing queued no later release comes to compare again, even after the pool recovers. In B0 the same happens if the compare looks at the headroom-occupied flag from before the last release.
     - serious
     - A release clears XOFF whenever it leaves S and H both at zero, whatever the level, with the counts after that release in both revisions. XOFF is raised only with S or H above zero afterwards, so a paused port-priority always has a release to come. The design had cleared at S = 0 alone (R17), which avoided the hang but let a guaranteed release clear XOFF with the headroom full.
     - ``xon_drain``, scenario ``xon_empty_pool``: the pool held at zero, the port-priority drained, and XOFF low within 6 cycles of its last answer.
   * - R27
     - Lossy traffic holds slice 0's free pointers at its shared reserve while the other slices are idle, so the pool's shared limit is large. A lossless port-priority with XOFF 100, XON 80 and 60 cells of headroom has a full guarantee and S = 0. Its next cell goes to headroom and raises XOFF, and the round trip fills the headroom. The first release finds S = 0 below 80 and clears XOFF, the sender resumes into a closed shared allowance, and another round trip of about 60 cells finds about 10 cells of headroom free.
     - serious
     - The threshold clause clears XOFF only while the slice's free pointers exceed ``SHARED_RESERVE`` plus the gap ``XOFF[r] − XON[r]``. Below that only S = H = 0 clears it.
     - ``xon_drain``, scenario ``xon_reserve``, with a sender that stops after the pause round trip and no lossless drop allowed. It dropped lossless cells on the design before the fix.
   * - R28
     - Truncated packets' zero-byte last cells stay queued after their ports have moved on, so a slice can hold many more than 8. With shared admission closed at the reserve, a lossy port-priority whose guarantee of 100 is full sends two-cell packets into a slow queue. Each release admits a first cell and its second cell becomes an uncharged marker, two pointers for one returned. After 100 releases the markers hold 100 pointers that the reserve kept for lossless headroom, and lossless cells within their allowance find 8 free pointers and are dropped.
     - serious
     - A marker is charged to G, beyond ``GUARANTEED[r]`` if need be, so a port-priority stands at most one cell over its guarantee by packets that opened in G. ``SHARED_RESERVE`` keeps one more pointer for each of the 64 port-priorities (1,608 at reset, ``POOL_SIZE`` 1,760).
     - ``pointer_exhaustion``, scenario ``marker_reserve``, with lossless senders inside their allowances and no lossless drop allowed. It dropped lossless cells on the design before the fix.
   * - R29
     - With the plan's one entry per pointer, an arrival's own write and its predecessor's link fall in the same bank whenever freed pointers come back clustered. Eight ports send to eight egress ports, ports 1 to 7 are paused, and port 0's 64 cells, all in bank 0, drain and are handed out again at a cell per cycle. Bank 0 then takes two writes a cycle, and a write queue shallower than the arrival-to-release latency overflows.
     - serious
     - The design already splits each entry into a cell part, written once straight into a cell bank, and a link part, whose writes wait in a merging buffer of 16 slots with the release hold-back of R18 (*Thika-QM specification*, Link memory and its write buffer). No macro takes more than one cell-part write per arrival, whatever the pointers.
     - ``pointer_exhaustion``, scenario ``link_bank_cluster``, and the assertions on the buffer bound. The free list hands out every fresh pointer before a freed one, so the cluster forms only once the slice has been nearly full, and the scenario builds it there.
   * - R30
     - With the plan's two-entry lane buffer, queue Q has 4 pending requests and waits for a cut-through cell while lane 0 requests Q in every cycle. A fifth request blocks at the head, ready falls in the egress engine one edge later and at the pins one more, and two further requests are accepted in the meantime. Three requests meet two entries and one is lost.
     - serious
     - The design already has six entries per lane, and ready counts the fill, the request in the input flop and the last three ready values, so every request that can still arrive has a place (R24). The limit of 4 pending requests per queue does not count requests waiting in a lane.
     - ``four_lanes``, scenario ``lane_loop``, with a request every cycle on lane 0 to a queue that waits for a cell.
   * - R31
     - The speed grade keeps the 900 MHz outlines, and utilization must stay within 49.5% to 50.5% of each core, hold buffers included. That leaves the egress engine about 92 um² of cells and taps over its 8,034 um² (1.1%) and the slice about 155 um². A faster clock costs area in synthesis, in repair and in hold buffers, and the locked bench lets the count update take no extra stage. The first egress engine at 1 GHz routed at 51.11%.
     - serious
     - The egress engine is synthesized against the 900 MHz constraints, which gives the 900 MHz netlist, and layout closes 1 GHz with threshold swaps, which cost no area. Its scan chains keep to clock-gate groups, which took the hold buffers at the tree from 1,445 to 437, and repair on the global routes resizes only failing paths. The slice and top need no such change. The engine routes at 49.80% and the slice at 49.78%.
     - ``make own-utilization-1ghz`` in runs own-checks-1ghz-1 and own-checks-1ghz-2; the egress engine's trials egress-1ghz-1 to 9 (run record *Egress engine at 1 GHz on the 900 MHz outline*).
   * - R32
     - The speed grade must take the 900 MHz grade's place in the chip, so each partition's LEF abstract, its M6 supply pins included, and the top's signal pins, M9 supply straps and bump grid stay as they are. The top's VSS drop at 900 MHz is 1.40% of its 1.5%, and the 1 GHz power puts it over the share unless the grid below M9 changes.
     - serious
     - Every pin of each 1 GHz level is placed from its 900 MHz DEF, scan pins included, and the footprint check compares each 1 GHz abstract with the 900 MHz one in outline, pins, layers and supply pins. The grid change is on the top's M8 alone (*Thika-QM specification*, Speed grade at 1 GHz, Power and IR drop).
     - ``make footprint-1ghz`` in runs footprint-1ghz-1 (the top's M9 supply straps ended up to 0.67 um away from their 900 MHz ends after the M8 change, and the check failed) and footprint-1ghz-3 (every level equal, with the straps' 900 MHz ends kept), and the top's IR drop in its whole run (top-1ghz-signoff-2: VDD 0.79%, VSS 1.41%).
   * - R33
     - Release 1.0 is out, and a shared flow script changed for the speed grade could change a released layout, or make ``make signoff`` or ``make handoff`` of 1.0 stop passing.
     - moderate
     - The speed grade has levels, build folders, constraints and configurations of its own, and every flow change that it needs is a setting that the 900 MHz levels leave unset. The 900 MHz levels rebuild to the same DEFs, and 1.0's ``make signoff`` and hand-off run unchanged.
     - ``make signoff`` of both revisions from a clean checkout in run signoff-clean-3.
