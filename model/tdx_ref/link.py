# ==========================================================================
# link.py: receiver sequence rules, acks and naks
# ==========================================================================

from dataclasses import dataclass

from .lcrc import frame_good


@dataclass(frozen=True)
class Reply:
    nak: bool
    seq: int

    def word(self):
        return (0x1000 if self.nak else 0) | self.seq


class Receiver:
    """Sequence and nak state of one port's link side."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.expected = 0
        self.nak_pending = False

    def resolve(self, dws):
        """Returns (committed, reply or None) for one frame as it was received."""
        last = (self.expected - 1) & 0xFFF
        if not frame_good(dws):
            return False, self._nak(last)
        seq = dws[0] & 0xFFF
        behind = (self.expected - seq) & 0xFFF
        if behind == 0:
            self.expected = (self.expected + 1) & 0xFFF
            self.nak_pending = False
            return True, Reply(False, seq)
        if 1 <= behind <= 2048:
            return False, Reply(False, last)
        return False, self._nak(last)

    def _nak(self, last):
        if self.nak_pending:
            return None
        self.nak_pending = True
        return Reply(True, last)
