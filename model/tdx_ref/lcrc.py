# ==========================================================================
# lcrc.py: frame CRC-32, polynomial 04C11DB7, initial value 0
# ==========================================================================

POLY = 0x04C11DB7
MASK = 0xFFFFFFFF


def _table():
    table = []
    for i in range(256):
        r = i << 24
        for _ in range(8):
            r = ((r << 1) ^ POLY) & MASK if r & 0x80000000 else (r << 1) & MASK
        table.append(r)
    return table


TABLE = _table()


def residue(dws, crc=0):
    """CRC register after feeding each DW from bit 31 down to bit 0."""
    for dw in dws:
        for shift in (24, 16, 8, 0):
            crc = ((crc << 8) & MASK) ^ TABLE[((crc >> 24) ^ (dw >> shift)) & 0xFF]
    return crc


def lcrc(dws):
    """LCRC of F0 up to the last payload DW."""
    return residue(dws)


def frame_good(frame_dws):
    """A frame including its LCRC DW is good when the residue is zero."""
    return len(frame_dws) >= 6 and len(frame_dws) <= 134 and residue(frame_dws) == 0
