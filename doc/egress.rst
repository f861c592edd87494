Egress engine
=============

The egress engine (``qm_egress``) keeps a signed cell count for each of the 256 queues and turns the scheduler's dequeue requests into release commands to the four slices. A request waits in its lane until its queue has fewer than four requests pending. Each queue then names one slice to release from, and each slice has an arbiter that sends it at most one release command per cycle. The slice's answer comes back on the lane of that slice and ends the release. Everything is kept in flops, and every partition port is registered at the boundary.

The RTL is in ``rtl/egress/``:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``qm_egress``
     - Reset synchronizer, ready start-up counter, slice input flops, answer output flops, and the units below
   * - ``qm_egress_lane``
     - One dequeue lane: request input flop, six-entry buffer, ready flop
   * - ``qm_egress_count``
     - Cell counts, predecoded count events, ``deq_nonempty`` flops
   * - ``qm_egress_queue_array``, ``qm_egress_queue``
     - Release state of every queue, its decoders and the take of lane heads
   * - ``qm_egress_arbiter``
     - Round-robin arbiter, credits and command flops of one slice
   * - ``qm_egress_decoder``
     - One-hot decode of a queue number
   * - ``qm_egress_registers``
     - ``QUEUE_STATE`` reads

Per-queue state
---------------

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - count
     - 15, signed
     - Cells linked less requests accepted
   * - pending
     - 3
     - Requests taken from the lanes and not yet answered, 0 to 4
   * - outstanding
     - 1
     - A release command is in flight
   * - in packet
     - 1
     - The last answer was not a packet's last cell
   * - slice
     - 2
     - Slice to release from next
   * - head present
     - 4, one per slice
     - The slice's sub-queue has a head

The slice field does three jobs. Inside a packet it is the packet's slice, while a release is in flight it is the slice that will answer, and otherwise it is the round-robin pointer. Outside a packet it moves to the first slice with a head present, searching from one past the slice that just ended a packet. For example, a queue whose packet from slice 1 has just ended, with heads in slices 0 and 3, moves to slice 3. The next packet after that starts the search at slice 0.

Dequeue lanes
-------------

``deq_req_ready`` comes from a flop in the lane and goes through the top's pin flop, and a request comes through the top's pin flop into our input flop. That makes four registers around the loop, so when the lane decides its ready, up to four requests it has already allowed can still arrive. The buffer holds six entries: two for a request every cycle, since ready ignores the take of this cycle, plus the four in flight. Ready is set when the buffer fill, the request in the input flop and the three most recent ready values add up to at most five. It never depends on this cycle's request or queue state.

We keep the ready value of three cycles ago and accept the input flop's request only if it was high, which is the ready that the request met at the pins. This keeps a request that the pins did not accept out of the lane whether or not the top's pin flop masks it.

An accepted request counts against its queue's cell count as soon as it is in the input flop. A request that waits in its lane, behind a full queue, therefore still shows in ``deq_nonempty`` and in the count field of ``QUEUE_STATE`` within the bounds of the interface specification. The pending field counts only the requests taken from the lanes.

A lane's head is taken into its queue's pending count while pending is below four. At most one request per queue is taken in a cycle, from the lowest lane that has one, so requests of several lanes to one queue enter in lane order over consecutive cycles. A queue releases at most one cell per round trip, so this costs the queue nothing. A head that cannot be taken holds its lane, and ready drops once the buffer fills.

Counts and the nonempty vector
------------------------------

The eight count events of a cycle (one cell per slice and one accepted request per lane) are registered once more as one-hot group and member nibbles. The count update then starts from flops: each queue adds the number of its cells less the number of its requests, a value from -4 to 4, to its 15-bit count. ``deq_nonempty[q]`` is a flop loaded with count above zero.

.. list-table:: Request and cell latencies in edges
   :header-rows: 1

   * - Event
     - Our input flop
     - Predecode
     - Count
     - ``deq_nonempty`` flop
     - Top pin flop
   * - Request accepted at pin edge n
     - n+1
     - n+2
     - n+3
     - n+4
     - n+5
   * - Cell with ``enq_valid`` at edge c+5
     - c+6
     - c+7
     - c+8
     - c+9
     - c+10

Both are inside the interface bounds of 6 cycles after the accepting edge and 12 cycles after the descriptor.

Release selection
-----------------

A queue requests a release from its slice when pending is not zero, no release is outstanding, and that slice has a head present. Each slice's arbiter takes the 256 requests that name it and picks one in round-robin order after its last winner. The order is the rest of the last winner's group of 16, the later groups, the earlier groups, and then the start of the last winner's group. So only the last winner's group needs a masked search, and every other group uses a plain lowest-bit pick. A command is issued only while the slice's credit count is above zero. Credits start at 8 after reset, fall by one per command and rise by one per ``rel_credit`` pulse.

The grant sets the queue's outstanding flag at the same edge that loads the command flops, which removes the request in the next cycle. Only the arbiter of the queue's slice can pick it, so one queue never has more than one release in flight.

Answers
-------

``rsp_valid``, ``rsp_desc`` and ``rsp_head_present`` of slice s are registered and, one edge later, leave unchanged on lane s of ``deq_rsp_valid`` and ``deq_rsp_desc``. The registered answer also updates its queue: outstanding is cleared, pending falls by one, in packet takes the inverse of the last-cell bit, and head present of the slice takes ``rsp_head_present``. An availability message of the same cycle from the same slice is applied after the answer, so it sets the flag.

.. list-table:: Release round trip in edges
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Command flops (``rel_valid``, ``rel_queue``)
   * - 1
     - Slice input flop
   * - 2
     - Heads read
   * - 3
     - Link read
   * - 4
     - Slice answer register
   * - 5
     - Our answer input flop
   * - 6
     - Queue state updated
   * - 7
     - Next command of the same queue

One queue is therefore served once every 7 cycles while it has cells and requests, against the limit of 9. The arbiter reads the queue state directly, without a registered request stage, to keep this count.

Registers
---------

``QUEUE_STATE[q]`` (words 0x000 to 0x0FF) reads the count in bits 14:0 and pending in bits 17:15. The request is registered at the edge that samples ``cfg_req``, the word is selected in the next cycle, and ``cfg_ack`` and ``cfg_rdata`` come from flops, so the acknowledge is high exactly two cycles after ``cfg_req``. Writes are acknowledged the same way and change nothing, and other words read zero. The egress engine has no writable register, so ``cfg_wdata`` is not used.

Reset and start-up
------------------

The partition synchronizes ``rst_n`` in its own ``qm_reset_sync``, which releases after edge 1. Every flop that holds state or control has a synchronous reset, so the outputs are low one edge after the reset reaches the flops and at the top's pins one edge later. A start-up counter counts from the first edge out of reset and holds 76 after edge 77. The lane ready flops load high at edge 78, the top's pin flop at edge 79, and ``deq_req_ready`` is high at the pins from cycle 80. Slice credits return to 8 with the reset.

Clock gates
-----------

The counts sit behind 16 clock gates, one per group of 16 queues, enabled by any predecoded event of the group. The pending, in packet, slice and head present flags of each group of 16 sit behind another 16 gates, enabled by a lane head, an answer or an availability message in the group. Both enables come straight from flops and are forced on during reset. The outstanding flags run free, because a grant arrives late in the cycle. The gates use ``scan_en`` as test enable.

Assertions
----------

The RTL checks these invariants in simulation:

- pending never exceeds 4;
- a grant never hits a queue with a release outstanding, and at most one slice grants a queue;
- an answer arrives only for a queue with a release outstanding and pending above zero, from the queue's slice;
- a slice's credits never go below zero or above 8, and its arbiter grants exactly when it issues;
- a lane buffer never overflows.

Size and timing
---------------

Trial synthesis of the whole partition at the slow corner (SS, 0.63 V, 100 C, RVT and LVT cells) gave the figures below. The plan expected 35,000 to 45,000 cells. Most of the difference is per queue: one queue's release state alone synthesizes to 87 cells with its 11 flops, and its count to about 76 cells with 15 flops, because every flop brings a reset gate and often an inverter behind the library's inverting output. The area still fits the planned outline of about 110 by 145 um at 50%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells
     - 56,835 (54,475 at higher effort)
   * - Flops
     - 7,894, and 32 clock gates
   * - Cell area
     - 7,470 um2, so 14,940 um2 at 50% utilization
   * - Worst slack, ideal clocks and fan-out wires
     - -15 ps on the count update, met after sizing by the layout estimate

.. list-table:: Units synthesized alone
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Counts
     - 21,444
     - 4,352
   * - Release state of 256 queues
     - 26,325
     - 2,816
   * - Arbiter, each of 4
     - 1,290
     - 37
   * - Lane, each of 4
     - 216
     - 64

.. list-table:: Flops by function
   :header-rows: 1

   * - Function
     - Flops
   * - Counts (256 by 15)
     - 3,840
   * - Pending, outstanding, in packet, slice, head present (256 by 11)
     - 2,816
   * - ``deq_nonempty`` and predecoded count events
     - 512
   * - Lanes (input flop, buffer, ready history)
     - 256
   * - Slice input flops and answer output flops
     - 280
   * - Arbiters, registers, start-up counter
     - 200

The longest paths are the count update from the predecode flops, the arbiters from the queue state through the grant into the outstanding flags, and the lane take into the buffer shift.

As signed off (run egress-signoff-6), the engine holds 68,536 cells in 7,972 um2, which fill 49.93% of a core of 111.2 by 144.7 um (*Thika-QM specification*, Floorplan). Its worst setup slack is +63.3 ps at SS, still on the count update (from a predecoded event flop into bit 13 of the count of queue 13 in group 6), and its worst hold slack is +8.7 ps at FF.
