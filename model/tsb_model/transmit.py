# ============================================================================
# transmit.py    Transmit queues, selection and framer
# ============================================================================

from collections import deque

from .frames import MAX_SEGMENTS, expected_empty, length_in_range, segment_count

TX_LATENCY = 8
WHOLE_DELAY = 4


def queue_of_class(traffic_class, queues):
    return max(0, traffic_class - (8 - queues))


def gate_bit_of_queue(queue, queues):
    return queue + 8 - queues


class QueuedFrame:
    def __init__(self, frame, queue):
        self.frame = frame
        self.queue = queue
        self.stored = 0
        self.malformed = False
        self.cut = False
        self.whole_at = None
        self.last_empty = 0

    @property
    def sendable(self):
        frame = self.frame
        return (not self.malformed and not self.cut
                and length_in_range(frame.length)
                and self.stored == segment_count(frame.length)
                and self.last_empty == expected_empty(frame.length))


class Segment:
    """One segment as the switch drives it."""

    def __init__(self, frame, index, sop=None, eop=None, empty=None,
                 without_credit=False):
        self.frame = frame
        self.index = index
        last = index == frame.segments - 1
        self.sop = (index == 0) if sop is None else sop
        self.eop = last if eop is None else eop
        self.empty = (frame.empty if last else 0) if empty is None else empty
        self.without_credit = without_credit


class Transmit:
    """Transmit port, hold buffer queues, scheduler and framer."""

    def __init__(self, queues=8, select_ahead=0):
        self.queues = queues
        self.select_ahead = select_ahead
        self.link_busy = False
        self.queue_segments = 2 * (256 // queues)
        self.credits = [self.queue_segments] * queues
        self.fifo = [deque() for _ in range(queues)]
        self.open = None
        self.open_dropping = False
        self.drops = 0
        self.length_errors = 0
        self.frames_sent = 0
        self.sync_sent = 0
        self.current = None
        self.current_index = 0
        self.sent = []

    # Acceptance
    def accept(self, edge, segment):
        frame = segment.frame
        if segment.sop:
            if self.open is not None:
                self._close(edge, malformed=True)
            queue = queue_of_class(frame.traffic_class, self.queues)
            entry = QueuedFrame(frame, queue)
            self.open = entry
            if self.credits[queue] == 0:
                self._cut(entry)
            else:
                self.open_dropping = False
                self.fifo[queue].append(entry)
                self._store(entry, segment)
            if segment.eop:
                self._close(edge)
            return
        if self.open is None:
            self.drops += 1
            return
        entry = self.open
        # A segment dropped inside a frame uses a credit that the switch holds and
        # gets it back at once, so the count the model keeps does not move.
        if self.open_dropping:
            if segment.eop:
                self.open = None
            return
        if entry.stored >= MAX_SEGMENTS:
            entry.malformed = True
        elif self.credits[entry.queue] == 0:
            self._cut(entry)
        else:
            self._store(entry, segment)
        if segment.eop:
            self._close(edge)

    def _store(self, entry, segment):
        entry.stored += 1
        entry.last_empty = segment.empty if segment.eop else 0
        self.credits[entry.queue] -= 1

    def _cut(self, entry):
        """Frame cut short for lack of credit: its stored part leaves at once."""
        entry.cut = True
        self.drops += 1
        self.open_dropping = True
        self._remove(entry)

    def _remove(self, entry):
        fifo = self.fifo[entry.queue]
        if entry in fifo:
            fifo.remove(entry)
            self.credits[entry.queue] += entry.stored

    def _close(self, edge, malformed=False):
        entry = self.open
        if malformed:
            entry.malformed = True
        self.open = None
        self.open_dropping = False
        if entry.cut:
            return
        if not entry.sendable:
            self._remove(entry)
            self.length_errors += 1
            return
        entry.whole_at = edge + WHOLE_DELAY

    # Framer, one slot a call
    def _pick(self, threshold, decision, gate_window):
        for queue in reversed(range(self.queues)):
            fifo = self.fifo[queue]
            if not fifo:
                continue
            head = fifo[0]
            if head.whole_at is None or head.whole_at > threshold:
                continue
            if gate_window(queue, decision, head.stored + 1):
                return queue
        return None

    def slot(self, edge, sync_now, gate_window):
        """Flit driven from `edge`.

        `gate_window(queue, first, count)` tells whether the queue's gate is
        open at the gate times of edges first .. first + count - 1. While the
        link is busy the next frame is chosen `select_ahead` slots before its
        gate time, from the frames that were whole by then.
        """
        busy = self.link_busy
        if sync_now:
            self.sync_sent += 1
            return ("sync",)
        if self.current is None:
            decision = edge - TX_LATENCY
            queue = None
            first = decision - self.select_ahead if busy else decision
            for threshold in range(first, decision + 1):
                queue = self._pick(threshold, decision, gate_window)
                if queue is not None:
                    break
            if queue is not None:
                self.current = self.fifo[queue].popleft()
                self.current_index = 0
                self.frames_sent += 1
                self.sent.append((edge, self.current.frame))
        if self.current is None:
            self.link_busy = False
            return ("idle",)
        entry = self.current
        index = self.current_index
        self.current_index += 1
        last = self.current_index == entry.stored
        self.credits[entry.queue] += 1
        self.link_busy = True
        if last:
            self.current = None
        return ("data", entry.frame, index, index == 0, last,
                entry.frame.empty if last else 0)
