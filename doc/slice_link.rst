Slice link and release unit
===========================

``qm_slice_link`` keeps the sub-queues of one slice. It hands a pointer to every
cell that the arrival unit admits, drives the packet-buffer write address, and
links the cell into its sub-queue before the rest of the packet has arrived. On
a release command from the egress engine it finds the sub-queue's head cell,
answers with the cell's descriptor, drives the packet-buffer read address and
returns the pointer to the free list. This note describes how it is built. The
port behaviour is in the interface specification (sections Ingress and packet
buffer, Dequeue).

The unit has two pipelines, one cell each per cycle, that meet in a single
decision stage. Everything that depends on both, such as whether a cell links
behind another or becomes a head, is settled there.

Pipelines by edge
-----------------

Arrival edges are counted from the cycle ``c`` in which the descriptor is at the
top pins. Release edges are counted from the egress engine's command flop
(edge 0).

.. list-table:: Arrival pipeline
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Registers loaded
   * - c+3
     - ``arrival_*`` in the arrival unit.
   * - c+4
     - Pointer taken from the free list, ``buf_wr_valid`` and ``buf_wr_addr``,
       arrival stage registers. The tails memory samples its read address.
   * - c+5
     - Decision. ``enq_*`` and ``avail_*``, port state, empty flags, the cell
       part in a cell bank, tails write, link writes into the link stage, an
       arrival head write into the heads memory or its buffer.
   * - c+6
     - Link writes from the link stage into the write buffer.

.. list-table:: Release pipeline
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Registers loaded
   * - 1
     - ``rel_valid``/``rel_queue`` into the eight-entry command buffer.
   * - 2
     - Command issued: the heads memory samples the address, the heads buffer
       is searched, ``rel_credit`` is loaded.
   * - 3
     - Head pointer known. The cell bank and link bank of the pointer sample the
       read address.
   * - 4
     - Decision. ``rsp_*``, ``buf_rd_*`` and ``release_*``, the next head written
       into the heads memory, the pointer pushed into the free list, a link
       clear into the link stage.

With the egress engine's input flop at edge 5 and its queue state at edge 6, the
release round trip is 7 cycles.

Decision stage
--------------

In each cycle the release in its decision stage is ordered before the arrival
in its decision stage. The release reads the head cell's entry with every link
decided in earlier cycles, either from the banks or from the write buffer, and
finds out whether the cell has a successor. The arrival then makes its choice
with that result already applied.

.. list-table:: Arrival choices
   :header-rows: 1
   :widths: 20 40 40

   * - Cell
     - Condition
     - Action
   * - Later cell
     - Its port is waiting, or the release in this cycle took its previous cell
       and found no successor
     - Becomes the head, ``avail``
   * - Later cell
     - Otherwise
     - Link written into the previous cell
   * - First cell
     - Sub-queue empty, or emptied by the release in this cycle
     - Becomes the head, ``avail``
   * - First cell
     - Tail packet closed
     - Packet link written into the tail packet's last cell
   * - First cell
     - Tail packet still open on port p
     - Kept as port p's successor

A last cell writes a held successor into its own link part. Without one, it
becomes the sub-queue's closed tail.

A release that finds no successor leaves the sub-queue without a head. For a
later cell the cell's port is marked waiting, and the port's next cell becomes
the head. For a last cell the sub-queue is marked empty. ``rsp_head_present``
says whether a successor was found. When an arrival becomes the head in the same
cycle, its ``avail`` leaves at the same edge as the answer, and the egress
engine applies the answer first.

For example, take a two-cell packet with cells C1 and C2 in an empty sub-queue.
C1 becomes the head. If C1's release reaches the decision stage one cycle
before C2, it sees no successor, answers ``rsp_head_present`` = 0 and marks the
port waiting, and C2 becomes the head one cycle later. If both are in the stage
together, C2 sees the release's result and becomes the head in the same cycle.
If C2 is one cycle earlier, its link is still in the write buffer when the
release reads C1, the buffer supplies it, and the release moves the head to C2.

Per-port state is the previous cell, the waiting flag and the held successor.
Per sub-queue there is an empty flag (256 flops). No head-present flag is kept
per sub-queue. A sub-queue has a head exactly when it is not empty and none of
the ports with a packet in it is waiting, and no decision needs the flag.

Memory layout
-------------

Every pointer has a 32-bit entry split into a 16-bit cell part and a 16-bit
link part. They sit in two groups of four banks (fakeregfile_128x64), four
slots to a 64-bit word: bank pointer[1:0], slot pointer[3:2], word
pointer[10:4].

.. list-table:: Cell part (cell banks)
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Cell bytes, 0 for a truncation marker
   * - 9
     - First cell
   * - 10
     - Last cell
   * - 12:11
     - Allowance charged, 0 for a marker
   * - 15:13
     - Local ingress port

.. list-table:: Link part (link banks)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Next cell of the packet on a later cell's predecessor, or first cell of
       the next packet on a last cell
   * - 11
     - Next packet present (last cells only)
   * - 15:12
     - Zero

The split keeps the two writes of an arrival apart. The cell part goes to a
cell bank, and at most one arrival is decided per cycle, so the cell banks need
no buffer. Only links go through the write buffer. With one 32-bit entry per
pointer and the banks interleaved on the pointer, both writes of an arrival land
in the same bank whenever the new pointer and the linked cell share the low
bits. This is the normal case when freed pointers come back clustered. For
example, after the cells of one port were released and eight ports refill at
full rate, every new pointer and every previous cell is in bank 0. That is two
writes a cycle into one write port, and the write queue grew without bound in
simulation.

A later cell's link part needs no valid bit. Such a cell has a successor
exactly when it is no longer its port's previous cell, which the port state
tells. A last cell's packet link carries a valid bit, and a release that finds
it set writes the bit back to zero, so the pointer's next life starts clear.
After reset a clear pass writes zero to every link word. It uses each bank in
cycles without a buffer write and finishes long before the pointer counter
reaches words that it has not cleared.

The heads and tails memories (fakeregfile_64x64) keep four 16-bit slots per
word, slot queue[1:0], word queue[7:2]. A heads slot holds the head pointer in
bits 10:0. A tails slot holds a closed flag in bit 11, with the last cell's
pointer in bits 10:0 when closed and the port in bits 2:0 when open. A tail
written at the edge at which the next arrival reads it is forwarded to that
arrival.

Link write buffer
-----------------

Link writes wait one cycle in a stage of three registers (link, successor and
clear), so that the decision stage ends at flops, and then enter a write buffer
of 16 slots. Each link bank takes its lowest waiting slot per cycle. A new write to an entry that already has a slot is merged into that
slot, so every entry has at most one slot and the slots may leave in any order.
The release takes a link part still on its way, newest first: from the link
stage, from a buffer slot, or from the bank's last write. A bank returns the old
word to a read at the edge of a write to that word, so each link bank keeps its
last write for a cycle for this purpose. All these compares are between
registers and run beside the bank read. The buffer's depth therefore does not
matter to correctness.

The release pipeline holds back new commands while 6 or more link writes wait,
counting the stage and the slots. Held successors are left out of the count. A
held successor owes its write only when its port's last cell arrives, and in an
incast, where each port holds the next port's packet, counting them held back
releases with only one or two writes in flight.

The depth bound comes from counting. Cell parts never enter the buffer, because
an arrival writes exactly one cell bank, which has a write port of its own. An
arrival adds at most one to the waiting link writes and the held successors
together. A later cell or a first cell behind a closed tail adds one write, a
first cell held as successor adds one successor, and a last cell with a held
successor adds two writes and removes one successor. At least one slot leaves in
every cycle in which 6 or more writes wait, even when all of them are in one
bank, since the stage holds at most three. A merge also takes a write away.

At most seven successors are held at once. A port holds one only while its own
packet is open and another packet follows it, and the port whose first cell was
held most recently holds none. Release clears are the only other source of link
writes. A clear enters the stage three cycles after its command is issued, so
after the last cycle below the level, the releases issued in that cycle and in
the two before it can still add a clear each. From 5 writes in that cycle, the
arrivals can therefore add 7 writes net of the drain by using up the held
successors, and the clears add 3, which makes 15 at most against 16 slots.

For example, ports 1 to 7 each hold a successor, every pointer is in bank 0, and
5 writes wait when three releases of last cells with a next packet are issued in
a row. Seven last cells, one a cycle on ports 1 to 7, each add a link write and
a successor write while one slot leaves, so the count rises by one a cycle, and
the three clears land on top. A level of 7 would still fit with no slot to
spare. The assertions check both the held count and the bound of 15.

Heads write buffer
------------------

The heads memory has one write port. Every cell is written once as a head,
either by its arrival or by the release of its predecessor, so at full rate the
port is busy in most cycles. The release writes the next head in its decision
cycle. An arriving head is written in its own decision cycle when the port is
free, and otherwise waits in an eight-entry buffer that drains in cycles without
a release write. The release's head read searches the buffer. An entry found
there is retired, because the release will write the next head itself and the
old entry must not overwrite it later.

The release pipeline stalls while six or more entries wait. A stall frees the
write port two cycles later, when the stalled release would have written, so
the buffer needs two entries beyond the stall level. A two-entry buffer would
need a stall at zero entries, so releases at a cell per cycle together with
head-making arrivals would overflow it. Eight entries with the stall at six
keep the release rate near one per cycle (see below), where four entries with
the stall at two gave 0.83 to 0.91.

Free list
---------

The free list holds 2,048 pointers in two fakeram_256x64 macros, four 16-bit
slots to a word, word k in macro k[0] at address k[8:1]. After reset a counter
hands out pointers 0 to 2,047, so the memories need no initialization. Freed
pointers collect in a gather register, and each fourth one completes a word.
The word is written to memory, or goes straight to the pop ring when nothing is
stored ahead of it. The pop ring holds up to eight pointers and reads the next
word when four or fewer remain. When ring and memory are empty, pointers are
taken from the gather register, the most recent first. A write to a macro takes
precedence over a read, which then waits one cycle. The ring has enough left to
cover that wait.

``free_pointers`` is a register that counts every free pointer: counter, ring,
stored words, a word being read, and the gather register. All of them are
reachable by the pop side in order, without a cycle in which a pop would find
nothing.

A released pointer is pushed at the release's decision edge, the edge that
loads ``buf_rd_addr``. The earliest pop is in the next cycle, so
``buf_wr_addr`` of its next cell is loaded at least one edge later. At the top
pins the write address then appears in the cycle after the read address, which
is the minimum that the interface allows. The minimum pointer reuse distance is
therefore one cycle. It is reached when the free list is nearly empty.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Assertion
     - Checks
   * - ``no_pop_when_empty``, ``pop_has_source``
     - An arrival never finds the free list empty.
   * - ``no_double_allocation``
     - The allocated pointer is not the previous cell of an open packet.
   * - ``write_buffer_no_overflow``
     - New link writes find free slots.
   * - ``owed_bounded``, ``held_successors_bounded``
     - At most 15 link writes wait in the stage and the slots, and at most 7
       successors are held.
   * - ``one_slot_per_entry``
     - The release's forwarding finds at most one slot.
   * - ``clear_pass_ahead_of_links``, ``clear_pass_ahead_of_reads``
     - No link part is used before the clear pass has reached it.
   * - ``one_heads_write``, ``buffer_no_overflow``, ``one_entry_per_queue``
     - A buffered head leaves only by its own write, the heads buffer never
       overflows and holds one entry per sub-queue at most.
   * - ``release_of_queued_cell``
     - A release is for a sub-queue that is not empty.
   * - ``within_credits``
     - The command buffer is not overrun.

Verification so far
-------------------

The unit was checked alone in a testbench that models the arrival unit and the
egress engine, with the 7-cycle round trip and the credits. A reference model
of every sub-queue checks each answer's cell, fields and buffer address, and
checks ``rsp_head_present`` and ``avail`` against the model at the decision
edge. The testbench also tracks live pointers and the reuse distance.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Test
     - Result
   * - Release of the head 6 cycles before to 6 after the next cell, for a
       later cell, a next packet and a held successor
     - Pass, the same-cycle case hit in each
   * - Own and link writes in one bank, 32 packet links into one bank
     - Pass, at most 5 slots waiting
   * - Backlog of eight sub-queues drained while other ports cut through
     - Pass
   * - Every pointer in use, then release and refill
     - Pass, minimum reuse distance 1 cycle
   * - Freed pointers of one bank only, refilled at full rate by eight ports
     - Pass, at most 1 slot waiting
   * - Random traffic, four seeds of 300,000 cycles
     - Pass, 778,515 cells, 7 successors held at most
   * - A cell every cycle, the egress engine releasing whenever it can
     - 0.97 to 0.99 releases per cycle
   * - Eight ports into one sub-queue in 80% of cycles, packets of 1 to 6
       cells, while 1,300 single-cell packets in 64 other sub-queues are
       released as fast as the unit allows, three seeds
     - 0.93 releases per cycle, 0.45 to 0.49 with held successors counted
   * - The same at a cell every cycle
     - 0.87 to 0.91 releases per cycle, 0.34 to 0.36 with held successors
       counted
   * - The same load over two or eight sub-queues
     - 0.90 to 0.96 releases per cycle
   * - Every free pointer in bank 0, eight ports into one sub-queue at full
       rate
     - Pass, at most 13 writes waiting, 7 successors held

Synthesis of the unit alone at the slow corner, with all three thresholds and
every register kept, gave 12,815 cells, of them 1,645 registers, and met
1,111 ps by the layout estimate with 7 ps to spare. The latest path runs from the
buffer slots to a link bank's write address through the choice of each bank's
lowest slot. The hold-back change removed an adder, but the mapper restructured
the slot logic around it, and equivalent forms of the compare gave 12,583 to
12,815 cells (12,263 before the change). These figures rest on the typical-only
macro models and are estimates. The unit has not yet run in the top-level
testbench, in a four-state simulation or through an equivalence check.
