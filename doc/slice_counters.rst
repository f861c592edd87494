Slice counters and admission
============================

The arrival unit of a slice (``qm_slice_arrival``) decides for every descriptor whether it is
admitted, dropped or truncated, and keeps the per-port-priority counts that those decisions rest
on. It also raises and clears XOFF, returns shared cells to the pool, and holds the slice
registers. The link unit downstream allocates the pointer and links the cell. This note follows
a cell through the unit, then the release side, and ends with reset and the registers. The rules
themselves are in the Thika-QM interface (sections Admission, XOFF and XON, Registers and
Resets) and are not repeated here.

The arrival pipeline
--------------------

Edges are counted from the cycle ``c`` in which the descriptor was at the top pins. The top
registers it once, so it reaches the slice in cycle ``c+1``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - What happens in the cycle before it
   * - c+1
     - input flop
     - Descriptor taken from ``ing_valid`` and ``ing_desc`` once ingress accept is on.
   * - c+2
     - counter read address, lookup stage
     - The port's packet header gives queue, priority and precedence for a later cell. The
       port-priority addresses the admissions and releases A memories. The priority's limits
       are selected and turned into compare offsets, and the forwarding hits are found.
   * - c+3
     - decision register, XOFF flops
     - The counter words arrive (240 ps after the edge). Usages are compared, the allowance is
       chosen in order, XOFF is set, and the arrival message to the link unit is loaded with
       ``pool_charge``.
   * - c+4
     - admissions memory, flop copies, drop counters
     - The new admitted word is written from the decision register.

The decision register is the arrival message itself (``arrival_valid`` to
``arrival_allowance``), so ``arrival_*`` load at edge c+3 and XOFF reaches the top pins in cycle
c+5.

The packet header of each port (queue and drop precedence of the open packet) loads when a
first cell leaves the input flop, so a later cell in the very next cycle already finds it. The
packet state (idle, open, dropping) changes at the decision edge, and the next cell of the port
decides one edge later, so it reads that state without forwarding.

Forwarding
----------

A cell reads its admitted word at edge c+2, but the two cells ahead of it write theirs at edges
c+2 and c+3, too late for the read (a read in the cycle of a write to the same word returns the
old word). Both newer words are still in flops in cycle c+3: the cell one ahead sits in the
decision register and the cell two ahead in the written register. The lookup stage compares the
port-priorities a cycle early and stores two hit flags, so the decision cycle only sees a
three-way mux with registered selects. The newer hit wins.

Released counts are never forwarded as words. Instead the decision counts the releases that
are missing from the word read at c+2. A release writes releases A two edges after it is
presented, so in cycle c+2 the releases in the update stage, the fetch stage and at the input
are all missing from the read. Their number per allowance (0 to 3) is folded into the compare
offsets. A release at the input in cycle c+3 is the fourth, and enters the decision through the
adder's carry input. Arrivals only touch admitted counts and releases only touch released
counts, so a release and an arrival of one port-priority in the same cycle are each counted
once, whatever their order.

For example, with cells A, B and C of port-priority 12 at the pins in cycles 100, 101 and 102,
and a guaranteed release of port-priority 12 presented in cycle 104:

- A decides at edge 103 from the memory word.
- B decides at edge 104 from A's word in the decision register, and counts the release through
  the carry input.
- C decides at edge 105 from B's word in the decision register. Its lookup stage ran in cycle
  104, so it counts the same release in its offset.

Compares
--------

A compare such as "guaranteed usage below ``GUARANTEED[r]``" would need a subtraction, then a
comparison, after the memory read. We fold both into one sum instead:

``usage - limit = admitted + ~released + offset + carry``

where the lookup stage computes ``offset = -(limit + pending)`` and the carry input is 1 unless
a release is at the input. The sign bit of the 16-bit sum is the result. This is exact because
a usage never exceeds the 2,048 pointers of the slice and every limit is at most 2^15:
``GUARANTEED`` and ``HEADROOM`` values of 2^15 and above are taken as 2^15, which no usage
reaches. Six such sums run in parallel: guaranteed, shared limit, headroom, the effective XOFF
level, the effective XOFF level less one (for the case where the cell itself is charged to
shared) and one (for "S is zero").

The pointer checks (``free_pointers`` less the arrival presented in this cycle, above 8 and above
``SHARED_RESERVE``) start from flops and run beside the memory read.

Release side
------------

A release is presented by the link unit in cycle ``r`` as ``release_valid``,
``release_port_priority`` and ``release_allowance``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - What happens in the cycle before it
   * - r
     - releases B read address, fetch stage
     - ``pool_release`` is loaded for a shared release.
   * - r+1
     - update stage
     - The releases B word, or the forwarded word of one of the two releases ahead, gets one more
       on the allowance that the cell was charged to. The shared and headroom admitted counts
       are taken from the flop copies, or from the decision register if it holds that
       port-priority.
   * - r+2
     - releases A and B, XOFF and headroom flags
     - Both copies are written. The XON check compares the admitted counts (again forwarded
       from the decision register) with the new released counts.

Releases B is read and written only by this pipeline, and releases A only written by it, so each
memory keeps one reader and one writer. Releases of one port-priority may come in consecutive
cycles, and they forward their words in the same way as the arrivals do.

The flop copies hold the shared and headroom admitted counts of all 64 port-priorities. They
are written together with the admissions memory, from the decision register, so they always
equal its contents. The check therefore sees every decision up to the edge before its own.

Memory words
------------

All three counter memories use the same layout, one 64-bit word per port-priority (local port
times 8 plus priority). Counts are 16 bits and wrap, and a usage is admitted less released,
modulo 2^16.

.. list-table::
   :header-rows: 1

   * - Bits
     - Admissions
     - Releases A and B
   * - 15:0
     - guaranteed admitted
     - guaranteed released
   * - 31:16
     - shared admitted
     - shared released
   * - 47:32
     - headroom admitted
     - headroom released
   * - 63:48
     - zero
     - zero

XOFF and XON
------------

XOFF is set at the decision edge by a checked cell of a lossless priority that is charged to
headroom, or whose shared usage after the charge reaches the effective XOFF level and is above
zero. Cells that a dropping port discards, and later cells on a port with no open packet, are
not checked and never set XOFF.

XON is evaluated on every release, including the release of a truncation marker, at edge r+2. A
port-priority in XOFF is cleared when its shared usage after the release is below the effective
XON level or is zero. When a set and a clear of one bit meet at one edge, the set wins. XOFF bits
of priorities that are not lossless are held low, so a write to ``LOSSLESS`` that makes a
priority lossy clears its bits at the next edge.

The headroom-occupied flag of a port-priority is set at the decision edge of a headroom charge,
and cleared by a release after which headroom usage is zero. A set wins here as well.

The effective levels come from a small pipeline per priority, fed by ``pool_free``. The port flop
takes ``pool_free``, the next edge loads ``pool_free >> ALPHA[r]`` (the shared base) and the
effective XOFF level, and the edge after that the effective XON level. A decision at edge ``e``
therefore uses the ``pool_free`` that the slice saw in cycle ``e-3``, which is the slice's share
of the pool loop that the top's guard covers. ``pool_charge`` leaves from the decision register
one cycle after the decision.

Revision B0 adds "and headroom usage is zero" to the XON condition. The release check already
computes that term for the headroom-occupied flag, from flops at the start of cycle r+2, so the
change is one AND gate in front of the XOFF clear, with the slack of a path that starts at
registers.

Reset, counter clear and ingress accept
---------------------------------------

The counter memories are not reset. After every core reset a 7-bit startup counter writes zero
to word n of all three memories and of the flop copies at edge n+2 (edge 0 is the first rising
edge with ``rst_n`` high, and the slice's synchronizer releases its reset after edge 1). The
clear is done at edge 65. The same counter then turns ingress accept on, and the input flop
takes its first descriptor at edge 81, which was at the top pins in cycle 80. No release can
arrive during the clear because no cell has been linked yet.

Registers
---------

The register bus is on the core clock. ``cfg_req`` is a one-cycle pulse with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The request loads at the next edge, a write lands at the edge
after that, and ``cfg_ack`` with ``cfg_rdata`` is high for one cycle, two cycles after the
request. ``cfg_rdata`` is zero outside an answer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Words
     - Implementation
   * - ``GUARANTEED``, ``ALPHA``, ``XOFF``, ``XON``, ``HEADROOM``, ``LOSSLESS``,
       ``SHARED_RESERVE``
     - One clock gate per word, opened by a write to that word and during reset. Reset
       values as in the interface.
   * - ``DROP_CELLS``, ``TRUNCATED``
     - Free-running 32-bit saturating counters, counted one edge after the decision. A write
       clears the counter, and a count at the same edge leaves it at 1.
   * - ``FREE_POINTERS``
     - The link unit's ``free_pointers`` register, read as is.
   * - ``XOFF_STATE``, ``HEADROOM_OCCUPIED``
     - The 64 XOFF flops and the 64 headroom-occupied flags.
   * - 0x02D and unlisted words
     - Read zero, writes are ignored.

A setting is used by the lookup stage in the cycle after it loads, and the effective levels
follow two cycles later. Every cell that is at the pins 8 cycles after the acknowledge sees the
new value.

Revision B0 puts the lossless-drop flag at 0x02D. It is 7 flops (the flag and the first
port-priority) on the free-running clock, placed next to the decision logic and the read mux,
because a drop must load them in cycles without a register write. They load at the decision
edge from the same terms that choose the allowance: a checked cell of a lossless priority that
passes the pointer check and fails all three allowances. A write of 1 to bit 31 clears the flag,
and a drop in the same cycle sets it again with its own port-priority.

Timing
------

Three paths are long, and each is marked in the source:

- the decision path, from the counter memories through the forwarding mux, the six sums, the
  allowance order and the XOFF set, into the decision register and the 64 XOFF flops;
- the release update, from the releases B read through the forwarding mux and the increment;
- the lookup offsets, from the input flop through the header mux, the priority select and the
  offset adders.

Synthesis of the unit alone, with the typical-only SRAM view and the slow-corner cells, gives
13,126 cells of which 3,849 are flops at the 1,111 ps clock. Built for speed, the three paths
above come to about 650 ps each and the period to 712 ps. These figures are estimates
without placement. About 2,000 of the flops are the flop copies.

Assertions
----------

The RTL asserts that no usage (in the decision and in the XON check) exceeds the pointer space,
which catches an underflow of any count, that every forwarding hit finds the stage it expects
holding the same port-priority, that a cell gets at most one allowance and one outcome, that a
truncation marker always has a pointer, and that no descriptor or release is seen during the
counter clear.
