"""Transaction-level reference model of Thika-QM."""

SLICES = 4
PORTS = 8
PRIORITIES = 8
QUEUES = 256
POINTER_SPACE = 2048
PORT_RESERVE = 8
POOL_GUARD = 32
SATURATE = 0xFFFFFFFF

GUARANTEED, SHARED, HEADROOM = 1, 2, 3

# XOFF details that the interface leaves open. The model follows one reading
# of each and keeps the XOFF bits of the others in parallel, so that cases
# check a bit only where every reading agrees.
OTHER_READINGS = ("pool_after_own_charge", "unchecked_cells_compare")

# Slice words, per-priority settings in groups of 8 below LOSSLESS
LOSSLESS_WORD = 0x028
SHARED_RESERVE_WORD = 0x029
DROP_CELLS_WORD = 0x02A
TRUNCATED_WORD = 0x02B
FREE_POINTERS_WORD = 0x02C
SPARE_WORD = 0x02D
XOFF_STATE_WORD = 0x030
HEADROOM_OCCUPIED_WORD = 0x032

# Top words
POOL_SIZE_WORD = 0x000
POOL_USED_WORD = 0x001
POOL_FREE_WORD = 0x002

EGRESS_PARTITION = 4
TOP_PARTITION = 5


def decode(desc):
    return {
        "egress_port": (desc >> 19) & 0x1F,
        "priority": (desc >> 16) & 0x7,
        "port": (desc >> 13) & 0x7,
        "first": (desc >> 12) & 1,
        "last": (desc >> 11) & 1,
        "bytes": (desc >> 2) & 0x1FF,
        "precedence": desc & 0x3,
    }


def encode(egress_port, priority, port, first, last, size, precedence=0):
    assert 1 <= size <= 256
    return ((egress_port & 0x1F) << 19 | (priority & 7) << 16 | (port & 7) << 13
            | (first & 1) << 12 | (last & 1) << 11 | (size & 0x1FF) << 2
            | (precedence & 3))


def answer(queue, first, last, size, global_port):
    return (queue << 16 | first << 15 | last << 14 | (size & 0x1FF) << 5
            | (global_port & 0x1F))


class Packet:
    def __init__(self, port):
        self.port = port
        self.cells = []
        self.closed = False


class PortState:
    def __init__(self):
        self.open = False
        self.dropping = False
        self.queue = 0
        self.priority = 0
        self.precedence = 0
        self.packet = None


class Slice:
    def __init__(self, index, top):
        self.index = index
        self.top = top
        self.guaranteed = [4] * PRIORITIES
        self.alpha = [1] * PRIORITIES
        self.xoff_threshold = [64] * PRIORITIES
        self.xon_threshold = [48] * PRIORITIES
        self.headroom = [80] * PRIORITIES
        self.lossless = 0x18
        self.shared_reserve = 1608
        self.drop_cells = 0
        self.truncated = 0
        self.lossless_drop = 0
        self.free_pointers = POINTER_SPACE
        self.ports = [PortState() for _ in range(PORTS)]
        self.usage = [[0, 0, 0, 0] for _ in range(PORTS * PRIORITIES)]
        self.xoff = [0] * (PORTS * PRIORITIES)
        self.other_readings = {name: [0] * (PORTS * PRIORITIES) for name in OTHER_READINGS}
        self.headroom_occupied = [0] * (PORTS * PRIORITIES)
        self.subqueues = [[] for _ in range(QUEUES)]

    def is_lossless(self, priority):
        return (self.lossless >> priority) & 1

    def shared_limit(self, priority, precedence):
        if self.is_lossless(priority):
            precedence = 0
        if precedence == 3:
            return 0
        return (self.top.pool_free() >> self.alpha[priority]) >> precedence

    def xoff_level(self, priority):
        return min(self.xoff_threshold[priority], self.shared_limit(priority, 0))

    def xon_level(self, priority):
        return max(0, self.xoff_level(priority) - self.gap(priority))

    # Admission of one descriptor
    def arrive(self, desc):
        fields = decode(desc)
        state = self.ports[fields["port"]]

        if fields["first"]:
            if state.open or state.dropping:
                raise ValueError("first cell on a port with an open packet")
            state.queue = fields["egress_port"] * 8 + fields["priority"]
            state.priority = fields["priority"]
            state.precedence = fields["precedence"]
        elif not (state.open or state.dropping):
            self.count_drop()
            return "drop"

        priority = state.priority
        port_priority = fields["port"] * 8 + priority
        usage = self.usage[port_priority]

        # Rest of a dropped or truncated packet
        if state.dropping:
            self.unchecked_xoff(port_priority, priority)
            self.count_drop()
            if fields["last"]:
                state.dropping = False
            return "drop"

        # Checks in order
        limit = self.shared_limit(priority, state.precedence)
        if self.free_pointers <= PORT_RESERVE:
            allowance = 0
        elif usage[GUARANTEED] < self.guaranteed[priority]:
            allowance = GUARANTEED
        elif usage[SHARED] < limit and self.free_pointers > self.shared_reserve:
            allowance = SHARED
        elif self.is_lossless(priority) and usage[HEADROOM] < self.headroom[priority]:
            allowance = HEADROOM
        else:
            allowance = 0
            if (self.free_pointers > PORT_RESERVE and self.is_lossless(priority)
                    and not self.lossless_drop >> 31):
                self.lossless_drop = 1 << 31 | port_priority

        # Charge
        if allowance:
            usage[allowance] += 1
            if allowance == SHARED:
                self.top.pool_used += 1
            if allowance == HEADROOM:
                self.headroom_occupied[port_priority] = 1
        self.arrival_xoff(port_priority, priority, allowance, limit)

        if allowance:
            if fields["first"]:
                state.packet = Packet(fields["port"])
                self.subqueues[state.queue].append(state.packet)
            self.link(state, fields, allowance, fields["bytes"])
            outcome = "admit"
        elif fields["first"]:
            self.count_drop()
            state.dropping = not fields["last"]
            outcome = "drop"
        else:
            # A marker is charged to G past the guarantee, so that markers
            # cannot hold pointers that no allowance counts
            usage[GUARANTEED] += 1
            self.truncated = min(self.truncated + 1, SATURATE)
            self.link(state, dict(fields, last=1), GUARANTEED, 0)
            state.dropping = not fields["last"]
            outcome = "truncate"

        state.open = (outcome == "admit" and not fields["last"])
        return outcome

    def link(self, state, fields, allowance, size):
        global_port = self.index * PORTS + fields["port"]
        desc = answer(state.queue, fields["first"], fields["last"], size, global_port)
        state.packet.cells.append((desc, allowance, state.priority))
        if fields["last"]:
            state.packet.closed = True
        self.free_pointers -= 1
        self.top.egress_count[state.queue] += 1

    def arrival_xoff(self, port_priority, priority, allowance, limit):
        if not self.is_lossless(priority):
            return
        shared = self.usage[port_priority][SHARED]

        def raises(level):
            return allowance == HEADROOM or (shared >= level and shared > 0)

        # The compare takes the shared limit that the admission used, from the
        # pool before this cell's own charge.
        level = min(self.xoff_threshold[priority], limit)
        if raises(level):
            self.xoff[port_priority] = 1
            self.other_readings["unchecked_cells_compare"][port_priority] = 1
        if raises(self.xoff_level(priority)):
            self.other_readings["pool_after_own_charge"][port_priority] = 1

    # Cells of a dropped packet are not checked and leave XOFF alone
    def unchecked_xoff(self, port_priority, priority):
        if not self.is_lossless(priority):
            return
        shared = self.usage[port_priority][SHARED]
        if shared >= self.xoff_level(priority) and shared > 0:
            self.other_readings["unchecked_cells_compare"][port_priority] = 1

    def xoff_agrees(self, port_priority):
        return all(bits[port_priority] == self.xoff[port_priority]
                   for bits in self.other_readings.values())

    def count_drop(self):
        self.drop_cells = min(self.drop_cells + 1, SATURATE)

    # Release of the head cell of a sub-queue
    def head_ready(self, queue):
        packets = self.subqueues[queue]
        return bool(packets) and bool(packets[0].cells)

    def release(self, queue):
        packet = self.subqueues[queue][0]
        desc, allowance, priority = packet.cells.pop(0)
        if packet.closed and not packet.cells:
            self.subqueues[queue].pop(0)
        port_priority = packet.port * 8 + priority
        usage = self.usage[port_priority]
        if allowance:
            usage[allowance] -= 1
        if not usage[HEADROOM]:
            self.headroom_occupied[port_priority] = 0
        self.free_pointers += 1
        self.release_xon(port_priority, priority)
        if allowance == SHARED:
            self.top.pool_used -= 1
        return desc, packet

    def gap(self, priority):
        return self.xoff_threshold[priority] - min(self.xon_threshold[priority],
                                                   self.xoff_threshold[priority])

    # The free pointers count the release's own pointer, but the pool is
    # taken before the release returns its own shared cell
    def xon_clears(self, port_priority, priority):
        shared = self.usage[port_priority][SHARED]
        headroom = self.usage[port_priority][HEADROOM]
        if shared == 0 and headroom == 0:
            return True
        if self.top.revision == "B0" and headroom:
            return False
        return (shared < self.xon_level(priority)
                and self.free_pointers > self.shared_reserve + self.gap(priority))

    def release_xon(self, port_priority, priority):
        if self.xon_clears(port_priority, priority):
            self.xoff[port_priority] = 0
        for bits in self.other_readings.values():
            if self.xon_clears(port_priority, priority):
                bits[port_priority] = 0

    def open_packets(self):
        return [p for p, state in enumerate(self.ports) if state.open or state.dropping]

    # Registers
    def read(self, word):
        if word < 0x028:
            index = word & 7
            group = word >> 3
            return [self.guaranteed, self.alpha, self.xoff_threshold,
                    self.xon_threshold, self.headroom][group][index]
        if word == LOSSLESS_WORD:
            return self.lossless
        if word == SHARED_RESERVE_WORD:
            return self.shared_reserve
        if word == DROP_CELLS_WORD:
            return self.drop_cells
        if word == TRUNCATED_WORD:
            return self.truncated
        if word == FREE_POINTERS_WORD:
            return self.free_pointers
        if word == SPARE_WORD:
            return self.lossless_drop if self.top.revision == "B0" else 0
        if word in (XOFF_STATE_WORD, XOFF_STATE_WORD + 1):
            return pack_bits(self.xoff, (word - XOFF_STATE_WORD) * 32)
        if word in (HEADROOM_OCCUPIED_WORD, HEADROOM_OCCUPIED_WORD + 1):
            return pack_bits(self.headroom_occupied, (word - HEADROOM_OCCUPIED_WORD) * 32)
        return 0

    def write(self, word, data):
        if word < 0x028:
            index = word & 7
            group = word >> 3
            table = [self.guaranteed, self.alpha, self.xoff_threshold,
                     self.xon_threshold, self.headroom][group]
            table[index] = data & (0x7 if group == 1 else 0xFFFF)
        elif word == LOSSLESS_WORD:
            self.lossless = data & 0xFF
            for port_priority in range(PORTS * PRIORITIES):
                if not self.is_lossless(port_priority % PRIORITIES):
                    self.xoff[port_priority] = 0
                    for bits in self.other_readings.values():
                        bits[port_priority] = 0
        elif word == SHARED_RESERVE_WORD:
            self.shared_reserve = data & 0xFFF
        elif word == DROP_CELLS_WORD:
            self.drop_cells = 0
        elif word == TRUNCATED_WORD:
            self.truncated = 0
        elif word == SPARE_WORD and self.top.revision == "B0" and data >> 31:
            # The clear takes the flag down and leaves the port-priority bits as they are.
            self.lossless_drop &= 0x3F


def pack_bits(bits, base):
    value = 0
    for i in range(32):
        value |= bits[base + i] << i
    return value


class ThikaQM:
    def __init__(self, revision="A0"):
        assert revision in ("A0", "B0")
        self.revision = revision
        self.pool_size = 1760
        self.pool_used = 0
        self.egress_count = [0] * QUEUES
        self.slices = [Slice(s, self) for s in range(SLICES)]

    def pool_free(self):
        return max(0, self.pool_size - self.pool_used - POOL_GUARD)

    def arrive(self, slice_index, desc):
        return self.slices[slice_index].arrive(desc)

    # Drain every linked cell, queue by queue
    def drain(self):
        answers = {}
        for queue in range(QUEUES):
            holders = [s for s in self.slices if s.subqueues[queue]]
            if len(holders) > 1:
                raise ValueError("queue %02x holds packets of several slices, "
                                 "so its answer order is not fixed" % queue)
            for slice_ in holders:
                while slice_.head_ready(queue):
                    desc, _ = slice_.release(queue)
                    self.egress_count[queue] -= 1
                    answers.setdefault(queue, []).append(desc)
                if slice_.subqueues[queue]:
                    raise ValueError("queue %02x waits for an open packet" % queue)
        return answers

    def read(self, address):
        partition, word = address >> 12, address & 0xFFF
        if partition < SLICES:
            return self.slices[partition].read(word)
        if partition == EGRESS_PARTITION:
            if word < QUEUES:
                return self.egress_count[word] & 0x7FFF
            return 0
        if partition == TOP_PARTITION:
            if word == POOL_SIZE_WORD:
                return self.pool_size
            if word == POOL_USED_WORD:
                return self.pool_used
            if word == POOL_FREE_WORD:
                return self.pool_free()
        return 0

    def write(self, address, data):
        partition, word = address >> 12, address & 0xFFF
        if partition < SLICES:
            self.slices[partition].write(word, data)
        elif partition == TOP_PARTITION and word == POOL_SIZE_WORD:
            self.pool_size = data & 0x3FFF
