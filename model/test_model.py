"""Hand-worked checks of the reference model against the interface rules."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from qm_model import ThikaQM, encode  # noqa: E402


def single(port, priority, egress_port=1, size=64, precedence=0):
    return encode(egress_port, priority, port, 1, 1, size, precedence)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        qm = ThikaQM()
        expected = {0x0000: 4, 0x0007: 4, 0x0008: 1, 0x0010: 64, 0x0018: 48, 0x0020: 80,
                    0x0028: 0x18, 0x0029: 1608, 0x002A: 0, 0x002B: 0, 0x002C: 2048,
                    0x002D: 0, 0x0030: 0, 0x0033: 0, 0x002E: 0, 0x3029: 1608,
                    0x4000: 0, 0x5000: 1760, 0x5001: 0, 0x5002: 1728, 0x5003: 0, 0x6000: 0}
        for address, value in expected.items():
            self.assertEqual(qm.read(address), value, hex(address))

    def test_write_masks_and_read_only_words(self):
        qm = ThikaQM()
        qm.write(0x1009, 0xFFFFFFFF)
        qm.write(0x1013, 0x12345678)
        qm.write(0x1029, 0xFFFFFFFF)
        qm.write(0x102C, 0)
        qm.write(0x5000, 0xFFFFFFFF)
        self.assertEqual(qm.read(0x1009), 7)
        self.assertEqual(qm.read(0x1013), 0x5678)
        self.assertEqual(qm.read(0x1029), 0xFFF)
        self.assertEqual(qm.read(0x102C), 2048)
        self.assertEqual(qm.read(0x5000), 0x3FFF)
        self.assertEqual(qm.read(0x5002), 0x3FFF - 32)

    def test_pool_free_never_below_zero(self):
        qm = ThikaQM()
        qm.write(0x5000, 20)
        self.assertEqual(qm.read(0x5002), 0)

    def test_drop_counter_saturates_and_clears(self):
        qm = ThikaQM()
        qm.slices[0].drop_cells = 0xFFFFFFFF
        self.assertEqual(qm.arrive(0, encode(1, 0, 0, 0, 1, 10)), "drop")
        self.assertEqual(qm.read(0x002A), 0xFFFFFFFF)
        qm.write(0x002A, 0x5)
        self.assertEqual(qm.read(0x002A), 0)


class Admission(unittest.TestCase):
    def test_guaranteed_then_shared_then_xoff_at_threshold(self):
        # Priority 3 is lossless by default: 4 guaranteed cells, then shared.
        # The shared limit is 1728 >> 1, far above XOFF 64, so XOFF rises on
        # the cell that brings S to 64, the 68th.
        qm = ThikaQM()
        for n in range(1, 69):
            self.assertEqual(qm.arrive(0, single(0, 3)), "admit")
            self.assertEqual(qm.slices[0].xoff[3], 1 if n == 68 else 0, n)
        self.assertEqual(qm.read(0x5001), 64)
        self.assertEqual(qm.read(0x5002), 1728 - 64)
        self.assertEqual(qm.read(0x0030), 1 << 3)
        self.assertEqual(qm.read(0x002C), 2048 - 68)

    def test_precedence_halves_the_shared_limit(self):
        # Pool free 64, alpha 0, no guaranteed cells. Precedence 2 admits
        # while k < (64 - k) >> 2, so 13 cells. Precedence 1 then starts from
        # free 51 and admits while k < (51 - k) >> 1, so 17 cells.
        qm = ThikaQM()
        qm.write(0x5000, 32 + 64)
        qm.write(0x0008, 0)
        qm.write(0x0000, 0)
        outcomes = [qm.arrive(0, single(0, 0, precedence=2)) for _ in range(20)]
        self.assertEqual(outcomes.count("admit"), 13)
        self.assertEqual(outcomes[:13], ["admit"] * 13)
        outcomes = [qm.arrive(0, single(1, 0, precedence=3)) for _ in range(5)]
        self.assertEqual(outcomes, ["drop"] * 5)
        outcomes = [qm.arrive(0, single(2, 0, precedence=1)) for _ in range(20)]
        self.assertEqual(outcomes.count("admit"), 17)
        self.assertEqual(qm.read(0x5001), 30)
        self.assertEqual(qm.read(0x002A), 7 + 5 + 3)

    def test_lossless_ignores_precedence(self):
        qm = ThikaQM()
        qm.write(0x0003, 0)
        self.assertEqual(qm.arrive(0, single(0, 3, precedence=3)), "admit")
        self.assertEqual(qm.read(0x5001), 1)

    def test_shared_reserve(self):
        # Shared needs free pointers above 2045: the 2nd and 3rd cells pass
        # at 2047 and 2046 free, the 4th fails at 2045.
        qm = ThikaQM()
        qm.write(0x0029, 2045)
        qm.write(0x0000, 1)
        outcomes = [qm.arrive(0, single(0, 0)) for _ in range(4)]
        self.assertEqual(outcomes, ["admit", "admit", "admit", "drop"])

    def test_pointer_reserve_and_truncation(self):
        # Port 1 opens a packet, port 0 then takes pointers down to 8 free.
        # Every cell now fails the pointer check, and port 1's next cell
        # becomes its packet's zero-byte end, on a reserved pointer.
        qm = ThikaQM()
        qm.write(0x0029, 0)
        qm.write(0x0008, 0)
        qm.write(0x5000, 0x3FFF)
        self.assertEqual(qm.arrive(0, encode(2, 0, 1, 1, 0, 256)), "admit")
        while qm.read(0x002C) > 8:
            self.assertEqual(qm.arrive(0, single(0, 0)), "admit")
        self.assertEqual(qm.arrive(0, single(0, 0)), "drop")
        self.assertEqual(qm.arrive(0, encode(2, 0, 1, 0, 0, 256)), "truncate")
        self.assertEqual(qm.arrive(0, encode(2, 0, 1, 0, 1, 30)), "drop")
        self.assertEqual(qm.slices[0].usage[8][1], 2)
        self.assertEqual(qm.read(0x002C), 7)
        self.assertEqual(qm.read(0x002B), 1)
        self.assertEqual(qm.read(0x002A), 2)

    def test_truncated_packet_answers(self):
        # Two guaranteed cells, an empty pool, a 4-cell packet of slice 2
        # port 1 to egress port 3 priority 0 (queue 0x18, global port 17).
        qm = ThikaQM()
        qm.write(0x2000, 2)
        qm.write(0x5000, 32)
        outcomes = [qm.arrive(2, encode(3, 0, 1, i == 0, i == 3, 256)) for i in range(4)]
        self.assertEqual(outcomes, ["admit", "admit", "truncate", "drop"])
        self.assertEqual(qm.read(0x4018), 3)
        self.assertEqual(qm.drain(), {0x18: [0x18A011, 0x182011, 0x184011]})
        self.assertEqual(qm.read(0x202B), 1)
        self.assertEqual(qm.read(0x202A), 1)
        self.assertEqual(qm.read(0x202C), 2048)
        self.assertEqual(qm.read(0x4018), 0)

    def test_failed_first_cell_drops_its_packet(self):
        qm = ThikaQM()
        qm.write(0x0000, 0)
        qm.write(0x5000, 32)
        outcomes = [qm.arrive(0, encode(1, 0, 4, i == 0, i == 2, 256)) for i in range(3)]
        self.assertEqual(outcomes, ["drop"] * 3)
        self.assertEqual(qm.arrive(0, encode(1, 0, 4, 0, 1, 9)), "drop")
        self.assertEqual(qm.read(0x002A), 4)
        self.assertEqual(qm.read(0x002B), 0)

    def test_packets_are_not_interleaved(self):
        # Ports 0 and 1 of slice 1 into queue 0x2A, cells a1 b1 a2 b2 a3.
        qm = ThikaQM()
        order = [(0, 1, 0, 11), (1, 1, 0, 21), (0, 0, 0, 12), (1, 0, 1, 22), (0, 0, 1, 13)]
        for port, first, last, size in order:
            self.assertEqual(qm.arrive(1, encode(5, 2, port, first, last, size)), "admit")
        sizes = [(desc >> 5) & 0x1FF for desc in qm.drain()[0x2A]]
        self.assertEqual(sizes, [11, 12, 13, 21, 22])


class Flow(unittest.TestCase):
    def setUp(self):
        # Lossless priority 4: one guaranteed cell, XOFF 4, XON 2, headroom 3,
        # alpha 0 and a pool free count of 3.
        self.qm = {}
        for revision in ("A0", "B0"):
            qm = ThikaQM(revision)
            qm.write(0x0004, 1)
            qm.write(0x0014, 4)
            qm.write(0x001C, 2)
            qm.write(0x0024, 3)
            qm.write(0x000C, 0)
            qm.write(0x5000, 32 + 3)
            self.qm[revision] = qm

    def fill(self, qm):
        # G, then S at limit 3, then S at limit 2 where S reaches the level
        # min(4, 2) and raises XOFF, then headroom at limit 1.
        xoff = []
        for _ in range(4):
            self.assertEqual(qm.arrive(0, single(0, 4, egress_port=2)), "admit")
            xoff.append(qm.slices[0].xoff[4])
        self.assertEqual(xoff, [0, 0, 1, 1])
        self.assertEqual(qm.slices[0].usage[4][1:], [1, 2, 1])
        self.assertEqual(qm.read(0x0032), 1 << 4)

    def release(self, qm):
        qm.slices[0].release(0x14)
        return qm.slices[0].xoff[4], qm.read(0x0032) >> 4 & 1

    def test_xon_in_a0_ignores_headroom(self):
        # A larger pool after the fill gives XOFF level 4 and XON level 2.
        # Releases of G, S, S, H: the first leaves S at 2, the second brings
        # it below 2 with H still 1.
        qm = self.qm["A0"]
        self.fill(qm)
        qm.write(0x5000, 32 + 2 + 20)
        self.assertEqual(self.release(qm), (1, 1))
        self.assertEqual(self.release(qm), (0, 1))
        self.assertEqual(self.release(qm), (0, 1))
        self.assertEqual(self.release(qm), (0, 0))

    def test_xon_in_b0_waits_for_headroom(self):
        qm = self.qm["B0"]
        self.fill(qm)
        qm.write(0x5000, 32 + 2 + 20)
        self.assertEqual(self.release(qm), (1, 1))
        self.assertEqual(self.release(qm), (1, 1))
        self.assertEqual(self.release(qm), (1, 1))
        self.assertEqual(self.release(qm), (0, 0))

    def test_xon_at_zero_shared_and_headroom_with_the_pool_empty(self):
        # Pool free 3 during the fill, then 0, so the XON level is 0 and the
        # threshold never clears. S at 0 with headroom full keeps XOFF, and
        # the release that leaves S and H at zero clears it.
        for revision, qm in self.qm.items():
            self.fill(qm)
            qm.write(0x5000, 32)
            self.assertEqual(qm.read(0x5002), 0)
            steps = [self.release(qm) for _ in range(4)]
            self.assertEqual(steps, [(1, 1), (1, 1), (1, 1), (0, 0)], revision)

    def test_headroom_charge_raises_xoff_at_zero_shared(self):
        qm = self.qm["A0"]
        qm.write(0x5000, 32)
        self.assertEqual(qm.arrive(0, single(1, 4)), "admit")
        self.assertEqual(qm.slices[0].xoff[12], 0)
        self.assertEqual(qm.arrive(0, single(1, 4)), "admit")
        self.assertEqual(qm.slices[0].usage[12][1:], [1, 0, 1])
        self.assertEqual(qm.slices[0].xoff[12], 1)

    def test_xon_above_xoff_acts_as_equal(self):
        # Pool far above the threshold, so the levels are XOFF 4 and XON 4.
        qm = self.qm["A0"]
        qm.write(0x5000, 2016)
        qm.write(0x001C, 10)
        for _ in range(5):
            qm.arrive(0, single(0, 4, egress_port=2))
        self.assertEqual(qm.slices[0].xoff[4], 1)
        self.assertEqual(self.release(qm), (1, 0))
        self.assertEqual(self.release(qm), (0, 0))

    def test_open_reading_of_the_own_charge(self):
        # Pool free 4, no guaranteed cells. The second cell brings S to 2:
        # the pool before its charge gives the level 3, after it 2. Only the
        # first is the model's reading, and the bit is marked as open.
        qm = self.qm["A0"]
        qm.write(0x5000, 32 + 4)
        qm.write(0x0004, 0)
        qm.write(0x0014, 64)
        slice_ = qm.slices[0]
        qm.arrive(0, single(0, 4))
        self.assertTrue(slice_.xoff_agrees(4))
        qm.arrive(0, single(0, 4))
        self.assertEqual(slice_.xoff[4], 0)
        self.assertFalse(slice_.xoff_agrees(4))
        qm.arrive(0, single(0, 4))
        self.assertEqual(slice_.usage[4][1:], [0, 2, 1])
        self.assertEqual(slice_.xoff[4], 1)
        self.assertTrue(slice_.xoff_agrees(4))

    def test_lossy_again_lowers_xoff(self):
        qm = self.qm["A0"]
        self.fill(qm)
        qm.write(0x0028, 0x08)
        self.assertEqual(qm.read(0x0030), 0)
        self.assertEqual(qm.read(0x0032), 1 << 4)
        qm.write(0x0028, 0x18)
        self.assertEqual(qm.read(0x0030), 0)

    def test_lossless_drop_flag(self):
        qm = self.qm["B0"]
        qm.write(0x0024, 1)
        qm.write(0x0004, 0)
        qm.write(0x5000, 32)
        self.assertEqual(qm.arrive(0, single(2, 4)), "admit")
        self.assertEqual(qm.arrive(0, single(2, 4)), "drop")
        self.assertEqual(qm.read(0x002D), 0x80000000 | 20)
        self.assertEqual(qm.arrive(0, single(5, 4)), "admit")
        self.assertEqual(qm.arrive(0, single(5, 4)), "drop")
        self.assertEqual(qm.read(0x002D), 0x80000000 | 20)
        qm.write(0x002D, 0x80000000)
        self.assertEqual(qm.read(0x002D), 20)
        self.assertEqual(qm.arrive(0, single(5, 4)), "drop")
        self.assertEqual(qm.read(0x002D), 0x80000000 | 44)
        self.assertEqual(self.qm["A0"].read(0x002D), 0)


class ReserveAndXon(unittest.TestCase):
    def setUp(self):
        # Lossy port 1 of priority 0 takes single cells until the slice's
        # free pointers reach SHARED_RESERVE 1900 (4 G and 144 S). Lossless
        # port 0 of priority 3, with XOFF 100, XON 80 and 60 of headroom,
        # then takes 4 G and, with shared admission closed, 60 H.
        self.qm = {}
        for revision in ("A0", "B0"):
            qm = ThikaQM(revision)
            qm.write(0x0029, 1900)
            qm.write(0x0013, 100)
            qm.write(0x001B, 80)
            qm.write(0x0023, 60)
            while qm.arrive(0, single(1, 0, egress_port=2)) == "admit":
                pass
            self.assertEqual(qm.read(0x002C), 1900)
            self.assertEqual(qm.read(0x5001), 144)
            outcomes = [qm.arrive(0, single(0, 3)) for _ in range(65)]
            self.assertEqual(outcomes, ["admit"] * 64 + ["drop"])
            self.assertEqual(qm.slices[0].usage[3][1:], [4, 0, 60])
            self.assertEqual(qm.read(0x002C), 1836)
            self.assertEqual(qm.slices[0].xoff[3], 1)
            self.qm[revision] = qm

    def release(self, qm):
        free_pointers = qm.read(0x002C)
        qm.slices[0].release(0x0B)
        return free_pointers, qm.slices[0].xoff[3], qm.slices[0].xoff_agrees(3)

    def test_xoff_stays_while_free_pointers_sit_within_the_gap(self):
        # The pool leaves an XON level of 80, so S = 0 is below it, but the
        # free pointers must also exceed 1900 + 20. Released G cells leave
        # headroom full.
        for revision, qm in self.qm.items():
            self.assertEqual(qm.slices[0].xon_level(3), 80)
            self.assertEqual(self.release(qm), (1836, 1, True), revision)
            self.assertEqual(self.release(qm), (1837, 1, True), revision)

    def test_xoff_clears_above_the_reserve_and_gap_in_a0(self):
        # With the reserve at 1818 the compare is against 1838, and it counts
        # the release's own pointer. The release that finds 1837 free sees
        # 1838 and keeps XOFF, the one that finds 1838 sees 1839 and clears.
        qm = self.qm["A0"]
        qm.write(0x0029, 1818)
        self.assertEqual(self.release(qm), (1836, 1, True))
        self.assertEqual(self.release(qm), (1837, 1, True))
        self.assertEqual(self.release(qm), (1838, 0, True))
        self.assertEqual(self.release(qm), (1839, 0, True))

    def test_xoff_in_b0_waits_for_empty_headroom(self):
        qm = self.qm["B0"]
        qm.write(0x0029, 1818)
        steps = [self.release(qm)[1] for _ in range(63)]
        self.assertEqual(steps, [1] * 63)
        self.assertEqual(qm.slices[0].usage[3][1:], [0, 0, 1])
        self.assertEqual(self.release(qm), (1899, 0, True))

    def test_gap_of_xon_above_xoff_is_zero(self):
        # XON 120 acts as 100, so the gap is 0 and the compare is against
        # the reserve itself. Counting its own pointer, the release that
        # finds 1836 free keeps XOFF and the one that finds 1837 clears it.
        qm = self.qm["A0"]
        qm.write(0x001B, 120)
        qm.write(0x0029, 1837)
        self.assertEqual(qm.slices[0].xon_level(3), 100)
        self.assertEqual(self.release(qm), (1836, 1, True))
        self.assertEqual(self.release(qm), (1837, 0, True))
        self.assertEqual(self.release(qm), (1838, 0, True))


class Markers(unittest.TestCase):
    def test_marker_is_charged_to_guaranteed(self):
        # Two guaranteed cells and an empty pool: the third cell of a packet
        # becomes its marker and brings G to 3. With GUARANTEED raised to 3
        # a new packet of the port-priority still fails, until a release.
        qm = ThikaQM()
        qm.write(0x2000, 2)
        qm.write(0x5000, 32)
        outcomes = [qm.arrive(2, encode(3, 0, 1, i == 0, i == 3, 256)) for i in range(4)]
        self.assertEqual(outcomes, ["admit", "admit", "truncate", "drop"])
        self.assertEqual(qm.slices[2].usage[8][1:], [3, 0, 0])
        qm.write(0x2000, 3)
        self.assertEqual(qm.arrive(2, single(1, 0, egress_port=3)), "drop")
        self.assertEqual(qm.arrive(2, single(2, 0, egress_port=3)), "admit")
        qm.slices[2].release(0x18)
        self.assertEqual(qm.slices[2].usage[8][1:], [2, 0, 0])
        self.assertEqual(qm.arrive(2, single(1, 0, egress_port=3)), "admit")

    def test_marker_release_credits_guaranteed(self):
        qm = ThikaQM()
        qm.write(0x2000, 2)
        qm.write(0x5000, 32)
        for i in range(4):
            qm.arrive(2, encode(3, 0, 1, i == 0, i == 3, 256))
        slice_ = qm.slices[2]
        counts = []
        while slice_.head_ready(0x18):
            slice_.release(0x18)
            counts.append(slice_.usage[8][1])
        self.assertEqual(counts, [2, 1, 0])

    def test_lossy_markers_leave_the_lossless_reserve(self):
        # Lossy priority 0 with 100 guaranteed cells and SHARED_RESERVE 100.
        # Port 0 fills its guarantee, port 1 fills its own and shared
        # admission down to the reserve. Each round releases one of port 0's
        # cells and offers a two-cell packet. Charged to G, a marker makes
        # the next round's packet wait, so the free pointers stay at 99 or
        # 100, and the lossless port-priority still finds its 4 G and 80 H.
        qm = ThikaQM()
        qm.write(0x0000, 100)
        qm.write(0x0029, 100)
        qm.write(0x0008, 0)
        qm.write(0x5000, 0x3FFF)
        for _ in range(100):
            self.assertEqual(qm.arrive(0, single(0, 0)), "admit")
        while qm.arrive(0, single(1, 0, egress_port=2)) == "admit":
            pass
        self.assertEqual(qm.read(0x002C), 100)
        slice_ = qm.slices[0]
        free_pointers = []
        outcomes = []
        for _ in range(100):
            slice_.release(0x08)
            outcomes.append(tuple(qm.arrive(0, encode(1, 0, 0, i == 0, i == 1, 256))
                                  for i in range(2)))
            free_pointers.append(qm.read(0x002C))
        self.assertEqual(outcomes, [("admit", "truncate"), ("drop", "drop")] * 50)
        self.assertEqual(free_pointers, [99, 100] * 50)
        self.assertEqual(slice_.usage[0][1], 100)
        self.assertEqual(qm.read(0x002B), 50)
        self.assertEqual(qm.read(0x002A), 101)
        outcomes = [qm.arrive(0, single(2, 3)) for _ in range(85)]
        self.assertEqual(outcomes, ["admit"] * 84 + ["drop"])
        self.assertEqual(slice_.usage[19][1:], [4, 0, 80])
        self.assertEqual(qm.read(0x002C), 16)


if __name__ == "__main__":
    unittest.main()
