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
from tsb_model.receive import DATA, IDLE, SYNC  # noqa: E402
from tsb_model.schedule import steady_gates  # noqa: E402
from tsb_model.script import Case  # noqa: E402
from tsb_model.timebase import NS, Servo, TimeCounter, exchange, saturate, shown_ns  # noqa: E402
from tsb_model.transmit import TX_LATENCY, WHOLE_DELAY  # noqa: E402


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


def closed_gates(model):
    model.tx_schedule.oper = GateList([(0x00, 10)], 100000, 100, 1)
    model.tx_schedule.set_enable(True, 0)


def test_step_closes_gates_and_a_started_frame_ends():
    model = Bridge()
    model.tx_schedule.oper = GateList([(0xFF, 1000), (0x00, 7192)], 0, 8192, 2)
    model.tx_schedule.set_enable(True, -1000)
    model.write(10, regs.CTRL, 0x14)
    edge = 400
    for tag in range(1, 9):
        edge = send(model, edge, Frame(tag, 1538, 7))
    # 3,000 ns forward from 500 ns, into the closed part of the cycle
    model.pps(500, (500 + 3000 - 3) * NS)
    model.run(6000)
    applied = model.measurements[0][2]
    restart = applied + (8192 - (3500 + applied - 500))
    begun = sorted(starts(model).values())
    running = [start for start in begun if start <= applied < start + 25]
    assert len(running) == 1
    flits = [model.phy_tx[running[0] + i] for i in range(25)]
    assert all(flit[0] == "data" for flit in flits) and flits[-1][4]
    # Later selections see the gates closed until the restart
    assert not [start for start in begun if running[0] + 25 <= start < restart + 8]
    assert min(start for start in begun if start > running[0]) == restart + 8


def test_malformed_frame_leaves_at_once_with_its_credits():
    model = Bridge()
    closed_gates(model)
    end = send(model, 100, Frame(1, 384, 3, segments=4, empty=0)) - 1
    model.run(end)
    assert model.tx.credits[3] == model.tx.queue_segments
    assert model.tx.length_errors == 1
    assert not model.tx.fifo[3]


def test_cut_frame_returns_its_stored_part_at_once():
    model = Bridge()
    closed_gates(model)
    full = model.tx.queue_segments
    edge = 100
    for tag in range(1, full // 25 + 1):
        edge = send(model, edge, Frame(tag, 1538, 6))
    rest = full - 25 * (full // 25)
    edge = send(model, edge, Frame(50, 64 * (rest - 3), 6))
    cut = Frame(51, 384, 6)
    end = send(model, edge, cut) - 1
    model.run(end)
    assert model.tx.drops == 1
    assert model.tx.credits[6] == 3
    assert model.tx.length_errors == 0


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


def busy_link_order(whole, ahead):
    """Start order after a long frame when a class 7 frame is whole at D + whole."""
    model = Bridge(select_ahead=ahead)
    send(model, 100, Frame(1, 1538, 0))
    send(model, 125, Frame(2, 128, 5))
    gate_time = 100 + 24 + WHOLE_DELAY + TX_LATENCY + 25 - TX_LATENCY
    send(model, gate_time + whole - WHOLE_DELAY - 1, Frame(3, 128, 7))
    model.run(300)
    return [tag for tag, _ in sorted(starts(model).items(), key=lambda item: item[1])]


def test_busy_link_selects_up_to_four_slots_ahead():
    for ahead in range(5):
        assert busy_link_order(-4, ahead) == [1, 3, 2]
        assert busy_link_order(1, ahead) == [1, 2, 3]
    assert busy_link_order(-1, 0) == [1, 3, 2]
    assert busy_link_order(-1, 4) == [1, 2, 3]


def test_tx_time_is_the_previous_time_plus_1_ns():
    model = Bridge()
    model.counter.rate_trim = 5 << 16
    model.run(1030)
    tx_time = model.phy_tx[1024][1] & ((1 << 80) - 1)
    assert tx_time == model.time80[1023] + NS
    assert tx_time == model.time80[1024] - 5


def sync_flit(tag):
    return RxFlit(SYNC, sync=regs.sync_payload(tag << 16))


def test_peer_fields_show_captures_32_cycles_old():
    model = Bridge()
    model.rx_flit(1024 - 32, sync_flit(7))
    model.rx_flit(2048 - 31, sync_flit(9))
    model.run(2100)
    _, payload, free = model.phy_tx[1024]
    assert (payload >> 80) & ((1 << 80) - 1) == 7 << 16
    assert (payload >> 160) & ((1 << 80) - 1) == model.time80[1024 - 32]
    assert (payload >> 240) & 1 and not free
    _, payload, free = model.phy_tx[2048]
    assert (payload >> 80) & ((1 << 80) - 1) == 7 << 16
    assert free


def test_sync_writes_take_effect_48_cycles_later():
    model = Bridge()
    model.write(1024 - 47, regs.CTRL, 0x00)
    model.write(3072 - 49, regs.CTRL, 0x10)
    model.run(4100)
    kinds = {edge: model.phy_tx.get(edge, ("idle",))[0] for edge in (1024, 2048, 3072, 4096)}
    assert kinds == {1024: "sync", 2048: "idle", 3072: "sync", 4096: "sync"}


def test_writes_outside_a_range_are_refused():
    assert regs.out_of_range(regs.SYNC_INTERVAL, 63)
    assert regs.out_of_range(regs.SYNC_INTERVAL, 0x10040)
    assert not regs.out_of_range(regs.SYNC_INTERVAL, 0xFFFF)
    assert regs.out_of_range(regs.TX_ADMIN_CYCLE + regs.RX_OFFSET, 63)
    assert regs.out_of_range(regs.TX_ADMIN_LENGTH, 257)
    assert regs.out_of_range(regs.TX_ADMIN_LENGTH, 0)
    assert not regs.out_of_range(regs.TX_ADMIN_LENGTH, 256)
    case = Case("range")
    case.reg_wait(800)
    case.write(regs.TX_ADMIN_LENGTH, 0x80000001)
    with pytest.raises(ValueError, match="judged wrongly"):
        case.run(1200)


def test_swap_registers_read_0_and_a_second_request_is_ignored():
    model = Bridge()
    model.write(100, regs.CTRL, 0x11)
    model.write(200, regs.TX_SWAP_TIME_LO, 5000)
    model.write(300, regs.TX_SWAP, 1)
    model.write(400, regs.TX_SWAP, 1)
    model.run(500)
    assert model.read(regs.TX_SWAP) == 0
    assert model.tx_schedule.request_ns == 300


def test_swap_request_near_a_cycle_start_is_refused():
    case = Case("near")
    case.reg_wait(800)
    case.write(regs.TX_ADMIN_CYCLE, 1000)
    case.write(regs.TX_ADMIN_LENGTH, 1)
    case.write(regs.TX_SWAP, 1)
    case.write(regs.CTRL, 0x11)
    case.reg_wait(3950)
    case.write(regs.TX_SWAP, 1)
    with pytest.raises(ValueError, match="too near a cycle start"):
        case.run(5200)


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


def test_third_sync_flit_in_a_row_ends_the_frame():
    frame = Frame(1, 320)
    flits = frame_flits(frame)
    flits[2:2] = [sync_flit(1), sync_flit(2)]
    rx = receive(flits)
    assert rx.frames == 1 and len(rx.outputs) == 5
    flits = frame_flits(frame)
    flits[2:2] = [sync_flit(1), sync_flit(2), sync_flit(3)]
    rx = receive(flits)
    assert rx.outputs[1].eop and rx.outputs[1].error
    assert len(rx.outputs) == 2 and rx.errors == 1 + 3


def test_discards_wrap_at_32_bits():
    rx = receive(frame_flits(Frame(1, 100, 0, 3)), {3: 1538 | (80 << 12)})
    model = Bridge()
    model.rx.table[3].discards = 0xFFFFFFFF
    for edge, flit in enumerate(frame_flits(Frame(1, 100, 0, 3)), 100):
        model.rx_flit(edge, flit, edge)
    model.run(200)
    assert model.rx.table[3].discards == 0
    assert rx.table[3].discards == 1


def test_discards_count_back_to_back():
    flits = []
    for tag in range(10):
        flits += frame_flits(Frame(tag, 100, 0, 3))
    rx = receive(flits, {3: 1538 | (80 << 12)})
    assert rx.table[3].discards == 10
    assert rx.discards == 10 and not rx.outputs


# ----------------------------------------------------------------------------
# Blocking after an oversize frame
# ----------------------------------------------------------------------------

BLOCKING_ENTRY = cases.table_low(1000, 80, 0, block=True)


def blocking_model(flits, table=None, writes=(), reads=()):
    """Handle 3 blocks above 1000 bytes. Flits from edge 100, register writes
    and reads of the table at the edges given."""
    model = Bridge()
    for handle, low in {0: cases.table_low(1538, 80, 0), 3: BLOCKING_ENTRY,
                        **(table or {})}.items():
        model.rx.table[handle].write_low(low)
    for edge, address, data in writes:
        model.write(edge, address, data)
    seen = {}
    for edge, address in reads:
        model.at_front(edge, lambda bridge, e=edge, a=address: seen.__setitem__((e, a),
                                                                              bridge.read(a)))
    for edge, flit in enumerate(flits, 100):
        model.rx_flit(edge, flit, edge)
    model.run(200 + len(flits))
    return model, seen


def passed_tags(model):
    return sorted({output.flit.frame.tag for output in model.rx.outputs})


def test_table_low_clears_blocked_by_default():
    assert cases.table_low(1538, 80, 0) >> 31 == 1
    assert cases.table_low(1538, 80, 0, clear=False) >> 31 == 0
    assert (cases.table_low(1538, 80, 0, block=True) >> 30) & 1 == 1


def test_oversize_frame_blocks_from_the_next_header():
    flits = (frame_flits(Frame(1, 1000, 0, 3)) + frame_flits(Frame(2, 1001, 0, 3))
             + frame_flits(Frame(3, 200, 0, 3)) + frame_flits(Frame(4, 200, 0, 0))
             + frame_flits(Frame(5, 80, 0, 3)))
    model, _ = blocking_model(flits)
    assert passed_tags(model) == [1, 4]
    assert model.rx.table[3].blocked and model.rx.table[3].discards == 3
    assert model.rx.table[3].low_word == BLOCKING_ENTRY


def test_above_1538_blocks_with_sync_flits_inside():
    flits = frame_flits(Frame(1, 1560, 0, 3))
    flits[5:5] = [sync_flit(1), sync_flit(2)]
    flits += frame_flits(Frame(2, 200, 0, 3))
    model, _ = blocking_model(flits, {3: cases.table_low(1538, 80, 0, block=True)})
    assert passed_tags(model) == [] and model.rx.table[3].blocked


def test_oversize_frames_that_end_wrongly_never_block():
    big = Frame(1, 1200, 0, 3)
    probe = frame_flits(Frame(9, 200, 0, 3))
    endings = [
        frame_flits(big, count=10, eop_at=9),
        frame_flits(Frame(1, 1200, 0, 3, segments=21, empty=0)),
        frame_flits(Frame(1, 1200, 0, 3, empty=5)),
        frame_flits(big, count=10, eop_at=99) + [RxFlit(IDLE)],
        frame_flits(big, count=10, eop_at=99),
        frame_flits(big)[:4] + [sync_flit(1), sync_flit(2), sync_flit(3)] + frame_flits(big)[4:],
    ]
    for flits in endings:
        model, _ = blocking_model(flits + probe)
        assert passed_tags(model) == [9]
        assert not model.rx.table[3].blocked


def test_undersize_invalid_and_unset_entries_never_block():
    table = {3: cases.table_low(1000, 200, 0, block=True),
             4: cases.table_low(1000, 80, 0, valid=False, block=True),
             5: cases.table_low(1000, 80, 0)}
    flits = (frame_flits(Frame(1, 150, 0, 3)) + frame_flits(Frame(2, 79, 0, 3, segments=2))
             + frame_flits(Frame(3, 1200, 0, 4)) + frame_flits(Frame(4, 1200, 0, 5)))
    model, _ = blocking_model(flits, table)
    assert not any(model.rx.table[h].blocked for h in (3, 4, 5))
    assert model.rx.discards == 4


def test_above_max_len_blocks_whatever_min_len_says():
    model, _ = blocking_model(frame_flits(Frame(1, 150, 0, 3)),
                              {3: cases.table_low(100, 200, 0, block=True)})
    assert model.rx.table[3].blocked


def test_oversize_frame_blocks_with_its_gate_closed():
    model = Bridge()
    model.rx.table[3].write_low(cases.table_low(1000, 80, 2, block=True))
    model.rx.capture(100, frame_flits(Frame(1, 1200, 0, 3))[0], 100, 0)
    for index, flit in enumerate(frame_flits(Frame(1, 1200, 0, 3))[1:], 101):
        model.rx.capture(index, flit, index, 0)
    assert model.rx.blocked(3)


def test_read_shows_blocked_from_e_plus_5():
    end = 100 + Frame(1, 1001).segments - 1
    address = regs.TABLE + 8 * 3
    _, seen = blocking_model(frame_flits(Frame(1, 1001, 0, 3)),
                             reads=[(end + 4, address), (end + 5, address)])
    assert seen[(end + 4, address)] >> 31 == 0
    assert seen[(end + 5, address)] >> 31 == 1


def test_write_with_bit_31_at_0_never_clears():
    end = 100 + Frame(1, 1001).segments - 1
    stale = cases.table_low(1100, 80, 0, block=True, clear=False)
    for edge in (end - 3, end + 2, end + 5, end + 30):
        model, _ = blocking_model(frame_flits(Frame(1, 1001, 0, 3)),
                                  writes=[(edge, regs.TABLE + 8 * 3, stale)])
        assert model.rx.table[3].blocked and model.rx.table[3].max_length == 1100


def test_clear_and_blocking_write_the_later_decides():
    end = 100 + Frame(1, 1001).segments - 1
    for edge, blocked in ((end + 2, True), (end + 4, True), (end + 5, False),
                          (end + 6, False)):
        flits = frame_flits(Frame(1, 1001, 0, 3))
        model, _ = blocking_model(flits, writes=[(edge, regs.TABLE + 8 * 3, BLOCKING_ENTRY)])
        assert model.rx.table[3].blocked == blocked, edge


def test_cleared_stream_passes_and_blocks_again():
    flits = frame_flits(Frame(1, 1001, 0, 3)) + [RxFlit(IDLE)] * 40
    flits += frame_flits(Frame(2, 200, 0, 3)) + frame_flits(Frame(3, 1001, 0, 3))
    flits += frame_flits(Frame(4, 200, 0, 3))
    model, _ = blocking_model(flits, writes=[(130, regs.TABLE + 8 * 3, BLOCKING_ENTRY)])
    assert passed_tags(model) == [2] and model.rx.table[3].blocked


def test_frame_of_a_blocked_handle_sets_nothing():
    first = frame_flits(Frame(1, 1001, 0, 3))
    second = frame_flits(Frame(2, 1200, 0, 3))
    end = 100 + len(first) - 1
    model, _ = blocking_model(first + second,
                              writes=[(end + 8, regs.TABLE + 8 * 3, BLOCKING_ENTRY)])
    assert not model.rx.table[3].blocked and not model.rx.blocking
    assert model.rx.table[3].discards == 2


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


@pytest.mark.parametrize("name", sorted(cases.BUILDERS))
def test_committed_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "QUEUES", cases.default_queues(ROOT))
    case = cases.build(name)
    case.write_files(str(tmp_path))
    folder = os.path.join(ROOT, "tests", "cases", name)
    for file_name in sorted(os.listdir(tmp_path / name)):
        with open(tmp_path / name / file_name) as fresh:
            with open(os.path.join(folder, file_name)) as committed:
                assert fresh.read() == committed.read(), f"{name}/{file_name} is stale"
