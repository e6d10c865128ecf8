# ============================================================================
# schedule.py    Gate lists, cycles, restart and swap
# ============================================================================

RESTART_DELAY_NS = 256
SWAP_MARGIN_NS = 64
# A register write lands anywhere in a window of this many ns around its plan
WRITE_SPREAD_NS = 60


class GateList:
    """One list with its cycle parameters."""

    def __init__(self, entries=None, base=0, cycle=0, length=0):
        self.entries = list(entries or [])
        self.base = base
        self.cycle = cycle
        self.length = length

    def copy(self):
        return GateList(self.entries, self.base, self.cycle, self.length)

    def entry(self, index):
        if index < len(self.entries):
            return self.entries[index]
        return (0, 1)

    def interval(self, index):
        return max(1, self.entry(index)[1])

    def gates(self, index):
        return self.entry(index)[0]


def first_start_at_or_after(base, cycle, when):
    """First cycle start base + m * cycle (m >= 0) at or after `when`."""
    if when <= base:
        return base
    if cycle <= 0:
        return None
    count = -(-(when - base) // cycle)
    return base + count * cycle


class Schedule:
    """Operational and admin lists and the walker, advanced once an edge.

    Times are whole ns: the ns part of the time at the edge, which is what
    the absolute entry ends are compared with.
    """

    def __init__(self, width):
        self.all_open = (1 << width) - 1
        self.oper = GateList()
        self.admin = GateList()
        self.swap_time = 0
        self.enabled = False
        self.swap_pending = False
        self.phase = "off"
        self.restart_at = None
        self.cycle_start = None
        self.entry_index = 0
        self.entry_end = None
        self.swaps = []
        self.request_ns = None
        self.doubtful = []

    # Register side
    def write_admin_entry(self, index, gates, interval):
        while len(self.admin.entries) <= index:
            self.admin.entries.append((0, 0))
        self.admin.entries[index] = (gates, interval)

    def request_swap(self, now_ns=0):
        if not self.enabled:
            self._swap(self.admin.base)
        elif not self.swap_pending:
            self.swap_pending = True
            self.request_ns = now_ns
            if (self.cycle_start is not None and self.cycle_start >= self.swap_time
                    and now_ns - self.cycle_start < WRITE_SPREAD_NS):
                self.doubtful.append((now_ns, self.cycle_start))

    def set_enable(self, enable, now_ns):
        if enable and not self.enabled:
            self.enabled = True
            self.restart(now_ns)
        elif not enable:
            self.enabled = False
            self.phase = "off"

    def restart(self, now_ns):
        """Close all gates and wait for the first start at or after T + 256."""
        if not self.enabled:
            return
        self.phase = "wait"
        self.restart_at = first_start_at_or_after(
            self.oper.base, self.oper.cycle, now_ns + RESTART_DELAY_NS)

    def _swap(self, new_base):
        former = self.oper
        self.oper = self.admin.copy()
        self.oper.base = new_base
        self.admin = GateList(former.entries, self.admin.base,
                              self.admin.cycle, self.admin.length)
        self.swap_pending = False

    def _begin_cycle(self, start, now_ns):
        if self.swap_pending and start >= self.swap_time:
            # A request less than SWAP_MARGIN_NS before a start may take it or
            # the next, and a scenario must stay clear of that.
            if start - self.request_ns < SWAP_MARGIN_NS + WRITE_SPREAD_NS:
                self.doubtful.append((self.request_ns, start))
            self._swap(start)
            self.swaps.append(start)
        self.cycle_start = start
        self.entry_index = 0
        self.entry_end = start + self.oper.interval(0)

    # Walker
    def edge(self, now_ns):
        """Gate state for the time at this edge."""
        if not self.enabled:
            return self.all_open
        if self.phase == "wait":
            if self.restart_at is None or now_ns < self.restart_at:
                return 0
            self.phase = "run"
            self._begin_cycle(self.restart_at, now_ns)
        else:
            next_start = self.cycle_start + self.oper.cycle
            if self.oper.cycle > 0 and now_ns >= next_start:
                self._begin_cycle(next_start, now_ns)
            elif (self.entry_index < self.oper.length - 1
                  and now_ns >= self.entry_end):
                self.entry_index += 1
                self.entry_end += self.oper.interval(self.entry_index)
        return self.oper.gates(self.entry_index)

    @property
    def running(self):
        return self.enabled and self.phase == "run"


def steady_gates(gate_list, start, now_ns):
    """Closed form of the walker for whole-ns time after the cycle at `start`."""
    if now_ns < start:
        return None
    offset = (now_ns - start) % gate_list.cycle if gate_list.cycle else now_ns - start
    position = 0
    for index in range(gate_list.length):
        position += gate_list.interval(index)
        if offset < position:
            return gate_list.gates(index)
    return gate_list.gates(gate_list.length - 1)
