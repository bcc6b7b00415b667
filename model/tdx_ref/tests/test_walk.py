# ==========================================================================
# test_walk.py: message walk, dispositions, flits and tags
# ==========================================================================

import unittest

from tdx_ref import walk, config_pairs, flit_dws, tag_of
from tdx_ref.walk import message_header, DELIVER, DROP_CREDIT, DROP_NONE


class WalkTest(unittest.TestCase):
    def test_lengths_and_fields(self):
        payload = []
        for length in range(1, 9):
            payload += [message_header(length, length % 3, length % 6, length)] + [length] * (length - 1)
        msgs = walk(payload)
        self.assertEqual([m.length for m in msgs], list(range(1, 9)))
        self.assertTrue(all(m.disposition == DELIVER for m in msgs))
        self.assertEqual(msgs[4].agent, 5)
        self.assertEqual(msgs[4].cls, 2)

    def test_pad_ends_walk(self):
        payload = [message_header(1, 0, 0), message_header(1, 3, 0), message_header(1, 0, 1)]
        msgs = walk(payload)
        self.assertEqual(len(msgs), 1)

    def test_drops(self):
        payload = [message_header(1, 0, 6), message_header(1, 1, 7), message_header(2, 5, 1), 0,
                   message_header(1, 2, 3)]
        msgs = walk(payload, enable=0x37)
        self.assertEqual([m.disposition for m in msgs], [DROP_NONE, DROP_NONE, DROP_NONE, DROP_CREDIT])
        self.assertFalse(msgs[0].holds_credit)
        self.assertTrue(msgs[3].holds_credit)

    def test_truncated(self):
        payload = [message_header(2, 0, 0), 1, message_header(4, 1, 1), 2]
        msgs = walk(payload)
        self.assertEqual(len(msgs), 2)
        self.assertEqual(msgs[1].disposition, DROP_NONE)
        self.assertFalse(msgs[1].holds_credit)

    def test_flit_and_tag(self):
        msg = walk([message_header(3, 2, 4, 0x7FFFFF), 0xAAAA, 0xBBBB])[0]
        self.assertEqual(flit_dws(msg)[3:], [0] * 5)
        self.assertEqual(flit_dws(msg)[1:3], [0xAAAA, 0xBBBB])
        tag = tag_of(0x12345, msg, 3)
        self.assertEqual(tag & 0xFFFF, 0x2345)
        self.assertEqual((tag >> 16) & 7, 2)
        self.assertEqual((tag >> 19) & 3, 2)
        self.assertEqual((tag >> 21) & 3, 3)
        self.assertEqual(tag >> 23, 0)

    def test_config_pairs(self):
        self.assertEqual(config_pairs([0x0, 0x3F, 0x8, 6, 0x4]), [(0x0, 0x3F), (0x8, 6)])
        self.assertEqual(config_pairs([]), [])


if __name__ == "__main__":
    unittest.main()
