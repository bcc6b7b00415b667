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
    port quiet and whether growth past the share is held.
    """

    def __init__(self):
        self.window = WINDOW_RESET
        self.reclaim = 0
        self.assigned = [[[FLOOR] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        self.occ = [[[0] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]
        self.pool = [QDEPTH - PORTS * CLASSES * FLOOR] * AGENTS
        # credits given since the link reset of each port, starting with the floor
        self.given = [[[FLOOR] * CLASSES for _ in range(AGENTS)] for _ in range(PORTS)]

    def announce(self, p, a, c, hold=False):
        assigned = self.assigned[p][a][c]
        if assigned < SHARE:
            room = self.pool[a] > 0
        else:
            room = not hold and self.pool[a] > RESERVE
        if assigned < self.window and room:
            self.assigned[p][a][c] += 1
            self.pool[a] -= 1
            self.given[p][a][c] += 1
        self.occ[p][a][c] += 1

    def drop(self, p, a, c):
        self.given[p][a][c] += 1

    def take(self, p, a, c, quiet=False):
        self.occ[p][a][c] -= 1
        assigned = self.assigned[p][a][c]
        above_share = assigned > SHARE and self.pool[a] <= RESERVE
        if assigned > FLOOR and (quiet or self.pool[a] < self.reclaim or above_share):
            self.assigned[p][a][c] -= 1
            self.pool[a] += 1
        else:
            self.given[p][a][c] += 1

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
