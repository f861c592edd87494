Thika-QM models
===============

Three models stand beside the RTL. A Python reference model predicts, cell by cell, what the block does with a sequence of descriptors, register accesses and drains, and writes the cases that the testbench's ``model`` run checks. Two Murphi models check the parts where ordering is the whole job: the release protocol between the egress engine and the slices, and the slice's link pipeline cycle by cycle. Both follow the plan rather than the RTL, and each design variant that they reject is tied to a test below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``model/qm_model.py``
     - Reference model
   * - ``model/gen_cases.py``
     - Case generator, writes ``tests/cases/NAME.stim`` and ``NAME.expect``
   * - ``model/test_model.py``
     - Hand-worked checks of the reference model
   * - ``model/release_protocol.m``
     - Release protocol model
   * - ``model/link_pipeline.m``
     - Link pipeline model
   * - ``model/check_models.py``
     - Builds and runs both models and their variants

``make model`` runs the self-test and every model run below except the slow one, in about 4 minutes on 4 threads. ``make model-slow`` adds it, ``make cases`` regenerates the cases and fails if they changed. The checker is rumur, whose generated C is compiled with ``-O2 -mcx16``. Logs and counterexample traces are left in ``build/model/``.

Reference model
---------------

The model works at transaction level. Cells arrive one at a time and everything settles between them, which is why the cases keep at least 24 idle cycles between descriptors. It follows the *Thika-QM interface* section by section:

- admission in the stated order, with the pointer reserve of 8, the guaranteed, shared and headroom allowances, ``SHARED_RESERVE``, the pool free count less the guard of 32, drop precedence and the zero limit at precedence 3;
- the dropping state of a port, truncation markers charged to G beyond the guarantee, ``DROP_CELLS`` and ``TRUNCATED`` (saturating, cleared by a write);
- XOFF from the effective levels, XON on releases (at S = H = 0, or below the effective XON level while the free pointers exceed ``SHARED_RESERVE`` plus the gap) with the A0 rule or, as an option, the B0 rule, headroom-occupied flags, and XOFF lowered when a priority leaves ``LOSSLESS``;
- linking into 256 sub-queues per slice with cut-through, packets kept whole, the successor of a packet still arriving;
- the egress counts (``QUEUE_STATE``), the drain, and every register with its bits, reset value and access rule, including the B0 word ``LOSSLESS_DROP``.

A drain releases every linked cell. The reference model takes the queues in numerical order, which does not change the final state, since a full drain leaves every counter, flag and the pool at zero whatever the order.

Case files
~~~~~~~~~~

Numbers are hexadecimal unless marked decimal, and a line starting with ``#`` is a comment. The first line of every file says that it is generated.

.. list-table:: ``NAME.stim``, executed in order
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Action
   * - ``W addr data``
     - Register write, 4 and 8 digits. The testbench waits for the acknowledge.
   * - ``A gap slice desc``
     - Wait ``gap`` (decimal, at least 24) idle cycles with no descriptor on any slice, then present the 6-digit descriptor to the slice for one cycle.
   * - ``D``
     - Request cells of every nonempty queue until every linked cell is answered, and record the answers per queue.
   * - ``R addr data``
     - Register read, which must return ``data``.

.. list-table:: ``NAME.expect``
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Check
   * - ``O n slice admit|none``
     - The ``n``-th ``A`` line (decimal, from 0) causes a buffer write on that slice 6 cycles later, or none.
   * - ``X n slice pp bit``
     - The XOFF bit of slice-local port-priority ``pp`` (decimal) 8 cycles after the ``n``-th ``A`` line.
   * - ``Q queue desc``
     - The answers of one queue in order, over all drains of the case.

The order between packets of different slices in one queue is free, so the generator refuses a case in which a drain finds one queue holding packets of two slices. It also refuses a drain with a packet still open, which would leave requests waiting.

Readings the model had to choose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model takes one reading of three details of XOFF, and for all but the pool of a release's compare it keeps the XOFF bits of the other reading in parallel. A case checks an XOFF bit (an ``X`` line or an ``XOFF_STATE`` read) only where all readings agree, and writes a comment line where they do not.

The free pointers in a release's XON compare count the pointer that the release returns, as the *Thika-QM interface* (section XOFF and XON) states, so the model increments the free pointers before the compare. This is no longer an open reading and no bits are kept for the other one. With the reserve at 1,818 and a gap of 20, a release that finds 1,838 free pointers compares 1,839 and clears XOFF, where a model without its own pointer would keep it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Question
     - Model
     - Other reading
   * - Which shared limit does an arriving cell's XOFF compare use?
     - The one its admission used, from the pool before the cell's own charge, as a pipeline sees it.
     - The pool after the charge. With 4 free, alpha 0 and S at 1, the next shared cell brings S to 2 and gives level 3 against level 2.
   * - Does a cell of a packet that is being dropped compare?
     - No, it is not checked and leaves XOFF alone. A later cell with no open packet touches no port-priority.
     - It compares S against the current level like any arrival.
   * - Which pool does a release's XON compare use?
     - The pool before the release returns its own shared cell, which is the rule of the *Thika-QM interface* (XOFF and XON).
     - After. A full drain ends at S = H = 0 either way, so no case sees it, and no bits are kept.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Case
     - Cells
     - Answers
     - What it checks
   * - ``register_defaults``
     - 7
     - 4
     - Reset value of every slice word on all four slices, egress and top words, unlisted and spare words, write masks, read-only words, ``POOL_FREE`` following ``POOL_SIZE``, later cells without a packet, clearing ``DROP_CELLS``.
   * - ``pool_pressure``
     - 302
     - 170
     - Lossy load on two slices holds the pool low, so the lossless port-priority's effective XOFF level is its shared limit. XOFF rises with its first headroom charge and it loses no cell, while lossy cells are dropped and truncated (R2).
   * - ``drop_precedence``
     - 93
     - 56
     - Precedence 0 to 3 at pool free 64 and alpha 0. Precedence 3 never takes a shared cell, even from a full pool, and a lossless priority ignores its precedence bits (R15).
   * - ``truncation``
     - 51
     - 26
     - Interleaved long packets cut short by an exhausted allowance, markers in the answers, the rest of a packet dropped, a packet that fails on its own last cell, counters cleared after the drain. A marker is charged to G beyond the guarantee: with ``GUARANTEED`` then raised from 2 to 3, the marker's port-priority (at G = 3) drops its next packet, while another port-priority of the same priority admits one.
   * - ``headroom_xoff``
     - 37
     - 34
     - XOFF at the threshold, from headroom at an empty pool, headroom-occupied flags, headroom exhausted (a lossless drop and a truncation, spare word zero in A0), XOFF lowered by clearing the ``LOSSLESS`` bit. One ``X`` line is skipped under the first reading above.
   * - ``incast``
     - 80
     - 75
     - Eight ports of slice 0 into one egress port with ``SHARED_RESERVE`` at 2,000, so shared charges stop near 48 cells and lossless cells go to headroom with XOFF, lossy cells are dropped, and everything returns to zero after the drain (R3).

The self-test (``cd model && python3 -m unittest``) has 27 checks whose expected values were worked by hand from the interface rules, for example 13 cells admitted at precedence 2 from a free count of 64, because k < (64 − k) >> 2 holds up to k = 12. Three of them follow the examples of the *Thika-QM specification* on markers and XON:

- Lossy two-cell packets at a full guarantee of 100, with shared admission closed at a reserve of 100. Each round releases one cell and offers a packet. A charged marker makes every second packet drop, so the free pointers alternate between 99 and 100, and a lossless port-priority still gets its 4 guaranteed and 80 headroom cells. Uncharged markers would take one pointer a round.
- A port-priority paused by a headroom charge with the pool empty (XON level 0). XOFF stays set at S = 0 while H is 1, and clears when the last release leaves S and H at zero.
- Lossy cells hold the free pointers at a reserve of 1,900, and a lossless port-priority with XOFF 100 and XON 80 fills 60 cells of headroom. Releases of its guaranteed cells leave S = 0 below the XON level of 80, but XOFF stays set at 1,836 and 1,837 free pointers, under 1,900 + 20. With the reserve lowered to 1,818 it clears in A0 at the release that finds 1,838, because the compare counts that release's own pointer, and in B0 only when H reaches zero.

Twenty faults were planted one at a time in a scratch copy of the model, while it still took the free pointers before the release's own pointer, and each failed at least one check: the precedence 3 limit, the B0 XON term, the pointer reserve and ``SHARED_RESERVE`` compares, the pool guard, the XOFF reading, XOFF kept after a ``LOSSLESS`` write, the old reset values of ``SHARED_RESERVE`` and ``POOL_SIZE``, an uncharged marker, a marker charged to S, a marker release that credits nothing, the old XON rule, no clear at S = H = 0, a clear at S = 0 with headroom in use, no reserve term, the reserve term without the gap, at or above instead of above, the gap taken from an ``XON`` above ``XOFF``, and the release's own pointer counted.

Once the model counted the release's own pointer, eight faults of the XON compare were planted again, and each failed at least one check: the own pointer left out (the old reading, caught by two checks of the reserve and gap) or counted twice, at or above instead of above, no reserve term, the reserve term without the gap, the gap taken from an ``XON`` above ``XOFF``, no clear at S = H = 0, and no B0 term. The other faults lie outside the release's compare and were not planted again.

On the cases before markers were charged, the testbench's ``model`` run checked all six against the RTL with no mismatch: 75,975 cycles, 426 outcomes, 46 XOFF rises and 544 register accesses. With one ``X`` line and one ``Q`` line of ``headroom_xoff`` altered, it reported both.

The sign-off's bench group (``--only bench``, output ``bench-model``) first failed on buffer reads of markers, which the interface rules out. The link unit skipped the read of a cell whose allowance is none, and a marker now carries G. The ``model`` run had found no mismatch against the model in the cases it reached before it stopped. With the link unit skipping the read of a zero-byte cell instead, the group passes all 15 items, and the ``model`` run checks all six cases with no mismatch: 66,646 cycles, 431 outcomes, 48 XOFF sets, 70 XON clears and 545 register accesses. After the model took the release's own pointer into the XON compare, the cases came out of the generator unchanged, and the bench group (output ``bench-model-2``) again passes all 15 items, the ``model`` run checking all six cases with 0 mismatches in 66,646 cycles.

Cases written by a wrong model were also run in the simulator. With uncharged markers, ``truncation`` gave 6 mismatches, the first being arrival 49, not written where that model expects an admit. With the old reset values of ``SHARED_RESERVE`` and ``POOL_SIZE``, ``register_defaults`` gave 4 and 3.

What the reference model leaves out: all timing (back-to-back cells, forwarding, same-cycle arrival and release, the XOFF latency), resets, the register port's handshake, lane buffers and request limits, partial drains, and the order between packets of different slices. Because every drain is full and ends at S = H = 0, no case sees the XON rules. They are checked by the self-test alone, and on the RTL by the testbench's own runs.

Release protocol model
----------------------

The model (``release_protocol.m``) has two slices, two ports per slice, one queue and four pointers per slice. Each port sends packets of one to three cells without end. A cell is linked when it arrives, so the head of a packet can be released before its next cell exists. Cells need more than 2 free pointers (one per port), and a later cell that finds 2 or fewer becomes its packet's marker on a reserved pointer.

A slice sends two messages in order on one channel to the egress engine: an availability message when an arrival gives the sub-queue a head, and the answer to a release, which carries the cell's port, its index in the packet, the last-cell flag and whether a head is still present. The egress engine keeps the state that the plan lists for one queue: the pending requests (at most 4), the outstanding release and its slice, the in-packet flag and active slice, the round-robin pointer and a head-present flag per slice. It sends a release to the active slice inside a packet, or else to the next slice with a head after the round-robin pointer. The scheduler may request at any time, on an empty queue too, while fewer than 4 requests are pending.

.. list-table:: Checks
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Fails when
   * - Unexpected message
     - A release reaches a slice with no head, an answer arrives with no release outstanding to that slice, or an availability message arrives for a head that the egress engine already counts as present.
   * - Order and interleaving
     - An answer inside a packet is not the next cell of the same packet on the same slice, or a packet is answered from its middle.
   * - Agreement
     - With no message or release in flight for a slice, the egress engine's head-present flag differs from the slice's sub-queue.
   * - Counts and pointers
     - Free pointers plus linked cells differ from 4, or the queue's count differs from minus its pending requests once every cell is answered.
   * - Deadlock freedom
     - A state has no successor, or the liveness check finds a state from which no path empties every sub-queue.

The model leaves out the enqueue messages, since no release decision reads the cell count (a cell is counted when it is linked), credits (one release is in flight per queue, far below 8), lanes and their order, more than one queue, resets, and the arrival side's allowances, which only decide whether a cell is a marker.

Link pipeline model
-------------------

The model (``link_pipeline.m``) runs one slice cycle by cycle, with two ports, one queue and four pointers. One rule is one clock edge, and every choice of the environment is made per edge: which port sends a cell and whether it is the last, how many link writes leave the write queue, whether other queues occupy the heads write port or add a buffered head, and whether the egress engine sends a release. The stages and tables follow the plan:

.. list-table:: Stages
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Registers loaded
   * - c+3
     - Arrival decision register, after the pointer reserve check against the free-pointer register less the arrival in flight.
   * - c+4
     - Pointer taken from the free list, tails read.
   * - c+5
     - Decision stage: release first, then the arrival. Link writes enter the write queue, tails written, availability message, arrival head write into the heads buffer.
   * - 1, 2, 3
     - Release command in the slice, heads read (searching the heads buffer), link read (searching the write queue and the decision stage).
   * - 4
     - Release decision in the same stage, answer, head write, pointer into the push staging.
   * - 5, 6
     - Egress engine input flop and queue state. A new command can leave at edge 7.

The tables are the link entries (next cell, last-cell flag, port, next packet), the heads memory with its two-entry write buffer, the tails memory, the free list with a push stage and the free-pointer register, per-port state (previous cell, held successor, waiting flag), and the sub-queue's head-present and empty flags. The link write queue takes up to two writes a cycle and writes up to two into the memory, in order, and each write waits 0 to 2 cycles, chosen freely. A read of a memory word in the cycle it is written returns the old word, as the macro models do. When the heads buffer is full at the start of a cycle the release stages hold for that cycle.

A scoreboard follows every cell and checks each answer against the queue order, and it checks every outcome of the decision stage against the cells that have passed it: a next-cell or next-packet link that names the wrong cell, a release that finds no successor although one was decided, a cell that becomes the head out of order. A lost cell therefore shows at the decision that loses it. The model also checks that no pointer is popped from an empty list or while its cell is linked, that the egress engine's view of the head agrees with the slice when nothing is in flight, that an empty sub-queue holds no cell, and that every pointer comes back. Its liveness check asks that from every state the sub-queue can either be answered again or empty.

Ten cover points must each be reached, among them a release and the arrival of its next cell in the same decision cycle, a link write found in the write queue, at the read edge and in the decision stage, a head found in the heads buffer, and a release held by a full buffer. All were reached thousands of times.

The model leaves out the second slice, whose traffic only delays release commands, which the model's egress engine does by choice. It also leaves out other queues except through the heads write port, the credits, the counters and allowances except the pointer reserve, the bank structure (a variable delay stands for it), resets and the link clear pass. Packets are at most three cells long.

The RTL differs from the plan in ways the model does not follow: the link entry is split into a cell part and a link part, link writes merge in a 16-slot buffer, the heads buffer has eight entries and stalls the command issue at six, and releases are held back while six link writes wait (*Slice link and release unit*). The model checks the plan's two-entry buffer, and its findings below hold for the RTL's choices where they apply.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Run
     - States
     - Seconds
     - Result
   * - ``release_protocol``
     - 998,154
     - 24
     - Pass, liveness included
   * - ``link_pipeline``
     - 734,767
     - 126
     - Pass, liveness included
   * - ``link_pipeline`` with writes waiting up to 3 cycles
     - 1,333,571
     - 294
     - Pass (run once, not in ``make model``)
   * - ``link_ports_wait`` (``make model-slow``)
     - 2,395,501
     - 535
     - Rejected by the liveness check, as expected

Times are on 4 threads and include the liveness check, which takes most of the link model's time. Each variant below sets one constant of a model to a design that the plan or an early reading allowed, and must be rejected for the stated reason. All other variants are rejected within 10 seconds, on one thread so that the trace is the shortest.

Findings and their tests
------------------------

Each row is one variant, what the checker reported, the rule that the design follows instead, and the test made from the counterexample. Arrival cycles are the descriptor's cycles at the pins. Release edges count from the egress engine's command flop, as in the *Slice link and release unit* note.

.. list-table::
   :header-rows: 1
   :widths: 18 32 22 28

   * - Variant (run)
     - Counterexample
     - Rule
     - Test
   * - Link search after the read edge (``link_search_after_read_edge``)
     - C1 starts a packet in an empty queue. C2 is at the pins in cycle c, and C1's release command leaves the egress engine at edge c+3. C2's link from C1 enters the write queue at release edge 2 and is written into the memory at edge 3, the edge at which the link read samples C1. The memory returns the old word and the queue no longer holds the write, so the release finds no successor and C2 is lost.
     - The release also takes the write that leaves the queue at its read edge. The RTL keeps each bank's last write for a cycle.
     - R1 sweep (release of C1 from 6 cycles before to 6 after C2), with and without a bank conflict that delays C2's link, so that the link lands at the read edge in one of the offsets.
   * - Search without the decision stage (``link_search_skips_decision``)
     - As above, with the command at edge c+2. C2's link is decided in the cycle in which the release presents C1's link address, so it is neither in the queue nor in the memory when the address is sampled.
     - The search covers the decision stage's outputs of the address cycle.
     - The same sweep, for the next cell of the packet and for the first cell of the next packet from another port.
   * - No tails bypass (``link_no_tails_bypass``)
     - C1 into an empty queue and C2 in the next cycle. C2's tail read samples at the edge at which C1's tail is written and sees the empty queue's stale tail.
     - A tail written at the edge of the next arrival's read is forwarded to it.
     - Two cells of one queue in consecutive cycles, the first into an empty queue, then a packet from another port behind them. Answers in order.
   * - Stale buffered head (``link_stale_buffered_head``)
     - C1 into an empty queue q while releases of other queues write the heads memory every cycle, so C1's buffered head write cannot drain. C1 is released from the buffer and the release writes C2 as head. In the first cycle without a release write the buffer drains C1 over it, and q's next release answers C1 a second time.
     - A release that takes its head from the buffer retires that entry, so an older arrival head never overwrites a newer release head. The RTL does this.
     - Drain a backlog on other queues of the slice at a release per cycle, start a two-cell packet into an empty queue of that slice with requests already waiting, and stop the backlog one cycle after its first answer. Two answers, C1 then C2, each once.
   * - Unsearched heads buffer (``link_heads_buffer_unsearched``)
     - As above, the release of C1 reads the heads memory while C1's head write still waits in the buffer.
     - The head read searches the buffer (the plan's rule).
     - The same test.
   * - Held release blind to new links (``link_held_release_blind``)
     - C1's release waits one cycle in the decision stage because other queues have filled the heads buffer. In that cycle C2, the next cell of C1's packet, is linked behind C1. The release then decides on the entry that it read a cycle earlier, finds no successor, and C2 is lost. With multiple threads the checker also finds the same case with the first cell of the next packet.
     - A release held after its link read takes the links decided while it waits. The RTL stalls at the command issue instead, before any read, which avoids the case.
     - Fill the heads buffer (first cells into many empty queues while other queues release every cycle) during the R1 sweep on one queue, with a next packet behind the released cell.
   * - Reserve on first cells only (``link_reserve_first_cells``, ``release_reserve_first_cells``)
     - Ports 0 and 1 open packets, port 0 takes the last two pointers with later cells, and port 1's marker finds the free list empty.
     - Every cell needs more free pointers than the port reserve (R4).
     - ``pointer_exhaustion``: all eight ports open packets near 9 free pointers, later cells of seven ports, then the eighth port's later cell becomes a marker.
   * - Ports wait for pointers (``release_ports_wait``, slow run ``link_ports_wait``)
     - Without markers, a port waits for a free pointer. Port 0's first cell is released and the queue waits for its second, while port 1 puts a three-cell packet and the first cell of another behind it. Every pointer is held behind port 0's packet, so nothing moves again.
     - A later cell that fails takes a reserved pointer as its packet's marker, so a waiting head packet always ends. Cut-through relies on this for deadlock freedom.
     - ``pointer_exhaustion`` with the head packet of a queue waiting for its next cell while other ports fill the queue behind it, and every queue drained at the end.
   * - Availability before the answer (``release_availability_overtakes``)
     - C1 is released with no successor and C2 arrives. The availability that C2 raises reaches the egress engine before the answer that says no head is left, and the answer then clears the head that C2 just made.
     - A slice's messages reach the egress engine in the order sent, and in one cycle the answer is applied before the availability.
     - R1 sweep at the offsets where C2 arrives right after C1's release is decided, with requests waiting. C2 is answered.

Other findings concern the interface rather than the pipeline: the XOFF readings in the table of the reference model. The *Thika-QM interface* has since settled the free pointers of a release's XON compare, and the model follows it.
