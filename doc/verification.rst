Thika-QM verification
=====================

The top-level testbench ``thika_qm_tb`` drives the whole block at its pins and checks everything it sees against a scoreboard written from the *Thika-QM interface*. It never looks inside ``dut``, so the same bench runs on the RTL, on the synthesized netlist and on the routed one. The partitions are tested where they stand in it. The sources are in ``tb/``, the run list in ``tb/runs.txt`` and the file order in ``tb/files.f``.

Running it
----------

The simulator builds the bench as a binary with timing (Verilator with ``--binary --timing`` in sign-off) and runs it once for each line of ``tb/runs.txt``, from the project's root, with ``+period_ns=1.111`` added last. Each run picks its test with ``+test=NAME`` and its random stream with ``+seed=N``. ``clk`` takes its period from ``+period_ns``, and ``reg_clk`` runs at 10 ns with its first edge 3.217 ns into the run, so that the two clocks drift against each other. The same files run four-state in the simulator named in ``tools/`` with the bench top ``thika_qm_tb``.

A run passes when its last line is ``BENCH PASS``. Every failed check prints a line starting with ``ERROR`` and the run ends with ``BENCH FAIL``. A run stops after 30 errors (``+error_stop=N``), and a watchdog ends it with ``BENCH FAIL`` after 400,000 cycles (``+timeout_cycles=N``). Extra plusargs shorten or lengthen a run for debugging: ``+window=N`` (workload window), ``+cycles=N`` (``xon_drain``), ``+offsets=N`` (``cut_through``) and ``+case=LIST`` (``model``).

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Role
   * - ``thika_qm_tb``
     - Clocks, resets, the ``dut``, the tests and the checks at the end of every run.
   * - ``qm_tb_scoreboard``
     - Watches every pin, keeps the expected state of packets, queues, buffer addresses and allowances, and reports every mismatch.
   * - ``qm_tb_ingress``
     - Packet sources per port (whole packets, one open packet per port) with a MAC model that stops starting packets of a priority a fixed round trip after its ``xoff`` bit rises, and directed cells for the tests.
   * - ``qm_tb_scheduler``
     - The egress scheduler on the four lanes. It requests only cells it has seen linked and keeps at most 4 accepted, unanswered requests per queue, as the interface asks of a scheduler. Tests can also place requests on a lane directly.
   * - ``qm_tb_register_host``
     - The four-phase register handshake on ``reg_clk``, with its own checks of ``reg_ack``.
   * - ``qm_tb_pkg``
     - Sizes, descriptor formats, register words and reset values.

Inputs are driven 0.1 ns after the falling edge of their clock and outputs are sampled at the rising edge, so "cycle n" in a message is the clock period that ends at rising edge n, as in the interface.

Scoreboard
----------

The scoreboard checks these rules in every run:

- Every descriptor gets exactly one outcome. It is admitted when its buffer write appears exactly 6 cycles after the descriptor, and a write at any other time is an error. A cell that is not written is classed from its port's state as dropped, dropped with its packet, or truncated, and the classes are counted for ``DROP_CELLS`` and ``TRUNCATED``.
- Every buffer write goes to an address of its own slice that is not live, and every read to a live address of its slice. An address is live from its write to its read.
- Every answer belongs to a request accepted earlier on its queue and matches the expected cell field by field: queue, first and last flags, bytes (zero on a truncation marker) and global ingress port. Cells of a packet come in order on the lane of their slice, packets of one slice in the order of their first cells, and no two packets of one queue interleave.
- Every answer of an admitted cell has its buffer read on the same slice in an earlier cycle, in answer order.
- ``deq_nonempty[q]`` lies between the counts that the interface's delays allow: a cell shows within 12 cycles of its descriptor, and a request within 6 cycles of the edge that accepted it.
- ``xoff`` bits of lossy priorities stay low, and no output is unknown once reset has acted.
- After a core reset the outputs are low from 3 cycles after ``rst_n`` falls, descriptors up to cycle 79 are ignored, and ``deq_req_ready`` is high on all lanes in cycle 80.
- At the end of every run the bench drains all queues. Every accepted request is then answered and every linked cell answered, no read is left over, all ``xoff`` bits and ``deq_nonempty`` are low, and the registers read ``FREE_POINTERS`` 2048, ``XOFF_STATE`` and ``HEADROOM_OCCUPIED`` 0, ``POOL_USED`` 0, ``POOL_FREE`` at ``POOL_SIZE`` less 32, ``DROP_CELLS`` and ``TRUNCATED`` at the scoreboard's counts, and ``QUEUE_STATE`` 0 for the first four queues that carried requests. Slices that saw no descriptor are skipped to keep runs short.

The admission predictor
-----------------------

The scoreboard also runs every eligible cell through the admission rules of the interface, 13 cycles after its descriptor, once all releases that could have reached the counters before it are known. It keeps the guaranteed, shared and headroom usage of every port-priority, the pool's shared cells and each slice's free pointers. A truncated cell is charged to G, past ``GUARANTEED`` if need be, and its release credits G. Because the interface fixes when an arrival's charge is seen but not exactly when a release or a pool update is, each of these is kept as a range, and the predictor works out the outcome at both ends. Where both ends agree the outcome is checked exactly, and where they differ either outcome is accepted and the cell's allowance is kept as a set of possibilities until it is released. When a port-priority empties, its range closes again.

.. list-table:: Windows the bench allows where the interface leaves timing open
   :header-rows: 1
   :widths: 40 12 48

   * - Event
     - Window
     - Reason
   * - A release reaches the counters before its answer is at ``deq_rsp_valid``
     - 12 cycles
     - The release pipeline credits the counters before the answer passes the egress engine and the pin register.
   * - A release is certainly seen after its answer
     - 4 cycles
     - Covers the credit write behind the answer.
   * - A shared charge or release reaches the slices' shared limits
     - 8 cycles
     - The guard of 32 cells covers four slices charging in every cycle for that long.
   * - A released pointer can be popped again
     - 16 cycles, 4 held back
     - Freed pointers wait in the free list's push staging, which the pop side does not count.
   * - Free pointers in the XON compare
     - 2 to 8 cycles before the answer
     - The interface's window. The bench takes the lowest and highest free count over it.

Orders that the interface leaves free are accepted either way. An arrival may or may not see a release of the same few cycles. A register write that ``reg_rst_n`` cuts short before its acknowledge may or may not have taken effect. Outcomes are not judged for cells that arrive while a setting is being written, from the request until 8 cycles after the acknowledge.

``HEADROOM_OCCUPIED`` is read against the predictor where a test asks for it. A flag must be high while a live cell of its port-priority is certainly charged to headroom, and may be high only while some live cell may be, or shortly after such a cell arrived or was released. The bounds are taken before and after the two reads, so a flag that changes during them is not judged.

XOFF is checked from both sides. A cell that must set XOFF (certainly charged to headroom, or shared usage certainly at the effective level) must see its bit high 6 cycles after its descriptor, unless a release of the same port-priority came near. A bit may rise only if a cell of its port-priority in the 6 cycles before could have set it. The XOFF latency figure counts from the cell that set the bit where that cell is known, that is, where the first cell since the bit was low that could have set it certainly did. Other rises are held to 6 cycles by the rise check alone, and the run prints their bound next to the figure.

A bit may fall only near the answer of a release that may clear it, from 6 cycles after the answer to 12 before it. A release may clear XOFF if the lowest S and H that it can leave are both zero, or if that S is below the highest effective XON level while the highest free count of the window above exceeds ``SHARED_RESERVE`` plus the gap ``XOFF - XON``. The lowest usage leaves out cells that arrived in the 24 cycles before the answer, since the release may be decided before their charge. A release must clear XOFF when the highest S and H are both zero, or when the highest S is below the lowest XON level and the lowest free count of the window exceeds the reserve plus the gap, with no arrival of the port-priority in flight. Its bit must then be low 6 cycles after the answer. A fall is judged 25 cycles late, once the pointers released up to 12 cycles after every answer that may have caused it are known.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it does and checks
     - Findings covered
   * - ``workload``
     - All four slices with descriptors in about 93% of cycles, packets of 128 to 1,518 bytes to all 256 queues, every priority, MAC pause on, the scheduler requesting on all four lanes. No cell may be dropped. Measures admissions and releases per slice over a 6,000-cycle window after 1,500 cycles of warm-up and prints ``FIGURE slice_mcells_per_s`` (lowest slice, lower of the two rates). Checks that each slice had descriptors in at least 85% of the window's cycles. Its activity is the one used for power.
     - R5, R16, R22, R24, throughput
   * - ``model``
     - Replays the reference model's cases (``tests/cases/*.stim``), with a core reset between cases and the scoreboard's drain check after each, and compares every outcome, every XOFF bit 8 cycles after its cell, every register read and every queue's answers in order with the ``.expect`` file. The scoreboard and predictor run alongside, so the model and the bench check each other.
     - R15, R17 and the model's own cases
   * - ``pool_pressure``
     - Lossy load on slices 1 to 3 at alpha 0 fills the pool. Then two lossless port-priorities of slice 0 at alpha 2 with ``XOFF`` 200 run into a shared limit below their threshold, one at a port's line rate (a cell every 18 cycles, so the pool settles and the first headroom charge is known exactly) and one back to back, with a MAC round trip of 40 cycles. No lossless cell may be lost, and XOFF must rise within 6 cycles of the cell that reaches the limit or takes headroom. Slice 0's ``HEADROOM_OCCUPIED`` is then read while both are paused. The paused port-priorities then drain to zero under the low free count. A second phase gives all four slices lossy traffic in every cycle with ``POOL_SIZE`` 160, and ``POOL_USED`` must never exceed it. ``POOL_USED`` is read back against the predictor's range.
     - R2, R17, R25
   * - ``incast``
     - A backlog of 440 single-cell packets in 48 sub-queues of slice 0 is released as fast as the slice allows while four lossless ports send packets of up to 16 cells into one egress port, and slice 0's release rate over the backlog must be at least 722 Mcells/s. The congested port then drains at a tenth of a lane's rate while lossy ports load the slice in every cycle. No lossless cell may be lost. After the drain, 68 cells on each of the four port-priorities must raise XOFF exactly at the 68th, which shows the counters back at zero.
     - R3, R18
   * - ``pointer_exhaustion``
     - Slice 0 with ``GUARANTEED[0]`` 65,535 and ``SHARED_RESERVE`` 0 runs ``link_bank_cluster``, which leaves 2,016 cells queued, while slice 3 runs ``marker_reserve`` (below). Eight ports of slice 0 then send packets of 8 to 36 cells that are not drained, until cells fail at the pointer reserve and packets are truncated. Then the queues drain slowly while cells keep arriving, so that pointers are pushed and popped in the same cycles with the list near empty. The live-address scoreboard catches any address written twice.
     - R4, R16, R21, R28, R29
   * - ``xon_drain``
     - Seven ports of slice 0 send 64-byte packets so that a descriptor arrives in every cycle, while a lossless port-priority is congested into XOFF (its queue not requested), paused by the MAC and then drained with its source paused. This repeats for 8,000 cycles, and every release that certainly clears XOFF must lower the bit within 6 cycles of its answer. Then ``xon_empty_pool`` and ``xon_reserve`` (below).
     - R7, R19, R26, R27
   * - ``four_lanes``
     - Four lanes request one queue in one cycle. One lane requests a one-cell queue six times and then another queue, and every request is answered once as cells arrive, with the request behind waiting until then. A request on an empty queue waits for its cell. One queue fed by one slice is then requested on all four lanes at the limit of 4 in every cycle: answers must come at most 9 cycles apart, every lane must carry requests, and no lane head may wait more than 12 cycles. The wait check is then repeated under load on many queues. Last, every queue gets two single-cell packets from one slice and is drained, twice, each time from a different slice other than its own number modulo four, so that each queue's slice pointer must find heads away from slice 0 and leave slices that hold none. Then ``lane_loop`` (below).
     - R6, R13, R19, R20, R24, R30
   * - ``cut_through``
     - Measures the request-to-answer latency, then on every slice sends a packet's first cell, requests it, and sends the second and last cells at offsets of -12 to +12 cycles from the expected answer, with every other round a second packet from another port held as the successor. Background cut-through traffic on the other ports of all slices is released meanwhile, so link writes, link reads and head writes meet in the same banks and cycles. Every queue must answer all its requests.
     - R1, R5, R21, R22, R23
   * - ``precedence``
     - Settled single-cell packets at drop precedence 2 and 3 on a lossy priority at alpha 4 of slice 2, then precedence 3 on a lossless priority (taken as 0), then multi-cell packets at precedence 3 that end truncated. Precedence 3 must never take a shared cell, and ``POOL_USED`` must equal the fixed point of the precedence-2 limit.
     - R15
   * - ``reset_core``
     - Lossless port-priorities in XOFF on every slice and traffic on all ports, then ``rst_n`` alone for 206 cycles with a register read raised during it. The read must be acknowledged only after the reset, with the reset value. Descriptors in cycle 79 must be ignored and those in cycle 80 admitted on all four slices, and requests in cycle 80 on all four lanes answered. The port-priorities that were in XOFF must then raise XOFF exactly at the 68th cell. Traffic runs again afterwards.
     - R8, R21, first accepting cycle
   * - ``reset_register``
     - Traffic on all slices, a setting write cut by ``reg_rst_n`` before its acknowledge, ``reg_ack`` low during the reset, and a request raised in the first ``reg_clk`` cycle after it, which must be acknowledged with the right data. Traffic must continue undisturbed, with no drop at all.
     - register-port reset
   * - ``registers``
     - Reset values of priority 7 and the other words of slice 3, of the top and of sampled queue words, the width of every setting, the five settings of priority 0 of slice 3 written with their own values and read back with ``GUARANTEED`` of the other priorities unchanged, writes to read-only, spare and unlisted words (slice, egress, top, partitions 6 to 15) that change nothing and read zero, ``POOL_FREE`` at zero under a small ``POOL_SIZE``. With that pool and every priority of slice 3 lossless, no ``xoff`` bit may rise while the slice is idle, and five cells on each of its 64 port-priorities must set all 64 ``HEADROOM_OCCUPIED`` flags, which must all be clear after the drain. A lossless port-priority at alpha 0 with ``XOFF`` 1,100 must not pause after 120 cells. Then ``DROP_CELLS`` and ``TRUNCATED`` counts and their clear on write, and ``QUEUE_STATE`` with cells, and with requests waiting on an empty queue. The model's register case reads every slice's reset values.
     - register map

Scenarios of the second review
------------------------------

Five cases of the second review of the plan (R26 to R30 in *Thika-QM design review*) run as directed scenarios inside three runs. Each states its check from the interface or the requirements.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Scenario
     - Run
     - What it does and checks
   * - ``link_bank_cluster``
     - ``pointer_exhaustion``
     - After reset, eight ports of slice 0 send in turn, 248 cells each in packets of 4 to four egress ports of their own. The free list hands out its fresh pointers first, in order, so ports 0 and 4 hold every fourth pointer, all in link bank 0 (pointer bits 1:0 zero), and the run is long enough to use almost all of them. The queues of ports 0 and 4 are drained by 64 cells each while the others wait, and the eight ports then refill 160 cells at one per cycle, the last 96 from the freed bank-0 pointers. These 96 go into one sub-queue, in packets of 4 from the eight ports in turn, while the sub-queue is released. Each port's first cell then waits as the successor of the packet ahead, and each last cell writes its own link and its successor's, so bank 0 is offered up to two link writes a cycle. The refill must take at least 64 bank-0 pointers in consecutive cycles, no cell may be dropped, and every cell must be answered in order with its own fields and buffer address when the run drains.
   * - ``xon_empty_pool``
     - ``xon_drain``
     - ``POOL_SIZE`` at the guard of 32, so the shared limit and the effective XON level are zero. A lossless port-priority sends its 4 guaranteed cells and 6 more, which go to headroom and raise XOFF, and its queue is released a cell at a time. XOFF must still be high 6 cycles after every answer but the last and low 6 cycles after the last. The same again with the headroom cells in a queue of their own, released first, so that XOFF must fall at the last headroom cell with the guaranteed cells still queued. Last, with ``GUARANTEED[4]`` 1, the release of a single headroom cell is met by an arrival of the same port-priority, which goes to G and sets nothing, placed from 20 cycles before to 2 after the answer in 23 rounds. XOFF must be low 6 cycles after every such answer.
   * - ``xon_reserve``
     - ``xon_drain``
     - ``SHARED_RESERVE`` 1,900, ``POOL_SIZE`` 592, and for priority 4 ``XOFF`` 100, ``XON`` 80 and ``HEADROOM`` 60, which keep the interface's rules. Lossy cells take slice 0's free pointers down to the reserve, which closes shared admission while the pool's limit stays at 208. A lossless sender at a cell per cycle, paused by its MAC 40 cycles after XOFF, fills its guarantee and then about 47 cells of headroom. One release leaves S = 0 below the XON level of 80 with the free pointers within the gap of 20 above the reserve, so XOFF must still be high 6 cycles after its answer, and no lossless cell may be lost in the 150 cycles that follow.
   * - ``marker_reserve``
     - ``pointer_exhaustion``
     - On slice 3, ``GUARANTEED[2]`` 20 and ``SHARED_RESERVE`` 1,736, the interface's rule for these settings. Lossy cells take the free pointers to the reserve, and every lossy port-priority fills its guarantee. The eight port-priorities of priority 2 then get 12 rounds of one release each, each followed by a two-cell packet. A packet whose first cell finds G below the guarantee is admitted, and its second cell fails at the closed shared allowance and is truncated. Charged to G, the marker keeps the next packet out until another release, so 48 packets must be truncated, one every other round. Every lossless port-priority then sends its 4 guaranteed and 80 headroom cells at a cell per cycle and stops after the 80th headroom cell, a round trip that the headroom covers. No lossless cell may fail.
   * - ``lane_loop``
     - ``four_lanes``
     - A queue of slice 0 holds the answered first cell of a 16-cell packet and waits for the next. Lane 0 presents a request for it in every cycle, 15 in all. In the 60 cycles of waiting no request may be answered and lane 0 may accept at most 10 (4 pending and 6 in its buffer). The other 15 cells then arrive at one per cycle, and every request must be accepted and answered, at most 9 cycles apart. Last, lane 0 presents 48 requests in consecutive cycles to 12 queues that hold 4 cells each, and every one must be accepted at the first edge at which it is presented.

The scenarios were also run on the RTL before the fix (commit 96b728e, in a worktree with this bench), with ``+error_stop`` raised so that every scenario ran to its end. There the other checks fail as well, because the reset values of ``SHARED_RESERVE`` and ``POOL_SIZE`` and the charge of a truncated cell changed, and those lines are left out below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Scenario
     - RTL before the fix
     - Current RTL
   * - ``link_bank_cluster``
     - Pass, 96 bank-0 pointers in consecutive cycles.
     - Pass, 96 bank-0 pointers in consecutive cycles.
   * - ``xon_empty_pool``
     - XOFF is low after each last release, also in the 23 rounds with an arrival, but that design cleared XOFF at S = 0, so the scenario fails at every release but the last of its first two rounds: ``xon_empty_pool, one queue: xoff[20] low 6 cycles after the answer of cycle 8899, with 9 cells still to release`` (14 such lines).
     - Pass.
   * - ``xon_reserve``
     - Fail: ``xon_reserve: xoff[12] fell after the release of cycle 11807, with the free pointers at the reserve``, then 32 lines such as ``lossless cell of cycle 11864 on slice 0 port-priority 12 was not admitted``.
     - Pass.
   * - ``marker_reserve``
     - Fail: 96 packets truncated where 48 are now, and 25 lines such as ``lossless cell of cycle 4430 on slice 3 port-priority 60 was not admitted``, then ``marker_reserve: lossless cells lost``.
     - Pass, 48 packets truncated.
   * - ``lane_loop``
     - Pass, 10 requests accepted while the queue waited, release interval 7 cycles, 48 requests in 48 cycles.
     - Pass, with the same figures.

Results
-------

All twelve runs pass on the current RTL, in the sign-off's bench check (run ``bench-final``) and four-state in the simulator named in ``tools/``. The XOFF latency is 5 cycles in every run that raises XOFF, counted from cells known to set the bit. Where the pool's lag leaves open which of several cells set it (the back-to-back port-priority of ``pool_pressure``), the bound check still holds it at 6 or less.

Before the link unit skipped the buffer read of a truncation marker, seven runs failed on the first release of a marker charged to G, for example ``slice 0 read address 7f8, which holds no written cell`` in ``pointer_exhaustion``. The interface allows no buffer read for a truncated cell.

.. list-table:: RTL results, sign-off's Verilator build (CPU seconds on a loaded machine)
   :header-rows: 1
   :widths: 20 12 10 58

   * - Run
     - Cycles
     - Seconds
     - Figures
   * - ``workload``
     - 10,453
     - 2.7
     - 835 Mcells/s lowest slice rate, with descriptors in 93% of cycles and no drop
   * - ``model``
     - 66,646
     - 11.9
     - six cases, 570 arrivals and 545 register accesses, no mismatch with the model
   * - ``pool_pressure``
     - 14,261
     - 2.7
     - XOFF latency 5 cycles, no lossless loss, ``POOL_USED`` at most 160 with ``POOL_SIZE`` 160
   * - ``incast``
     - 9,679
     - 1.7
     - slice 0 releases 843 Mcells/s during the incast, XOFF latency 5 cycles
   * - ``pointer_exhaustion``
     - 11,624
     - 2.4
     - truncations at the reserve, no address reused while live, 96 bank-0 pointers refilled in consecutive cycles, 48 markers on slice 3 with no lossless loss
   * - ``xon_drain``
     - 14,108
     - 2.9
     - 12 rounds of XOFF and XON under a descriptor in every cycle, XON on the last release with the pool empty, also with an arrival at 23 offsets, XOFF held over a release at the reserve
   * - ``four_lanes``
     - 7,663
     - 1.5
     - longest release interval of one queue 7 cycles, longest lane-head wait 1 cycle, 10 requests accepted behind a waiting queue and 48 in 48 cycles after it
   * - ``cut_through``
     - 5,818
     - 1.1
     - 25 offsets on four slices, no stall
   * - ``precedence``
     - 4,504
     - 0.8
     - ``POOL_USED`` 26 from precedence 2 at alpha 4, none from precedence 3, 48 of 48 cells dropped at a full guarantee beside releases of port 0
   * - ``reset_core``
     - 9,067
     - 1.9
     - cycle 79 ignored and cycle 80 taken on every port, XOFF at the 68th cell after reset
   * - ``reset_register``
     - 5,296
     - 1.0
     - first access after the reset acknowledged with the right data, traffic undisturbed
   * - ``registers``
     - 15,053
     - 2.7
     - 64 port-priorities in headroom on slice 3, all flags clear after the drain

The runs take 174,000 cycles and 33.4 CPU seconds together in the sign-off's bench check, with the machine's load average near 12, against 182,000 cycles and 37.0 s before the scenarios of the second review. The bench with the scenarios but without the checks for this round's mutant survivors took 172,000 cycles and 30.2 s (run ``bench-new``). The register accesses of the model's cases (about 120 core cycles each) make up most of the ``model`` run. Two changes made room for the scenarios. Register accesses are handed between the tests and the host by events, where both sides had polled ``reg_clk`` edges and lost about one ``reg_clk`` cycle per access, and the loop of ``xon_drain`` runs 8,000 cycles instead of 14,000. ``link_bank_cluster`` and ``marker_reserve`` run side by side on slices 0 and 3 and leave their cells for the drain of ``pointer_exhaustion``, which also takes the place of most of its fill.

Every check of the bench was tried once against a deliberately wrong expectation in a scratch copy of the bench (a delay, a field, a limit or a count off by a little, or a comparison turned round), and each of the 48 made its run fail with the check's own message. Five needed a sharper wrong expectation than the first one tried. A nonempty delay of 4 cycles was not wrong enough, because outcomes are known only 6 cycles after the descriptor, so 8 was used. An XOFF latency of 3 and a rise window of 2 cycles passed in ``pool_pressure``, where cells arrive back to back and each could have set the bit, so they were tried in ``incast``, where the threshold is reached with settled cells. An XON latency of 1 cycle was not wrong for this RTL, which lowers the bit by the time the answer is at the pins, so a deadline 10 cycles before the answer was used. The check for ``reg_ack`` without a request was tried with no wait at all after the request falls.

The checks added with the interface's new rules and the scenarios were tried in the same way, each once, and each failed its run with its own message:

- the must-clear check with the free-pointer condition dropped, in ``xon_drain`` (``xoff[12] still high 6 cycles after the answer of cycle 10123 that clears it``, the release of ``xon_reserve``);
- truncated cells charged to nothing, in ``pointer_exhaustion`` (``cell of cycle 2370 on slice 3 port-priority 2 not admitted; expected guaranteed``);
- a fall allowed only at S = H = 0, in ``xon_drain`` (``xoff[3] (slice 0 port-priority 3) fell in cycle 1091 with no release near that may clear it``);
- the bank-0 run required at 97, the truncations at 96, the last release of ``xon_empty_pool`` taken one release early, XOFF required low after the release of ``xon_reserve``, and at most 9 requests accepted behind the waiting queue of ``lane_loop``.

The lossless checks of ``xon_reserve`` and ``marker_reserve`` failed on the RTL before the fix (see above). The checks added for this round's mutant survivors each failed on their mutant in run ``mutants-slice-2``: ``xon_empty_pool: xoff[20] still high 6 cycles after the answer of cycle 10456, with a guaranteed arrival -5 cycles from it``, ``47 of 48 cells of a port-priority at precedence 3 with its guarantee full were dropped``, and for the link buffer ``4 cells still linked after a drain of 40000 cycles``.

Mutants and coverage
--------------------

Sign-off also scores the bench by mutants and by coverage at each level, with the twelve runs above as they stand. A mutant is one bit of the RTL inverted or stuck, and it is caught when some run fails or hangs. The bar is 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic. Coverage must reach 90% of the lines and branches over all runs.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``qm_slice``
     - 23 of 30
     - 26 of 30
     - 15 of 20
     - 15 of 20
   * - ``qm_egress``
     - 25 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - ``thika_qm``
     - 27 of 30
     - 28 of 30
     - 16 of 20
     - 18 of 20

The slice's figures are from the RTL with the interface's new admission and XON rules. "Before" is the bench with the scenarios of the second review (run ``mutants-slice``), and "after" the bench with the checks below (runs ``mutants-slice-2`` and ``mutants-slice-3``, the same survivors). The egress engine's and the top's "before" figures are from the bench before the scenarios, and their "after" figures from the whole runs of A0 on the current bench, which drew 27 of 30 and 17 of 20 for the egress engine (run egress-signoff-6) and 28 of 30 and 18 of 20 for the top (run top-signoff-4). The slice's whole run (slice-signoff-8) drew 26 of 30 and 15 of 20, as above.

Earlier survivors gave the bench these checks:

- ``HEADROOM_OCCUPIED`` is read against the predictor in ``pool_pressure`` and, with all 64 port-priorities of slice 3 in headroom, in ``registers``, where it had only been read at zero.
- ``registers`` makes every priority of slice 3 lossless on an idle slice, where no ``xoff`` bit may rise, since a stuck bit of a lossy priority is held low by the ``LOSSLESS`` mask.
- ``registers`` runs a lossless port-priority at alpha 0 with ``XOFF`` 1,100, where the upper bits of the XOFF compare's offset matter.
- ``four_lanes`` feeds every queue from one slice at a time, since a queue fed from every slice finds a head wherever its slice pointer stands.
- One priority's settings of slice 3 are written with five different values and read back, with ``GUARANTEED`` of the other seven priorities unchanged.

The checks added for the slice's survivors of this round are these:

- The last part of ``xon_empty_pool`` sweeps a guaranteed arrival across the release that clears XOFF. At 5 cycles before the answer it meets the release in the counter pipeline, where the XON check takes the headroom count from the decision register, and a stuck bit of that count keeps XOFF high.
- ``precedence`` releases port 0 of priority 1 on slice 1 in every cycle while port 4, at its guarantee and precedence 3, sends 48 cells that must all be dropped. Port-priorities 1 and 33 differ only in the bit that a stuck bit of the release's port-priority hid, which let the arrival count port 0's releases as its own.
- ``link_bank_cluster`` refills its freed bank-0 pointers into one sub-queue that is released meanwhile, so that more than nine link writes wait at once. A free-slot scan that missed slot 9 then lost a link, and 4 cells stayed linked at the end of ``pointer_exhaustion``.

These survivors remain:

- A link-memory bank whose write enable is stuck high. Idle cycles present a zero write mask, so the stuck enable writes nothing.
- The reset of a port's header queue register. A core reset closes every packet, and the header is read only for later cells of an open packet, after a first cell has loaded it.
- Bit 13 of the first entry of the flop copies of the shared admitted counts, used by the XON check. ``registers`` takes every port-priority of slice 3 through XOFF and a clear at S = 0, and the flipped bit does not change the result there. We found no stimulus that shows it.
- Bit 2 of slot 5's pointer in the link buffer's merge compare. The scenarios of ``link_bank_cluster`` fill the buffer past slot 5 with neighbouring bank-0 entries, and no run showed it.
- In the control draw, the header registers' clock-gate enable stuck high (two mutants), a releases memory write enable stuck high for releases charged to no allowance, which no release is now that markers are charged to G, and two mutants of the link buffer's bank-conflict check. They were not analysed further.

The survivors of the egress engine and the top, from their last runs, are the order in which one queue serves its slices (the egress queue's ``hold`` and ``~answered`` terms, and the head-present scan that starts one slice late), which the interface leaves free, an inverted gated clock on one group of the egress counters and an inverted constant address bit of a lane buffer write, which changed no output that the runs observe, and in the top's draw one bit of the egress arbiter's last group, which was not analysed further.

Packet state across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault that leaves out the reset of the slice's per-port packet state (``packet_state <= '0`` in ``qm_slice_arrival``, replaced by an empty statement) passes all twelve runs of the bench, in sign-off's bench check. A port's state is read only for a later cell, and a first cell sets it whatever it held. The later cells that ``registers`` sends on port 2 of slice 1 with no open packet may be the first cells on that port since power-on, but sign-off's bench check starts every flop at zero (Verilator's default), which is the state's reset value. The core reset of ``reset_core`` comes with the bench's sources closing their packets, so every port's next cell is a first cell. The bench is locked, so no run of it was added for this fault, and the bench still passes on it.

The reset check (``make xcheck-rtl``, ``tests/xcheck/qm_xcheck_tb.sv``), which CI and ``make signoff`` run, now carries the missing test at the ports of ``thika_qm``, in two parts:

- At the first accepting cycle after power-on, every port of the slice under test sends the third and the last cell of a four-cell packet whose first cells never came. None may be written and ``DROP_CELLS`` must read 16. In four states a state that reset left unknown makes ``buf_wr_valid`` unknown.
- After the cells of the check's other phases are answered, every port of the slice opens a four-cell packet with its first two cells, all 16 of which must be written, and ``rst_n`` falls for 20 cycles. The reset loses the packets (*Thika-QM interface*, Resets), so the third and last cells that follow it must be dropped in the same way, and ``DROP_CELLS`` must read 16 again. One cell on each lossless port-priority must then be written, read and answered, and ``deq_req_ready`` must be high in cycle 80 after this reset too.

The fault is one of the check's planted faults (``packet_state_reset`` in ``tests/xcheck/plant_faults.py``), run with the design's assertions off. In four states the check stops it with ``cycle 86: unknown control`` at the later cells after power-on. From every register at zero, where those cells find the state at its reset value and pass, it fails with ``cycle 116: after a core reset: 16 of 16 later cells without an open packet were written`` and ``DROP_CELLS`` at zero; the check runs this too and fails if that message is missing. From a random two-state start it fails at both parts (``after power-on: 4 of 16 later cells without an open packet were written`` from the check's seed 7). The check as it stood before these parts passed on the fault in four states. On the RTL as it stands the check passes on every slice and from the random start, on B0's RTL at every slice and from the random start, and on the netlists that it reads (the synthesized partitions, B0's routed slice and the speed grade's routed slice with its synthesized engine, on slices 0 and 3), with 1,423 cycles checked after reset where it checked 950 (runs xcheck-1, xcheck-b0-2 and xcheck-1ghz-1).

Coverage passed at all three levels in the whole runs of A0 on the current bench: 98.7% of the lines and 97.5% of the branches in the slice (slice-signoff-8), 100% and 98.5% in the egress engine (egress-signoff-6), with only the test-mode arm of the reset synchronizer unreached, and 99.2% and 98.3% at the top (top-signoff-4).

Revision B0
-----------

Revision B0's bench is A0's with two patches, ``eco/eco1/tb.patch`` (the XON rule) and ``eco/eco2/tb.patch`` (``LOSSLESS_DROP``), applied in that order to a copy of ``tb/``, as the RTL patches are applied to a copy of ``rtl/``. ``tb/`` stays A0's bench. ECO 2's bench patch also applies alone to A0's bench, for a B0 without ECO 1, and each patch applies with ``patch`` allowed no fuzz. The twelve runs stay as they are, and the new scenarios sit inside six of them and in the ``model`` run's case list.

``eco/bench.mk``, included from ``eco/eco.mk``, makes the copies and runs the bench on them through the sign-off's bench check. B0's sign-off configuration ``signoff/qm_slice_b0.toml`` reads ``designs/qm_slice_b0.json``, A0's description with the sources and runs of the copy in ``build/eco-bench/b0``. ``designs/thika_qm_b0.json`` does the same for the top, for ``signoff/thika_qm_b0.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make eco-bench-copies``
     - The copies ``build/eco-bench/b0`` (A0 with ECO 1 and ECO 2) and ``build/eco-bench/eco2`` (A0 with ECO 2 alone), each with ``rtl/``, ``tb/`` and its design description. The B0 design descriptions read the first.
   * - ``make eco-bench``
     - The bench on both copies. Every run must pass.
   * - ``make eco-bench-against``
     - Each bench on RTL without its changes: B0's bench on A0, on A0 with ECO 1 alone and on A0 with ECO 2 alone, and ECO 2's bench on A0. Each must fail, and the first errors of every run are printed.
   * - ``make eco-bench-top``
     - B0's bench with the top's design description (``signoff/thika_qm_b0.toml``, design and bench checks).
   * - ``make eco-bench-check``
     - The committed B0 design descriptions and ``tests/cases/b0`` are those that the copy and the reference model give, and the copy's ``rtl/`` equals, file by file, the copy that B0's synthesis reads (``build/qm_slice_b0/rtl``). It was seen to fail with one line of the synthesis copy changed. ``make signoff`` runs it.
   * - ``make eco-b0-function``
     - Lock, design rules, bench, mutants and coverage of B0's slice, into ``build/signoff/b0-function``.

The scoreboard models both changes, so every run checks them:

- XON (ECO 1). A release may clear XOFF by the threshold clause only if the lowest H that it can leave is zero, and must clear it by that clause only if the highest H is zero. A fall of ``xoff`` that only A0's rule allows, after a release that leaves S below the XON level with headroom certainly in use, is an error in any run.
- ``LOSSLESS_DROP`` (ECO 2). Each slice's word is modelled from events. A checked lossless cell that fails with the free pointers certainly above the port reserve sets the flag; one whose pointers may be at the reserve, or that arrived while a setting was being written, may set it. A write with bit 31 set clears it, in one cycle from 8 cycles before the bench started the access to the cycle it ended, and a write that ``reg_rst_n`` cut short may or may not have acted. Where the bench cannot tell whether or in which order an event acted, the word is kept as the set of values it may hold. A read is judged 16 cycles after it ends, once every cell up to its end has been evaluated, against the values that the word may hold from 8 cycles before the read started to its end. The end checks read the word of every slice that saw a descriptor.
- The ``model`` run replays ``tests/cases/b0/headroom_xoff``, the reference model's case for B0 (``ThikaQM("B0")``). Of the six cases only this one differs from A0's, in its read of ``LOSSLESS_DROP`` of slice 1 after the headroom runs out, which is ``80000004`` (port-priority 4) instead of zero.

Scenarios of revision B0
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Scenario
     - Run
     - What it does and checks
   * - ``xon_headroom``
     - ``xon_drain``
     - ECO 1. First R26 with the pool recovering. With the pool empty, as ``xon_empty_pool`` leaves it, port-priority 28 of slice 0 sends its 4 guaranteed cells to one queue and 6 more, which go to headroom and raise XOFF, to another. ``POOL_SIZE`` then returns to 1,760, which takes the effective XON level to 48, above S = 0. XOFF must still be high 6 cycles after each of the 4 guaranteed releases and after each headroom release but the last, and low 6 cycles after the last, which leaves S = H = 0. Then S below the XON level with H above zero: slice 1's priority 4 at ``ALPHA`` 7 (a shared limit of 13) with ``XON`` 60 (a gap of 4 below ``XOFF`` 64, so an effective XON level of 9). Port-priority 20 takes 4 guaranteed, 13 shared and 3 headroom cells, each kind in a queue of its own. XOFF must stay high after each of the 5 releases that take S from 13 to 8, below the XON level, with H at 3, and after the first two headroom releases; the third, which leaves H = 0 with S at 8, must lower it within 6 cycles.
   * - ``lossless_drop_flag``
     - ``registers``
     - ECO 2. With the pool at its guard, port-priority A of each slice sends 85 cells, of which the last finds its guarantee and headroom full, and then port-priority B the same (A and B are 11 and 20 on slice 0, 28 and 3 on slice 1, 43 and 60 on slice 2, 52 and 11 on slice 3). Each slice's word, read at its own address through the top's register port, must be ``80000000`` plus A. A write of ``80000000`` to slice 0 must leave ``0000000B`` (flag clear, port-priority kept), a write of ``7FFFFFFF`` to slice 1 nothing changed. Five lossy cells of slice 0 at a full guarantee, the last dropped, and a later cell on port 1 with no open packet (whose last packet was lossless) must leave slice 0 at ``0000000B``. One more cell of B then sets ``80000014``.
   * - ``lossless_drop_clear``
     - ``precedence``
     - ECO 2. With the pool at its guard, port-priority 3 of slice 3 sets the flag and port-priority 12 fills its headroom. 160 cells of port-priority 12 then fail in every cycle, and 30 cycles into them a write clears the flag, so one of the failures meets the clear in its cycle. The cells must outlast the write, and the word must then read ``8000000C``: set, with the port-priority of the failing cells and not the 3 from before the clear. Before it, ``precedence``'s lossy drops at precedence 3 and its truncations leave slices 1 and 2 clear, which the end checks read.
   * - ``lossless_at_pointers``
     - ``pointer_exhaustion``
     - ECO 2. While slice 0 is out of pointers and none is released, port 7 leaves the random traffic once its packet is closed and sends 8 lossless single-cell packets of port-priority 59, which must all fail, at the Pointers step. After the drain, with the pool at its guard, port-priority 60 fails at the headroom step, and the word must read ``8000003C``: a flag that a failure at the Pointers step had set would hold 59.
   * - reset, core
     - ``reset_core``
     - ECO 2. Before the traffic, port-priority 8 × (4 + s) + 4 of each slice s (36, 44, 52 and 60) sets its slice's flag as in ``lossless_drop_flag``. In mid-traffic slice 0 must read ``80000024``. The read raised while ``rst_n`` is low is now of slice 0's ``LOSSLESS_DROP``, and it must be acknowledged after the reset with the reset value 0; the setting read that A0's bench raised there follows it. The end checks then read every slice's word, which the model holds at zero since the reset.
   * - reset, register port
     - ``reset_register``
     - ECO 2. Before the traffic port-priority 19 sets slice 1's flag. After ``reg_rst_n`` alone, in mid-traffic, the request raised in the first ``reg_clk`` cycle is a read of slice 1's word, which must be ``80000013``; A0's read of ``LOSSLESS`` follows it.

Two further checks in B0's bench aim at survivors of the slice's mutant runs that A0's note gives as unexplained or unreached. Both test A0 logic and pass on A0 as well:

- ``xon_first_entry``, in ``xon_drain`` at the start of ``xon_headroom``: port-priority 0 of slice 2, made lossless with no guarantee, sends one cell to headroom while the pool is empty, and its release must lower XOFF within 6 cycles. This is done twice, the second release requested one cycle later after its cell than the first. Port-priority 0's XON compare reads the first entry of the flop copies of the admitted counts, and a mutant that inverts one bit of that entry's flops leaves the stored bit toggling between writes, so the wrong count shows on every other cycle; one of the two releases meets it.
- In ``precedence``, the later cells of a packet on port 3 of slice 0 carry another egress port, priority and precedence, and all its cells must be answered in its first cell's queue. Between the cells of a packet on port 4, ``ing_desc`` shows a first cell of port 4 for another queue while ``ing_valid`` is low. Both are rules of A0's interface that no run had exercised; they reach the packet-header clock gate's enable of ports 3 and 4.

Results of revision B0
~~~~~~~~~~~~~~~~~~~~~~

The bench ran on the B0 RTL and on RTL that lacks each change (``make eco-bench`` and ``make eco-bench-against``, with the bench as sign-off builds it). "ECO 1 alone" and "ECO 2 alone" are A0 with that RTL patch only. Each failing cell quotes the scenario's first error.

.. list-table:: B0's bench on each RTL
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Scenario
     - A0
     - ECO 1 alone
     - ECO 2 alone
     - B0
   * - ``xon_headroom``
     - Fail: ``xon_headroom, guaranteed queue: xoff[28] low 6 cycles after the answer of cycle 11483, with headroom cells queued``, at each of the 9 releases but the last; then ``xon_headroom, shared queue: xoff[84] low 6 cycles after the answer of cycle 12045, with headroom cells queued`` and 2 more at the headroom releases. The predictor adds ``xoff[28] (slice 0 port-priority 28) fell in cycle 11484 with no release near that may clear it``.
     - Pass.
     - Fail, as on A0.
     - Pass.
   * - ``lossless_drop_flag``
     - Fail: ``first lossless drop of the slice: LOSSLESS_DROP of slice 0 reads 00000000, expected 8000000b``, and at each of its 8 reads.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - ``lossless_drop_clear``
     - Fail: ``before a clear among lossless drops: LOSSLESS_DROP of slice 3 reads 00000000, expected 80000003``, then ``a clear among lossless drops in every cycle: ... reads 00000000, ... 8000000c``.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - ``lossless_at_pointers``
     - Fail: ``lossless_at_pointers: a headroom drop after drops at the Pointers step: LOSSLESS_DROP of slice 0 reads 00000000, expected 8000003c``.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - reset, core
     - Fail: ``in mid-traffic before the core reset: LOSSLESS_DROP of slice 0 reads 00000000, expected 80000024``. The read in the reset passes, since A0 reads zero there too.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - reset, register port
     - Fail: ``LOSSLESS_DROP read first after reg_rst_n returned 00000000``.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - ``model``, B0's case
     - Fail: ``case tests/cases/b0/headroom_xoff: register 102d reads 00000000, the model expects 80000004``.
     - Fail, as on A0.
     - Pass.
     - Pass.
   * - Predictor, every run
     - Seven runs fail on XON (below).
     - Pass.
     - Seven runs fail on XON.
     - Pass.

Where the RTL clears XOFF at S below the XON level with headroom still in use, the predictor's B0 rule fails the run wherever that happens, as on A0 and on ECO 2 alone in ``model`` (``xoff[3] (slice 0 port-priority 3) fell in cycle 14328 with no release near that may clear it``), ``pointer_exhaustion`` (``marker_reserve``'s lossless port-priorities of slice 3, ``xoff[220] ... fell in cycle 9496``), ``precedence``, ``registers``, ``reset_core`` and ``reset_register`` (the drains of the port-priorities that set the flags, once the pool is back), and ``xon_drain``. ``workload``, ``pool_pressure``, ``incast``, ``four_lanes`` and ``cut_through`` pass on every RTL. ECO 2's own bench (``eco/eco2/tb.patch`` alone) passes every run on A0 with ECO 2 and fails on A0 with the same ECO 2 messages as above and no XON error.

The finer rules of the flag were each planted as a fault in a scratch copy of the B0 RTL, and each but one failed its scenario:

.. list-table:: Faults planted in the B0 RTL
   :header-rows: 1
   :widths: 38 62

   * - Fault
     - First error
   * - The port-priority loads only while the flag is clear, not on a clear in the same cycle
     - ``precedence``: ``a clear among lossless drops in every cycle: LOSSLESS_DROP of slice 3 reads 80000003, expected 8000000c``
   * - A clear also zeroes bits 5:0 (the reference model's reading)
     - ``registers``: ``after a clear: LOSSLESS_DROP of slice 0 reads 00000000, expected 0000000b``
   * - A cell that fails at the Pointers step sets the flag
     - ``pointer_exhaustion``: ``lossless_at_pointers: a headroom drop after drops at the Pointers step: LOSSLESS_DROP of slice 0 reads 8000003b, expected 8000003c``
   * - A cell of a packet that is not checked sets the flag
     - ``registers``: ``after lossy drops and a cell without an open packet: LOSSLESS_DROP of slice 0 reads 8000000b, expected 0000000b``
   * - The core reset leaves the word
     - ``reset_core``: ``LOSSLESS_DROP read raised during the core reset returned 80000024, not its reset value 0``
   * - ECO 1's term takes H from before the release (R26's warning for B0)
     - ``xon_drain``: ``xon_headroom, headroom queue after the shared releases: xoff[84] still high 6 cycles after the answer of cycle 12114, the last release``
   * - A clear wins over a drop in its cycle
     - None: every run passes (see below).

.. list-table:: B0's runs, sign-off's bench check (run b0-function, CPU seconds at a load average near 14)
   :header-rows: 1
   :widths: 22 16 16 12

   * - Run
     - Cycles, A0
     - Cycles, B0
     - Seconds, B0
   * - ``workload``
     - 10,453
     - 10,795
     - 2.6
   * - ``model``
     - 66,646
     - 66,988
     - 12.1
   * - ``pool_pressure``
     - 14,261
     - 14,603
     - 3.1
   * - ``incast``
     - 9,679
     - 9,778
     - 1.9
   * - ``pointer_exhaustion``
     - 11,624
     - 13,118
     - 2.4
   * - ``xon_drain``
     - 14,108
     - 16,682
     - 3.5
   * - ``four_lanes``
     - 7,663
     - 8,005
     - 1.6
   * - ``cut_through``
     - 5,818
     - 6,160
     - 1.7
   * - ``precedence``
     - 4,504
     - 7,438
     - 1.4
   * - ``reset_core``
     - 9,067
     - 9,724
     - 2.5
   * - ``reset_register``
     - 5,296
     - 6,025
     - 1.3
   * - ``registers``
     - 15,053
     - 17,978
     - 3.2
   * - All
     - 174,172
     - 187,294
     - 37.2

The reads of ``LOSSLESS_DROP`` at the end of every run cost about 340 cycles a run. The figures of ``workload`` are unchanged: 835 Mcells/s and XOFF within 5 cycles.

B0's function checks at sign-off (``make eco-b0-function``, run b0-function) pass lock, design, bench, coverage and mutants. Coverage reaches 98.8% of the lines and 97.6% of the branches, with the same six items unreached as in A0. The mutant draw is A0's but for one mutant: A0's bit 5 of ``cfg_rdata`` inverted gives way to the flag's clear stuck at 1, in the new code, which ``reset_register`` catches. 27 of 30 mutants are caught (bar 26) and 17 of 20 in control logic (bar 14), where B0's bench without ``xon_first_entry`` and the packet-field checks caught A0's 26 and 15. ``xon_first_entry`` catches bit 13 of the first entry of the flop copies inverted, and the packet-field checks catch the header clock-gate enables of ports 3 and 4 stuck high. The survivors left are those of A0's list: a link-memory bank's write enable stuck high, the reset of a port's header queue register, bit 2 of slot 5's pointer in the link buffer's merge compare, the releases memory's write enable for releases charged to no allowance, and the two link buffer bank-conflict mutants.

The top's bench on B0 (``make eco-bench-top``, ``signoff/thika_qm_b0.toml`` with ``designs/thika_qm_b0.json``) passes the design and bench checks, with the same twelve runs.

The 1 GHz speed grade runs B0's bench unchanged, with ``clk`` at 1.000 ns: the same bench files, cases and plusargs as ``designs/qm_slice_b0.json`` and ``designs/thika_qm_b0.json``, and for the egress engine B0's slice RTL around it. The bench counts in cycles, so its figures scale with the clock: 928 Mcells/s per slice in ``workload`` (835 at 900 MHz) and XOFF within 5 cycles. In the whole runs (slice-1ghz-signoff-1, egress-1ghz-signoff-1 and top-1ghz-signoff-1, and again in slice-1ghz-signoff-2, egress-1ghz-signoff-2 and top-1ghz-signoff-2 with the same figures) the slice caught 27 of 30 mutants and 17 of 20 in control logic, with 98.8% of the lines and 97.6% of the branches covered; the egress engine 27 and 17, with 100% and 98.5%; and the top 28 of 30 and 18 of 20, with 99.2% and 98.4%. The bench is locked while the speed grade is built, so no check was added for their survivors, which stand as listed:

- Slice: the same six as B0's at 900 MHz (a link-memory bank's write enable stuck high, the reset of a port's header queue register, the merge compare of a slot's pointer, the releases memory's write enable for releases charged to no allowance, and the two link buffer bank-conflict mutants).
- Egress engine: the order in which one queue serves its slices (the queue's ``hold`` term with ``answered`` or ``outstanding`` stuck, in three mutants, the head-present scan's start, and the reset value of ``in_packet``), and an inverted gated clock on one group of the counters, as in A0's runs.
- Top: bit 2 of one of slice 1's headroom flop copies stuck at 1, bit 13 of an egress arbiter's last group select stuck at 0 (as in A0's top draw), the egress queue's ``~answered`` stuck at 0 in ``hold`` (the order in which a queue serves its slices, as above), and one bit of a link-buffer request match stuck at 1 in slice 2. The first and the last were not analysed further.

What B0's bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A clear and a drop in one core cycle are made to meet, but the meeting is not seen as such. The bench cannot place the write in a given cycle, so ``lossless_drop_clear`` makes every cycle of the write's window hold a failing cell, and the word then reads ``8000000C`` and not ``80000003``, which shows the port-priority loaded on the clear. A flag whose clear won over the drop of its cycle would be set again by the next cycle's drop and read the same: at the pins such a design cannot be told from one whose clear acts a cycle later, which the interface allows, and the planted fault above passes.
- The reference model (``model/qm_model.py``) clears the whole word on a write with bit 31 set, where the RTL and the interface keep bits 5:0. No model case reads the word after a clear, so the cases agree with the RTL; the bench follows the interface.
- Gate-level simulation of B0, which ``--only`` leaves out; the B0 netlist comes from the change on the routed slice.

What is not checked
-------------------

- The bench cannot see which allowance a cell was charged to, so near a limit it accepts either outcome within the windows above. ``HEADROOM_OCCUPIED`` is read only in ``pool_pressure``, in ``registers`` and at the end of every run.
- The case of the interface where a counter's clear and its count meet in one cycle is not aimed at, because the register clock cannot place a write in a given core cycle.
- Truncation markers take a pointer but are never read, so their addresses are outside the live-address check. Their order in the queue is checked.
- Scan shift and test mode are held low. Revision B0 (the later XON rule and ``LOSSLESS_DROP``) runs on its own bench, above.
- The lane-wait bound of 12 cycles and the XON and release windows above are the bench's own figures, since the interface states no bound for them.
- The interface does not say how late an arrival's charge reaches the XON compare of a release. The bench leaves arrivals of the 24 cycles before an answer out of the lowest usage, so a clear that only such an arrival would forbid is accepted.
- Near ``SHARED_RESERVE`` plus the gap, the free count of the XON compare is known only over its window of 2 to 8 cycles before the answer, and a clear there is accepted either way.
