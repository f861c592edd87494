Thika-QM specification
======================

Thika-QM is the cut-through queue manager of a 32-port 100GbE switch with lossless RoCE priority flow control. Packets arrive as 256-byte cells on 32 ingress ports in eight priorities. For every cell the block decides whether it may be stored, hands out a packet-buffer address for it, links it into one of 256 egress queues (32 egress ports by 8 priorities) before the packet's last cell has arrived, and raises or releases the pause (XOFF) of its ingress port and priority. The egress scheduler then takes cells out of the queues one at a time. The chip has one Thika-QM, built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).

The block is split into four identical ingress slices of eight ports each and one egress engine, all hardened partitions, and the top level, which holds the pin registers, the crossbar between the partitions, the shared-pool accountant and the register port. What is seen at the ports and registers is stated in the *Thika-QM interface*, which is binding, and the unit notes give the microarchitecture in detail.

RTL status: revision A0 is frozen at commit 302d96e. A later change to the RTL needs a reason from a report, a review finding or a failing test, and the change scripts of revision B0 start from this RTL and its routed slice.

Data flow
---------

We follow one cell through the block. Say port 3 of slice 1 receives the first cell of a 600-byte packet for egress port 20 at priority 3. Its queue is 20 × 8 + 3 = 163. The descriptor is at the pins in cycle c.

#. The top registers the descriptor by its pin, and the slice registers it again at its boundary.
#. The slice's arrival pipeline reads the port-priority's counters, charges the cell to its guaranteed, shared or headroom allowance, and decides whether XOFF rises. The decision is registered at edge c+3.
#. The link unit pops a free pointer, drives the packet-buffer write address ``{slice, pointer}`` and writes the cell half of the pointer's entry. The address is at the pins in cycle c+6.
#. The cell is linked to the tail of sub-queue 163 in slice 1, and an enqueue message goes to the egress engine, which raises ``deq_nonempty[163]``.
#. The egress scheduler requests a cell of queue 163 on one of its four lanes. The egress engine picks a slice that holds a head of the queue, the one whose packet is under way or else the next in round-robin order, and sends it a release command.
#. Slice 1 reads the sub-queue head and its entry, drives the packet-buffer read address and sends the answer descriptor, which the egress engine forwards on lane 1. The pointer goes back to the free list, and the allowance that the cell was charged to is credited, which may release XOFF.

The second and third cells of the packet follow the same way. Each is linked behind the one before as it arrives. The first cell can then be on its way out while the third is still arriving.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Partition
     - Unit
     - Contents
   * - ``qm_slice`` (four instances, ``u_slice0`` to ``u_slice3``)
     - ``qm_slice_arrival``
     - Descriptor input register, per-port packet state, admission, the counter loop with its three counter memories, XOFF and XON, headroom-occupied flags, pool charges and releases, slice registers and drop counters.
   * -
     - ``qm_slice_link``
     - Free list, pointer allocation, buffer addresses, cell and link banks with the link write buffer, heads with their write buffer, tails, per-port and per-sub-queue state, the release pipeline, and the messages to and from the egress engine.
   * - ``qm_egress`` (``u_egress``)
     -
     - Per-queue cell counts and release state, the four request lanes with their six-entry buffers, release selection, answers and ``deq_nonempty``.
   * - ``thika_qm`` (top)
     -
     - Pin registers, register port block and its clock crossing, register bus, shared-pool accountant, crossbar.

A slice learns its index from its ``slice_id`` input, which the top ties. No partition has parameters at instantiation, and one slice master serves all four instances.

.. list-table:: Sizes of the frozen RTL, synthesized and routed
   :header-rows: 1

   * - Level
     - Requirement's estimate
     - Synthesized
     - Flops
     - As routed
     - Run
   * - Slice (each)
     - 20,000 cells
     - 26,213 cells
     - 5,531
     - 29,917 cells and 15 macros, core 176.8 × 102.6 um at 49.65%
     - slice-signoff-7
   * - Egress engine
     - 22,000 cells
     - 61,019 cells
     - 7,908
     - 68,536 cells, core 111.2 × 144.7 um at 49.93%
     - egress-signoff-6
   * - Top's own logic
     - 12,000 cells
     - 3,117 cells
     - 1,131
     - 10,762 cells, die 339.12 × 460.08 um
     - top-signoff-4
   * - Whole block
     - 114,000 cells
     - 168,988 cells
     - 31,163
     - about 200,000 cells and 60 macros
     -

The run names are those of the run table, and the synthesized counts are sign-off's. The top's own logic was synthesized with the partitions as black boxes. Each slice also holds 104 spare cells for revision B0, 12 of them scan flops, placed after global placement and not counted among its flops. The routed top holds mostly buffers (7,620 of its 10,762 cells), on the long routes of the crossbar and the pins. Figures that rest on the typical-only SRAM views are estimates.

The block is about 48% above the requirement's estimate of 114,000 cells when synthesized, and about 75% as routed. Most of the difference is the egress engine, at 61,019 cells against 22,000. One queue's release state synthesizes to 87 cells with its 11 flops and its count to about 76 cells with 15 flops, because every flop brings a reset gate and often an inverter, and the counts of 256 queues take four enqueues and four requests in every cycle (R10). The slice is above 20,000 mainly because of the XON copies, 2,048 flops of admitted counts that the release pipeline compares on every release (R7). The link unit alone synthesizes to about 12,800 cells, 16-slot link write buffer included. No function is cut to meet a count.

Slice
-----

Each slice runs two pipelines at one cell per cycle. The arrival pipeline admits and links arriving cells, and the release pipeline takes release commands from the egress engine and returns the cells. Usage only rises on an arrival and only falls on a release, so XOFF is decided in the arrival pipeline and XON in the release pipeline.

Arrival pipeline and counter loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Arrival stages (descriptor at the pins in cycle c)
   :header-rows: 1

   * - Edge
     - Stage
   * - c
     - Top pin register
   * - c+1
     - Slice input register, per-port packet state looked up
   * - c+2
     - Admissions and releases A memories sample the port-priority's address
   * - c+3
     - Admission decision, ``xoff`` register, pool charge, ``arrival_*`` to the link unit
   * - c+4
     - Admissions memory written, buffer write address registered at the slice boundary
   * - c+5
     - Top pin register for the buffer address

The counter loop reads at c+2, decides at c+3 and writes at c+4. The next cell of the same port-priority reads at c+3, before that write has landed. Every cell therefore takes the updates of the two cells ahead of it, and of every release in flight, by forwarding. Cells of one port-priority can then arrive back to back, and a release that hits the same entry in the same cycle as an arrival is counted exactly once. The slice notes give the forwarding paths.

Usage of an allowance is admitted count minus released count, modulo 2^16. The admissions memory is written by the arrival pipeline, releases A and B by the release pipeline, and each has one reader. Releases A is read by the counter loop and releases B by the release pipeline, and the two pipelines do not compete for a read port.

Link and release pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The link unit runs an arrival pipeline and a release pipeline, one cell each per cycle, which meet in one decision stage. An admitted cell takes its pointer at edge c+4, when the tails memory is also read, and is decided at c+5. A release command leaves the egress engine at edge 0, enters an eight-entry command buffer in the slice at edge 1 and is issued at edge 2, when the heads memory is read. The head cell's entry is read at edge 3, and the release is decided at edge 4, which loads the answer and the buffer read address and pushes the pointer back to the free list. The egress engine holds 8 credits per slice, so the command buffer never overflows and a command that waits to issue is not lost.

In the decision stage the release is ordered before the arrival (R1). The release finds out whether its cell has a successor, and the arrival then makes its choice with that result applied:

- A later cell links into its previous cell. If its port is waiting, or the release of this cycle took the previous cell and found no successor, it becomes the head.
- A first cell becomes the head of an empty sub-queue, including one that the release of this cycle has just emptied.
- A first cell behind a closed tail packet links into that packet's last cell.
- A first cell behind a tail packet that is still open on port p is held as port p's successor. Port p's last cell then writes it into its own link.

The slice keeps per port the previous cell, a waiting flag and the held successor, and per sub-queue only an empty flag (256 flops). The plan's head-present flag per sub-queue is not kept (R23). A sub-queue has a head exactly when it is not empty and none of the ports with a packet in it is waiting, and no decision needs more. A release that finds no successor of a later cell marks the cell's port waiting, and the port's next cell becomes the head. A release of a last cell without a next packet marks the sub-queue empty.

The answer tells the egress engine whether a head is left, and an arrival that becomes a head sends an availability message. A slice's messages reach the egress engine in the order sent, and when an answer and an availability leave at the same edge, the egress engine applies the answer first. The release protocol model shows why. If the availability of a cell C2 that arrives just after C1's release overtakes the answer saying that no head is left, the answer clears the head that C2 has just made, and C2 is never released.

Link memory and its write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pointer has a 32-bit entry in two 16-bit halves, kept in two groups of four banks. The cell half holds the byte count, the first and last flags, the allowance charged and the ingress port. It is written once, by the cell's own arrival at its decision edge, straight into a cell bank. At most one arrival is decided per cycle, so the cell banks need no buffer. The link half holds the next cell of the packet, or on a last cell the first cell of the next packet with a valid bit. It is written later, when a cell or a packet is linked behind the cell.

With both halves in one entry, as the plan had it, an arrival's own write and its link write hit the same bank whenever the new pointer and the linked cell share their low bits. That is the normal case when freed pointers come back clustered. After the cells of one port are released and eight ports refill at full rate, for example, every new pointer and every previous cell is in bank 0, and a write queue grew without bound in simulation.

Link writes wait one cycle in a link stage (a link, a successor and a clear register) and then enter a buffer of 16 slots. Each link bank takes its lowest waiting slot per cycle, and a write to an entry that already has a slot merges into it. The release pipeline holds back new commands while 6 or more link writes wait in the stage and the slots (R18). Held successors are left out of that count, because a held successor owes its write only when its port's last cell arrives. When the eight ports of a slice send packets into one sub-queue, each port holds the next port's packet, and counting the successors held releases back with one or two writes in flight. With a backlog in other sub-queues the slice then released 0.49 cells per cycle, and with the hold-back at 6 waiting writes it releases 0.93.

The buffer never holds more than 15 writes. An arrival adds at most one to the waiting writes and the held successors together, and at least one slot leaves in every cycle in which 6 or more writes wait, since the stage holds at most three. At most 7 successors are held at once, because the port whose first cell was held most recently holds none. A link clear (below) enters the stage three cycles after its command is issued. From 5 waiting writes in the last cycle below the level, the arrivals can add 7 more net of the drain by using up the held successors, and the releases issued in that cycle and the two before add a clear each. That is 5 + 7 + 3 = 15 against 16 slots, and the RTL asserts both the bound and the count of held successors.

A later cell's link needs no valid bit, because such a cell has a successor exactly when it is no longer its port's previous cell. The next-packet link of a last cell has one. A release that finds it set writes it back to zero through the buffer, so the pointer's next life starts clear, and the first link write of that life merges with the clear and wins. After reset a clear pass writes zero to every link word, word n of each bank at edge n + 2, later where a buffered write takes the bank. The first link write can land at edge 88, when words 0 to 86 are clear, and pointer k is handed out at edge 84 + k or later, so the pass stays ahead of every link (R21).

Release read
~~~~~~~~~~~~

The release reads the head cell's link half at edge 3 and takes the newest value of every link decided before its own decision. A link can still be on its way in three places:

- the link stage, which holds the decision stage's outputs of the cycle in which the release presents its read address;
- a buffer slot;
- the bank's last write, which is kept for a cycle, because a bank returns the old word to a read at the edge of a write to that word.

These compares are between registers and run beside the bank read, so the depth of the buffer does not matter to correctness. The arrival side has the same hazard on the tails memory, and a tail written at the edge at which the next arrival reads it is forwarded to that arrival.

The link pipeline model rejected each simpler form with a lost cell (*Thika-QM models*, Findings and their tests). Take C1, the first cell of a packet in an empty sub-queue, and C2, its next cell. Depending on when C1's release command comes, C2's link can leave the write queue at the very edge at which the release reads C1, or be decided in the cycle in which the release presents its address. In the first case only the bank's last write holds it, and in the second only the link stage. Without either, the release finds no successor, answers that no head is left and frees C1, and C2 hangs off a freed pointer. Without the tails bypass, a cell one cycle behind the first cell of an empty sub-queue reads that sub-queue's stale tail.

Heads write buffer
~~~~~~~~~~~~~~~~~~

The heads memory has one write port (R5). Every cell is written once as a head, by its arrival or by the release of its predecessor, so at full rate the port is busy in most cycles. The release writes the next head in its decision cycle. An arriving head is written in its own decision cycle when the port is free, and otherwise waits in an eight-entry buffer that drains in cycles without a release write. The release's head read searches the buffer and finds an entry that drains at the edge of the search as well.

A release that takes its head from the buffer retires that entry, because the release writes the next head itself and the older arrival head must not overwrite it later. The model found this case. C1's head waits in the buffer while other sub-queues release in every cycle, C1 is released from the buffer and the release writes C2 as head, and in the first free cycle the buffer drains C1 over C2, so C1 is answered twice.

The release pipeline stalls while 6 or more entries wait. A stall frees the write port two cycles later, when the stalled release would have written, so the buffer reaches 8 and no more (R22). The plan's two-entry buffer would have needed the stall at zero entries, and releases at a cell per cycle together with arriving heads would have overflowed it. With four entries and the stall at two the slice released 0.83 to 0.91 cells per cycle. With eight and the stall at six it released 0.92 while 0.53 heads per cycle arrived during a backlog drain.

Both hold-backs act at the command issue, before the heads read, and the command waits in the command buffer meanwhile. A release held after its link read would decide on an entry read a cycle earlier and miss a link decided while it waited, and the model lost the next cell that way. Stalling before any read avoids the case without another search.

Free list
~~~~~~~~~

The free list hands out pointers 0 to 2,047 from a counter after reset, so its macros need no initialization pass. Freed pointers collect four to a 64-bit word in a gather register, and the words alternate between the two single-port macros (R16). A word goes straight to an eight-pointer pop ring when nothing is stored ahead of it, and the ring reads the next word when four or fewer pointers remain. A write to a macro goes ahead of a read, which then waits a cycle, and the ring covers that wait. When ring and memory are empty, pops take pointers from the gather register. ``free_pointers`` counts every pointer that the pop side can reach, and the pointer reserve compares against it.

Minimum pointer reuse distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet buffer must read a cell before its address is written again. The rule at the pins is in the *Thika-QM interface* (Ingress and packet buffer). An address is not written again before the cycle after its read has appeared at the pins. The write address and the read address both leave the slice from a boundary register and then pass one top pin register, so the rule holds at the pins when it holds at the slice boundary. A freed pointer is pushed at the edge that loads ``buf_rd_addr`` and popped one edge later at the earliest, so its next ``buf_wr_addr`` loads at least one edge after the read. The distance is one cycle, the interface's minimum, and it is reached when the free list is nearly empty. The testbench checks the rule with a scoreboard of live addresses.

Memories
~~~~~~~~

.. list-table:: Slice memories (15 macros, 4,822 um² in all)
   :header-rows: 1
   :widths: 14 18 6 36 13 13

   * - Memory
     - Macro
     - Count
     - Word contents
     - Read by
     - Written by
   * - Cell banks
     - ``fakeregfile_128x64``
     - 4
     - Four 16-bit cell halves
     - release
     - arrival
   * - Link banks
     - ``fakeregfile_128x64``
     - 4
     - Four 16-bit link halves
     - release
     - arrival and release clears, through the write buffer, and the clear pass
   * - Free list
     - ``fakeram_256x64``
     - 2
     - Four 16-bit pointer slots, words alternating between the macros
     - pop
     - push
   * - Heads
     - ``fakeregfile_64x64``
     - 1
     - Four 16-bit head pointers
     - release
     - release, and arrival directly or through the eight-entry buffer
   * - Tails
     - ``fakeregfile_64x64``
     - 1
     - Four 16-bit tail states (the closed tail's last cell, or the open tail's port)
     - arrival
     - arrival
   * - Admissions
     - ``fakeregfile_64x64``
     - 1
     - Guaranteed, shared and headroom admitted counts, 16 bits each
     - counter loop
     - counter loop
   * - Releases A
     - ``fakeregfile_64x64``
     - 1
     - The same three released counts
     - counter loop
     - release
   * - Releases B
     - ``fakeregfile_64x64``
     - 1
     - Copy of releases A
     - release
     - release

Both halves of an entry sit at bank pointer[1:0], slot pointer[3:2] and word pointer[10:4] of their group. A cell half uses all 16 bits (9 for the byte count, zero on a marker, 1 each for the first and last flags, 2 for the allowance and 3 for the port), and a link half uses 12 (an 11-bit pointer and the next-packet valid bit). The *Slice link and release unit* note gives the bit positions.

The counter memories are SRAMs that no reset clears. After every core reset the slice writes zero to all 64 words of the three of them in parallel, which takes 64 cycles (R8).

Admission
---------

The admission order, the shared limit and the outcomes (admitted, dropped, truncated) are given in the *Thika-QM interface*, Admission. Here we show why its reserves are sized as they are.

Pointer reserve and truncation markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell needs more than 8 free pointers. The count takes only pointers that the pop side can reach, less those of the cells decided ahead of it that the link unit has not yet popped. A later cell that fails is not simply dropped, because the cells of its packet ahead of it are already linked and may be on their way out. It becomes a truncation marker: it takes a pointer without the check, is linked as the packet's last cell with zero bytes, and is charged to G, beyond ``GUARANTEED[r]`` if need be.

A port has at most one open packet, so a slice has at most 8 packets that may still need a marker. Let F be the free pointers and k the number of ports whose open packet has admitted cells and no last cell yet. Then F ≥ k at all times:

- An admitted cell needs F > 8 ≥ k before it, and leaves F ≥ 8 ≥ k.
- A marker takes one pointer and closes the packet of its port, and F and k both fall by one.
- An admitted last cell closes a packet and a release adds a pointer, and neither can break the bound.

A marker is only needed by a port that is counted in k, so F ≥ 1 whenever a marker pops. The free list is never popped empty. For example, with 9 free pointers a first cell on port 0 passes the check and leaves 8. Later cells of ports 1 to 7 then fail the check and each becomes a marker, which leaves 1, still enough for the marker that port 0 may need (R4).

A marker stays queued after its port has moved on to other packets, so a slice can hold far more than 8 of them. An uncharged marker would then take a pointer that no allowance counts. Take a lossy port-priority with a guarantee of 100, full, while shared admission is closed at the reserve, that keeps sending two-cell packets. Each release lets one first cell in, and its second cell becomes a marker, so two pointers go for each one returned, and after 100 releases the markers hold 100 pointers of the lossless headroom. Charged to G, the marker keeps the port-priority at or above its guarantee, and its next first cell waits for a release. A port-priority then stands at most one cell beyond its guarantee by markers of packets that opened in G, and the shared reserve keeps one pointer for each of the 64 port-priorities (below, R28).

Markers also keep cut-through free of deadlock. If a later cell that fails waited for a pointer instead, the head packet of a sub-queue could wait for its next cell while the cells of other ports behind it hold every pointer, and nothing would move again. Both Murphi models reach that state when ports wait. A marker ends the waiting packet, so its sub-queue can always drain.

Shared reserve
~~~~~~~~~~~~~~

The shared pool is counted for the whole block, but pointers belong to each slice (R3). A shared charge therefore also needs the slice's free pointers above ``SHARED_RESERVE``. The reserve is what the slice must keep for its guaranteed allowances, its lossless headroom, the markers charged beyond a guarantee and the port reserve. With 8 ports per priority, ``SHARED_RESERVE`` must be at least 8 times the sum of ``GUARANTEED[r]`` over all priorities, plus 8 times the sum of ``HEADROOM[r]`` over the lossless priorities, plus 64 for the markers, plus 8.

At the reset settings (guaranteed 4 for every priority, priorities 3 and 4 lossless with 80 cells of headroom) this is 64 × 4 + 2 × 8 × 80 + 64 + 8 = 256 + 1,280 + 72 = 1,608, which is the register's reset value. At every shared charge F ≥ 1,609, which covers 8 + 64 + (256 − G) + (1,280 − H) for the guaranteed cells G and headroom cells H in use. Shared cells therefore do not take a pointer that a guaranteed or headroom cell may still need. One slice can then hold at most 2,048 − 1,608 = 440 shared cells.

The bound holds from the last shared charge on. At that charge the shared cells and the markers beyond a guarantee together hold at most 2,048 − ``SHARED_RESERVE`` pointers. After it, shared cells only leave, and a port-priority can go beyond its guarantee only with a packet that opened in G, which leaves it at most one cell over. A lossless port-priority can go further only when its headroom overflows, that is, when its sender goes on past XOFF.

Software that changes ``GUARANTEED``, ``HEADROOM`` or ``LOSSLESS`` must keep ``SHARED_RESERVE`` at or above this sum, or a lossless cell may find no pointer while XOFF is low.

The pool and its guard
~~~~~~~~~~~~~~~~~~~~~~

The accountant in the top adds up to four shared charges and four shared releases a cycle and sends every slice the free count, ``POOL_SIZE`` less the cells in use less a guard of 32, never below zero. The shared limit of a port-priority is that count shifted right by ``ALPHA[r]`` and then by the drop precedence, and zero at precedence 3 (R15).

The reset value of ``POOL_SIZE`` is 4 × (2,048 − 1,608) = 4 × 440 = 1,760, which is what the four slices can hold in shared cells at the reset reserve. The free count after reset is 1,760 − 32 = 1,728.

A charge reaches the free count that the slices compare against after a loop of 7 edges (R25). The slice's decision register drives ``pool_charge`` at edge 0, and the accountant's input register loads it at edge 1, the count at 2 and the broadcast register at 3. The slice's input register takes the free count at edge 4 and its limit registers at 5, the arrival stage folds the limit into its compare offsets at 6, and the first decision based on it loads at 7. A slice charges at most one cell a cycle, so a decision sees a count that misses at most 7 charges of each slice, its own included, or 28 in all. A charge needs S below the shared limit, so the free count that it saw was at least 1, and at most ``POOL_SIZE`` − 33 cells were in use then. The 28 unseen charges bring that to at most ``POOL_SIZE`` − 5, and the pool is never overdrawn. A guard of 27 would be just enough, and a scratch run of the four slices and the accountant, with every slice charging in every cycle, went one cell over at 26. The 4 spare cells of the guard leave room for one top stage on the charge or the broadcast path, which adds 4 unseen charges, but not for two. Releases reach the count late as well, but that only makes the count low for a few cycles.

With every slice under load, the dynamic limit shares the pool out. N port-priorities congested at the same alpha settle where each holds S = F / 2^alpha and F = 1,728 − N·S, so S = 1,728 / (2^alpha + N). At alpha 1 one congested port-priority could take 576 cells, but the reserve of its slice stops it at 440. Four, one in each slice, take 288 each, and eight, two in each slice, take 172 each.

XOFF and XON
------------

The rules are stated in the *Thika-QM interface*, XOFF and XON. A fixed XOFF threshold is not enough once the shared limit falls below it (R2). If lossy load holds the free count at 600, the shared limit at alpha 2 is 150, and a lossless port-priority with XOFF at 200 stops taking shared cells at 150 and spills into headroom with XOFF still low. The effective XOFF level is therefore the lower of ``XOFF[r]`` and the current shared limit, and any headroom charge raises XOFF. The effective XON level keeps the same gap below it, ``XOFF[r] − XON[r]``, and never goes below zero.

Only a cell that is checked for admission compares for XOFF, so a cell of a packet that its port is dropping leaves XOFF alone. The compare uses the shared limit in force when the cell is checked, before the cell's own charge has reached the pool, which is the limit that the arrival pipeline holds in its registers at that point.

.. list-table:: Effective levels at the reset settings (XOFF 64, XON 48, alpha 1)
   :header-rows: 1

   * - Free count
     - Shared limit
     - Effective XOFF
     - Effective XON
   * - 1,728 (idle)
     - 864
     - 64
     - 48
   * - 100
     - 50
     - 50
     - 34
   * - 40
     - 20
     - 20
     - 4
   * - 20
     - 10
     - 10
     - 0
   * - 0 or 1
     - 0
     - 0
     - 0

XON is decided in the release pipeline on every release of a port-priority in XOFF (R7). It compares shared usage against the effective XON level, from flop copies of the port-priority's shared and headroom admitted counts (64 × 2 × 16 flops) and the released counts read from releases B. An earlier form of the plan checked XON only in cycles without an arriving cell. Seven ports of 64-byte packets offer 7 × 148.8 = 1,042 Mcells/s, more than the 900 M cycles. A descriptor can then arrive in every cycle, and XON would not be checked. The same compare keeps the headroom-occupied flag, which is set on a headroom charge and cleared when headroom usage returns to zero.

XON with nothing left to release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release also clears XOFF when it leaves S and H both at zero, whatever the effective XON level is (R17, R26). Take the row with a free count of 20 above. The shared limit is 10 and the effective XON level is zero. A lossless port-priority that reaches 10 shared cells is paused, and then drains 9, 8, and so on down to 0. "S below zero" never holds, so XOFF would stay set. Once its last cell is gone the port-priority has no release left to run the check, and it would stay paused for good, even after the pool recovers. The clear at S = H = 0 ends this. An earlier form cleared at S = 0 alone. With the pool empty, a port-priority paused by a headroom charge then had XOFF cleared by the release of a guaranteed cell while its headroom was still full, and the round trip that followed overflowed it.

XON and the shared reserve
~~~~~~~~~~~~~~~~~~~~~~~~~~

Shared admission also closes when the slice's free pointers fall to ``SHARED_RESERVE``, whatever the pool's free count says (R27). The effective XON level follows the pool alone, so without more a release could clear XOFF while no shared cell can be admitted. Take a lossless port-priority with XOFF 100, XON 80, S = 0 and 60 cells of headroom, while lossy traffic holds the slice's pointers at the reserve and the other slices leave the pool large. Its guarantee is full, so its next cell goes to headroom and raises XOFF, and the round trip in flight fills the headroom. The first release finds S = 0 below 80 and clears XOFF, the sender resumes into a closed shared allowance and a full headroom, and about 50 lossless cells are dropped. The threshold clause therefore holds only while the slice's free pointers exceed ``SHARED_RESERVE`` plus the gap ``XOFF[r] − XON[r]``. Below that the port-priority stays paused until S and H are both zero, and the gap gives the clear hysteresis against the reserve.

The release pipeline takes a flag per priority for this, registered from the free pointers, the reserve and the gap, so the compare stays between flops. It sees the free pointers a cycle or two late, which the interface's window covers.

For the same reason an arrival raises XOFF from the shared level only when S is above zero. With a shared limit of zero the effective XOFF level is zero, and "S at least zero" would pause a port-priority that holds no shared cell at all, for example one that only uses its guaranteed cells, and the next release would clear it again. With "above zero" the set and clear conditions on S cannot hold together. A headroom charge still raises XOFF at any S. When an arrival that sets XOFF and a release that clears it meet in the same cycle, the arrival wins.

Revision B0 adds a term to the threshold clause. In A0 a release clears XOFF when S falls low even while headroom still holds cells. If the shared level climbs back to the limit before those cells drain, the next pause has less than a full headroom to absorb its round trip. B0 also waits for headroom usage to reach zero.

XOFF latency
~~~~~~~~~~~~

Headroom is sized for the pause round trip, and the XOFF latency is therefore fixed at no more than 6 cycles from the descriptor at the pins to ``xoff`` at the pins.

.. list-table:: XOFF path (descriptor at the pins in cycle c)
   :header-rows: 1

   * - Edge
     - Register
   * - c
     - Top pin register for ``ing_desc``
   * - c+1
     - Slice input register
   * - c+2
     - Counter memories sample the read address
   * - c+3
     - Decision and ``xoff`` register at the slice boundary
   * - c+4
     - Top pin register for ``xoff``

``xoff`` is at the pins in cycle c+5, one cycle inside the limit. The spare cycle is kept in reserve. The route itself is short, because the slices sit against the west edge next to the XOFF pins.

Egress engine
-------------

Per queue the egress engine keeps in flops a signed 15-bit cell count (cells linked less requests accepted), a 3-bit count of pending requests (taken from a lane and not yet answered, 0 to 4), an outstanding-release flag, an in-packet flag and a 2-bit slice field. The slice field is the packet's slice inside a packet and the round-robin pointer outside one, which merges the plan's active slice and pointer. Per queue and slice (1,024) it keeps a head-present flag, set by the slices' availability messages and taken from the head-present bit of each answer. Each cycle every count takes up to four enqueues (one per slice) and up to four accepted requests, and ``deq_nonempty`` is the registered count-above-zero vector.

Dequeue lanes
~~~~~~~~~~~~~

Each lane keeps its accepted requests in order in a buffer of six entries, with a registered ready. The lane's ready flop, the top's pin register for ``deq_req_ready``, the top's pin register for the request and the lane's input flop make four registers around the loop. When the lane decides its ready, up to four requests that it has already allowed can therefore still arrive. The six entries are those four and two more for a request in every cycle, because ready does not see the take of its own cycle. Ready is set while the fill, the request in the input flop and the last three ready values add up to 5 or less. A lane then carries a request in every cycle while its head is taken, and no accepted request is lost (R24).

A lane's head is taken into its queue's pending count while pending is below 4. A queue takes one request per cycle, from the lowest lane that has one, so requests of several lanes for one queue enter in lane order over consecutive cycles (R6). A queue is released at most once per round trip, so this costs it nothing. An accepted request counts against its queue's cell count from the lane's input flop on. A request accepted at edge n shows in ``deq_nonempty`` at the pins in cycle n+6, and a cell whose enqueue message leaves its slice at c+5 shows in cycle c+11, within the interface's bounds of 6 and 12 cycles.

A head that cannot be taken holds its lane, and the requests behind it wait too. If its queue never gets another cell, the lane waits for good, and lossless traffic can deadlock (R19). For example, queue 11 holds one cell, and its only source is a port-priority that is paused by its shared cells in queue 19. The scheduler puts six requests for queue 11 and then one for queue 19 on lane 0. One is answered, four fill the pending count, and the sixth waits at the lane head for a cell of queue 11 that comes only once queue 19 has drained. The *Thika-QM interface* therefore limits the scheduler to 4 accepted, unanswered requests per queue over all lanes. A lane head then never waits for a full queue, and it waits only while lower lanes take their requests for the same queue, one cycle each (R20). Four requests cover the 7-cycle round trip of one queue. A larger pending count would not help, because a scheduler that keeps asking fills any count.

Release selection
~~~~~~~~~~~~~~~~~

Release selection runs in two steps. Per queue, the candidate slice is the packet's slice inside a packet, and otherwise the first slice with a head present after the one that ended the last packet. Per slice, a round-robin arbiter over the 256 queues picks one with a pending request, no outstanding release and that slice as candidate, and issues it while the slice's credit count is above zero. A slice therefore gets at most one release command a cycle, and a queue has one release in flight at a time, which keeps its cells in order and its packets whole.

Release round trip
~~~~~~~~~~~~~~~~~~

.. list-table:: Release round trip of one queue
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Egress release command register
   * - 1
     - Slice command buffer
   * - 2
     - Command issued, heads memory samples the address
   * - 3
     - Cell and link banks sample the address
   * - 4
     - Slice answer register, with the buffer read address
   * - 5
     - Egress input register
   * - 6
     - Queue state updated

The table assumes that the slice issues the command at once. A command that the slice holds back waits in its command buffer, and its queue's round trip grows by the cycles held. The next command to the same queue can leave at edge 7, and one queue is served at 900 / 7 = 128.6 Mcells/s (R13). One queue feeds one 100GbE egress port. Among packets of 128 bytes and up, the most cells per second come with 257-byte packets, which take two cells for 277 bytes on the wire (preamble and gap included). That is 2 × 100 Gb/s / (277 × 8 bit) = 90.25 Mcells/s. The limit is 9 cycles (100 Mcells/s), since 10 cycles would give 90 Mcells/s, just short. A top pipeline stage on the crossbar adds a cycle each way, and at most one stage fits in each direction.

Throughput
----------

Each slice admits one cell and releases one cell per cycle, 900 Mcells/s each way. On the wire a packet costs its own bytes plus 20 bytes of preamble and inter-packet gap, and it needs one cell per started 256 bytes.

.. list-table:: Cell rate of 8 ports at 100 Gb/s
   :header-rows: 1

   * - Packet bytes
     - Bytes on the wire
     - Cells
     - Mcells/s per port
     - Mcells/s per slice
   * - 64
     - 84
     - 1
     - 148.8
     - 1,190.5
   * - 128
     - 148
     - 1
     - 84.5
     - 675.7
   * - 256
     - 276
     - 1
     - 45.3
     - 362.3
   * - 257
     - 277
     - 2
     - 90.25
     - 722.0
   * - 513
     - 533
     - 3
     - 70.4
     - 562.9
   * - 1,522
     - 1,542
     - 6
     - 48.6
     - 389.1

A 128-byte packet takes 148 × 8 = 1,184 bit times, or 11.84 ns at 100 Gb/s, and 8 ports send 675.7 Mcells/s. The worst case for packets of 128 bytes and up is 257 bytes, at 722 Mcells/s per slice, which is 80% of the cycles. The remaining 20% of the cycles cover the release pipeline's hold-backs at 6 waiting heads or 6 waiting link writes. In the link unit's own testbench the slice released 0.97 to 0.99 cells per cycle with a cell arriving in every cycle, 0.93 during an incast of eight ports into one sub-queue with a backlog in 64 others (R18), and 0.92 while 0.53 heads per cycle arrived (R22), against the 0.80 needed. Below 128 bytes the slice cannot carry line rate, as the requirements accept. The testbench's workload run offers descriptors in at least 85% of the cycles on every slice and measures the lowest admit or release rate of any slice against 722 Mcells/s.

Pointer space and headroom
--------------------------

The pointer space per slice, ``POINTER_SPACE``, was planned at 2,048 with a range of 1,024 to 4,096. The fixed memories allow only 1,024 and 2,048 (R14). The cell and link banks hold 8 × 128 × 64 = 65,536 bits, or 32 bits per entry at 2,048 and 16 at 4,096, against the 28 that an entry uses (16 in the cell half and 12 in the link half). The free list holds 2 × 256 × 4 = 2,048 slots, and the 13-bit buffer address holds the slice index and an 11-bit pointer. The macros are the same at 1,024 and 2,048, so the smaller value saves a pointer bit and nothing more, and we build 2,048.

Pause round trip
~~~~~~~~~~~~~~~~

Headroom must absorb what arrives between the cell that raises XOFF and the last cell that the link partner sends before it stops. We assume:

- a maximum frame of 1,522 bytes (1,542 bytes on the wire);
- 10 m of cable at 5 ns/m, with PHY and FEC latency counted as extra cable length;
- the partner's response time that IEEE 802.3 (Annex 31B, PAUSE reaction timing) allows at 100 Gb/s, 394 pause quanta of 512 bit times each;
- 256-byte cells, with full-size frames taking 6 cells for 1,542 bytes on the wire, or 257 wire bytes per cell.

.. list-table:: Pause round trip at 100 Gb/s (1 byte = 80 ps)
   :header-rows: 1

   * - Part
     - Time
     - Bytes on the wire
   * - XOFF latency, 6 cycles
     - 6.7 ns
     - 83
   * - Our MAC finishes a maximum frame before the PFC frame
     - 123 ns
     - 1,542
   * - PFC frame
     - 6.7 ns
     - 84
   * - Cable out and back, 2 × 10 m
     - 100 ns
     - 1,250
   * - Partner response, 394 quanta
     - 2.02 us
     - 25,216
   * - Partner finishes a maximum frame
     - 123 ns
     - 1,542
   * - Total
     - 2.38 us
     - 29,717

At 257 wire bytes per cell, the round trip fills 29,717 / 257 = 116 cells. At 100 m of cable it is 40,967 bytes, or 160 cells.

The reset settings give each lossless port-priority 80 cells, or 20 KB. Those take 80 × 257 = 20,560 wire bytes. The fixed parts above take 3,251 and 10 m of cable 1,250, which leaves 16,059 bytes, or 250 pause quanta for the partner's response. The reset settings therefore cover a partner that stops within 250 quanta on a 10 m link (75 quanta at 100 m), but not the 394 quanta that the standard allows. A link that needs the full bound is served by one lossless priority, as the next table shows.

.. list-table:: Headroom per lossless port-priority
   :header-rows: 1

   * - Pointer space
     - Lossless priorities
     - Shared per slice
     - Headroom
     - Covers at 10 m
   * - 2,048
     - 2 (reset)
     - 440
     - 80 cells
     - 250 quanta
   * - 2,048
     - 1
     - 440
     - 160 cells
     - 394 quanta up to 100 m
   * - 2,048
     - 2
     - none
     - 107 cells
     - 359 quanta
   * - 1,024
     - 2
     - 188
     - 31 cells
     - 54 quanta
   * - 1,024
     - 1
     - 188
     - 63 cells
     - 182 quanta

The headroom column follows from the pointers left after the guaranteed cells (256), the markers (64), the port reserve (8) and the shared cells, divided among 8 ports per lossless priority. For one lossless priority at 2,048 we get (2,048 − 8 − 64 − 256 − 440) / 8 = 160, with the same ``SHARED_RESERVE`` of 1,608 and ``POOL_SIZE`` of 1,760 as at reset. Two lossless priorities cannot cover the standard's bound even without a shared pool, (2,048 − 328) / 16 = 107 < 116. At 1,024 no setting covers it, since even one lossless priority with no shared pool gets (1,024 − 328) / 8 = 87 cells.

The table counts full-size frames. Smaller frames fill cells worse. A run of 257-byte frames stores 2 cells per 277 wire bytes, 138.5 bytes per cell, so the same round trip costs 1.86 times as many cells. Jumbo frames of 9,216 bytes add 2 × 7,694 wire bytes for the two frames in progress, about 60 cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - all partitions and the top's core logic
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - the register port's pin registers and its side of the handshake

In ``func`` both ``scan_en`` and ``test_mode`` are low, and in ``shift`` both are high, with ``rst_n`` and ``reg_rst_n`` held high through the shift, since a reset would clear the synchronizers' flops, which are in no chain. ``reg_clk`` is asynchronous to ``clk``. The only crossing is the register port's four-phase handshake. The request and acknowledge go through two-flop synchronizers behind a wrapper, and the address and data cross as qualified data, held stable while the request (or, for read data, the acknowledge) is high. Each crossing path is bounded by a maximum delay of one core period (1.111 ns) without clock latency, and its hold check is removed. No clock groups or full false paths are used.

Timing is closed at SS, 0.63 V, 100 C with 5% OCV and a 10% derate on the SRAMs, which have only a typical view, and hold also at FF. Setup uncertainty is 30 ps and hold uncertainty 10 ps. The SRAM clock-to-output is 218 ps typical and 240 ps with the derate. A path between registers has room for about 20 gate levels at SS, and a path from an SRAM read for fewer. SLVT cells are at most 28% of the cells at every level, and LVT is unrestricted.

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

The requirements give the time that the outside world takes of each port's period. It is counted from the mean clock arrival at the registers, and the block has the rest of the period less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside
     - Left inside the block
   * - ``ing_valid``, ``ing_desc``
     - west
     - 500 ps
     - 581 ps
   * - ``buf_*``
     - notch
     - 390 ps
     - 691 ps
   * - ``deq_req_valid``, ``deq_req_queue``
     - south
     - 555 ps
     - 526 ps
   * - ``deq_req_ready``, ``deq_rsp_*``, ``deq_nonempty``
     - south
     - 555 ps
     - 526 ps
   * - ``xoff``
     - west
     - 610 ps
     - 471 ps
   * - ``reg_*``
     - south-west corner
     - 4 ns of 10 ns
     - 5.97 ns

Every top port except clocks, resets and test pins is registered in one top flop placed by its pin (R11). The path inside the block is then a buffer and a few microns of wire, and the budgets hold wherever the partitions' own registers sit. The top's clock tree delivers each partition's clock pin early by that partition's insertion delay, as its timing views give it. The pin registers and the port registers of the partitions then see the clock together.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at both ends. A partition output comes from a register placed by its pin, and a partition input goes straight to a register placed by its pin. Seen from one partition, the outside of a port is then the far register and the top's wire. The far register costs about 100 ps at SS, its clock-to-output (about 80 ps for a scan flop at a light load) with a buffer, or a buffer with its setup. For the wire we allow 300 ps. M7 has 12.5 Ω and 0.147 fF per micron in the kit's extraction settings, and a route with an RVT buffer every 100 to 200 um costs roughly 50 to 60 ps per 100 um at the slow corner, so 300 ps carry about 500 um. The longest route, the crossbar to slice 0, is about 200 um when the egress engine's slice pins sit on its north-west corner and each slice's crossbar pins on the south part of its east edge.

The outside is thus about 400 ps, and we round it up to 40% of the period, 444 ps, for every partition input and output, counted from the mean clock arrival. The partition keeps 1,111 − 444 − 30 = 637 ps for its own side of the port, of which its register and buffer need about 100 ps. A flat path is then about 100 + 300 + 100 ps, well inside the cycle, and the flat timing across the levels checks the sum. A route that cannot meet its share gets LVT repeaters first and a top stage second, and a stage on the crossbar counts in the release round trip.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each partition and in the top. Every other flop has a synchronous reset, since no ASAP7 scan flop has an asynchronous one. In ``test_mode`` the synchronizer passes the pin straight through, which keeps the reset controllable during test.

A core reset alone returns all core logic to its reset values and loses the cells and requests in flight. Every port's packet state returns to idle, so the later cells of a packet that was open before the reset are dropped as cells on a port with no open packet. The ``reg_clk`` side keeps its state, and a register request that is pending holds its acknowledge until the core is out of reset. After the reset each slice clears its counter memories and its link banks. Edge 0 is the first rising edge with ``rst_n`` high. The synchronizer releases after edge 1, and the counter clear writes word n at edge n + 2 and ends at edge 65. Descriptors are accepted from cycle 80 at the pins (*Thika-QM interface*, Resets), and the first of them reads the counters at edge 82, 17 cycles after the clear. The link clear pass starts at the same edge and stays ahead of the pointers, which are handed out from edge 84. The egress engine raises ``deq_req_ready`` from the same cycle, and the testbench sees one first accepting cycle for both. Until then, descriptors are ignored and ``deq_req_ready`` is low. Output pin registers of ``xoff``, ``deq_nonempty``, ``deq_rsp_valid`` and ``buf_*_valid`` are low within 3 cycles of ``rst_n`` falling, since the synchronizer drops its output at once and the pin registers clear at the next edge.

``reg_rst_n`` alone resets the ``reg_clk`` side of the handshake. ``reg_ack`` goes low, a request that the core side already took is completed there without an acknowledge, and traffic is not disturbed.

Scan and clock gating
---------------------

All flops except the synchronizers are scan flops. Each clock domain has chains of its own of at most about 600 flops, and no chain crosses a partition boundary.

.. list-table:: Scan chains, as stitched in the latest layouts
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Bits of ``scan_in``, ``scan_out``
   * - Slice s
     - 10
     - 5,541 with 12 spare flops, at most 561 a chain (2,048 of them XON copies)
     - 10s to 10s+9
   * - Egress engine
     - 16
     - 7,906, at most 495 a chain
     - 40 to 55
   * - Top, ``clk``
     - 4
     - 1,039, at most 260 a chain (mostly pin registers)
     - 56 to 59
   * - Top, ``reg_clk``
     - 1
     - 84
     - 60

The block has 4 × 10 + 16 + 4 + 1 = 61 bits of ``scan_in`` and ``scan_out``. A slice first had 8 chains, but its RTL grew to 5,521 scan flops, which made chains of 691, so it now has 10. Loading the longest chain at 100 MHz takes 5.5 us. The chains are stitched in the layout, each starting and ending at one edge of its level, and a shift simulation through every chain is part of sign-off.

Clock gates are ICG cells behind a wrapper, with the test enable on ``scan_en``. They sit on register groups that load together: the egress engine's count and queue-state groups of 16 queues (32 gates), and in the slices groups such as the configuration registers and the per-port state (51 gates). The counter loop's flop copies, the counters and the XOFF state run on free-running clocks. SRAM enables are held off while ``scan_en`` is high, and shifting cannot write a memory. Gates inferred by synthesis from register enables saved the slice about 200 um² of cells and grew the egress engine (run slice-gating-1), and we do not use them.

SRAM clocks
~~~~~~~~~~~

Every SRAM input has a 50 ps hold time in the typical-only view, and a slice has 2,010 SRAM inputs (8 × 144 + 5 × 142 + 2 × 74). One or two hold buffers on each would take the slice past its utilization (R12). Each SRAM clock pin therefore gets an insertion target about 50 ps earlier than the registers around it. A register that launches into the SRAM then does so 50 ps after the SRAM's capture edge, which covers the hold time, and the read data leaves 50 ps earlier, which gives the read path those 50 ps. Paths into the SRAM lose the same 50 ps, but they come straight from registers.

As built, the SRAM clocks lead their registers by 16 to 32 ps at SS, not 50 ps (run own-checks-4). Their tree starts at the clock port, which is 100 to 170 um from the macros, and a hand-built tree of three stages came no earlier. The lead stands because the SRAM inputs meet their hold time with it, after repair. Their least hold slack is 18.0 ps at FF (the write address of link bank 3) and 89.8 ps at SS, and the slice's least setup slack is +114 ps at SS (run slice-signoff-7).

Floorplan
---------

The die is an L wrapped around the packet buffer's notch, which takes 40% of the width and 45% of the height at the north-east corner. The four slices are stacked in the west column, slice 0 at the north, and each spans the column's width. Every slice then reaches the west edge for its descriptors and XOFF bits. The egress engine sits in the east arm against the south edge, where the scheduler pins are, and the top logic lies between it and the notch.

.. list-table:: Outlines from trial synthesis
   :header-rows: 1

   * - Block
     - Outline
     - Place
   * - Slice
     - core 176.8 × 102.6 um, 179.0 × 104.8 um with its margin
     - west column, slice 0 north
   * - Egress engine
     - core 111.2 × 144.7 um, 113.3 × 146.9 um with its margin
     - east arm, against the south edge
   * - Top logic
     - the channels, and about 135 × 84 um of the east arm
     - east arm, between the egress engine and the notch
   * - Die
     - 338.3 × 451.4 um bounding box
     - notch 135.2 × 203.0 um at the north-east corner

The partition outlines come from trial synthesis at 50% utilization, macros included. The cell area gets 15% more for repair and the clock tree, and each scan flop is five sites wider than the plain flop that synthesis counts. For the slice, 3,340 um² of cells (3,840 um² with the 15%), 400 um² for the scan flops and the 4,822 um² of macros make 9,070 um², or 18,140 um² at 50%. At a height of 0.58 times the width that is 176.8 × 102.6 um, and the placed slice filled 49% of it (run slice-place-2). The egress engine's first outline took the same 15% and routed at 47.5%, since repair, the tree and taps added only 9% to its synthesized cells and scan flops. Its outline is therefore sized with 9%: 6,841 um² of cells (7,456 um² with the 9%) and 576 um² for the scan flops make 8,033 um², or 16,065 um² at 50%. At a height of 1.3 times the width that is 111.2 × 144.7 um, and 113.3 × 146.9 um (16,649 um²) with its margin. The scheduler's 396 pins are on the south edge and the crossbar's 216 on the west edge, which is the long one. A square core, with the south edge 14% longer, overflowed more at global route (7,794 tracks at the first routes, against 5,158) and kept 20 ps less setup slack after repair, so the engine keeps the taller outline. Its cells are placed at a density of 0.52, just above the utilization, so that they fill the corners: at 0.55 they gathered in the middle and left the north corners empty. The plan's first estimates were 160 × 95 um for the slice and 293 × 422 um for the die. As the plan expected, the slice outline moved most, and the column and the die grew with it.

The die follows from the slices. Across the column there are 12.1 um of margin and west channel for the descriptor and XOFF pin registers, 179.0 um of slice and a 10.8 um channel on the east, 201.9 um in all. With the 1.1 um margin beyond it, the column is 60% of the width, so the die is (201.9 + 1.1) / 0.6 = 338.3 um wide. The height is 13.0 um of margin and south channel for the scheduler's pin registers and the register port, 4 × 104.8 + 3 × 5.4 = 435.2 um of slices and channels, and 3.2 um at the north, or 451.4 um. The notch is then 135.2 um wide and 203.0 um high, and the east arm is 135.2 um wide and 248.4 um high. The egress engine stands in it from 13.0 to 159.8 um, which leaves 88 um above it for the top logic. The L holds 152,702 − 27,454 = 125,248 um². The top placed in it with 26 ps of setup slack at ideal clocks (run top-place-2).

Inside a slice, the macros are grouped next to the logic that uses them: the link banks between the arrival and release logic, the counter memories by the counter loop, and the free list, heads and tails near the arrival pipeline. All their pins are on one edge (M4), and they are placed in mirrored pairs along the north and south edges of the slice, which leaves the middle to the logic.

Pins
~~~~

.. list-table:: Top pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Signals
   * - West
     - ``ing_valid``, ``ing_desc``, ``xoff``, each slice's next to it
     - 356
   * - Notch, west edge
     - ``buf_*`` of slices 0 and 1
     - 56
   * - Notch, south edge
     - ``buf_*`` of slices 2 and 3
     - 56
   * - South
     - ``deq_*``
     - 36 in, 360 out
   * - South-west corner
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 50 in, 33 out, and 2
   * - South, between the register port and the egress engine
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
   * - West, level with each slice
     - ``scan_in``, ``scan_out`` of the slices' chains
     - 80
   * - South, under the egress engine
     - ``scan_in``, ``scan_out`` of the egress engine's chains
     - 32
   * - West, at the chains' ends
     - ``scan_in``, ``scan_out`` of the top's own chains
     - 10

Slices 0 and 1 face the notch's west edge across the channel with their buffer addresses. Slices 2 and 3 reach the notch's south edge through the channel that opens into the east arm, a route of about 150 to 170 um from slice 3 (R11). The pin registers for these ports sit by the notch pins.

The crossbar leaves the egress engine westward and turns north along the column's east channel to each slice's east edge. It turns the L's corner once. Per slice it carries 45 wires to the egress engine (enqueue, availability, answers and credit) and 9 back (release commands). The pool adds 16 wires per slice and the register bus about 80 per partition, about 600 wires in all along the column's east channel. The channel is 11.1 um wide between the column and the egress engine, which gives about 173 tracks on M7, 231 on M5 and 308 on M3, and M7 also runs over the slices, which leaves room for power. The top logic's own area and the channels are where routing runs out first, and the top placement's congestion map is read before any channel is widened.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and bring their power straps up to M6 as block pins. The top routes signals up to M7, which is vertical, so top wires cross partitions only from north to south and turn in the channels. M8 and M9 carry the power mesh, fed from bumps on M9, which the IR analysis takes as its sources.

The static IR limit of 2% per rail is shared between the levels, because their drops add. A partition takes 0.5% and the top 1.5%, or 3.5 mV and 10.5 mV at the nominal 0.7 V. Each SRAM is taken at 2 mW, 30 mW per slice and 120 mW for the 60 macros. Channels between partitions are plain and at most 12 um wide.

The top's VSS drop is the thinnest of these margins. It reads 1.40% of the top's 1.5% (9.8 mV over slice 1, run top-signoff-4), and stacked on the slice's own drop at that point it reads 1.84% of the 2% (run own-checks-4), while VDD reads 0.76%. VSS is the worse rail because its bumps sit half a pitch off the VDD grid, so 560 of its feed points fall inside the L against 620 for VDD, and the nearest of them is 17.5 um from slice 1's centre, where the nearest VDD point is 4.9 um away. The margin stands as it is, because the load behind it is pessimistic twice over. Each slice counts with the power of its own whole run, 109.9 mW, in which sign-off adds the limits' 2 mW to each SRAM's own Liberty power of about 6.7 mW. At the 2 mW per SRAM of this specification a slice draws about 40 mW. The analysis also draws each partition's whole current at one point near its centre, where the top's drop peaks, instead of through the partition's M6 pins across its area. The figure is an estimate on the SRAMs' typical-only views.

Revision B0
-----------

Revision A0 is the base. Revision B0 adds the two changes of the requirements as scripts on the routed slice, with at most 200 cells added or moved per partition, and the SRAMs, ports, clock tree and top database unchanged.

- ECO 1, the new XON rule, adds headroom usage to the XON compare in the release pipeline. A0 already keeps the headroom-occupied flag there, so the change is one more term, and that path keeps slack for it.
- ECO 2, the lossless-drop flag and its port-priority, takes 7 flops, and one more holds bit 31 of a register write for the clear, since A0 captures only the lower 16 bits of the write data. They must see a drop and a register write in any cycle, so they join a free-running clock leaf next to the counter loop and the register read path, not a configuration leaf that opens only on writes (R9). A0 places 104 spare cells there after global placement, 12 of them scan flops on the free-running clock.

Each ECO is its own stage on a routed database: ECO 1 on the routed A0 slice, then ECO 2 on ECO 1's database, which gives B0. ECO 2 also runs alone on A0, for the case that ECO 1 is not approved. On the signed-off A0 slice B0 added 44 cells and moved none, using 18 spare gates and 8 spare flops, and each stage was proved equal to its RTL and shifted through every chain (*Thika-QM revision B0*).

Speed grade at 1 GHz
--------------------

The speed grade is revision B0's function with the core clock at 1.000 ns at SS, on the 900 MHz outlines, pins and LEF abstracts, so that it takes the same place in the chip. Its levels are ``qm_slice_1ghz``, ``qm_egress_1ghz`` and ``thika_qm_1ghz``. Each is a new implementation of B0's RTL (A0's RTL with both ECO patches, applied to a copy), not an ECO on B0's database, and each keeps the die, every signal and supply pin and the pin layers of its 900 MHz level. The footprint check compares each 1 GHz abstract with the 900 MHz one in outline and pins, supply pins included. Release 1.0's levels, constraints and results stay as they are.

The constraints of each mode follow the period: the clock, the maximum delay of one core period on the reset and crossing paths (1,000 ps, against 1,111 ps at 900 MHz), and the partitions' port budgets at 40% of the period (400 ps). The top's external port delays stay as they are (500, 390, 555 and 610 ps, and 4 ns on the register port), because the packet buffer, the MACs and the scheduler keep their own timing, so every top port loses the whole 111 ps inside the block. ``reg_clk`` and the shift clock stay at 10 ns. Every exception keeps its reason from the 900 MHz files.

Paths
~~~~~

The classes below are the worst setup slack of each kind of path in flat timing across the levels, in ``func`` at SS. The first column is revision B0 at 900 MHz (run flat-timing-b0-3), the second is B0's 900 MHz layouts timed with the 1 GHz constraints before any work (run flat-plan-1ghz-1, ``make flat-timing-plan-1ghz``), and the third is the speed grade (run flat-1ghz-2).

.. list-table:: Worst setup slack of each class of path at SS, flat (ps)
   :header-rows: 1

   * - Class
     - Paths
     - 900 MHz
     - 900 MHz layouts at 1 GHz
     - Speed grade
     - Fix
   * - Count update
     - the egress engine's event registers into the per-queue counts
     - +53.7
     - −57.3
     - +51.8
     - Repair at 1 GHz, with threshold swaps (the engine's SLVT share goes from 9.8% to 13.5%). The bench holds a queue's nonempty bit within 6 cycles of an accepted request, which the count update uses in full, so it takes no extra stage.
   * - Other logic
     - the egress engine's release arbiters
     - +75.8
     - −35.2
     - +48.0
     - As the count update, in the same repair.
   * - Ports
     - pin registers to top outputs (``xoff``, ``scan_out``)
     - +91.2
     - −19.8
     - +72.8
     - The top's new implementation, whose repair at 1 GHz works on these paths. The 256 ``xoff`` pin registers stay RVT.
   * - SRAM read
     - a slice's admission counter SRAM into the XOFF and drop flops
     - +126.4
     - +15.4
     - +64.7
     - Repair at 1 GHz in the slice; the SRAM clocks keep their lead on the registers.
   * - SRAM write
     - a slice's link pointer registers into the link banks
     - +140.2
     - +29.2
     - +91.8
     - None needed beyond the new implementation.
   * - Partition ports
     - crossbar, pool and register bus between partitions
     - +144.8
     - +33.8
     - +132.9
     - The 400 ps budget on each side; repeaters by the top's repair.
   * - Clock-gate enables
     - into the ICG enables of both partitions
     - +164.6
     - +53.6
     - +187.5
     - None needed.
   * - Pin registers
     - reset and data into the top's pin registers
     - +290.3
     - +179.3
     - +191.0
     - None needed.
   * - Reset
     - ``rst_n`` to the synchronizers, bounded to one period
     - +374.8
     - +263.8
     - +345.8
     - None needed.
   * - Crossing
     - the register port's qualified data, bounded to one period
     - +683.8
     - +572.8
     - +392.1
     - None needed.

Three classes fail at 1 GHz on the 900 MHz layouts, by up to 57 ps, and all three close in the new implementation with physical fixes alone, so the speed grade has no RTL change and B0's RTL is its RTL. The slice, the egress engine and the top each reached the new clock in their first runs with the 1 GHz constraints. What took work was area and hold in the egress engine and the clock tree at the top:

- The egress engine synthesized for 1 GHz mapped 127 um² more than for 900 MHz and routed at 51.11% of its core. It is therefore synthesized against the 900 MHz constraints, which gives the 900 MHz engine's netlist byte for byte, and the layout closes the rest with threshold swaps. Its scan chains are stitched within clock-gate groups where a flop of the group lies within 10 um more than the nearest other: a chain link between two gated subtrees needed a hold buffer, and 1,258 of the 1,445 hold buffers at the tree drove scan inputs (run record *Egress engine at 1 GHz on the 900 MHz outline*).
- On the global routes, repair resizes only the egress engine's failing paths. Resizing them all swapped 9,500 cells to a lower threshold, and the faster paths then took 874 hold buffers.
- At the top, the branch to the scheduler's pin registers under the engine came 70 ps late at FF and 26 ps early at SS on the global routes. Hold repair then put up to six delay cells on each scheduler input, and setup failed by 31 ps (run top-1ghz-1). The tree is repaired on the global routes before timing repair, and setup then met with +72 ps.
- Each scan chain of a level that keeps its 900 MHz pins starts and ends at the flops nearest those pins, and is threaded from flop to nearest flop in between.

Thresholds
~~~~~~~~~~

Repair uses LVT and SLVT only where a path needs them. The requirement allows 28% SLVT cells over the block, and each level has a share of its own, so that a level's repair cannot take another's room.

.. list-table:: SLVT cells by level
   :header-rows: 1

   * - Level
     - Share allowed
     - 900 MHz
     - 1 GHz
   * - Slice
     - 12%
     - 6.1%
     - 6.4% (1,968 of 30,574 cells)
   * - Egress engine
     - 25%
     - 9.8%
     - 13.5% (9,135 of 67,807)
   * - Top's own cells
     - 20%
     - 7.1%
     - 10.1% (1,020 of 10,148)
   * - Block
     - 28%
     - 7.4%
     - 9.0% (18,027 of 200,251)

At the allowed shares the block would hold (4 × 30,574 × 12% + 67,807 × 25% + 10,148 × 20%) / 200,251 = 16.8%, well within its 28%. The figures are those of ``make own-vt-1ghz`` on the routed levels, which also holds each level to its share (run own-checks-1ghz-2).

Hold
~~~~

Faster cells make hold harder, and hold is closed at FF. The flow's figures at FF on the routed levels are +7.1 ps in the slice, +8.7 ps in the egress engine and +14.9 ps at the top, against +8.8, +8.7 and +13.9 ps at 900 MHz, and flat timing across the levels reads +8.7 ps. Sign-off reads +9.7 ps in the slice, +8.9 ps in the egress engine and +13.0 ps at the top (runs slice-1ghz-signoff-2, egress-1ghz-signoff-2 and top-1ghz-signoff-2).

Area
~~~~

Each partition keeps its 900 MHz core, and its cells and taps must stay within 49.5% to 50.5% of it, hold buffers included. The slice's macros take 4,822 um² of its 18,220.3 um² core.

.. list-table:: Area of cells and taps within the utilization window
   :header-rows: 1

   * - Level
     - At 49.5%
     - At 50.5%
     - 900 MHz
     - 1 GHz
   * - Slice
     - 4,197.0 um²
     - 4,379.3 um²
     - 4,224.4 um² (49.65%)
     - 4,247.9 um² (49.78%)
   * - Egress engine
     - 7,965.0 um²
     - 8,125.9 um²
     - 8,034.1 um² (49.93%)
     - 8,013.7 um² (49.80%)

The slice could take 155 um² more than at 900 MHz, and takes 24. The egress engine could take 92 um² more, and takes 20 less, with fewer hold buffers than at 900 MHz. The engine stays under the locked ceiling of 66,000 synthesized cells, with its 61,019.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock. On the workload a slice draws 118.6 mW at 1 GHz against 109.9 mW, of which 107.4 mW are its 15 SRAMs (Liberty's power and the locked 2 mW each), and the egress engine 8.0 mW against 7.4 mW. The slice's own drop reads 0.489% of its 0.5% share and the egress engine's 0.226% (runs power-slice-1ghz-1 and power-egress-1ghz-1). Inside the partitions the grid stays as it is, because their M6 supply pins are those of the 900 MHz abstracts.

With the 900 MHz grid, the top's VSS drop read 1.51% at the 1 GHz power, over its 1.5% share, and VDD 0.84% (run ir-top-1ghz-2). The M9 straps and the bumps stay, so the change lies below them. M8 is the only layer over the partitions that runs east to west, and it carries the current from the bumps' columns across to the partitions' pins. Its straps are already at the layer's widest (2 um), so they are packed at the wide-metal spacing of 1.0 um, every 6.0 um per rail against 7.2 um. VSS then reads 1.41% and VDD 0.79% (run ir-grid-3), with the router clean and the setup at global route unchanged. Denser M7 straps, every 2.176 um against 2.7 um, were tried on top of that and dropped: the router left 61 markers and setup lost 25 ps at global route, since M7 is the top's only signal layer across the partitions (run ir-grid-4).

The analysis draws each partition's current at one node on each of its supply pins, at the partition's centre, so the figure also depends on how far from that node the top's M7 straps cross the pin. With the denser M7 of run ir-grid-4, VDD read 0.87% where the sparser M7 read 0.79%, although the grid held more metal. The margins above are therefore judged on the grid as built and not moved to suit the analysis. In the whole runs the top read 0.79% on VDD and 1.41% on VSS (run top-1ghz-signoff-2), and stacked through the levels the worst drop is 1.89% on VSS at slice 1 against the 2% (run own-checks-1ghz-2).

The grid generator ends each M9 strap at the last M8 strap of its net, so the packed M8 moved the north ends of the top's 55 long M9 straps by up to 0.67 um, and one VDD strap in the east arm ends 0.6 um lower. The straps' positions and widths stay, but the top's M9 supply pins are then not those of the 900 MHz abstract, and the footprint check fails on them (run footprint-1ghz-1). The grid script now gives every M9 strap and its pin the ends that it has in the 900 MHz layout, and M8 starts at 3.4 um in place of 4.0 um so that the last VDD strap of M8 ends below the VDD straps' 900 MHz end: a strap is only ever lengthened, since a shorter one could leave a via to M8 outside it. The footprint check then passes at every level (runs footprint-1ghz-2 and footprint-1ghz-3), and the whole runs above are of that layout.

Verification
------------

The specification and a Python reference model come before the RTL. The top-level testbench is self-checking and written from the *Thika-QM interface* by an engineer who writes none of the RTL, and each partition is tested where it stands in it. Its workload run measures the lowest slice rate against 722 Mcells/s and the longest XOFF latency against 6 cycles, and gives the activity for power. The *Thika-QM verification* note lists the runs.

The release protocol between the egress engine and the slices (availability, release and answer, with cut-through) is model-checked at two slices with two ports each, one queue and four pointers per slice, and the slice's link pipeline cycle by cycle at one slice with two ports, one queue and four pointers. Both check order, loss, duplication, packet interleaving and deadlock. The pipeline model follows the plan, with the link writes in one queue of variable delay and a two-entry heads buffer. The RTL's split entry, merging write buffer, eight-entry heads buffer and hold-backs were worked against the models' findings in the design review (R18, R21 to R23) rather than modelled. The *Thika-QM models* note gives what the models found, what they leave out and the test made from each counterexample. The *Thika-QM design review* maps every review finding to the run that covers it.
