# ==========================================================================
# test_link.py: sequence rules, acks and naks
# ==========================================================================

import unittest

from tdx_ref import Receiver, Reply, build_frame, KIND_COH


def good(seq):
    return build_frame(seq, KIND_COH, [0]).dws


def bad(seq):
    dws = good(seq)
    dws[5] ^= 1
    return dws


class ReceiverTest(unittest.TestCase):
    def test_in_order(self):
        r = Receiver()
        for seq in range(5):
            self.assertEqual(r.resolve(good(seq)), (True, Reply(False, seq)))

    def test_nak_once_then_silent(self):
        r = Receiver()
        r.resolve(good(0))
        self.assertEqual(r.resolve(bad(1)), (False, Reply(True, 0)))
        self.assertEqual(r.resolve(good(2)), (False, None))
        self.assertEqual(r.resolve(bad(2)), (False, None))
        self.assertEqual(r.resolve(good(1)), (True, Reply(False, 1)))
        self.assertEqual(r.resolve(good(3)), (False, Reply(True, 1)))

    def test_duplicate_acked_even_with_nak_pending(self):
        r = Receiver()
        r.resolve(good(0))
        r.resolve(good(1))
        self.assertEqual(r.resolve(good(0)), (False, Reply(False, 1)))
        r.resolve(good(5))
        self.assertEqual(r.resolve(good(1)), (False, Reply(False, 1)))

    def test_nak_after_reset_carries_4095(self):
        r = Receiver()
        self.assertEqual(r.resolve(good(1)), (False, Reply(True, 4095)))

    def test_wrap(self):
        r = Receiver()
        r.expected = 4095
        self.assertEqual(r.resolve(good(4095)), (True, Reply(False, 4095)))
        self.assertEqual(r.resolve(good(0)), (True, Reply(False, 0)))
        # 2048 behind is a duplicate, 2049 behind is ahead
        r.expected = 2048
        self.assertEqual(r.resolve(good(0))[1], Reply(False, 2047))
        r.expected = 2049
        self.assertEqual(r.resolve(good(0))[1], Reply(True, 2048))


if __name__ == "__main__":
    unittest.main()
