# ============================================================================
# test_model.py    Tests of the reference model
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tsb_model import Bridge, Frame, GateList, RxFlit, Schedule, Segment  # noqa: E402
from tsb_model import bridge as regs  # noqa: E402
from tsb_model import cases  # noqa: E402
from tsb_model.__main__ import BUILDERS  # noqa: E402
from tsb_model.receive import DATA, IDLE, SYNC  # noqa: E402
from tsb_model.schedule import steady_gates  # noqa: E402
from tsb_model.script import Case  # noqa: E402
from tsb_model.timebase import NS, Servo, TimeCounter, exchange, saturate, shown_ns  # noqa: E402


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def test_frame_sizes():
    assert Frame(1, 80).segments == 2
    assert Frame(1, 80).empty == 48
    assert Frame(1, 1538).segments == 25
    assert Frame(1, 1538).empty == 62
    assert Frame(1, 128).empty == 0
    assert Frame(1, 200).well_formed
    assert not Frame(1, 79).well_formed
    assert not Frame(1, 200, segments=3).well_formed
    assert not Frame(1, 200, empty=1).well_formed


def test_segment_data_carries_header_and_clears_empty_bytes():
    frame = Frame(0x1234, 100, 5, 9)
    first = frame.data(0)
    assert first & 0xFFFFFFFF == 100 | (5 << 16) | (9 << 19)
    assert (first >> 32) & 0xFFFFFFFF == 0x1234
    last = frame.data(1)
    assert last >> (8 * (64 - frame.empty)) == 0
    assert last != 0


# ----------------------------------------------------------------------------
# Time and servo
# ----------------------------------------------------------------------------

def test_counter_advances_with_trim():
    counter = TimeCounter()
    counter.rate_trim = 1 << 16
    for _ in range(4):
        counter.tick()
    assert counter.time == 4 * NS + 4


def test_exchange_gives_offset_and_delay():
    t3 = 1000 * NS
    t4 = t3 + 5 * NS + 20 * NS
    t1 = 2000 * NS
    t2 = t1 + 5 * NS - 20 * NS
    offset, delay = exchange(t1, t2, t3, t4)
    assert offset == -20 * NS
    assert delay == 5 * NS
    assert shown_ns(offset) == (-20) & 0xFFFFFFFF


def test_exchange_wraps_modulo_2_80():
    offset, _ = exchange((1 << 80) - NS, 3 * NS, 0, 0)
    assert offset == 2 * NS


def test_servo_steps_first_then_trims():
    counter = TimeCounter()
    servo = Servo(kp_shift=4, ki_shift=8, threshold_ns=1000)
    assert servo.apply(5000 * NS, counter) == "step"
    assert counter.value == ((-5000 * NS) << 16) % (1 << 96)
    assert servo.apply(2 * NS, counter) == "trim"
    assert counter.rate_trim == -((2 * NS >> 4) + (2 * NS >> 8))
    assert servo.apply(-3 * NS, counter) == "trim"
    assert servo.integral == -NS
    assert counter.rate_trim == -((-3 * NS >> 4) + (-NS >> 8))
    assert servo.apply(1001 * NS, counter) == "step"
    assert servo.integral == 0
    assert servo.steps == 2


def test_servo_saturates():
    counter = TimeCounter()
    servo = Servo(kp_shift=0, ki_shift=0, threshold_ns=0xFFFFFFFF)
    servo.time_valid = True
    servo.apply(-(1 << 40), counter)
    assert counter.rate_trim == (1 << 31) - 1
    servo.integral = (1 << 47) - 5
    servo.apply(1 << 20, counter)
    assert servo.integral == (1 << 47) - 1
    assert counter.rate_trim == -(1 << 31)
    assert saturate(-(1 << 60), 48) == -(1 << 47)


# ----------------------------------------------------------------------------
# Gate schedules
# ----------------------------------------------------------------------------

def walk(schedule, first, last):
    return [schedule.edge(ns) for ns in range(first, last)]


def test_walker_matches_closed_form_with_hold_and_cut():
    for entries, cycle in (([(1, 1), (2, 0), (4, 3), (8, 10)], 40),
                           ([(1, 30), (2, 30), (4, 30)], 70)):
        schedule = Schedule(8)
        schedule.oper = GateList(entries, 100, cycle, len(entries))
        schedule.set_enable(True, -1000)
        states = walk(schedule, 0, 400)
        assert states[:100] == [0] * 100
        for ns in range(100, 400):
            assert states[ns] == steady_gates(schedule.oper, 100, ns), ns


def test_single_cycle_entries_last_one_cycle_each():
    schedule = Schedule(8)
    schedule.oper = GateList([(1, 1), (2, 1), (4, 1), (8, 5)], 0, 64, 4)
    schedule.set_enable(True, -300)
    assert walk(schedule, 0, 6) == [1, 2, 4, 8, 8, 8]


def test_restart_waits_for_start_after_256_ns():
    schedule = Schedule(8)
    schedule.oper = GateList([(0xFF, 10)], 0, 100, 1)
    schedule.set_enable(True, 1050)
    states = walk(schedule, 1051, 1500)
    opened = 1051 + states.index(0xFF)
    assert opened == 1400


def test_swap_at_first_cycle_start_after_swap_time():
    schedule = Schedule(8)
    schedule.oper = GateList([(1, 50)], 0, 100, 1)
    schedule.set_enable(True, -1000)
    schedule.admin = GateList([(2, 30), (4, 10)], 0, 60, 2)
    schedule.swap_time = 250
    schedule.request_swap()
    states = walk(schedule, 0, 500)
    assert schedule.swaps == [300]
    assert schedule.oper.base == 300
    assert states[299] == 1 and states[300] == 2 and states[330] == 4
    assert states[359] == 4 and states[360] == 2
    assert schedule.admin.entries == [(1, 50)]


# ----------------------------------------------------------------------------
# Transmit path
# ----------------------------------------------------------------------------

def send(model, edge, frame, segments=None):
    for segment in segments or [Segment(frame, i) for i in range(frame.segments)]:
        model.tx_segment(edge, segment)
        edge += 1
    return edge


def starts(model):
    return {flit[1].tag: edge for edge, flit in model.phy_tx.items()
            if flit[0] == "data" and flit[3]}


def test_uncontended_latency_is_8_from_whole():
    model = Bridge()
    end = send(model, 100, Frame(1, 200, 7)) - 1
    model.run(300)
    assert starts(model)[1] == end + 4 + 8


def test_strict_priority_and_order_within_a_queue():
    model = Bridge()
    edge = send(model, 100, Frame(1, 300, 2))
    edge = send(model, edge, Frame(2, 300, 5))
    edge = send(model, edge, Frame(3, 300, 5))
    model.run(300)
    order = sorted(starts(model).items(), key=lambda item: item[1])
    assert [tag for tag, _ in order] == [1, 2, 3]


def test_fit_needs_n_plus_1_open_gate_times():
    model = Bridge()
    model.tx_schedule.oper = GateList([(0x00, 10), (0xC0, 4), (0x00, 86)], 0, 100, 3)
    model.tx_schedule.set_enable(True, -1000)
    send(model, 20, Frame(1, 256, 7))
    send(model, 30, Frame(2, 192, 6))
    model.run(400)
    # Four segments need five open times: never within a 4 ns entry
    assert 1 not in starts(model)
    assert starts(model)[2] == 110 + 8


def test_malformed_frames_skipped_and_credits_returned():
    model = Bridge()
    tx = model.tx
    edge = send(model, 100, Frame(1, 256, 3, segments=5, empty=0))
    stray = Frame(2, 128, 3)
    edge = send(model, edge, stray, [Segment(stray, 1, sop=False)])
    edge = send(model, edge, Frame(3, 1538, 3, segments=26, empty=0))
    edge = send(model, edge, Frame(4, 128, 3))
    model.run(600)
    assert list(starts(model)) == [4]
    assert tx.length_errors == 2
    assert tx.drops == 1
    assert tx.credits[3] == tx.queue_segments


def test_segment_without_credit_is_dropped():
    model = Bridge()
    model.tx_schedule.oper = GateList([(0x00, 10)], 100000, 100, 1)
    model.tx_schedule.set_enable(True, 0)
    edge = send(model, 100, Frame(1, 1538, 6))
    edge = send(model, edge, Frame(2, 1538, 6))
    edge = send(model, edge, Frame(3, 64 * 14, 6))
    send(model, edge, Frame(4, 128, 6))
    model.run(400)
    assert model.tx.drops == 1
    assert [entry.frame.tag for entry in model.tx.fifo[6]] == [1, 2, 3]


def test_sync_flits_on_the_grid_with_their_time():
    model = Bridge()
    model.run(2100)
    syncs = {edge: flit[1] for edge, flit in model.phy_tx.items() if flit[0] == "sync"}
    assert list(syncs) == [1024, 2048]
    assert syncs[2048] == 2048 * NS


# ----------------------------------------------------------------------------
# Receive path
# ----------------------------------------------------------------------------

def receive(flits, table=None):
    model = Bridge()
    model.rx.table[0].write_low((1538 | (80 << 12) | (1 << 29)))
    for handle, low in (table or {}).items():
        model.rx.table[handle].write_low(low)
    for edge, flit in enumerate(flits, 100):
        model.rx_flit(edge, flit, edge)
    model.run(200 + len(flits))
    return model.rx


def frame_flits(frame, count=None, eop_at=None):
    count = frame.segments if count is None else count
    flits = []
    for index in range(count):
        last = index == (count - 1 if eop_at is None else eop_at)
        flits.append(RxFlit(DATA, frame, index, index == 0, last,
                            frame.empty if last else 0))
    return flits


def test_receive_latency_is_7():
    rx = receive(frame_flits(Frame(1, 200)))
    assert [output.edge for output in rx.outputs] == [107, 108, 109, 110]
    assert rx.frames == 1


def test_frame_end_rules():
    frame = Frame(1, 192)
    rx = receive(frame_flits(frame, count=5, eop_at=4))
    assert len(rx.outputs) == 3
    assert rx.outputs[-1].eop and rx.outputs[-1].error
    rx = receive(frame_flits(Frame(2, 320), count=2) + [RxFlit(IDLE)])
    assert rx.outputs[-1].eop and rx.outputs[-1].error and rx.outputs[-1].empty == 0
    rx = receive([RxFlit(DATA, frame, 1)])
    assert rx.errors == 1 and not rx.outputs
    flits = frame_flits(Frame(3, 256))
    flits.insert(2, RxFlit(SYNC, sync=0))
    rx = receive(flits)
    assert rx.frames == 1 and [o.edge for o in rx.outputs] == [107, 108, 110, 111]


def test_discards_count_back_to_back():
    flits = []
    for tag in range(10):
        flits += frame_flits(Frame(tag, 100, 0, 3))
    rx = receive(flits, {3: 1538 | (80 << 12)})
    assert rx.table[3].discards == 10
    assert rx.discards == 10 and not rx.outputs


# ----------------------------------------------------------------------------
# Scripts
# ----------------------------------------------------------------------------

def test_write_during_pending_swap_must_be_refused():
    """A scenario that plans a write that the spec refuses fails to build."""
    case = Case("bad")
    case.reg_wait(800)
    case.write(regs.CTRL, 0x11)
    case.write(regs.TX_SWAP, 1)
    case.write(regs.TX_ADMIN_CYCLE, 500)
    with pytest.raises(ValueError, match="judged wrongly"):
        case.run(1500)


def test_read_of_a_moving_register_is_rejected():
    case = Case("moving")
    case.reg_wait(1000)
    case.read(regs.SYNC_TX)
    with pytest.raises(ValueError, match="changes during its read"):
        case.run(1300)


@pytest.mark.parametrize("name", sorted(BUILDERS))
def test_committed_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "QUEUES", cases.default_queues(ROOT))
    case = BUILDERS[name]()
    case.write_files(str(tmp_path))
    folder = os.path.join(ROOT, "tests", "cases", name)
    for file_name in sorted(os.listdir(tmp_path / name)):
        with open(tmp_path / name / file_name) as fresh:
            with open(os.path.join(folder, file_name)) as committed:
                assert fresh.read() == committed.read(), f"{name}/{file_name} is stale"
