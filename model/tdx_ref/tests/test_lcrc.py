# ==========================================================================
# test_lcrc.py: LCRC and frame layout
# ==========================================================================

import unittest

from tdx_ref import lcrc, residue, frame_good, build_frame, KIND_COH, KIND_CFG


def bitwise(dws):
    crc = 0
    for dw in dws:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (dw >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


class LcrcTest(unittest.TestCase):
    def test_table_matches_bitwise(self):
        data = [0x00000001, 0x74000000, 0x00001E2C, 0xDEADBEEF, 0x12345678, 0xFFFFFFFF]
        for n in range(1, len(data) + 1):
            self.assertEqual(lcrc(data[:n]), bitwise(data[:n]))

    def test_known_value(self):
        # one set bit at the end gives the polynomial itself
        self.assertEqual(lcrc([0x00000001]), 0x04C11DB7)
        self.assertEqual(lcrc([0x00000000]), 0)

    def test_residue_zero_and_zero_padding(self):
        frame = build_frame(5, KIND_COH, [1, 2, 3])
        self.assertEqual(residue(frame.dws), 0)
        self.assertEqual(residue([0, 0] + frame.dws + [0, 0, 0]), 0)

    def test_single_bit_errors_fail(self):
        frame = build_frame(7, KIND_CFG, [0, 0x3F])
        for i in range(len(frame.dws)):
            for bit in (0, 13, 31):
                bad = list(frame.dws)
                bad[i] ^= 1 << bit
                self.assertFalse(frame_good(bad))

    def test_frame_layout(self):
        frame = build_frame(0x1234, KIND_COH, [9] * 128)
        self.assertEqual(len(frame.dws), 134)
        self.assertEqual(frame.dws[0], 0x234)
        self.assertEqual(frame.dws[1] >> 24, 0x74)
        self.assertEqual(frame.dws[2] & 0xFFFF, 0x1E2C)
        self.assertTrue(frame_good(frame.dws))
        with self.assertRaises(ValueError):
            build_frame(0, KIND_COH, [0] * 129)

    def test_length_limits(self):
        self.assertFalse(frame_good([0, 0, 0, 0, 0]))
        long = [0] * 140
        self.assertFalse(frame_good(long))


if __name__ == "__main__":
    unittest.main()
