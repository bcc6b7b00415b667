# ==========================================================================
# test_block.py: credits, registers and the partner's replays
# ==========================================================================

import unittest

from tdx_ref import Block, Credits, build_frame, KIND_COH, KIND_CFG
from tdx_ref.block import Sent, CORRUPT, SKIP, STALE, NOEND
from tdx_ref.credits import FLOOR, RESERVE, SHARE, WINDOW_RESET, QDEPTH, PORTS, CLASSES
from tdx_ref.walk import message_header


def coh(seq, *msgs):
    payload = []
    for length, cls, agent in msgs:
        payload += [message_header(length, cls, agent)] + [0] * (length - 1)
    return build_frame(seq, KIND_COH, payload)


class CreditTest(unittest.TestCase):
    def test_growth_to_window(self):
        c = Credits()
        for _ in range(40):
            c.announce(0, 0, 0)
            c.take(0, 0, 0)
        self.assertEqual(c.assigned[0][0][0], WINDOW_RESET)
        self.assertEqual(c.pool[0], QDEPTH - PORTS * CLASSES * FLOOR - (WINDOW_RESET - FLOOR))
        c.check()

    def test_quiet_take_returns_entry(self):
        c = Credits()
        c.announce(2, 1, 0)
        c.take(2, 1, 0, quiet=True)
        self.assertEqual(c.assigned[2][1][0], FLOOR)
        self.assertEqual(c.given[2][1][0], FLOOR + 1)
        c.check()

    def test_held_flits_grow_to_window(self):
        c = Credits()
        for _ in range(WINDOW_RESET):
            c.announce(1, 3, 2)
        self.assertEqual(c.assigned[1][3][2], WINDOW_RESET)
        self.assertEqual(c.given[1][3][2], WINDOW_RESET)
        # quiet takes return every entry above the floor, and the last takes keep it
        for _ in range(WINDOW_RESET):
            c.take(1, 3, 2, quiet=True)
        self.assertEqual(c.assigned[1][3][2], FLOOR)
        self.assertEqual(c.free(1, 3, 2, WINDOW_RESET), FLOOR)
        c.check()

    def test_take_at_floor_returns_credit(self):
        c = Credits()
        c.window = FLOOR
        c.announce(3, 0, 1)
        self.assertEqual(c.assigned[3][0][1], FLOOR)
        c.take(3, 0, 1, quiet=True)
        self.assertEqual(c.assigned[3][0][1], FLOOR)
        self.assertEqual(c.given[3][0][1], FLOOR + 1)
        c.check()

    def test_hold_stops_growth_past_share(self):
        c = Credits()
        for _ in range(SHARE - FLOOR):
            c.announce(0, 2, 0, hold=True)
        self.assertEqual(c.assigned[0][2][0], SHARE)
        c.announce(0, 2, 0, hold=True)
        self.assertEqual(c.assigned[0][2][0], SHARE)
        c.announce(0, 2, 0)
        self.assertEqual(c.assigned[0][2][0], SHARE + 1)
        c.check()

    def test_reclaim_below_level(self):
        c = Credits()
        c.reclaim = 255
        for _ in range(3):
            c.announce(1, 2, 1)
        for _ in range(3):
            c.take(1, 2, 1)
        self.assertEqual(c.assigned[1][2][1], FLOOR)
        self.assertEqual(c.given[1][2][1], FLOOR + 3)
        c.check()

    @staticmethod
    def fill(c, a, ports):
        # the partner sends only while it holds a credit
        for _ in range(30):
            for p in ports:
                for cl in range(CLASSES):
                    if c.occ[p][a][cl] < c.assigned[p][a][cl]:
                        c.announce(p, a, cl)

    def test_pool_exhausted(self):
        # with every entry at its share or past it, the reserve goes too
        c = Credits()
        self.fill(c, 5, range(PORTS))
        self.assertEqual(c.pool[5], 0)
        self.assertEqual(sum(c.assigned[p][5][cl] for p in range(PORTS) for cl in range(CLASSES)), QDEPTH)
        self.assertTrue(all(c.assigned[p][5][cl] >= SHARE for p in range(PORTS) for cl in range(CLASSES)))
        c.check()

    def test_reserve_kept_for_floor(self):
        c = Credits()
        self.fill(c, 1, range(3))
        self.assertEqual(c.pool[1], RESERVE)
        self.assertTrue(c.reserve_kept(1))
        c.check()

    def test_reserve_kept_below_share_while_sending(self):
        c = Credits()
        c.window = 255
        for cl in range(CLASSES):
            c.announce(3, 2, cl)
        self.fill(c, 2, range(3))
        self.assertEqual(c.pool[2], RESERVE)
        # port 3 stops below its share, and the others take the reserve
        c.rest()
        self.assertFalse(c.reserve_kept(2))
        for _ in range(RESERVE):
            for p in range(3):
                c.take(p, 2, 0)
                c.announce(p, 2, 0)
        self.assertEqual(c.pool[2], 0)
        self.assertEqual(c.assigned[3][2], [FLOOR + 1] * CLASSES)
        c.check()

    def test_take_above_share_with_and_without_reserve(self):
        # kept for the fourth port's floor: the take returns its entry
        c = Credits()
        self.fill(c, 0, range(3))
        c.take(0, 0, 0)
        self.assertEqual(c.pool[0], RESERVE + 1)
        # every entry past its floor and share: the take returns its credit
        c = Credits()
        self.fill(c, 0, range(PORTS))
        assigned = c.assigned[0][0][0]
        self.assertGreater(assigned, SHARE)
        c.take(0, 0, 0)
        self.assertEqual(c.assigned[0][0][0], assigned)
        self.assertEqual(c.pool[0], 0)
        self.assertEqual(c.given[0][0][0], assigned + 1)
        c.check()

    def test_open_reserve_is_unsure(self):
        c = Credits()
        c.kept[4] = None
        self.fill(c, 4, range(3))
        self.assertEqual(c.unsure, {4})
        c.kept = {}
        self.fill(c, 3, range(3))
        self.assertEqual(c.unsure, {4})
        c.check()

    def test_share_returns_to_late_port(self):
        c = Credits()
        # three ports take the pool, then the fourth starts at its floor
        for _ in range(40):
            for p in range(3):
                for cl in range(3):
                    c.announce(p, 4, cl)
                    c.take(p, 4, cl)
        self.assertIn(c.pool[4], (RESERVE, RESERVE + 1))
        for _ in range(40):
            for p in range(4):
                for cl in range(3):
                    c.announce(p, 4, cl)
                    c.take(p, 4, cl)
        self.assertTrue(all(c.assigned[3][4][cl] >= SHARE for cl in range(3)))
        c.check()

    def test_flush_keeps_queued(self):
        c = Credits()
        for _ in range(6):
            c.announce(2, 0, 0)
        c.flush(2)
        self.assertEqual(c.assigned[2][0][0], 6)
        self.assertEqual(c.given[2][0][0], 0)
        for _ in range(6):
            c.take(2, 0, 0)
        self.assertEqual(c.given[2][0][0], 6)
        c.check()


class BlockTest(unittest.TestCase):
    def test_tags_count_per_port_and_agent(self):
        b = Block()
        b.receive(0, coh(0, (1, 0, 1), (2, 1, 1), (1, 2, 0)).dws)
        b.receive(1, coh(0, (1, 0, 1)).dws)
        out = b.drain()
        tags = [(agent, port, tag & 0xFFFF) for agent, port, tag, _, _ in out]
        self.assertEqual(tags, [(0, 0, 0), (1, 0, 0), (1, 0, 1), (1, 1, 0)])

    def test_disabled_agent_returns_credit(self):
        b = Block()
        b.receive(3, build_frame(0, KIND_CFG, [0x0, 0x3E]).dws)
        b.receive(3, coh(1, (1, 0, 0)).dws)
        b.spend(3, coh(1, (1, 0, 0)).dws)
        self.assertEqual(b.drain(), [])
        self.assertEqual(b.free(3, 0, 0), FLOOR)

    def test_port_order_of_writes(self):
        b = Block()
        b.write_cycle({3: [(0x8, 9)], 0: [(0x8, 5)], 1: [(0x4, 0)]})
        self.assertEqual(b.regs[0x8], 9)
        self.assertEqual(b.regs[0x4], 0)

    def test_partner_replays(self):
        b = Block()
        frames = [coh(s, (1, 0, 0)) for s in range(4)]
        items = [Sent(frames[0]), Sent(frames[1], CORRUPT, 6, 1), Sent(frames[2], pause=True),
                 Sent(frames[3], SKIP), Sent(coh(4, (1, 1, 0)), pause=True)]
        b.send(0, items)
        replies = [(r.nak, r.seq) for r in b.replies[0]]
        self.assertEqual(replies, [(False, 0), (True, 0), (False, 1), (False, 2), (True, 2), (False, 3), (False, 4)])
        self.assertEqual(len(b.drain()), 5)

    def test_stale_and_noend(self):
        b = Block()
        f0 = coh(0, (1, 0, 0))
        b.send(0, [Sent(f0, pause=True), Sent(f0, STALE, pause=True), Sent(coh(1, (1, 0, 0)), NOEND, pause=True)])
        replies = [(r.nak, r.seq) for r in b.replies[0]]
        self.assertEqual(replies, [(False, 0), (False, 0), (True, 0), (False, 1)])
        self.assertEqual(len(b.drain()), 2)


if __name__ == "__main__":
    unittest.main()
