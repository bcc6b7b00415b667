# ==========================================================================
# frames.py: frame layout and TLP kinds
# ==========================================================================

from dataclasses import dataclass, field

from .lcrc import lcrc

COH_VENDOR = 0x1E2C
CFG_VENDOR = 0x7D5A
TLP_VDM = 0x74
MAX_PAYLOAD = 128
MAX_FRAME = 134
MIN_FRAME = 6

KIND_COH = "coh"
KIND_CFG = "cfg"
KIND_OTHER = "other"


@dataclass
class Frame:
    """One frame as the partner keeps it: F0, H0 to H3, payload, LCRC."""

    seq: int
    dws: list
    kind: str = KIND_COH

    @property
    def payload(self):
        return self.dws[5:-1]

    def __len__(self):
        return len(self.dws)


def header(kind, seq, rest=(0, 0, 0, 0)):
    """F0 and H0 to H3 for a TLP kind; rest gives the unchecked bits."""
    h0, h1, h2, h3 = rest
    h0 &= 0x00FFFFFF
    h1 &= 0xFFFF0000
    if kind == KIND_COH:
        h0 |= TLP_VDM << 24
        h1 |= COH_VENDOR
    elif kind == KIND_CFG:
        h0 |= TLP_VDM << 24
        h1 |= CFG_VENDOR
    else:
        h0 |= 0x70 << 24
        h1 |= COH_VENDOR
    return [seq & 0xFFF, h0, h1, h2 & 0xFFFFFFFF, h3 & 0xFFFFFFFF]


def build_frame(seq, kind, payload, rest=(0, 0, 0, 0)):
    if len(payload) > MAX_PAYLOAD:
        raise ValueError("payload over 128 DWs")
    body = header(kind, seq, rest) + [d & 0xFFFFFFFF for d in payload]
    return Frame(seq & 0xFFF, body + [lcrc(body)], kind)


def tlp_kind(dws):
    """Kind of a good frame from its header DWs."""
    if (dws[1] >> 24) == TLP_VDM and (dws[2] & 0xFFFF) == COH_VENDOR:
        return KIND_COH
    if (dws[1] >> 24) == TLP_VDM and (dws[2] & 0xFFFF) == CFG_VENDOR:
        return KIND_CFG
    return KIND_OTHER
