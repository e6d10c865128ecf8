# ============================================================================
# bridge.py    Cycle model of the whole bridge at its ports
# ============================================================================

import copy
from collections import defaultdict

from .receive import IDLE, SYNC, Receive, RxFlit
from .schedule import Schedule
from .timebase import MOD80, NS, TOD_DELAY, Servo, TimeCounter, exchange, shown_ns
from .transmit import Transmit, gate_bit_of_queue

LOOKAHEAD = 40
ID_VALUE = 0x48545342
CTRL_RESET = 0x10
SYNC_DEFAULT = 1024         # SYNC_INTERVAL after reset
SYNC_WRITE_DELAY = 48       # cycles from a SYNC_EN or SYNC_INTERVAL write to its effect
PEER_DELAY = 32             # cycles from a sync capture to the PEER fields

# Register addresses
ID = 0x0000
RESET_STATUS = 0x0004
CTRL = 0x0100
STATUS = 0x0104
SYNC_INTERVAL = 0x0108
TX_ADMIN_BASE_LO = 0x0110
TX_ADMIN_BASE_HI = 0x0114
TX_ADMIN_CYCLE = 0x0118
TX_ADMIN_LENGTH = 0x011C
TX_SWAP_TIME_LO = 0x0120
TX_SWAP_TIME_HI = 0x0124
TX_SWAP = 0x0128
TX_OPER_BASE_LO = 0x0130
TX_OPER_BASE_HI = 0x0134
TX_OPER_CYCLE = 0x0138
TX_OPER_LENGTH = 0x013C
RX_OFFSET = 0x0030
TIME_NS_LO = 0x0180
TIME_NS_HI = 0x0184
TIME_FRAC = 0x0188
RATE_TRIM = 0x018C
SERVO_GAINS = 0x0190
STEP_THRESHOLD = 0x0194
OFFSET = 0x0198
PATH_DELAY = 0x019C
TX_FRAMES = 0x01C0
TX_DROPS = 0x01C4
TX_LENGTH_ERRORS = 0x01C8
RX_FRAMES = 0x01D0
RX_DISCARDS = 0x01D4
RX_ERRORS = 0x01D8
SYNC_TX = 0x01DC
SYNC_RX = 0x01E0
TIME_STEPS = 0x01E4
TX_LIST = 0x1000
RX_LIST = 0x2000
TABLE = 0x3000

CTRL_TX_SCHED_EN = 1 << 0
CTRL_RX_SCHED_EN = 1 << 1
CTRL_SERVO_EN = 1 << 2
CTRL_ROLE_SLAVE = 1 << 3
CTRL_SYNC_EN = 1 << 4


def out_of_range(address, data):
    """A write outside a field's stated range, judged on the whole word."""
    for offset in (0, RX_OFFSET):
        if address == TX_ADMIN_CYCLE + offset:
            return data < 64
        if address == TX_ADMIN_LENGTH + offset:
            return not 1 <= data <= 256
    if address == SYNC_INTERVAL:
        return not 64 <= data <= 0xFFFF
    return False


def sync_payload(tx_time, peer_tx=0, peer_rx=0, peer_ok=False):
    return (tx_time | (peer_tx << 80) | (peer_rx << 160)
            | (int(peer_ok) << 240))


class Peer:
    """Far end of the link: answers each sync flit of the bridge.

    Its time is start + k * (1 ns + rate) in counter units. A bridge sync
    flit driven from edge S reaches it at S + forward; its answer is captured
    by the bridge at S + forward + gap and left it at that edge - backward.
    """

    def __init__(self, start, rate=0, forward=3, backward=3, gap=60):
        self.start = start
        self.rate = rate
        self.forward = forward
        self.backward = backward
        self.gap = gap

    def time(self, edge):
        return ((self.start + edge * ((1 << 32) + self.rate)) >> 16) % (1 << 80)

    def answer(self, edge, tx_time):
        arrival = edge + self.forward + self.gap
        payload = sync_payload(self.time(arrival - self.backward), tx_time,
                               self.time(edge + self.forward), True)
        return arrival, payload


class Bridge:
    """The bridge from edge R on (edge 0), one call of step() per edge."""

    def __init__(self, queues=8, apply_latency=2, peer=None, select_ahead=0):
        self.queues = queues
        self.apply_latency = apply_latency
        self.peer = peer
        self.counter = TimeCounter()
        self.servo = Servo()
        self.tx_schedule = Schedule(8)
        self.rx_schedule = Schedule(32)
        self.rx = Receive()
        self.tx = Transmit(queues, select_ahead)
        self.ctrl = CTRL_RESET
        self.sync_interval = SYNC_DEFAULT
        self.offset = 0
        self.path_delay = 0
        self.sync_rx = 0
        self.peer_history = []
        self.stream_low_held = {}
        self.front_events = defaultdict(list)
        self.back_events = defaultdict(list)
        self.time80 = {}
        self.tx_gates = {}
        self.tx_gates_unmoved = {}
        self.rx_gates = {}
        self.pending_servo = defaultdict(list)
        self.measurements = []
        self.phy_tx = {}
        self.front = -1
        self.back = -1
        self.back_ctrl = CTRL_RESET
        self.back_sync_interval = SYNC_DEFAULT
        self.slot_count = 0
        self.sync_slots = []
        self.conflicts = []
        self.peer_flits = []
        self.sync_run = 0

    # Scheduling of inputs
    def at_front(self, edge, action):
        self.front_events[edge].append(action)

    def at_back(self, edge, action):
        self.back_events[edge].append(action)

    def write(self, edge, address, data, refused=False):
        """Register write landing at `edge`, or refused there by a pending swap or a range."""
        def check(bridge):
            judged = bridge._locked(address) or out_of_range(address, data)
            if judged != refused:
                bridge.conflicts.append((edge, address, judged))
        self.at_front(edge, check)
        if refused:
            return
        self.at_front(edge, lambda bridge: bridge._write_front(address, data))
        if address in (CTRL, SYNC_INTERVAL):
            self.at_back(edge + SYNC_WRITE_DELAY,
                         lambda bridge: bridge._write_back(address, data))
        if address in (TX_FRAMES, TX_DROPS, TX_LENGTH_ERRORS, SYNC_TX):
            self.at_back(edge, lambda bridge: bridge._clear_tx(address))

    def _locked(self, address):
        """A write that a pending swap refuses."""
        tx_locked = (TX_ADMIN_BASE_LO, TX_ADMIN_BASE_HI, TX_ADMIN_CYCLE,
                     TX_ADMIN_LENGTH, TX_SWAP_TIME_LO, TX_SWAP_TIME_HI)
        rx_locked = tuple(a + RX_OFFSET for a in tx_locked)
        if address in tx_locked or TX_LIST <= address < TX_LIST + 0x400:
            return self.tx_schedule.swap_pending
        if address in rx_locked or RX_LIST <= address < RX_LIST + 0x800:
            return self.rx_schedule.swap_pending
        return False

    def tx_segment(self, edge, segment):
        self.at_back(edge, lambda bridge: bridge.tx.accept(edge, segment))

    def rx_flit(self, edge, flit, source=None):
        self.at_front(edge, lambda bridge: bridge._capture(edge, flit, source))

    def pps(self, edge, tod_time):
        """Snapshot `tod_time` offered, then its pulse detected at `edge`."""
        self.at_front(edge, lambda bridge: bridge._pulse(edge, tod_time))

    # Front: time, walkers, receive path, servo
    def _step_front(self, edge):
        if edge > 0:
            self.counter.tick()
        for action in self.pending_servo.pop(edge, []):
            action()
        self.time80[edge] = self.counter.time
        self.rx.land(edge)
        for action in self.front_events.pop(edge, []):
            action(self)
        ns = self.counter.ns
        self.tx_gates[edge] = self.tx_schedule.edge(ns)
        self.rx_gates[edge] = self.rx_schedule.edge(ns)

    def _capture(self, edge, flit, source):
        kind = IDLE if flit.kind == 3 else flit.kind
        if kind == SYNC:
            self._sync_received(edge, flit.sync)
            self.sync_run += 1
            if self.sync_run < 3:
                return
            flit = RxFlit(IDLE)
        else:
            self.sync_run = 0
        # The stream gate is the walker's state for this edge, so the
        # capture is judged after the walker has stepped.
        self.pending_captures.append((edge, flit, source))

    def _sync_received(self, edge, payload):
        mask80 = (1 << 80) - 1
        t1 = payload & mask80
        t3 = (payload >> 80) & mask80
        t4 = (payload >> 160) & mask80
        ok = (payload >> 240) & 1
        t2 = self.time80[edge]
        self.sync_rx = (self.sync_rx + 1) & 0xFFFFFFFF
        self.peer_history.append((edge, t1, t2))
        if ok:
            error, delay = exchange(t1, t2, t3, t4)
            self.offset = shown_ns(error)
            self.path_delay = shown_ns(delay)
            if self.ctrl & CTRL_ROLE_SLAVE:
                self._measure(edge, error)

    def _pulse(self, edge, tod_time):
        error = self.time80[edge] - (tod_time + TOD_DELAY)
        if not self.ctrl & CTRL_ROLE_SLAVE:
            self._measure(edge, error)

    def _measure(self, edge, error):
        self.measurements.append((edge, error))
        if not self.ctrl & CTRL_SERVO_EN:
            return
        apply_edge = edge + self.apply_latency
        index = len(self.measurements) - 1

        def apply():
            unmoved = copy.deepcopy(self.tx_schedule)
            unmoved_ns = self.counter.ns
            outcome = self.servo.apply(error, self.counter)
            self.measurements[index] = self.measurements[index] + (apply_edge, outcome)
            if outcome == "step":
                self.tx_schedule.restart(self.counter.ns)
                self.rx_schedule.restart(self.counter.ns)
                # Frames selected before the load or step judged the gates on
                # the time that it replaced
                self.tx_gates_unmoved[apply_edge] = {
                    apply_edge + offset: unmoved.edge(unmoved_ns + offset)
                    for offset in range(LOOKAHEAD)}
        self.pending_servo[apply_edge].append(apply)

    def _write_front(self, address, data):
        ns = self.counter.ns
        if address == CTRL:
            old = self.ctrl
            self.ctrl = data & 0x1F
            if (data ^ old) & CTRL_TX_SCHED_EN:
                self.tx_schedule.set_enable(bool(data & CTRL_TX_SCHED_EN), ns)
            if (data ^ old) & CTRL_RX_SCHED_EN:
                self.rx_schedule.set_enable(bool(data & CTRL_RX_SCHED_EN), ns)
        elif address == SYNC_INTERVAL:
            self.sync_interval = data & 0xFFFF
        elif address == RATE_TRIM:
            self.counter.rate_trim = data - (1 << 32) if data >> 31 else data
        elif address == SERVO_GAINS:
            self.servo.kp_shift = data & 0x1F
            self.servo.ki_shift = (data >> 8) & 0x1F
        elif address == STEP_THRESHOLD:
            self.servo.threshold_ns = data
        elif address in (RX_FRAMES, RX_DISCARDS, RX_ERRORS, SYNC_RX, TIME_STEPS):
            self._clear_rx(address)
        elif TABLE <= address < TABLE + 0x400:
            entry = self.rx.table[(address - TABLE) >> 3]
            if address & 4:
                entry.discards = data
            else:
                entry.write_low(data)
        else:
            for schedule, offset in ((self.tx_schedule, 0),
                                     (self.rx_schedule, RX_OFFSET)):
                self._write_schedule(schedule, offset, address, data)
            if TX_LIST <= address < TX_LIST + 0x400:
                index = (address - TX_LIST) >> 2
                self.tx_schedule.write_admin_entry(index, data & 0xFF, data >> 8)
            elif RX_LIST <= address < RX_LIST + 0x800:
                index = (address - RX_LIST) >> 3
                if address & 4:
                    low = self.stream_low_held.get(index, 0)
                    self.rx_schedule.write_admin_entry(
                        index, low, data & 0xFFFFFF)
                else:
                    self.stream_low_held[index] = data

    def _write_schedule(self, schedule, offset, address, data):
        admin = schedule.admin
        if address == TX_ADMIN_BASE_LO + offset:
            admin.base = (admin.base & ~0xFFFFFFFF) | data
        elif address == TX_ADMIN_BASE_HI + offset:
            admin.base = (admin.base & 0xFFFFFFFF) | (data << 32)
        elif address == TX_ADMIN_CYCLE + offset:
            admin.cycle = data
        elif address == TX_ADMIN_LENGTH + offset:
            admin.length = data
        elif address == TX_SWAP_TIME_LO + offset:
            schedule.swap_time = (schedule.swap_time & ~0xFFFFFFFF) | data
        elif address == TX_SWAP_TIME_HI + offset:
            schedule.swap_time = (schedule.swap_time & 0xFFFFFFFF) | (data << 32)
        elif address == TX_SWAP + offset and data & 1:
            schedule.request_swap(self.counter.ns)

    def _clear_rx(self, address):
        if address == RX_FRAMES:
            self.rx.frames = 0
        elif address == RX_DISCARDS:
            self.rx.discards = 0
        elif address == RX_ERRORS:
            self.rx.errors = 0
        elif address == SYNC_RX:
            self.sync_rx = 0
        elif address == TIME_STEPS:
            self.servo.steps = 0

    def _write_back(self, address, data):
        if address == CTRL:
            self.back_ctrl = data & 0x1F
        else:
            self.back_sync_interval = data & 0xFFFF

    def _clear_tx(self, address):
        if address == TX_FRAMES:
            self.tx.frames_sent = 0
        elif address == TX_DROPS:
            self.tx.drops = 0
        elif address == TX_LENGTH_ERRORS:
            self.tx.length_errors = 0
        else:
            self.tx.sync_sent = 0

    # Back: transmit path
    def _gate_window(self, queue, first, count):
        """Gates as the selection at `first` sees them. A load or a step after
        `first` clears the look-ahead only for later selections, and a frame
        once started is sent to its end whatever the gates do."""
        bit = gate_bit_of_queue(queue, self.queues)
        for edge in range(first, first + count):
            gates = self.tx_gates.get(edge, 0xFF if edge < 0 else None)
            for jump, unmoved in self.tx_gates_unmoved.items():
                if first < jump <= edge and edge in unmoved:
                    gates = unmoved[edge]
            if gates is None:
                raise RuntimeError(f"gate state of edge {edge} not yet known")
            if not (gates >> bit) & 1:
                return False
        return True

    def _sync_slot(self, edge):
        """A slot counter from R that restarts at every sync slot."""
        if edge == 0:
            return False
        self.slot_count += 1
        if self.slot_count < self.back_sync_interval:
            return False
        self.slot_count = 0
        self.sync_slots.append(edge)
        return bool(self.back_ctrl & CTRL_SYNC_EN)

    def _step_back(self, edge):
        for action in self.back_events.pop(edge, []):
            action(self)
        flit = self.tx.slot(edge, self._sync_slot(edge), self._gate_window)
        if flit[0] == "sync":
            # TX_TIME is the time one edge earlier plus 1 ns, and the PEER
            # fields are free for a capture less than PEER_DELAY cycles old.
            tx_time = (self.time80[edge - 1] + NS) % MOD80
            shown = [p for p in self.peer_history if p[0] <= edge - PEER_DELAY]
            recent = [p for p in self.peer_history if edge - PEER_DELAY < p[0] < edge]
            peer_tx, peer_rx = (shown[-1][1], shown[-1][2]) if shown else (0, 0)
            payload = sync_payload(tx_time, peer_tx, peer_rx, bool(shown))
            flit = ("sync", payload, bool(recent))
            if self.peer is not None:
                arrival, answer = self.peer.answer(edge, tx_time)
                if arrival <= self.front:
                    raise RuntimeError("peer answer falls inside the look-ahead")
                answer_flit = RxFlit(SYNC, sync=answer)
                self.peer_flits.append((arrival, answer_flit))
                self.rx_flit(arrival, answer_flit, ("peer", edge))
        if flit[0] != "idle":
            self.phy_tx[edge] = flit

    def run(self, until):
        """Advance both halves so that the back has done edge `until`."""
        while self.back < until:
            target = self.back + 1
            while self.front < target + LOOKAHEAD:
                self.front += 1
                self.pending_captures = []
                self._step_front(self.front)
                for edge, flit, source in self.pending_captures:
                    self.rx.capture(edge, flit, source, self.rx_gates[edge])
            self.back = target
            self._step_back(target)

    # Register view
    def read(self, address):
        """Value of a register as the model holds it now."""
        tx = self.tx
        values = {
            ID: ID_VALUE,
            CTRL: self.ctrl,
            SYNC_INTERVAL: self.sync_interval,
            RATE_TRIM: self.counter.rate_trim & 0xFFFFFFFF,
            SERVO_GAINS: self.servo.kp_shift | (self.servo.ki_shift << 8),
            STEP_THRESHOLD: self.servo.threshold_ns,
            OFFSET: self.offset,
            PATH_DELAY: self.path_delay,
            TX_FRAMES: tx.frames_sent,
            TX_DROPS: tx.drops,
            TX_LENGTH_ERRORS: tx.length_errors,
            RX_FRAMES: self.rx.frames,
            RX_DISCARDS: self.rx.discards,
            RX_ERRORS: self.rx.errors,
            SYNC_TX: tx.sync_sent,
            SYNC_RX: self.sync_rx,
            TIME_STEPS: self.servo.steps,
            TIME_NS_HI: self.counter.time >> 48,
            TIME_FRAC: self.counter.time & 0xFFFF,
        }
        if address in values:
            return values[address] & 0xFFFFFFFF
        if address in (TX_SWAP, TX_SWAP + RX_OFFSET):
            return 0
        if address == STATUS:
            return (int(self.tx_schedule.swap_pending)
                    | (int(self.rx_schedule.swap_pending) << 1)
                    | (int(self.tx_schedule.running) << 2)
                    | (int(self.rx_schedule.running) << 3)
                    | (int(self.servo.time_valid) << 4)
                    | (self.queues << 8))
        for schedule, offset in ((self.tx_schedule, 0), (self.rx_schedule, RX_OFFSET)):
            oper = schedule.oper
            admin = schedule.admin
            view = {
                TX_OPER_BASE_LO: oper.base & 0xFFFFFFFF,
                TX_OPER_BASE_HI: oper.base >> 32,
                TX_OPER_CYCLE: oper.cycle,
                TX_OPER_LENGTH: oper.length,
                TX_ADMIN_BASE_LO: admin.base & 0xFFFFFFFF,
                TX_ADMIN_BASE_HI: admin.base >> 32,
                TX_ADMIN_CYCLE: admin.cycle,
                TX_ADMIN_LENGTH: admin.length,
                TX_SWAP_TIME_LO: schedule.swap_time & 0xFFFFFFFF,
                TX_SWAP_TIME_HI: schedule.swap_time >> 32,
            }
            if address - offset in view:
                return view[address - offset]
        if TABLE <= address < TABLE + 0x400:
            entry = self.rx.table[(address - TABLE) >> 3]
            return entry.discards if address & 4 else entry.low_word
        if TX_LIST <= address < TX_LIST + 0x400:
            gates, interval = self.tx_schedule.admin.entry((address - TX_LIST) >> 2)
            return gates | (interval << 8)
        if RX_LIST <= address < RX_LIST + 0x800:
            gates, interval = self.rx_schedule.admin.entry((address - RX_LIST) >> 3)
            return interval if address & 4 else gates
        raise KeyError(f"no model of register {address:#06x}")
