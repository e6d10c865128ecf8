# ============================================================================
# receive.py    Receive filter and frame-end rules
# ============================================================================

from .frames import MAX_LENGTH, MIN_LENGTH, expected_empty, expected_segments

RX_LATENCY = 7
BLOCK_DELAY = 5     # edges from the capture of a blocking end of frame to its table write

IDLE = 0
DATA = 1
SYNC = 2


class StreamEntry:
    """One stream table entry. `blocked` is BLOCKED as the table stores it."""

    def __init__(self, max_length=0, min_length=0, gate=0, valid=False,
                 discards=0, block_oversize=False, blocked=False):
        self.max_length = max_length
        self.min_length = min_length
        self.gate = gate
        self.valid = valid
        self.block_oversize = block_oversize
        self.blocked = blocked
        self.discards = discards

    @property
    def low_word(self):
        return ((self.max_length & 0xFFF) | ((self.min_length & 0xFFF) << 12)
                | ((self.gate & 0x1F) << 24) | (int(self.valid) << 29)
                | (int(self.block_oversize) << 30) | (int(self.blocked) << 31))

    def write_low(self, word):
        """Register write: bits 30:0 are written, bit 31 at 1 clears BLOCKED."""
        self.max_length = word & 0xFFF
        self.min_length = (word >> 12) & 0xFFF
        self.gate = (word >> 24) & 0x1F
        self.valid = bool((word >> 29) & 1)
        self.block_oversize = bool((word >> 30) & 1)
        if (word >> 31) & 1:
            self.blocked = False


class RxFlit:
    """One flit on phy_rx. Data flits name their frame and segment."""

    def __init__(self, kind, frame=None, index=0, sop=False, eop=False,
                 empty=0, sync=None):
        self.kind = kind
        self.frame = frame
        self.index = index
        self.sop = sop
        self.eop = eop
        self.empty = empty
        self.sync = sync


class RxOutput:
    def __init__(self, edge, flit, source):
        self.edge = edge
        self.flit = flit
        self.source = source
        self.sop = flit.sop
        self.eop = flit.eop
        self.empty = flit.empty if flit.eop else 0
        self.error = False


class Receive:
    """Stream filter with its table, counts and fixed pipeline."""

    def __init__(self):
        self.table = [StreamEntry() for _ in range(128)]
        self.frames = 0
        self.discards = 0
        self.errors = 0
        self.outputs = []
        self.open = None
        self.dropping = False
        self.blocking = []

    # Blocking writes
    def land(self, edge):
        """Blocking writes that reach the table at or before `edge`.

        The bridge calls this before the register writes of the same edge, so
        a register write that meets a blocking write lands after it.
        """
        for at, handle in list(self.blocking):
            if at <= edge:
                self.table[handle].blocked = True
                self.blocking.remove((at, handle))

    def blocked(self, handle):
        """BLOCKED as a lookup sees it, forwarded from writes in flight."""
        return (self.table[handle].blocked
                or any(h == handle for _, h in self.blocking))

    def _truncate(self):
        frame = self.open
        if frame["passed"]:
            last = frame["last"]
            last.eop = True
            last.error = True
            last.empty = 0
            self.errors += 1
        self.open = None

    def capture(self, edge, flit, source, gates):
        """Data or idle flit captured at `edge`. Sync flits go elsewhere."""
        kind = IDLE if flit.kind == 3 else flit.kind
        if kind == SYNC:
            return
        if kind == IDLE:
            if self.open is not None:
                self._truncate()
            return
        if flit.sop:
            if self.open is not None:
                self._truncate()
            self.dropping = False
            frame = flit.frame
            length = frame.length
            entry = self.table[frame.handle]
            blocked = self.blocked(frame.handle)
            in_range = MIN_LENGTH <= length <= MAX_LENGTH
            passed = (entry.valid and not blocked and in_range
                      and entry.min_length <= length <= entry.max_length
                      and bool((gates >> entry.gate) & 1))
            # Above MAX_LEN is oversize whatever MIN_LEN says
            oversize = length > MAX_LENGTH or (in_range and length > entry.max_length)
            if not passed:
                entry.discards = (entry.discards + 1) & 0xFFFFFFFF
                self.discards += 1
            self.open = {"passed": passed, "count": 0, "last": None,
                         "length": length,
                         "segments": expected_segments(length),
                         "handle": frame.handle,
                         "blocks": (entry.valid and entry.block_oversize
                                    and not blocked and oversize)}
        elif self.dropping:
            if flit.eop:
                self.dropping = False
            return
        elif self.open is None:
            self.errors += 1
            return
        frame = self.open
        frame["count"] += 1
        output = RxOutput(edge + RX_LATENCY, flit, source)
        if frame["passed"]:
            self.outputs.append(output)
        frame["last"] = output
        if flit.eop:
            good = (frame["count"] == frame["segments"]
                    and flit.empty == expected_empty(frame["length"]))
            if good and frame["blocks"]:
                self.blocking.append((edge + BLOCK_DELAY, frame["handle"]))
            if frame["passed"]:
                if good:
                    self.frames += 1
                else:
                    output.error = True
                    self.errors += 1
            self.open = None
        elif frame["count"] == frame["segments"]:
            output.eop = True
            output.error = True
            output.empty = 0
            if frame["passed"]:
                self.errors += 1
            self.open = None
            self.dropping = True
