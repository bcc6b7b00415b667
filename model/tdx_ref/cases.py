# ==========================================================================
# cases.py: directed cases for the testbench, written as $readmemh files
# ==========================================================================

import random

from .block import Block, Sent, NONE, CORRUPT, SKIP, NOEND, STALE, ALT
from .credits import PORTS, AGENTS, CLASSES, FLOOR, RESERVE, SHARE, WINDOW_RESET
from .frames import build_frame, KIND_COH, KIND_CFG, KIND_OTHER
from .lcrc import lcrc
from .walk import message_header, walk, DELIVER, DROP_CREDIT

# Record opcodes in bits 31:24 of a record's first word
OP_FRAME = 0x10
OP_SPEND = 0x11
OP_HOLD = 0x20
OP_QUIET = 0x30
OP_ACK = 0x40
OP_MSG = 0x50
OP_CREDIT = 0x60
OP_REG = 0x70
OP_CASE = 0x80
OP_END = 0xFF

FAULT_CODE = {NONE: 0, CORRUPT: 1, SKIP: 2, NOEND: 3, STALE: 4, ALT: 5}

# A take returns its entry once its port has been quiet for 2 cycles, and the
# first take of a segment comes about 10 cycles after the port's first
# announcement. A port's takes are taken as quiet when its announcements of
# the segment fit in QUIET_MESSAGES messages ending within QUIET_SPAN DWs.
QUIET_MESSAGES = 8
QUIET_SPAN = 32

AUTO = "auto"


class CaseWriter:
    """Builds the records of one file while the block model follows along."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = Block()
        self.words = []
        self.next_seq = [0] * PORTS
        self.serial = 0
        self.segment = []
        self.uncertain = set()
        self.history = [[] for _ in range(PORTS)]
        self.held = set()
        self.held_written = set()

    # message and frame builders -------------------------------------------

    def msg(self, length, cls, agent, port):
        self.serial += 1
        head = message_header(length, cls, agent, (port << 20) | (self.serial & 0xFFFFF) | 0x400000)
        return [head] + [self.rng.getrandbits(32) for _ in range(length - 1)]

    def rest(self):
        return tuple(self.rng.getrandbits(32) for _ in range(4))

    def frame(self, port, kind, payload):
        frame = build_frame(self.next_seq[port], kind, payload, self.rest())
        self.next_seq[port] = (self.next_seq[port] + 1) & 0xFFF
        self.history[port].append(frame)
        return frame

    def coh(self, port, messages, extra=()):
        payload = [dw for m in messages for dw in m] + list(extra)
        return self.frame(port, KIND_COH, payload)

    def cfg(self, port, pairs, odd=None):
        payload = []
        for address, data in pairs:
            payload += [address & 0xFFFF, data & 0xFFFFFFFF]
        if odd is not None:
            payload.append(odd)
        return self.frame(port, KIND_CFG, payload)

    # segment handling ------------------------------------------------------

    def add(self, port, frame, fault=NONE, pause=False, corrupt_at=0, corrupt_mask=1, alt=(), hold=AUTO):
        self.segment.append((port, Sent(frame, fault, corrupt_at, corrupt_mask, list(alt), pause, hold)))

    def hold(self, agents):
        """Agents that take nothing from the next segment on, until held again without them."""
        self.held = set(agents)

    def case(self, number, title):
        self.words.append(f"{OP_CASE << 24 | number:08x}")
        self.words.append(f"// case {number}: {title}")

    def quiet(self, credits=True, takes=None):
        """Sends the segment, then the bench waits for quiet and checks what the model expects.

        takes overrides, for (port, agent), whether the segment's takes find the port quiet.
        """
        replies_before = [len(r) for r in self.block.replies]
        per_port = [[] for _ in range(PORTS)]
        for port, item in self.segment:
            per_port[port].append(item)
        wire_spend = []
        for port in range(PORTS):
            for item in per_port[port]:
                if item.fault != STALE:
                    wire_spend.append((port, item, self._spend_of(item.frame)))
                else:
                    wire_spend.append((port, item, {}))
        self._hold_of(per_port)
        self.block.credits.kept = self._reserve_of(per_port)
        quiet = self._quiet_takes(per_port)
        quiet.update(takes or {})
        for port in range(PORTS):
            self.block.send(port, per_port[port])
        self._count_announcements(per_port)
        drained = self.block.drain(quiet, self.held)
        self.uncertain |= self.block.unsure | self.block.credits.unsure

        # the bench settles 200 cycles at quiet, past the quiet count's limit of 63
        self.block.credits.kept = {}
        self.block.credits.rest()

        # expected deliveries first, so the bench holds them before any flit arrives
        for agent, port, tag, flit, msg in drained:
            self.words.append(f"{OP_MSG << 24 | port << 22 | agent << 19 | (msg.length - 1) << 16 | msg.cls << 14:08x}")
            self.words.append(f"{tag:08x}")
            self.words.extend(f"{d:08x}" for d in flit)
        if self.held != self.held_written:
            self.words.append(f"{OP_HOLD << 24 | sum(1 << a for a in self.held):08x}")
            self.held_written = set(self.held)
        for port in range(PORTS):
            for reply in self.block.replies[port][replies_before[port]:]:
                self.words.append(f"{OP_ACK << 24 | port << 22 | reply.word():08x}")
        for port, item, spend in wire_spend:
            self._frame_record(port, item, spend)
        self.words.append(f"{OP_QUIET << 24:08x}")
        if credits:
            for p in range(PORTS):
                for a in range(AGENTS):
                    if a in self.uncertain:
                        continue
                    for c in range(CLASSES):
                        free = self.block.free(p, a, c)
                        self.words.append(f"{OP_CREDIT << 24 | p << 22 | (3 * a + c) << 16 | (free & 0xFF):08x}")
        self.segment = []
        self.block.credits.check()
        return drained

    def _spend_of(self, frame):
        used = {}
        for msg in walk(frame.payload, 0x3F) if frame.kind == KIND_COH else []:
            if msg.holds_credit:
                key = 3 * msg.agent + msg.cls
                used[key] = used.get(key, 0) + 1
        return used

    def _announced(self, frame):
        """Messages of a frame that the walk announces, deliveries and drops, with the DW of each end."""
        if frame.kind != KIND_COH:
            return []
        out = []
        end = 0
        for msg in walk(frame.payload, self.block.regs[0x0]):
            end += msg.length
            if msg.disposition in (DELIVER, DROP_CREDIT):
                out.append((msg, end))
        return out

    def _sending(self, per_port):
        return [port for port in range(PORTS)
                if any(item.fault != STALE and self._announced(item.frame) for item in per_port[port])]

    def _arrivals(self, per_port):
        """Deliveries of the segment by (port, agent, class); each frame but a duplicate commits once."""
        arrivals = {}
        for port in range(PORTS):
            for item in per_port[port]:
                if item.fault == STALE:
                    continue
                for msg, _ in self._announced(item.frame):
                    if msg.disposition == DELIVER:
                        key = (port, msg.agent, msg.cls)
                        arrivals[key] = arrivals.get(key, 0) + 1
        return arrivals

    def _hold_of(self, per_port):
        """Growth of a queue past the share can be held only by another port of the segment.

        That port must hold more than its floor in the queue, from before the
        segment or from a growth in it, and then be quiet for a while.
        """
        credits = self.block.credits
        sending = self._sending(per_port)
        arrivals = self._arrivals(per_port)
        grown = set()
        for port in sending:
            for agent in range(AGENTS):
                for cls in range(CLASSES):
                    assigned = credits.assigned[port][agent][cls]
                    if assigned > FLOOR or (arrivals.get((port, agent, cls)) and assigned < credits.window):
                        grown.add((port, agent))
        for port in range(PORTS):
            hold = {agent: None if any(other != port and (other, agent) in grown for other in sending) else False
                    for agent in range(AGENTS)}
            for item in per_port[port]:
                if item.hold == AUTO:
                    item.hold = hold

    def _reserve_of(self, per_port):
        """Whether each queue keeps its reserve through the segment: True, False, or None.

        It is kept throughout while an entry at its floor receives nothing,
        and never while no entry can come down to its floor, nor lie below the
        share while its port announces. Each take lowers an entry by one at most.
        """
        credits = self.block.credits
        sending = self._sending(per_port)
        arrivals = self._arrivals(per_port)
        kept = {}
        for agent in range(AGENTS):
            takes = {}
            if agent not in self.held:
                takes = dict(arrivals)
                for port, msg in self.block.queues[agent]:
                    key = (port, agent, msg.cls)
                    takes[key] = takes.get(key, 0) + 1
            floor_kept = False
            dropped = True
            for port in range(PORTS):
                for cls in range(CLASSES):
                    key = (port, agent, cls)
                    assigned = credits.assigned[port][agent][cls]
                    if assigned == FLOOR and not arrivals.get(key):
                        floor_kept = True
                    if assigned - takes.get(key, 0) < (SHARE if port in sending else FLOOR + 1):
                        dropped = False
            kept[agent] = True if floor_kept else False if dropped else None
        return kept

    def _quiet_takes(self, per_port):
        """(port, agent) of the segment's takes, True where each follows the port's last announcement.

        Frames between two pauses go out back to back, and their takes are
        certain to be quiet only where one frame of them announces and its
        announcements are few and close.
        """
        flags = {}
        for port in range(PORTS):
            bursts = [[]]
            for item in per_port[port]:
                bursts[-1].append(item)
                if item.pause:
                    bursts.append([])
            for burst in bursts:
                announcing = [self._announced(item.frame) for item in burst if item.fault != STALE]
                announcing = [msgs for msgs in announcing if msgs]
                certain = len(announcing) <= 1
                if announcing:
                    msgs = announcing[0]
                    certain = certain and len(msgs) <= QUIET_MESSAGES and msgs[-1][1] - msgs[0][1] <= QUIET_SPAN
                for msgs in announcing:
                    for msg, _ in msgs:
                        if not certain:
                            flags[(port, msg.agent)] = None
                        else:
                            flags.setdefault((port, msg.agent), True)

            # flits held back from earlier segments are taken at the release, ahead of these frames
            if any(key[0] == port for key in flags):
                for agent in range(AGENTS):
                    if agent not in self.held and any(p == port for p, _ in self.block.queues[agent]):
                        flags[(port, agent)] = None
        return flags

    def _count_announcements(self, per_port):
        """A queue that saw two announcements in one segment may have lost a growth.

        The walk takes at most two items a cycle, in stream order, so within
        one frame two announcements with another item between them fall in
        different cycles, and with three items between them in cycles that
        are not adjacent. Those are kept certain.
        """
        seen = {}
        for port in range(PORTS):
            for item in per_port[port]:
                if item.fault == STALE or item.frame.kind != KIND_COH:
                    continue
                for index, msg in enumerate(walk(item.frame.payload, self.block.regs[0x0])):
                    if msg.disposition == DELIVER:
                        seen.setdefault(msg.agent, []).append((id(item), index, msg.cls))
        for agent, marks in seen.items():
            if len(marks) > 1 and not self._apart(marks):
                self.uncertain.add(agent)

    @staticmethod
    def _apart(marks):
        if len({frame for frame, _, _ in marks}) > 1:
            return False
        for k, (_, index, cls) in enumerate(marks):
            for _, later, other_cls in marks[k + 1:]:
                if later - index < 2 or (cls == other_cls and later - index < 4):
                    return False
        return True

    def _frame_record(self, port, item, spend):
        dws = item.frame.dws
        head = OP_FRAME << 24 | port << 22 | FAULT_CODE[item.fault] << 19 | int(item.pause) << 18 | len(dws)
        self.words.append(f"{head:08x}")
        self.words.append(f"{item.corrupt_at:08x}")
        self.words.append(f"{item.corrupt_mask:08x}")
        self.words.append(f"{len(item.alt):08x}")
        self.words.extend(f"{d:08x}" for d in item.alt)
        self.words.extend(f"{d:08x}" for d in dws)
        for key, n in sorted(spend.items()):
            self.words.append(f"{OP_SPEND << 24 | key << 16 | n:08x}")

    def reg(self, address, data):
        """Tells the bench a register value that the case has set."""
        self.words.append(f"{OP_REG << 24 | address:08x}")
        self.words.append(f"{data:08x}")

    def text(self):
        lines = [f"// generated by model/tdx_ref (python3 -m tdx_ref cases): {self.name}, do not edit"]
        lines += self.words
        lines.append(f"{OP_END << 24:08x}")
        return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def any_msg(w, port, used, room=8):
    """A deliverable message whose (agent, class) has credit left in this segment."""
    for _ in range(100):
        agent = w.rng.randrange(AGENTS)
        cls = w.rng.randrange(CLASSES)
        if used.get((port, agent, cls), 0) < FLOOR:
            used[(port, agent, cls)] = used.get((port, agent, cls), 0) + 1
            return w.msg(w.rng.randint(1, min(8, room)), cls, agent, port)
    return w.msg(1, 0, 7, port)


def walk_cases():
    w = CaseWriter("walk", 11)

    w.case(1, "every length, class and agent from one port")
    used = {}
    msgs = []
    for agent in range(AGENTS):
        for cls in range(CLASSES):
            msgs.append(w.msg(1 + (agent * 3 + cls) % 8, cls, agent, 0))
    w.add(0, w.coh(0, msgs[:9]))
    w.add(0, w.coh(0, msgs[9:]))
    w.quiet()

    w.case(2, "frames of 17 DWs start at every DW of a beat")
    for k in range(16):
        port = k % PORTS
        w.add(port, w.coh(port, [w.msg(4, k % 3, (k // 3) % AGENTS, port), w.msg(4, (k + 1) % 3, (k + 2) % AGENTS, port),
                                 w.msg(3, (k + 2) % 3, (k + 4) % AGENTS, port)]))
    w.quiet()

    w.case(3, "padding, bad agents, reserved classes, truncation, empty and full payloads")
    w.add(1, w.coh(1, [w.msg(2, 0, 1, 1), w.msg(1, 3, 0, 1)], extra=[0xFFFFFFFF, 0x12345678]))
    w.add(1, w.coh(1, [w.msg(3, 1, 6, 1), w.msg(2, 2, 7, 1), w.msg(1, 4, 2, 1), w.msg(5, 7, 3, 1), w.msg(2, 2, 3, 1)]))
    w.add(1, w.coh(1, [w.msg(2, 1, 4, 1)], extra=[message_header(6, 0, 5, 0x1234), 0xAAAA5555]))
    w.add(1, w.coh(1, []))
    full = []
    room = 128
    while room >= 8:
        full.append(w.msg(8, len(full) % 3, 5, 1) if len(full) < 4 else w.msg(8, 0, 6, 1))
        room -= 8
    w.add(1, w.coh(1, full))
    w.quiet()

    w.case(4, "non-coherence TLPs are acked and skipped")
    other = build_frame(w.next_seq[2], KIND_OTHER, [message_header(1, 0, 0)] * 4, w.rest())
    w.next_seq[2] += 1
    w.add(2, other)
    vendor = build_frame(w.next_seq[2], KIND_COH, [message_header(1, 0, 0)] * 4, w.rest())
    vendor.dws[2] = (vendor.dws[2] & 0xFFFF0000) | 0x1E2D
    vendor.dws[-1] = lcrc(vendor.dws[:-1])
    vendor.kind = KIND_OTHER
    w.next_seq[2] += 1
    w.add(2, vendor)
    w.add(2, w.coh(2, [w.msg(1, 2, 0, 2)]))
    w.quiet()

    w.case(5, "minimum frames, one per beat, and a frame of 134 DWs")
    for k in range(6):
        w.add(3, w.coh(3, []))
    w.add(3, w.coh(3, [w.msg(8, 0, 6, 3) for _ in range(16)]))
    w.add(3, w.coh(3, [w.msg(1, 1, 2, 3)]))
    w.quiet()

    w.case(6, "messages from all ports to one agent, interleaved")
    for port in range(PORTS):
        w.add(port, w.coh(port, [w.msg(w.rng.randint(1, 8), c, 3, port) for c in range(3)] * 1))
    w.quiet()
    return w


def link_cases():
    w = CaseWriter("link", 23)

    w.case(10, "LCRC failures in a payload DW, the LCRC DW and F0")
    f = w.coh(0, [w.msg(4, 0, 0, 0), w.msg(2, 1, 1, 0)])
    w.add(0, f, CORRUPT, pause=True, corrupt_at=6, corrupt_mask=0x10)
    f = w.coh(0, [w.msg(3, 2, 2, 0)])
    w.add(0, f, CORRUPT, pause=True, corrupt_at=len(f.dws) - 1, corrupt_mask=0x80000000)
    f = w.coh(0, [w.msg(1, 0, 3, 0)])
    w.add(0, f, CORRUPT, pause=True, corrupt_at=0, corrupt_mask=0x1)
    w.quiet()

    w.case(11, "sequence gap")
    w.add(1, w.coh(1, [w.msg(2, 0, 4, 1)]))
    w.add(1, w.coh(1, [w.msg(2, 1, 4, 1)]), SKIP)
    w.add(1, w.coh(1, [w.msg(2, 2, 4, 1)]), pause=True)
    w.quiet()

    w.case(12, "duplicate of an acked frame")
    a = w.coh(2, [w.msg(3, 0, 5, 2)])
    w.add(2, a, pause=True)
    w.add(2, a, STALE, pause=True)
    w.add(2, w.coh(2, [w.msg(3, 1, 5, 2)]), pause=True)
    w.quiet()

    w.case(13, "missing end marker, aborted after 134 DWs")
    w.add(3, w.coh(3, [w.msg(8, 0, 0, 3), w.msg(8, 1, 1, 3)]), NOEND, pause=True)
    w.quiet()

    w.case(14, "frames too short and too long")
    f = w.coh(0, [w.msg(2, 2, 1, 0)])
    short = f.dws[:4]
    w.add(0, f, ALT, pause=True, alt=short + [lcrc(short)])
    f = w.coh(0, [w.msg(2, 0, 2, 0)])
    long = f.dws[:-1] + [0] * (135 - len(f.dws))
    w.add(0, f, ALT, pause=True, alt=long + [lcrc(long)])
    w.quiet()

    w.case(15, "back-to-back 134-DW frames with an LCRC error in the next")
    for port in (1, 2):
        frames = []
        used = {}
        for _ in range(3):
            msgs = [any_msg(w, port, used, 8) for _ in range(20)]
            while sum(len(m) for m in msgs) + 8 <= 128:
                msgs.append(w.msg(8, 1, 7, port))
            if sum(len(m) for m in msgs) < 128:
                msgs.append(w.msg(128 - sum(len(m) for m in msgs), 0, 6, port))
            frames.append(w.coh(port, msgs))
        w.add(port, frames[0])
        w.add(port, frames[1], CORRUPT, corrupt_at=70, corrupt_mask=0x4000)
        w.add(port, frames[2], pause=True)
        w.quiet()

    w.case(16, "several errors while a nak is pending")
    f1 = w.coh(3, [w.msg(1, 0, 1, 3)])
    f2 = w.coh(3, [w.msg(1, 1, 1, 3)])
    f3 = w.coh(3, [w.msg(1, 2, 1, 3)])
    w.add(3, f1, CORRUPT, corrupt_at=5, corrupt_mask=0x100)
    w.add(3, f2, CORRUPT, corrupt_at=5, corrupt_mask=0x100)
    w.add(3, f3, pause=True)
    w.quiet()
    return w


def config_cases():
    w = CaseWriter("config", 37)

    w.case(20, "agent 2 disabled: its messages dropped with credit returned")
    w.add(1, w.cfg(1, [(0x0, 0x3B)]), pause=True)
    w.quiet()
    w.reg(0x0, 0x3B)
    for port in range(PORTS):
        w.add(port, w.coh(port, [w.msg(2, c, 2, port) for c in range(3)] + [w.msg(1, port % 3, 0, port)]))
    w.quiet()

    w.case(21, "agent 2 enabled again; several writes in one TLP, the last stands")
    w.add(2, w.cfg(2, [(0x0, 0x00), (0x0, 0x3F)]), pause=True)
    w.quiet()
    w.reg(0x0, 0x3F)
    for port in range(PORTS):
        w.add(port, w.coh(port, [w.msg(2, c, 2, port) for c in range(3)]))
    w.quiet()

    w.case(22, "unmapped addresses, an odd last DW and data above the register width")
    w.add(3, w.cfg(3, [(0x0002, 0), (0x0010, 0), (0xFFFC, 0), (0x0000, 0xFFFFFFC3)], odd=0x0000), pause=True)
    w.quiet()
    w.reg(0x0, 0x03)
    for port in range(PORTS):
        w.add(port, w.coh(port, [w.msg(1, port % 3, a, port) for a in range(AGENTS)]))
    w.quiet()
    w.add(0, w.cfg(0, [(0x0, 0x3F)]), pause=True)
    w.quiet()
    w.reg(0x0, 0x3F)

    w.case(23, "writes from two ports in different cycles, the later one stands")
    w.add(0, w.cfg(0, [(0x0, 0x1F)]), pause=True)
    w.quiet()
    w.add(3, w.cfg(3, [(0x0, 0x3E)]), pause=True)
    w.quiet()
    w.reg(0x0, 0x3E)
    for port in range(PORTS):
        w.add(port, w.coh(port, [w.msg(1, 0, 0, port), w.msg(1, 1, 5, port)]))
    w.quiet()
    w.add(1, w.cfg(1, [(0x0, 0x3F)]), pause=True)
    w.quiet()
    w.reg(0x0, 0x3F)
    return w


def spaced(w, port, targets):
    """A frame of port whose messages to (agent, cls) in targets are announced in cycles of their own.

    A one-DW message to agent 7 lies between each two. The walk gives it a
    lane of its own and announces nothing for it, so that no two of the
    targets share a cycle and one entry never grows in two cycles running.
    """
    msgs = []
    for agent, cls in targets:
        if msgs:
            msgs.append(w.msg(1, 0, 7, port))
        msgs.append(w.msg(1, cls, agent, port))
    return w.coh(port, msgs)


def set_register(w, port, address, data):
    w.add(port, w.cfg(port, [(address, data)]), pause=True)
    w.quiet()
    w.reg(address, data)


def growth_to_window(w):
    w.case(30, "held flits grow their entry by one for each announcement up to the window, and quiet takes return it")
    w.hold([0])
    for k in range(WINDOW_RESET - FLOOR + 2):
        w.add(0, w.coh(0, [w.msg(1 + k % 8, 0, 0, 0)]))
        w.quiet()
    w.hold([])
    w.quiet()


def window_lowered_raised(w):
    w.case(31, "a lowered window stops the growth of held flits and a raised one lets it go on")
    w.hold([1])
    for k in range(6):
        w.add(1, w.coh(1, [w.msg(2, 2, 1, 1)]))
        w.quiet()
    set_register(w, 3, 0x8, 6)
    w.add(1, w.coh(1, [w.msg(2, 2, 1, 1)]))
    w.quiet()
    set_register(w, 3, 0x8, 10)
    for k in range(3):
        w.add(1, w.coh(1, [w.msg(2, 2, 1, 1)]))
        w.quiet()
    w.hold([])
    w.quiet()
    set_register(w, 3, 0x8, WINDOW_RESET)


def quiet_take(w):
    w.case(34, "every port, agent and class returns its grown entry to the pool at a take after its last announcement")
    for port in range(PORTS):
        for cls in range(CLASSES):
            # one message to each queue, so that no growth waits for another
            w.add(port, w.coh(port, [w.msg(1 + (agent + cls) % 8, cls, agent, port) for agent in range(AGENTS)]))
            w.quiet()


def floor_take(w):
    w.case(32, "with the window at the floor, a take at the floor returns its credit")
    set_register(w, 1, 0x8, FLOOR)
    for port in range(PORTS):
        for cls in range(CLASSES):
            w.add(port, w.coh(port, [w.msg(1 + (agent + port) % 8, cls, agent, port) for agent in range(AGENTS)]))
            w.quiet()
    set_register(w, 1, 0x8, WINDOW_RESET)


def share_and_reserve(w):
    w.case(35, "held flits grow entries past the share down to the reserve, which is left to entries below it")
    agent = 3
    credits = w.block.credits
    w.hold([agent])

    # ports 0 and 1 to the window, port 2 to the share, two growths an entry a round
    to_window = (WINDOW_RESET - FLOOR) // 2
    to_share = (SHARE - FLOOR) // 2
    for port, rounds in ((0, to_window), (1, to_window), (2, to_share)):
        for k in range(rounds):
            w.add(port, spaced(w, port, [(agent, cls) for cls in range(CLASSES)] * 2))
            w.quiet(credits=k == rounds - 1)

    # Port 1 announces, and port 2 announces about 40 cycles later behind
    # 60 messages to agent 7, while port 1 is quiet with its window in the
    # queue: no growth past the share.
    w.add(1, w.coh(1, [w.msg(1, 0, 0, 1)]))
    w.add(2, w.coh(2, [w.msg(1, 0, 7, 2) for _ in range(60)] + [w.msg(1, 0, agent, 2)]), hold=True)
    w.quiet()

    # port 2 past the share while more than the reserve is free, which port 3's floors keep
    while credits.pool[agent] > RESERVE:
        targets = [(agent, cls) for turn in range(FLOOR) for cls in range(CLASSES) if w.block.free(2, agent, cls) > turn]
        w.add(2, spaced(w, 2, targets[:credits.pool[agent] - RESERVE]))
        w.quiet()
    w.add(2, spaced(w, 2, [(agent, 1)]))
    w.quiet()

    # port 3 below the share grows from the reserve until the pool is empty
    w.add(3, spaced(w, 3, [(agent, cls) for cls in range(CLASSES)]))
    w.quiet()
    w.hold([])
    w.quiet()


def reserve_released(w):
    w.case(36, "growth past the share empties the pool while every entry holds its share or more")
    agent = 5
    w.hold([agent])

    # every entry of every port to the share, two growths an entry a round
    rounds = (SHARE - FLOOR) // 2
    for port in range(PORTS):
        for k in range(rounds):
            w.add(port, spaced(w, port, [(agent, cls) for cls in range(CLASSES)] * 2))
            w.quiet(credits=k == rounds - 1)

    # Port 0 grows past the share down to the reserve, and on to an empty
    # pool, since no entry sits at its floor and the others stopped at the share.
    w.add(0, spaced(w, 0, [(agent, cls) for cls in range(CLASSES)] * 2))
    w.quiet()
    w.add(0, spaced(w, 0, [(agent, cls) for cls in range(RESERVE)]))
    w.quiet()
    w.hold([])
    w.quiet()


def floor_holds_nothing(w):
    w.case(37, "a port quiet at its floor in a queue holds no growth past the share in it")
    agent = 5
    w.hold([agent])
    rounds = (SHARE - FLOOR) // 2
    for k in range(rounds):
        w.add(2, spaced(w, 2, [(agent, cls) for cls in range(CLASSES)] * 2))
        w.quiet(credits=k == rounds - 1)

    # Port 3, at its floor in the queue, announces to agent 0, and port 2
    # about 40 cycles later behind 60 messages to agent 7: growth past the share.
    w.add(3, w.coh(3, [w.msg(1, 0, 0, 3)]))
    w.add(2, w.coh(2, [w.msg(1, 0, 7, 2) for _ in range(60)] + [w.msg(1, 0, agent, 2)]))
    w.quiet()
    w.hold([])
    w.quiet()


def stopped_below_share(w):
    w.case(38, "growth past the share empties the pool while every entry below it belongs to a port that stopped")
    agent = 2
    credits = w.block.credits
    w.hold([agent])

    # ports 1 to 3 to one below the share, up to two growths an entry a round
    below = SHARE - 1 - FLOOR
    for port in range(1, PORTS):
        for done in range(0, below, FLOOR):
            turns = min(FLOOR, below - done)
            w.add(port, spaced(w, port, [(agent, cls) for cls in range(CLASSES)] * turns))
            w.quiet(credits=done + turns == below)

    # The window is raised out of the way, so that only the pool stops port 0.
    set_register(w, 0, 0x8, 2 * SHARE)

    # Port 0 to the share and past it, down to the reserve. Each segment
    # ends in a settle of 200 cycles, past the quiet count's limit of 63, so
    # ports 1 to 3 count as stopped throughout.
    while credits.pool[agent] > RESERVE:
        targets = ([(agent, cls) for cls in range(CLASSES)] * FLOOR)[:credits.pool[agent] - RESERVE]
        w.add(0, spaced(w, 0, targets))
        w.quiet(credits=credits.pool[agent] - len(targets) == RESERVE)

    # No entry sits at its floor and the ports below the share stopped, so
    # the reserve goes too. The third announcement finds the pool empty.
    w.add(0, spaced(w, 0, [(agent, cls) for cls in range(CLASSES)]))
    w.quiet()
    w.hold([])
    w.quiet()
    set_register(w, 0, 0x8, WINDOW_RESET)


def interleaved(w, port, agents, count):
    """A frame of port with count one-DW messages to each agent, its classes in turn.

    The agents take turns, so that two messages to one queue lie two or more
    apart in the stream and two to one entry six or more apart.
    """
    if len(agents) < 2:
        raise ValueError("interleaved frames need two agents or more")
    return w.coh(port, [w.msg(1, k % CLASSES, agent, port) for k in range(count) for agent in agents])


def stopped_in_every_entry(w):
    w.case(39, "every entry in turn below the share on a stopped port while another port empties the pool")
    credits = w.block.credits

    # The window is raised out of the way, so that only the pool stops growth.
    set_register(w, 3, 0x8, 2 * SHARE)

    # Port 0 grows in the first round and port 1 in the second, so that
    # every entry of every queue is once below the share on a stopped port.
    for grower in (0, 1):
        stopped = [port for port in range(PORTS) if port != grower]
        w.hold(range(AGENTS))

        # The stopped ports to one below the share in every queue. A partner
        # holds F credits an entry, and a queue hears from one port a segment.
        pairs = [(0, 1), (2, 3), (4, 5)]
        below = SHARE - 1 - FLOOR
        for done in range(0, below, FLOOR):
            count = CLASSES * min(FLOOR, below - done)
            for turn in range(len(stopped)):
                for k, agents in enumerate(pairs):
                    port = stopped[(k + turn) % len(stopped)]
                    w.add(port, interleaved(w, port, agents, count))
                w.quiet(credits=False)

        # The grower to the share and past it, down to the reserve
        while credits.pool[0] > RESERVE:
            count = min(CLASSES * FLOOR, credits.pool[0] - RESERVE)
            w.add(grower, interleaved(w, grower, range(AGENTS), count))
            w.quiet(credits=credits.pool[0] - count == RESERVE)

        # No entry sits at its floor and every entry below the share is on a
        # stopped port, so the reserve goes too. The third message of each
        # queue finds the pool empty.
        w.add(grower, interleaved(w, grower, range(AGENTS), CLASSES))
        w.quiet()
        w.hold([])
        w.quiet()
    set_register(w, 3, 0x8, WINDOW_RESET)


def reclaim_level(w):
    w.case(33, "takes while the port still announces, at a pool level equal to CRD_RECLAIM and one below it")
    # The message to agent 4 comes first, and 30 more to the other agents keep
    # port 0 announcing for 15 cycles, beyond its take 10 cycles after its own
    # announcement. The other agents' takes come later and are uncertain.
    for below in (0, 1):
        level = w.block.credits.pool[4] - 1
        set_register(w, 3, 0xC, level + below)
        tail = [w.msg(1, cls, agent, 0) for _ in range(2) for cls in range(CLASSES) for agent in (0, 1, 2, 3, 5)]
        w.add(0, w.coh(0, [w.msg(1, 0, 4, 0)] + tail))
        w.quiet(takes={(0, 4): False})
    set_register(w, 3, 0xC, 0)


def credit_cases():
    w = CaseWriter("credits", 41)
    growth_to_window(w)
    window_lowered_raised(w)
    quiet_take(w)
    floor_take(w)
    share_and_reserve(w)
    reserve_released(w)
    floor_holds_nothing(w)
    stopped_below_share(w)
    reclaim_level(w)
    return w


def reserve_cases():
    w = CaseWriter("reserve", 43)
    stopped_in_every_entry(w)
    return w


FILES = {
    "walk.hex": walk_cases,
    "link.hex": link_cases,
    "config.hex": config_cases,
    "credits.hex": credit_cases,
    "reserve.hex": reserve_cases,
}


def write_all(out_dir):
    import os
    names = []
    for name, make in FILES.items():
        path = os.path.join(out_dir, name)
        with open(path, "w") as f:
            f.write(make().text())
        names.append(path)
    return names
