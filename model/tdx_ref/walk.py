# ==========================================================================
# walk.py: message walk, dispositions, flits and tags
# ==========================================================================

from dataclasses import dataclass

AGENTS = 6
CLASSES = 3
PAD = 3

DELIVER = "deliver"
DROP_CREDIT = "drop_credit"      # agent disabled, credit returned at once
DROP_NONE = "drop_none"          # bad agent, reserved class or truncated, holds no credit


@dataclass
class Message:
    dws: list
    agent: int
    cls: int
    disposition: str = DELIVER

    @property
    def length(self):
        return len(self.dws)

    @property
    def holds_credit(self):
        return self.disposition in (DELIVER, DROP_CREDIT)


def message_header(length, cls, agent, bits=0):
    return ((length - 1) & 7) | ((cls & 7) << 3) | ((agent & 7) << 6) | ((bits & 0x7FFFFF) << 9)


def walk(payload, enable=0x3F):
    """Messages of a coherence payload in stream order, up to PAD, the end or a truncation."""
    out = []
    i = 0
    while i < len(payload):
        head = payload[i]
        length = (head & 7) + 1
        cls = (head >> 3) & 7
        agent = (head >> 6) & 7
        if cls == PAD:
            break
        if i + length > len(payload):
            out.append(Message(payload[i:], agent, cls, DROP_NONE))
            break
        msg = Message(payload[i:i + length], agent, cls)
        if agent >= AGENTS or cls >= CLASSES:
            msg.disposition = DROP_NONE
        elif not (enable >> agent) & 1:
            msg.disposition = DROP_CREDIT
        out.append(msg)
        i += length
    return out


def config_pairs(payload):
    """(address, data) writes of a configuration payload; an odd last DW is ignored."""
    return [(payload[k] & 0xFFFF, payload[k + 1]) for k in range(0, len(payload) - 1, 2)]


def flit_dws(msg):
    return list(msg.dws) + [0] * (8 - msg.length)


def tag_of(count, msg, port):
    return (count & 0xFFFF) | ((msg.length - 1) << 16) | (msg.cls << 19) | (port << 21)
