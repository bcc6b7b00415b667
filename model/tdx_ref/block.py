# ==========================================================================
# block.py: message-level model of tdx_top with its link partners
# ==========================================================================

from dataclasses import dataclass, field

from .credits import Credits, PORTS, AGENTS, CLASSES, SHARE, WINDOW_RESET
from .frames import tlp_kind, KIND_COH, KIND_CFG
from .link import Receiver
from .walk import walk, config_pairs, flit_dws, tag_of, DELIVER, DROP_CREDIT

REG_RESET = {0x0: 0x3F, 0x4: 8, 0x8: WINDOW_RESET, 0xC: 0}
REG_MASK = {0x0: 0x3F, 0x4: 0xFF, 0x8: 0xFF, 0xC: 0xFF}

# first-transmission faults of a directed frame
NONE = 0
CORRUPT = 1
SKIP = 2
NOEND = 3
STALE = 4
ALT = 5


@dataclass
class Sent:
    """A directed frame: the good copy, and what its first transmission looks like.

    hold tells whether growth past the share is held while its messages are
    announced: False, True, or None where the timing leaves it open, either
    for the whole frame or in a dict by agent.
    """

    frame: object
    fault: int = NONE
    corrupt_at: int = 0
    corrupt_mask: int = 1
    alt: list = field(default_factory=list)
    pause: bool = False
    hold: object = False


class Block:
    """Registers, receivers, credits, queues and tag counts of the whole block."""

    def __init__(self):
        self.regs = dict(REG_RESET)
        self.receivers = [Receiver() for _ in range(PORTS)]
        self.credits = Credits()
        self.queues = [[] for _ in range(AGENTS)]
        self.counts = [[0] * AGENTS for _ in range(PORTS)]
        self.spent = [[[0] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        self.replies = [[] for _ in range(PORTS)]
        self.delivered = []
        # agents whose credits depend on timing that the model does not keep
        self.unsure = set()

    # registers ------------------------------------------------------------

    def write_cycle(self, writes):
        """Writes of one cycle as {port: [(address, data)]}, applied in port order."""
        for port in sorted(writes):
            for address, data in writes[port]:
                self.write(address, data)

    def write(self, address, data):
        if address in REG_MASK:
            self.regs[address] = data & REG_MASK[address]
            self.credits.window = self.regs[0x8]
            self.credits.reclaim = self.regs[0xC]

    # frames ---------------------------------------------------------------

    def receive(self, port, dws, hold=False):
        """One frame as it arrived at the port; commits and walks it when good."""
        committed, reply = self.receivers[port].resolve(dws)
        if reply is not None:
            self.replies[port].append(reply)
        if committed:
            self.commit(port, dws, hold)
        return committed

    def commit(self, port, dws, hold=False):
        kind = tlp_kind(dws)
        payload = dws[5:-1]
        if kind == KIND_CFG:
            for address, data in config_pairs(payload):
                self.write(address, data)
        elif kind == KIND_COH:
            for msg in walk(payload, self.regs[0x0]):
                if msg.disposition == DELIVER:
                    held = hold.get(msg.agent, False) if isinstance(hold, dict) else hold
                    if held is None and self.credits.assigned[port][msg.agent][msg.cls] >= SHARE:
                        self.unsure.add(msg.agent)
                    self.credits.announce(port, msg.agent, msg.cls, bool(held))
                    self.queues[msg.agent].append((port, msg))
                elif msg.disposition == DROP_CREDIT:
                    self.credits.drop(port, msg.agent, msg.cls)

    def spend(self, port, dws):
        """Credits the partner spends on the first transmission of a coherence frame."""
        used = [[0] * CLASSES for _ in range(AGENTS)]
        if tlp_kind(dws) == KIND_COH:
            for msg in walk(dws[5:-1], 0x3F):
                if msg.holds_credit:
                    used[msg.agent][msg.cls] += 1
                    self.spent[port][msg.agent][msg.cls] += 1
        return used

    def drain(self, quiet=None, held=()):
        """Every agent not held takes every queued flit; returns (agent, port, tag, flit) in take order.

        quiet maps (port, agent) to whether those takes find the port quiet:
        True (the default), False, or None where the timing leaves it open.
        """
        quiet = quiet or {}
        out = []
        for agent in range(AGENTS):
            if agent in held:
                continue
            for port, msg in self.queues[agent]:
                tag = tag_of(self.counts[port][agent], msg, port)
                self.counts[port][agent] += 1
                found = quiet.get((port, agent), True)
                if found is None:
                    self.unsure.add(agent)
                self.credits.take(port, agent, msg.cls, found is not False)
                out.append((agent, port, tag, flit_dws(msg), msg))
            self.queues[agent] = []
        self.delivered.extend(out)
        return out

    def free(self, port, agent, cls):
        return self.credits.given[port][agent][cls] - self.spent[port][agent][cls]

    # partner --------------------------------------------------------------

    def send(self, port, items):
        """Transmits directed frames of one port the way the bench's partner does.

        Frames go out in order. After a frame marked pause the partner waits for every
        reply and replays from the frame after the last good sequence until all are acked.
        Returns the frames as they went on the wire.
        """
        wire = []
        unacked = []
        for item in items:
            frame = item.frame
            if item.fault == STALE:
                wire.append(frame.dws)
                self.receive(port, frame.dws)
            else:
                self.spend(port, frame.dws)
                unacked.append(item)
                if item.fault != SKIP:
                    first = self.first_copy(item)
                    wire.append(first)
                    self.receive(port, first, item.hold)
            if item.pause:
                wire.extend(self.settle(port, unacked))
        return wire

    def settle(self, port, unacked):
        wire = []
        receiver = self.receivers[port]
        for _ in range(8):
            last = (receiver.expected - 1) & 0xFFF
            while unacked and ((last - unacked[0].frame.seq) & 0xFFF) < 2048:
                unacked.pop(0)
            if not unacked:
                break
            for item in list(unacked):
                wire.append(item.frame.dws)
                self.receive(port, item.frame.dws, item.hold)
        if unacked:
            raise RuntimeError("frames never acked")
        return wire

    @staticmethod
    def first_copy(item):
        dws = list(item.frame.dws)
        if item.fault == CORRUPT:
            dws[item.corrupt_at] ^= item.corrupt_mask
        elif item.fault == NOEND:
            dws = dws + [0xDEADBEEF] * 150
        elif item.fault == ALT:
            dws = list(item.alt)
        return dws
