Thika-QM interface
==================

Thika-QM is seen from outside through five groups of ports: the ingress descriptors and the packet-buffer addresses of the four slices, the egress scheduler's dequeue lanes, the XOFF vector to the MACs, and a register port on its own clock. This document states what each port does, cycle by cycle where it matters, so that the block can be verified from it alone.

Cycles are counted on ``clk`` (1.111 ns). "Cycle n" of a port is the clock period that ends at rising edge n, so a signal driven in cycle n is sampled at edge n. Every top port except clocks, resets and test pins is registered in a flop next to its pin.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low. It resets the ``reg_clk`` side of the register handshake only.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable and test mode. Both are low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 61 each
     - Scan chains: 10 per slice (slice s on bits 10s to 10s+9), 16 of the egress engine (bits 40 to 55), 4 of the top's core-clock flops (56 to 59) and 1 of its register-clock flops (60).
   * - ``ing_valid[s]``
     - in
     - 4
     - A descriptor for slice s is present in this cycle.
   * - ``ing_desc[24s+23:24s]``
     - in
     - 96
     - Ingress descriptor of slice s.
   * - ``buf_wr_valid[s]``, ``buf_wr_addr[13s+12:13s]``
     - out
     - 4, 52
     - Packet-buffer write of slice s: the cell address at which the cell's data is to be stored.
   * - ``buf_rd_valid[s]``, ``buf_rd_addr[13s+12:13s]``
     - out
     - 4, 52
     - Packet-buffer read of slice s: the cell address of a released cell.
   * - ``deq_req_valid[l]``, ``deq_req_queue[8l+7:8l]``
     - in
     - 4, 32
     - Dequeue request on lane l: one cell of the named queue.
   * - ``deq_req_ready[l]``
     - out
     - 4
     - Lane l accepts a request in this cycle. It comes from a flop and never depends on the same cycle's request.
   * - ``deq_rsp_valid[l]``, ``deq_rsp_desc[24l+23:24l]``
     - out
     - 4, 96
     - Answer descriptor on lane l, for a cell released by slice l.
   * - ``deq_nonempty[q]``
     - out
     - 256
     - Queue q holds more linked cells than accepted requests.
   * - ``xoff[8g+p]``
     - out
     - 256
     - Pause for global ingress port g (slice times 8 plus local port) and priority p.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - Register request, on ``reg_clk``.
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - Register acknowledge and read data, on ``reg_clk``.

Numbering
---------

A queue number is egress port times 8 plus priority (0 to 255). A port-priority of a slice is local ingress port times 8 plus priority (0 to 63). A cell address is the slice index in bits 12:11 followed by the slice's 11-bit pointer in bits 10:0, so the four slices share one space of 8,192 cell addresses.

Descriptors
-----------

.. list-table:: Ingress descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 23:19
     - Egress port
   * - 18:16
     - Priority
   * - 15:13
     - Local ingress port (0 to 7 within the slice)
   * - 12
     - First cell of a packet
   * - 11
     - Last cell of a packet
   * - 10:2
     - Cell bytes, 1 to 256
   * - 1:0
     - Drop precedence (lossy priorities only)

.. list-table:: Answer descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 23:16
     - Queue
   * - 15
     - First cell of a packet
   * - 14
     - Last cell of a packet
   * - 13:5
     - Cell bytes; zero on a last cell marks a truncated packet
   * - 4:0
     - Global ingress port (slice times 8 plus local port)

The ingress pipeline presents each port's cells as whole packets in order, and a port has at most one packet open at a time. The egress port, priority and drop precedence of a packet are those of its first cell; the same fields of its later cells are ignored. A descriptor that is not a first cell, on a port with no open packet, is dropped and counted in ``DROP_CELLS``. A first cell on a port whose packet is still open is outside this interface, and its outcome is not specified.

Ingress and packet buffer
-------------------------

A slice takes one descriptor in every cycle in which ``ing_valid`` is high and never refuses one. Each descriptor gets exactly one outcome:

- admitted: charged to one allowance, given a pointer and linked into its queue;
- dropped: not linked, and counted in ``DROP_CELLS``;
- truncated: a later cell of a packet that cannot be admitted. It is linked as the packet's last cell with zero bytes, charged to G even beyond ``GUARANTEED[r]``, and counted in ``TRUNCATED``. The port then drops the rest of that packet, which is counted in ``DROP_CELLS``.

An admitted cell's buffer write appears on ``buf_wr_valid`` and ``buf_wr_addr`` exactly 6 cycles after its descriptor was at the pins. Dropped and truncated cells cause no buffer write.

A released cell's buffer read appears on ``buf_rd_valid`` and ``buf_rd_addr`` of its slice before its answer appears on ``deq_rsp_valid`` of the same lane, and the reads of one slice come in the order of its answers. A truncated cell causes no buffer read. An address is not written again before the cycle after its read has appeared at the pins.

Admission
---------

Each slice keeps, per port-priority, the usage of three allowances: guaranteed (G), shared (S) and headroom (H). The settings come from the slice registers of the cell's priority r. Every arriving cell that is not already being dropped is checked in this order:

#. Pointers. The slice must have more than 8 free pointers (one reserved per port). Otherwise the cell fails.
#. Guaranteed. If G is below ``GUARANTEED[r]``, the cell is charged to G.
#. Shared. If S is below the shared limit, and the slice's free pointers exceed ``SHARED_RESERVE``, the cell is charged to S and to the pool.
#. Headroom. If r is lossless (bit r of ``LOSSLESS``) and H is below ``HEADROOM[r]``, the cell is charged to H.
#. Otherwise the cell fails.

The shared limit is the pool's free count shifted right by ``ALPHA[r]``, then by the packet's drop precedence, and zero at precedence 3. For lossless priorities the precedence is taken as 0.

A failing first cell is dropped, and the port drops the rest of its packet. A failing later cell is truncated. A port that is dropping a packet drops every cell up to and including the packet's last cell, and these cells are not checked.

Releasing a cell subtracts it from the allowance that it was charged to, and a shared release returns it to the pool. When the counters of a port-priority are at zero, its queues hold no cell of it.

Ordering of arrivals and releases
---------------------------------

An arriving cell is checked against counters that an earlier arrival of the same port-priority has always updated, however close behind it is. Releases and the pool reach the check later, and within these windows the order is free:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Seen by a descriptor at the pins
   * - A release, on the counters of its port-priority
     - from at most 12 cycles before its answer is at ``deq_rsp_valid``, and always from 4 cycles after
   * - A shared charge or release, on the pool's free count
     - always from 8 cycles after the descriptor or answer that caused it
   * - A released pointer, on the free pointers of its slice
     - always from 16 cycles after its answer

The pool
--------

The top counts the shared cells of all four slices. Its free count is ``POOL_SIZE`` less the shared cells in use less a guard of 32 cells, and never below zero. The guard covers the cells that the four slices can charge before their charges reach the count, so the pool is never overdrawn: the shared cells in use never exceed ``POOL_SIZE``.

XOFF and XON
------------

XOFF applies to lossless priorities only. The ``xoff`` bits of other priorities are always low.

For a lossless port-priority, the effective XOFF level is the lower of ``XOFF[r]`` and the current shared limit. The effective XON level is the effective XOFF level less the gap ``XOFF[r] - XON[r]``, and never below zero. ``XON`` must not exceed ``XOFF``; a larger value acts as equal to it.

- An arriving cell that is checked (admitted or failing, but neither a cell of a packet that its port is dropping nor a later cell on a port with no open packet) sets XOFF if it is charged to headroom, or if afterwards S is at least the effective XOFF level and above zero. The shared limit in that compare is the one in force when the cell is checked, before its own charge reaches the pool.
- A released cell of a port-priority in XOFF clears XOFF if afterwards S and H are both zero, or if S is below the effective XON level while the slice's free pointers exceed ``SHARED_RESERVE`` plus the gap ``XOFF[r] - XON[r]``.
- In revision B0, the second condition also needs H to be zero afterwards (see Revision B0).

The free pointers in that compare are those that the Pointers step would see for a descriptor at the pins 2 to 8 cycles before the release's answer is at ``deq_rsp_valid``, and they include the pointer of that release. The shared limit in the XON compare is the one in force when the release is checked, before its own shared credit reaches the pool.

The ``xoff`` bit rises at most 6 cycles after the descriptor that sets it was at the pins, and falls at most 6 cycles after the answer of the release that clears it was at ``deq_rsp_valid``. When an arrival that sets XOFF and a release that clears it act on one port-priority in the same cycle, the arrival wins and XOFF stays set.

Clearing a priority's bit in ``LOSSLESS`` lowers its ``xoff`` bits within 6 cycles of the write's acknowledge on the core side, so before ``reg_ack`` is seen high; cells already charged to headroom stay charged until they are released. Setting the bit again starts its port-priorities with XOFF clear.

Per port-priority the slice also keeps a headroom-occupied flag, set when a cell is charged to headroom and cleared when H returns to zero.

Dequeue
-------

A request is accepted at a rising edge at which ``deq_req_valid[l]`` and ``deq_req_ready[l]`` are both high. A request that has not been accepted may be withdrawn or changed. An accepted request is a promise of exactly one cell of its queue, and is answered once, on the lane of the slice that holds the cell.

- Cells of one queue are answered in the order in which they were linked, per packet; a packet's cells are never interleaved with those of another packet of the same queue. Packets of one queue from one slice are answered in the order of their first cells. Packets of one queue from different slices may be answered in any order between packets.
- A request on an empty queue is accepted and waits for a cell.
- Each lane keeps its accepted requests in order in a buffer of 6. A request is taken from the head of its lane into its queue's pending requests while that queue has fewer than 4 pending requests that are not yet answered. A request to a queue with 4 pending waits at the head of its lane, and the requests behind it on that lane wait too. ``deq_req_ready`` goes low when the lane's buffer could not take the requests that may still arrive, so no accepted request is ever lost.
- The scheduler keeps at most 4 accepted, unanswered requests per queue, counted from the edge that accepts a request to the cycle its answer is at ``deq_rsp_valid``. The block tolerates more, which wait in their lane, but a lane whose head waits for a cell that never comes then blocks every request behind it.
- A queue takes at most one request per cycle. Requests at the heads of several lanes for one queue are taken in lane order, lane 0 first.
- ``deq_nonempty[q]`` is high while queue q's linked cells exceed its accepted requests. An accepted request shows in it at most 6 cycles after the edge that accepted it, and a linked cell at most 12 cycles after its descriptor was at the pins.

While no other queue competes for the releases of its slices, one queue is served at one cell per release round trip, at least one cell every 9 cycles while it has cells and requests. Queues with cells in one slice share its one release per cycle in round robin.

Registers
---------

Registers are 32-bit words. ``reg_addr[15:12]`` selects the partition and ``reg_addr[11:0]`` the word. Bits not listed read as zero and are ignored on a write. An access to an address that is not listed completes, reads zero and changes nothing.

.. list-table:: Partition select
   :header-rows: 1

   * - ``reg_addr[15:12]``
     - Partition
   * - 0 to 3
     - Slice 0 to 3
   * - 4
     - Egress engine
   * - 5
     - Top

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Word
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 + r
     - ``GUARANTEED[r]``
     - 15:0
     - 4
     - Guaranteed limit of priority r, in cells per port-priority.
   * - 0x008 + r
     - ``ALPHA[r]``
     - 2:0
     - 1
     - Shift of the pool's free count for priority r.
   * - 0x010 + r
     - ``XOFF[r]``
     - 15:0
     - 64
     - XOFF threshold of priority r, in shared cells.
   * - 0x018 + r
     - ``XON[r]``
     - 15:0
     - 48
     - XON threshold of priority r, in shared cells.
   * - 0x020 + r
     - ``HEADROOM[r]``
     - 15:0
     - 80
     - Headroom limit of priority r, in cells per port-priority.
   * - 0x028
     - ``LOSSLESS``
     - 7:0
     - 0x18
     - Bit r marks priority r lossless.
   * - 0x029
     - ``SHARED_RESERVE``
     - 11:0
     - 1608
     - Free pointers that the slice keeps from shared charges.
   * - 0x02A
     - ``DROP_CELLS``
     - 31:0
     - 0
     - Dropped cells, saturating. A write clears it.
   * - 0x02B
     - ``TRUNCATED``
     - 31:0
     - 0
     - Truncated packets, saturating. A write clears it.
   * - 0x02C
     - ``FREE_POINTERS``
     - 11:0
     - 2048
     - Free pointers of the slice (read only). At rest it is 2,048 less the cells that the slice holds.
   * - 0x02D
     - spare
     - 31:0
     - 0
     - Reserved for the next revision; reads zero in A0. ``LOSSLESS_DROP`` in revision B0 (see Revision B0).
   * - 0x030, 0x031
     - ``XOFF_STATE``
     - 31:0
     - 0
     - XOFF of port-priorities 0 to 31 and 32 to 63 (read only). Bit b of 0x030 is port-priority b, of 0x031 port-priority 32 + b. Bits of lossy priorities read 0.
   * - 0x032, 0x033
     - ``HEADROOM_OCCUPIED``
     - 31:0
     - 0
     - Headroom-occupied flags of port-priorities 0 to 31 and 32 to 63 (read only).

.. list-table:: Egress registers
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Word
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 + q
     - ``QUEUE_STATE[q]``
     - 17:0
     - 0
     - Queue q: bits 14:0 the signed cell count (linked cells less accepted requests), bits 17:15 the pending requests, taken from the lanes and not yet answered (read only).

.. list-table:: Top registers
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Word
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``POOL_SIZE``
     - 13:0
     - 1760
     - Shared cells of the whole block.
   * - 0x001
     - ``POOL_USED``
     - 13:0
     - 0
     - Shared cells in use (read only).
   * - 0x002
     - ``POOL_FREE``
     - 13:0
     - 1728
     - The free count sent to the slices, after the guard (read only).

Software keeps ``SHARED_RESERVE`` at least 8 times the sum of ``GUARANTEED`` plus 8 times the sum of ``HEADROOM`` over lossless priorities plus 72, and ``POOL_SIZE`` at most 4 times (2048 less ``SHARED_RESERVE``). The 72 are the port reserve of 8 and one cell for each of the 64 port-priorities, whose truncated cell may stand beyond its guarantee. Outside these rules, or when a sender goes on past its XOFF, lossless cells can be dropped, but the pointer reserve still holds.

A write to a setting takes effect for cells that arrive at the pins at least 8 cycles after the write's acknowledge was raised on the core side, that is, by the time ``reg_ack`` is seen high at the pins. The reset values give every slice a working configuration for two lossless priorities (3 and 4), derived in the specification.

When a write clears ``DROP_CELLS`` or ``TRUNCATED`` in the cycle in which the counter counts, the clear acts first and the counter ends at 1.

A read of ``DROP_CELLS``, ``TRUNCATED``, ``FREE_POINTERS``, ``XOFF_STATE``, ``HEADROOM_OCCUPIED``, ``QUEUE_STATE``, ``POOL_USED`` or ``POOL_FREE`` returns its word as it stands in one core cycle between the request and its acknowledge, and a clearing write of ``DROP_CELLS`` or ``TRUNCATED`` acts in one such cycle: a descriptor at the pins, a request accepted, or an answer at ``deq_rsp_valid`` 16 cycles or more before ``reg_req`` rose is in the value, and a descriptor or request after ``reg_ack`` is seen high, or an answer more than 12 cycles after it, is not. Between these bounds either order is possible.

Register handshake
------------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read, and holds both until the host lowers ``reg_req``. The block then lowers ``reg_ack``, and the host may raise the next request once it sees ``reg_ack`` low. Outside a reset, ``reg_ack`` rises at the fifth rising edge of ``reg_clk`` after ``reg_req`` rises, or at the sixth when a synchronizer of the crossing resolves late. A request raised in the first two ``reg_clk`` cycles after ``reg_rst_n`` rises counts from the second rising edge after ``reg_rst_n`` rises. So an access is acknowledged within 6 ``reg_clk`` cycles of its request, or of that edge. Of that, the core side takes at most 8 ``clk`` cycles, less than one ``reg_clk`` cycle at the rated clocks.

Resets
------

The two clock domains are reset independently.

``rst_n`` alone resets all core logic: slice and egress state, queues, free lists, counters, pool and registers, which return to their reset values. The counter memories are not cleared by the reset itself; after the reset each slice writes zero to all their words in 64 cycles. Cells and requests in flight are lost, and so are the packets that ports had open: after the reset no port has an open packet, so a later cell of such a packet is dropped and counted in ``DROP_CELLS`` as a later cell on a port with no open packet (Descriptors). The ``reg_clk`` side keeps its state. A register request that is pending or arrives while the core is in reset is not acknowledged until the core is out of reset; it is then carried out.

``reg_rst_n`` alone resets the ``reg_clk`` side of the handshake. ``reg_ack`` goes low. A request that the core side had already taken is completed there but not acknowledged. The core keeps all its state and traffic is not disturbed.

``reg_clk`` must run while ``reg_rst_n`` is asserted. At power-up both resets are asserted, and ``reg_clk`` has at least three rising edges with ``reg_rst_n`` low before ``rst_n`` is released.

Edge 0 below is the first rising edge of the respective clock at which its reset pin is high.

.. list-table:: First accepting cycle after a reset
   :header-rows: 1

   * - Port
     - While in reset
     - First transfer accepted
   * - ``ing_valid``, ``ing_desc``
     - Descriptors are ignored: no buffer write, no count, no XOFF.
     - A descriptor at the pins in cycle 80 after ``rst_n`` rises; those up to cycle 79 are ignored.
   * - ``deq_req_valid``
     - ``deq_req_ready`` is low.
     - ``deq_req_ready`` is high from cycle 80 after ``rst_n`` rises.
   * - ``reg_req``
     - ``reg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n`` falls.
     - A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is acknowledged, once the core is out of reset.
   * - ``xoff``, ``deq_nonempty``, ``deq_rsp_valid``, ``buf_*_valid``
     - Low from at most 3 cycles after ``rst_n`` falls.
     - Follow traffic.

Revision B0
-----------

Revision B0 is A0 with two changes to the slices: the XON rule waits for headroom usage (ECO 1), and the spare slice word 0x02D becomes a sticky lossless-drop flag (ECO 2). Everything else in this document holds for both revisions. ECO 2 can also stand alone on A0, with A0's XON rule, and then the flag below holds as stated.

XON in revision B0
~~~~~~~~~~~~~~~~~~

A released cell of a port-priority in XOFF clears XOFF if afterwards

- S and H are both zero, whatever the levels, as in A0, or
- S is below the effective XON level, H is zero, and the slice's free pointers exceed ``SHARED_RESERVE`` plus the gap ``XOFF[r] - XON[r]``.

S and H are the counts after that release, in both clauses. A release that leaves H above zero therefore never clears XOFF, however low S is, and the release that takes H to zero clears it if S is then below the effective XON level (with the free pointers above the reserve plus the gap) or zero. With the pool empty the effective XON level is zero, so only the release that leaves S and H both at zero clears XOFF, as in A0. Everything else about XOFF and XON, the free pointers of the compare and the latencies, is as in A0.

The lossless-drop flag
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Slice word 0x02D in revision B0
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Word
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x02D
     - ``LOSSLESS_DROP``
     - 31
     - 0
     - Flag: set by a lossless cell that fails at the headroom step. Writing 1 to bit 31 clears it.
   * -
     -
     - 5:0
     - 0
     - Port-priority (local port times 8 plus priority) of the first such cell since the flag was last clear.

Bits 30:6 read zero. A write with bit 31 low changes nothing, and the other bits of a write are ignored.

- The flag is set by a cell of a priority that is lossless (bit r of ``LOSSLESS``) when the cell is checked, passes the Pointers step and fails, that is, finds its guarantee, its shared allowance and its headroom all unavailable. It is then dropped (a first cell) or truncated (a later cell), and counted in ``DROP_CELLS`` or ``TRUNCATED`` as in A0.
- No other cell sets it: not a cell of a lossy priority, not a lossless cell that fails at the Pointers step, not a cell of a packet that its port is dropping, and not a later cell on a port with no open packet.
- A cell that sets the flag while it is clear loads bits 5:0 with its port-priority. While the flag is set, further such cells leave bits 5:0 as they are.
- A write with bit 31 set clears bit 31 and leaves bits 5:0 as they are, so until the next such cell the word reads the last port-priority with bit 31 low.

A read of ``LOSSLESS_DROP`` returns the word as it stands in one core cycle between the request and its acknowledge: it includes every such cell whose descriptor was at the pins 8 cycles or more before ``reg_req`` rose, and none whose descriptor comes after ``reg_ack`` is seen high. A clearing write likewise acts in one core cycle between the two, so such a cell at the pins 8 cycles or more before ``reg_req`` rose counts before the clear, and one that comes after ``reg_ack`` is seen high counts after it. Between these bounds either order is possible.

.. list-table:: A drop and a register access that meet in one cycle
   :header-rows: 1
   :widths: 40 60

   * - In the same core cycle
     - Outcome
   * - A clearing write and a cell that sets the flag
     - The clear acts first: the flag ends set, with the port-priority of that cell, whether the flag was set or clear before.
   * - A write with bit 31 low and such a cell
     - As if there were no write.
   * - A read and such a cell
     - The read returns the word as it was before that cell.
   * - A write to a setting (``LOSSLESS``, ``GUARANTEED``, ``HEADROOM``, ``ALPHA``, ``SHARED_RESERVE``, ``POOL_SIZE``) and a cell
     - As for every setting: a cell at the pins less than 8 cycles after the write's acknowledge may be checked against either value, and sets the flag if it fails under the value it was checked against.
   * - A write that clears ``DROP_CELLS`` or ``TRUNCATED`` and such a cell
     - The counter follows its own rule above; the flag does not depend on the counters.

The two resets act on the word as on the rest of the core:

- ``rst_n`` alone clears the whole word, flag and port-priority, like every other core register. A read that is pending or raised during the reset is carried out after it and returns 0, and cells up to cycle 79 after ``rst_n`` rises are ignored and set nothing.
- ``reg_rst_n`` alone leaves the word as it is, with the rest of the core. A clearing write that ``reg_rst_n`` cuts short before its acknowledge may or may not have acted; the first access after the reset reads the word as the core holds it.
