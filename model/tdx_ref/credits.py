# ==========================================================================
# credits.py: credit floor, shared pool and given counts per queue
# ==========================================================================

PORTS = 4
AGENTS = 6
CLASSES = 3
FLOOR = 2
QDEPTH = 128
RESERVE = 2
SHARE = (QDEPTH - RESERVE) // (PORTS * CLASSES)
WINDOW_RESET = 14


class Credits:
    """Message-level accounting: each call is one event in its own cycle.

    The model keeps no cycles, so the caller tells whether a take finds its
    port quiet and whether growth past the share is held. Whether a queue
    keeps its reserve is worked out from the present counts and from the
    ports that announced since the last rest(), unless the caller sets it in
    kept: True, False, or None where the timing leaves it open.
    """

    def __init__(self):
        self.window = WINDOW_RESET
        self.reclaim = 0
        self.assigned = [[[FLOOR] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        self.occ = [[[0] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        self.pool = [QDEPTH - PORTS * CLASSES * FLOOR] * AGENTS
        # credits given since the link reset of each port, starting with the floor
        self.given = [[[FLOOR] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        # ports that announced since the last rest()
        self.sending = [False] * PORTS
        self.kept = {}
        # agents whose counts hang on a reserve that the timing leaves open
        self.unsure = set()

    def announce(self, p, a, c, hold=False):
        if self._room(p, a, c, hold):
            self.assigned[p][a][c] += 1
            self.pool[a] -= 1
            self.given[p][a][c] += 1
        self.occ[p][a][c] += 1
        self.sending[p] = True

    def _room(self, p, a, c, hold):
        assigned = self.assigned[p][a][c]
        if assigned >= self.window or self.pool[a] == 0:
            return False
        if assigned < SHARE:
            return True
        if hold:
            return False
        return self.pool[a] > RESERVE or not self._reserve(a)

    def drop(self, p, a, c):
        self.given[p][a][c] += 1
        self.sending[p] = True

    def take(self, p, a, c, quiet=False):
        self.occ[p][a][c] -= 1
        if self._returns(p, a, c, quiet):
            self.assigned[p][a][c] -= 1
            self.pool[a] += 1
        else:
            self.given[p][a][c] += 1

    def _returns(self, p, a, c, quiet):
        assigned = self.assigned[p][a][c]
        if assigned <= FLOOR:
            return False
        if quiet or self.pool[a] < self.reclaim:
            return True
        return assigned > SHARE and self.pool[a] <= RESERVE and self._reserve(a)

    def reserve_kept(self, a):
        """Kept while an entry sits at its floor, or below the share with its port sending."""
        if a in self.kept:
            return self.kept[a]
        for p in range(PORTS):
            for c in range(CLASSES):
                assigned = self.assigned[p][a][c]
                if assigned == FLOOR or (assigned < SHARE and self.sending[p]):
                    return True
        return False

    def _reserve(self, a):
        # An open reserve is taken as kept, and the agent's counts as unknown from here on.
        kept = self.reserve_kept(a)
        if kept is None:
            self.unsure.add(a)
        return kept is not False

    def rest(self):
        """Every port has been quiet for 63 cycles or more."""
        self.sending = [False] * PORTS

    def flush(self, p):
        for a in range(AGENTS):
            for c in range(CLASSES):
                kept = max(FLOOR, self.occ[p][a][c])
                self.pool[a] += self.assigned[p][a][c] - kept
                self.assigned[p][a][c] = kept
                self.given[p][a][c] = kept - self.occ[p][a][c]

    def free(self, p, a, c, spent):
        """Credits the partner holds: given minus spent."""
        return self.given[p][a][c] - spent

    def check(self):
        for a in range(AGENTS):
            total = sum(self.assigned[p][a][c] for p in range(PORTS) for c in range(CLASSES))
            if total + self.pool[a] != QDEPTH:
                raise AssertionError(f"queue {a}: {total} assigned + {self.pool[a]} free != {QDEPTH}")
            for p in range(PORTS):
                for c in range(CLASSES):
                    if self.occ[p][a][c] > self.assigned[p][a][c]:
                        raise AssertionError(f"({p}, {a}, {c}) holds more flits than entries")
                    if self.assigned[p][a][c] < FLOOR:
                        raise AssertionError(f"({p}, {a}, {c}) below its floor")
