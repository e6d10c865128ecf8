# ============================================================================
# cases.py    Scenarios of the scripted testbench runs
# ============================================================================

import os
import re

from . import bridge as regs
from .bridge import Peer
from .frames import Frame, segment_count
from .receive import DATA, SYNC
from .script import ACCESS_CYCLES, Case
from .timebase import NS
from .transmit import TX_LATENCY, WHOLE_DELAY, Segment, queue_of_class

START = 800          # first register access of a script, after the prelude
ALL_STREAM = 0xFFFFFFFF
QUEUES = 8           # NUM_QUEUES of the build that the scripts are written for
SELECT_AHEAD = 0     # slots by which a busy link selects its next frame early
MAX_SELECT_AHEAD = 4
CREDIT_SLACK = 16    # cycles allowed beyond one a credit for credits returned at once


def default_queues(root):
    """NUM_QUEUES as the top level declares it, which the bench simulates."""
    path = os.path.join(root, "rtl", "harmonium_tsb.sv")
    with open(path) as handle:
        found = re.search(r"parameter\s+int\s+NUM_QUEUES\s*=\s*(\d+)", handle.read())
    return int(found.group(1))


def new_case(name, **settings):
    """A case whose first access checks the queue count of the build."""
    case = Case(name, queues=QUEUES, select_ahead=SELECT_AHEAD, **settings)
    case.reg_wait(START)
    case.read(regs.STATUS, 0xF00)
    return case


def table_low(max_length, min_length, gate, valid=True, block=False, clear=True):
    """Low word of a stream entry. Bit 31 at 1 clears BLOCKED, which is
    undefined until the first such write."""
    return ((max_length & 0xFFF) | ((min_length & 0xFFF) << 12) | ((gate & 0x1F) << 24)
            | (int(valid) << 29) | (int(block) << 30) | (int(clear) << 31))


def stream_entry(case, handle, max_length=1538, min_length=80, gate=0, valid=True,
                 discards=0, block=False):
    case.write(regs.TABLE + 8 * handle,
               table_low(max_length, min_length, gate, valid, block))
    case.write(regs.TABLE + 8 * handle + 4, discards)


def egress_list(case, entries, cycle, base, swap=True):
    """Admin egress list, swapped in while the schedule is disabled."""
    for index, (gates, interval) in enumerate(entries):
        case.write(regs.TX_LIST + 4 * index, gates | (interval << 8))
    case.write(regs.TX_ADMIN_BASE_LO, base & 0xFFFFFFFF)
    case.write(regs.TX_ADMIN_BASE_HI, base >> 32)
    case.write(regs.TX_ADMIN_CYCLE, cycle)
    case.write(regs.TX_ADMIN_LENGTH, len(entries))
    if swap:
        case.write(regs.TX_SWAP, 1)
        case.poll(regs.STATUS, 0, 1)
        case.read(regs.TX_OPER_CYCLE)
        case.read(regs.TX_OPER_LENGTH)
        case.read(regs.TX_OPER_BASE_LO)


def stream_list(case, entries, cycle, base, swap=True):
    """Admin stream list, swapped in while the schedule is disabled."""
    offset = regs.RX_OFFSET
    for index, (gates, interval) in enumerate(entries):
        case.write(regs.RX_LIST + 8 * index, gates)
        case.write(regs.RX_LIST + 8 * index + 4, interval)
    case.write(regs.TX_ADMIN_BASE_LO + offset, base & 0xFFFFFFFF)
    case.write(regs.TX_ADMIN_BASE_HI + offset, base >> 32)
    case.write(regs.TX_ADMIN_CYCLE + offset, cycle)
    case.write(regs.TX_ADMIN_LENGTH + offset, len(entries))
    if swap:
        case.write(regs.TX_SWAP + offset, 1)
        case.poll(regs.STATUS, 0, 2)
        case.read(regs.TX_OPER_CYCLE + offset)
        case.read(regs.TX_OPER_BASE_LO + offset)


class Tags:
    def __init__(self, first):
        self.next = first

    def __call__(self):
        self.next += 1
        return self.next


# ----------------------------------------------------------------------------
# filter
# ----------------------------------------------------------------------------

def filter_case():
    case = new_case("filter")
    tag = Tags(0x1000)

    # Stream table
    stream_entry(case, 0)
    stream_entry(case, 1, max_length=400, min_length=200, gate=1)
    stream_entry(case, 2, gate=2)
    stream_entry(case, 3, max_length=1538, min_length=80, gate=0, valid=False)
    stream_entry(case, 4, max_length=80, min_length=80)
    stream_entry(case, 5, max_length=4000, min_length=1500)
    stream_entry(case, 6, gate=31)
    stream_entry(case, 7, valid=False)
    stream_entry(case, 8, valid=False, discards=0)
    case.deadline(200)

    # A sync flit captured 32 cycles before a sync slot shows in that slot's flit
    case.rx_wait(2 * regs.SYNC_DEFAULT - regs.PEER_DELAY)
    case.rx_flit(SYNC, payload=regs.sync_payload(0x5A5A << 16))

    # Sizes at and around the limits, before the stream schedule runs
    case.rx_wait(2600)
    sizes = [(0, 80), (0, 81), (0, 127), (0, 128), (0, 129), (0, 1537), (0, 1538),
             (0, 79), (0, 1539), (1, 199), (1, 200), (1, 201), (1, 399), (1, 400),
             (1, 401), (4, 80), (4, 81), (4, 79), (5, 1499), (5, 1500), (5, 1538),
             (5, 1539), (0, 65535), (1, 0)]
    for number, (handle, length) in enumerate(sizes):
        segments = max(2, min(25, segment_count(length)))
        frame = Frame(tag(), length, number % 8, handle, segments=segments,
                      empty=(64 * segments - length) % 64 if length <= 1600 else 0)
        case.rx_frame(frame)
        case.rx_idle(number % 3)

    # Stream gates: gate 2 closed in entry 0, gate 31 in entry 1
    stream_list(case, [(ALL_STREAM & ~(1 << 2), 300), (ALL_STREAM & ~(1 << 31), 200)],
                500, 6000)
    case.write(regs.CTRL, 0x12)
    case.deadline(400)
    case.read(regs.STATUS, 0x0F)
    for handle, at in ((2, 6100), (2, 6299), (2, 6300), (2, 6400), (2, 6500),
                       (6, 6200), (6, 6320), (6, 6499), (6, 6520), (2, 6800), (6, 6820)):
        case.rx_frame(Frame(tag(), 130, 3, handle), at=at)

    # Back-to-back discarded frames, on one handle and alternating
    case.rx_wait(7000)
    for _ in range(20):
        case.rx_frame(Frame(tag(), 100, 1, 3))
    for number in range(12):
        case.rx_frame(Frame(tag(), 100, 1, 3 if number % 2 else 2))
    for number in range(12):
        case.rx_frame(Frame(tag(), 100 + number, 2, 0 if number % 2 else 3))
    for number in range(6):
        case.rx_frame(Frame(tag(), 100, 3, 3, segments=1, empty=0))

    # Table reads and writes during traffic on handle 0
    case.rx_wait(8000)
    for number in range(60):
        case.rx_frame(Frame(tag(), 80 + (number * 97) % 1459, number % 8, 0))
    case.reg_wait(8050)
    case.write(regs.TABLE + 8 * 7, table_low(300, 90, 5))
    case.write(regs.TABLE + 8 * 7 + 4, 0x12345678)
    case.read(regs.TABLE + 8 * 7)
    case.read(regs.TABLE + 8 * 7 + 4)
    case.read(regs.TABLE + 8 * 1)
    case.read(regs.TABLE + 8 * 3 + 4)
    case.read(regs.TABLE + 8 * 0 + 4)
    case.write(regs.TABLE + 8 * 8 + 4, 5)
    case.read(regs.TABLE + 8 * 8 + 4)
    case.write(regs.TABLE + 8 * 1, table_low(150, 100, 1))
    case.read(regs.TABLE + 8 * 1)
    case.read(regs.TABLE + 8 * 1 + 4)
    case.write(regs.TABLE + 8 * 8 + 4, 0xFFFFFFFF)
    case.deadline(300)

    # New limits of handle 1
    case.rx_wait(10200)
    for length in (120, 200, 99, 100, 150, 151):
        case.rx_frame(Frame(tag(), length, 5, 1))
        case.rx_idle(2)
    case.rx_frame(Frame(tag(), 200, 6, 8))
    case.rx_frame(Frame(tag(), 200, 6, 8))

    # Counters, then cleared by a write
    case.reg_wait(10600)
    for handle in range(9):
        case.read(regs.TABLE + 8 * handle + 4)
    for address in (regs.RX_FRAMES, regs.RX_DISCARDS, regs.RX_ERRORS, regs.SYNC_RX,
                    regs.SYNC_TX):
        case.read(address)
    for address in (regs.RX_FRAMES, regs.RX_DISCARDS, regs.SYNC_TX):
        case.write(address, 0x5A5A)
        case.read(address)

    # Refused accesses and the time registers
    case.refused(0x0200)
    case.refused(0x0FFC, 1)
    case.refused(regs.CTRL + 2)
    case.refused(regs.STATUS, 0)
    case.refused(regs.TX_OPER_CYCLE, 7)
    case.refused(regs.ID, 0)
    case.read(regs.CTRL)

    # Writes outside a field's range, judged on the whole word, and the limits
    for offset in (0, regs.RX_OFFSET):
        for address, data in ((regs.TX_ADMIN_CYCLE, 63), (regs.TX_ADMIN_CYCLE, 0),
                              (regs.TX_ADMIN_LENGTH, 0), (regs.TX_ADMIN_LENGTH, 257),
                              (regs.TX_ADMIN_LENGTH, 0x80000001)):
            case.write(address + offset, data, refused=True)
        case.read(regs.TX_ADMIN_CYCLE + offset)
        case.read(regs.TX_ADMIN_LENGTH + offset)
        for address, data in ((regs.TX_ADMIN_CYCLE, 64), (regs.TX_ADMIN_LENGTH, 256),
                              (regs.TX_ADMIN_LENGTH, 1)):
            case.write(address + offset, data)
            case.read(address + offset)
    for data in (63, 0x10000, 0x80000400):
        case.write(regs.SYNC_INTERVAL, data, refused=True)
    case.read(regs.SYNC_INTERVAL)
    slot = (case.reg_k // 1024 + 1) * 1024
    case.reg_wait(slot + 30)
    case.write(regs.SYNC_INTERVAL, 0xFFFF)
    case.read(regs.SYNC_INTERVAL)
    case.write(regs.SYNC_INTERVAL, 1024)
    case.reg_wait(case.reg_k + 200)
    case.read_range(regs.TIME_NS_LO, case.reg_k, case.reg_k + 150)
    case.read(regs.TIME_NS_HI)
    case.read(regs.TIME_FRAC)

    # Sync interval doubled, then sync flits off and on, each written less than
    # 48 cycles before a sync slot, which still follows the former value
    case.read(regs.SYNC_INTERVAL)
    slot = ((case.reg_k + 100) // 1024 + 1) * 1024
    case.reg_wait(slot - 30)
    case.write(regs.SYNC_INTERVAL, 2048)
    case.read(regs.SYNC_INTERVAL)
    for ctrl in (0x02, 0x12):
        slot += 2048
        case.reg_wait(slot - 30)
        case.write(regs.CTRL, ctrl)
    case.read(regs.SYNC_TX)
    end = slot + 4200
    case.run(end + 100)
    slots = case.model.sync_slots
    for first, second in zip(slots, slots[1:]):
        case.expect_sync_grid(first, second - first, second in case.model.phy_tx)
    case.expect_rx(2400, 10500)
    case.expect_window(2100, end)
    return case


# ----------------------------------------------------------------------------
# rx_errors
# ----------------------------------------------------------------------------

def rx_errors_case():
    case = new_case("rx_errors")
    tag = Tags(0x2000)
    stream_entry(case, 0)
    stream_entry(case, 3, valid=False)
    case.deadline(200)

    case.rx_wait(1500)
    case.rx_frame(Frame(tag(), 200, 7, 0))
    case.rx_idle(3)

    # eop before segment n, then a good frame back to back
    case.rx_frame(Frame(tag(), 256, 6, 0, segments=2, empty=0))
    case.rx_frame(Frame(tag(), 300, 6, 0))
    case.rx_idle(2)

    # Wrong empty on segment n
    case.rx_frame(Frame(tag(), 250, 5, 0, empty=9))
    case.rx_idle(2)

    # Segment n without eop: the rest up to its eop is dropped
    case.rx_frame(Frame(tag(), 192, 4, 0, segments=5))
    case.rx_idle(2)

    # 26th and 27th segments
    case.rx_frame(Frame(tag(), 1538, 3, 0, segments=27, empty=0))
    case.rx_idle(2)

    # Ended by an idle flit, by a kind 3 flit and by a new sop
    frame = Frame(tag(), 320, 2, 0)
    for index in range(3):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_idle(2)
    frame = Frame(tag(), 320, 2, 0)
    for index in range(2):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_idle(1, kind=3)
    case.rx_idle(1)
    frame = Frame(tag(), 256, 1, 0)
    for index in range(2):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_frame(Frame(tag(), 128, 1, 0))
    case.rx_idle(2)

    # Stray segments
    stray = Frame(tag(), 128, 0, 0)
    case.rx_flit(DATA, stray, 1, False, True, 0)
    case.rx_idle(1)
    case.rx_flit(DATA, stray, 1, False, False, 0)
    case.rx_idle(2)

    # Sync flits inside a frame: two in a row are removed, a third ends it
    case.rx_frame(Frame(tag(), 256, 7, 0), sync_after=1)
    case.rx_idle(2)
    case.rx_frame(Frame(tag(), 320, 7, 0), sync_after=2, syncs=2)
    case.rx_idle(2)
    case.rx_frame(Frame(tag(), 320, 6, 0), sync_after=1, syncs=3)
    case.rx_idle(2)

    # A discarded frame ended by a new sop, then one segment with sop and eop
    frame = Frame(tag(), 256, 0, 3)
    for index in range(2):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_frame(Frame(tag(), 80, 0, 0, segments=1, empty=0))
    case.rx_frame(Frame(tag(), 1538, 7, 0))
    case.rx_idle(4)

    # Each case again, back to back
    case.rx_frame(Frame(tag(), 256, 6, 0, segments=3, empty=0))
    case.rx_frame(Frame(tag(), 250, 5, 0, empty=1))
    case.rx_frame(Frame(tag(), 130, 4, 0, segments=4))
    frame = Frame(tag(), 320, 2, 0)
    for index in range(2):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_frame(Frame(tag(), 80, 3, 0))
    case.rx_idle(3)

    case.reg_wait(2200)
    for address in (regs.RX_FRAMES, regs.RX_DISCARDS, regs.RX_ERRORS, regs.SYNC_RX,
                    regs.TABLE + 3 * 8 + 4, regs.TABLE + 4):
        case.read(address)
    case.run(max(case.reg_k, 3100) + 200)
    case.expect_rx(1400, case.reg_k)
    case.expect_window(1000, 3100)
    return case


# ----------------------------------------------------------------------------
# blocking
# ----------------------------------------------------------------------------

BLOCK_MAX = 1000     # MAX_LEN of the entries that block
BIG = 1200           # well-formed and above BLOCK_MAX, 19 segments


def blocking_case():
    case = new_case("blocking")
    tag = Tags(0x8000)

    # Stream table
    stream_entry(case, 0)
    stream_entry(case, 127, max_length=BLOCK_MAX, block=True)
    stream_entry(case, 2, max_length=BLOCK_MAX, block=True)
    stream_entry(case, 3, block=True)
    stream_entry(case, 4, max_length=BLOCK_MAX, gate=4, block=True)
    stream_entry(case, 5, max_length=BLOCK_MAX, min_length=200, block=True)
    stream_entry(case, 6, max_length=BLOCK_MAX, valid=False, block=True)
    stream_entry(case, 7, max_length=BLOCK_MAX)
    stream_entry(case, 8, max_length=BLOCK_MAX, gate=8, block=True)
    stream_entry(case, 9, max_length=BLOCK_MAX, block=True)
    stream_entry(case, 10, max_length=BLOCK_MAX, block=True)
    case.deadline(200)

    # A frame at MAX_LEN passes, one byte more blocks, and the frames of that
    # handle from the next flit on are discarded
    case.rx_wait(3400)
    case.rx_frame(Frame(tag(), BLOCK_MAX, 1, 127))
    case.rx_idle(2)
    case.rx_frame(Frame(tag(), BLOCK_MAX + 1, 1, 127))
    case.rx_frame(Frame(tag(), 200, 1, 127))
    case.rx_frame(Frame(tag(), 300, 2, 0))
    case.rx_frame(Frame(tag(), 80, 1, 127))
    case.rx_idle(3)

    # Oversize frames that end early, late, with a wrong empty, at an idle
    # flit, at a sop and at a third sync flit never block
    probe = lambda: case.rx_frame(Frame(tag(), 200, 3, 2))  # noqa: E731
    case.rx_frame(Frame(tag(), BIG, 3, 2, segments=10, empty=0))
    probe()
    case.rx_frame(Frame(tag(), BIG, 3, 2, segments=21, empty=0))
    probe()
    case.rx_frame(Frame(tag(), BIG, 3, 2, empty=5))
    probe()
    frame = Frame(tag(), BIG, 3, 2)
    for index in range(10):
        case.rx_flit(DATA, frame, index, index == 0)
    case.rx_idle(1)
    probe()
    frame = Frame(tag(), BIG, 3, 2)
    for index in range(10):
        case.rx_flit(DATA, frame, index, index == 0)
    probe()
    case.rx_frame(Frame(tag(), BIG, 3, 2), sync_after=16, syncs=3)
    probe()
    case.rx_idle(3)

    # Above 1538 with two sync flits inside blocks
    case.rx_frame(Frame(tag(), 1538, 4, 3))
    case.rx_frame(Frame(tag(), 1560, 4, 3), sync_after=5, syncs=2)
    case.rx_idle(4)
    case.rx_frame(Frame(tag(), 100, 4, 3))
    case.rx_idle(3)

    # Undersize, invalid entry and BLOCK_OVERSIZE at 0 never block
    case.rx_frame(Frame(tag(), 150, 5, 5))
    case.rx_frame(Frame(tag(), 79, 5, 5, segments=2, empty=49))
    case.rx_frame(Frame(tag(), 300, 5, 5))
    case.rx_frame(Frame(tag(), BIG, 6, 6))
    case.rx_frame(Frame(tag(), BIG, 7, 7))
    case.rx_frame(Frame(tag(), 200, 7, 7))
    case.rx_idle(3)

    # Low words as stored, then handle 6 made valid by a write that leaves
    # BLOCKED as it is
    case.reg_wait(3900)
    for handle in (127, 2, 3, 5, 6, 7):
        case.read(regs.TABLE + 8 * handle)
    case.write(regs.TABLE + 8 * 6, table_low(BLOCK_MAX, 80, 0, block=True, clear=False))
    case.rx_wait(case.reg_k + 100)
    case.rx_frame(Frame(tag(), 200, 6, 6))
    case.rx_idle(3)

    # Read, oversize frame, then the read value written back with a new
    # MAX_LEN and bit 31 at 0: the stream stays blocked
    start = case.reg_k + 200
    case.reg_wait(start)
    case.read(regs.TABLE + 8 * 9)
    case.rx_frame(Frame(tag(), BIG, 0, 9), at=start + 130)
    case.reg_wait(start + 250)
    case.write(regs.TABLE + 8 * 9, table_low(1100, 80, 0, block=True, clear=False))
    case.read(regs.TABLE + 8 * 9)
    case.rx_frame(Frame(tag(), 200, 0, 9), at=start + 480)
    case.rx_frame(Frame(tag(), 1050, 0, 9))
    case.rx_idle(3)

    # Cleared by bit 31 at 1: the new MAX_LEN holds, and blocking works again
    case.reg_wait(start + 600)
    case.write(regs.TABLE + 8 * 9, table_low(1100, 80, 0, block=True))
    case.read(regs.TABLE + 8 * 9)
    case.rx_frame(Frame(tag(), 1050, 0, 9), at=start + 850)
    case.rx_frame(Frame(tag(), 200, 0, 9))
    case.rx_frame(Frame(tag(), 1101, 0, 9))
    case.rx_frame(Frame(tag(), 200, 0, 9))
    case.rx_idle(3)

    # A write with bit 31 at 0 while the oversize frame that it meets ends.
    # Its header comes before the request, so both orders block.
    start += 1200
    case.rx_frame(Frame(tag(), BIG, 0, 10), at=start - 2)
    case.reg_wait(start)
    case.write(regs.TABLE + 8 * 10, table_low(900, 80, 0, block=True, clear=False))
    case.read(regs.TABLE + 8 * 10)
    case.rx_frame(Frame(tag(), 200, 0, 10), at=start + 250)
    case.rx_idle(3)
    case.deadline(100)

    # Stream gates 4 and 8 closed for the first 300 ns of every 500 ns cycle.
    # An oversize frame blocks with its gate closed, and a frame refused by
    # its gate alone does not.
    stream_list(case, [(ALL_STREAM & ~(1 << 4) & ~(1 << 8), 300), (ALL_STREAM, 200)],
                500, 0)
    case.write(regs.CTRL, 0x12)
    case.deadline(400)
    case.read(regs.STATUS, 0x0F)
    cycle = (case.reg_k + 600) // 500 * 500
    case.rx_frame(Frame(tag(), BIG, 2, 4), at=cycle + 50)
    case.rx_frame(Frame(tag(), 200, 2, 8), at=cycle + 100)
    case.rx_frame(Frame(tag(), 200, 2, 4), at=cycle + 350)
    case.rx_frame(Frame(tag(), 200, 2, 8))
    case.rx_frame(Frame(tag(), 200, 2, 0))
    case.reg_wait(cycle + 500)
    case.write(regs.CTRL, 0x10)
    case.read(regs.TABLE + 8 * 4)
    case.read(regs.TABLE + 8 * 8)

    # Cleared, then frames of every handle pass but those of handle 9, blocked
    # again
    for handle, max_length, gate in ((3, 1538, 0), (4, BLOCK_MAX, 4), (127, BLOCK_MAX, 0),
                                     (10, 900, 0)):
        case.write(regs.TABLE + 8 * handle, table_low(max_length, 80, gate, block=True))
        case.read(regs.TABLE + 8 * handle)
    case.deadline(200)
    end = case.reg_k + 100
    for handle in (0, 127, 2, 3, 4, 5, 6, 7, 8, 9, 10):
        case.rx_frame(Frame(tag(), 200 + handle, 5, handle), at=end if handle == 0 else None)
    case.rx_idle(3)

    # Counts
    case.reg_wait(end + 300)
    for handle in (0, 127, 2, 3, 4, 5, 6, 7, 8, 9, 10):
        case.read(regs.TABLE + 8 * handle + 4)
    for address in (regs.RX_FRAMES, regs.RX_DISCARDS, regs.RX_ERRORS, regs.SYNC_RX):
        case.read(address)
    case.run(case.reg_k + 200)
    case.expect_rx(3300, case.reg_k)
    case.expect_window(1000, case.reg_k)
    return case


# ----------------------------------------------------------------------------
# odd_frames
# ----------------------------------------------------------------------------

def odd_frames_case():
    case = new_case("odd_frames")
    tag = Tags(0x3000)
    case.read(regs.CTRL)
    case.tx_credits()

    # Isolated odd-length frames in every class
    at = 1100
    for traffic_class in range(8):
        segments = 2 * traffic_class + 3
        length = 64 * segments - 5 * traffic_class
        case.send(Frame(tag(), length, traffic_class, traffic_class), at=at, latency=True)
        at += 2 * segments + 30
    case.send(Frame(tag(), 1538, 7, 1), at=at, latency=True)
    case.send(Frame(tag(), 1000, 0, 2), at=at + 60, latency=True)
    case.drain()

    # A long class 4 frame keeps the link busy until its gate time D for the next
    # frame. A class 7 frame whole at D - 4 goes ahead of a waiting class 5 frame,
    # one whole at D + 1 follows it, and one whole at D alone starts at D + 8.
    for start, whole, waiting in ((2200, -4, True), (2300, 1, True), (2400, 0, False)):
        case.send(Frame(tag(), 1538, 4, 4), at=start)
        if waiting:
            case.send(Frame(tag(), 128, 5, 5))
        first_flit = start + 24 + WHOLE_DELAY + TX_LATENCY
        gate_time = first_flit + 25 - TX_LATENCY
        end_of_frame = gate_time + whole - WHOLE_DELAY
        case.send(Frame(tag(), 128, 7, 7), at=end_of_frame - 1, latency=not waiting)

    # In each class, behind a long frame of another class: an odd frame, a
    # malformed one that starts in the second half of its row, and two more
    for number, traffic_class in enumerate((4, 5, 6, 7)):
        other = 7 if traffic_class != 7 else 4
        case.send(Frame(tag(), 1538, other, other), at=2500 + 100 * number)
        case.send(Frame(tag(), 192 - 7 * number, traffic_class, traffic_class))
        case.send(Frame(tag(), 256, traffic_class, traffic_class, segments=3, empty=0),
                  sent=False)
        case.send(Frame(tag(), 150 + number, traffic_class, traffic_class))
        case.send(Frame(tag(), 128 - number, traffic_class, traffic_class))

    # An odd frame of one class is sent before the next one arrives, while
    # another class ends with a malformed frame that starts in the second half
    # of its row, both ways round
    for start, waiting, other in ((2920, 4, 5), (2990, 5, 4)):
        case.send(Frame(tag(), 192, waiting, waiting), at=start)
        case.send(Frame(tag(), 150, other, other), at=start + 10)
        case.send(Frame(tag(), 256, other, other, segments=3, empty=0), sent=False)
        case.send(Frame(tag(), 140, waiting, waiting), at=start + 45)
        case.send(Frame(tag(), 100, waiting, waiting))
    case.drain()
    case.tx_wait(3200)

    # Full load: minimum frames, maximum frames, then 3-segment frames in turn
    case.generate(7, 80, 80, 1400, rate="short_frames_tx_gbps")
    case.drain()
    case.generate(3, 1538, 1538, 120, rate="long_frames_tx_gbps")
    case.drain()
    case.generate(9, 150, 150, 950, rate="interleaved_tx_gbps")
    case.drain()

    # Bursts of every class and length with random gaps
    case.generate(8, 80, 1538, 160, gap=12)
    case.drain()
    case.generate(9, 80, 400, 300, gap=3)
    case.drain()
    case.run(3200)
    case.expect_window(1000, 3150)
    case.gate_runs(1000, 3150)
    return case


# ----------------------------------------------------------------------------
# tx_errors
# ----------------------------------------------------------------------------

def fill_queue(case, tag, traffic_class, handle, space):
    """Good frames of one class that use `space` credits."""
    while space > 0:
        segments = min(25, space) if space - min(25, space) != 1 else 24
        case.send(Frame(tag(), 1538 if segments == 25 else 64 * segments, traffic_class,
                        handle))
        space -= segments


def tx_errors_case():
    case = new_case("tx_errors")
    tag = Tags(0x4000)
    full = case.model.tx.queue_segments

    # All gates closed until 4000, then gates 5 and 6 closed for the first
    # 1000 ns of every 2000 ns cycle
    egress_list(case, [(0x9F, 1000), (0xFF, 1000)], 2000, 4000)
    case.write(regs.CTRL, 0x11)
    case.deadline(300)
    case.tx_credits()

    # A malformed frame leaves at once, with every gate closed
    case.tx_wait(2500)
    case.send(Frame(tag(), 384, 5, 1, segments=4, empty=0), sent=False)
    case.tx_credit_wait(queue_of_class(5, QUEUES), full, 4 + CREDIT_SLACK)

    # Good frames of class 5, sent once its gate opens at 5000
    for length in (100, 300, 150, 80, 200):
        case.send(Frame(tag(), length, 5, 1))

    # Queue of class 6 filled to its last credit, then a frame without credit
    fill_queue(case, tag, 6, 0, full)
    frame = Frame(tag(), 200, 6, 0)
    case.send(frame, sent=False,
              segments=[Segment(frame, i, without_credit=True) for i in range(4)])

    # Queue of class 0 four credits short, a frame cut after three segments whose
    # stored part leaves at once, then the queue filled and a frame without credit
    fill_queue(case, tag, 0, 3, full - 4)
    frame = Frame(tag(), 384, 0, 3)
    case.send(frame, sent=False,
              segments=[Segment(frame, i, without_credit=i >= 3) for i in range(6)])
    case.tx_credit_wait(queue_of_class(0, QUEUES), 4, 6 + CREDIT_SLACK)
    fill_queue(case, tag, 0, 3, 4)
    frame = Frame(tag(), 80, 0, 3)
    case.send(frame, sent=False,
              segments=[Segment(frame, i, without_credit=True) for i in range(2)])

    # 26th segment, stray segment and sop inside a frame, in class 7
    case.send(Frame(tag(), 1538, 7, 2, segments=26, empty=0), sent=False)
    case.tx_credit_wait(queue_of_class(7, QUEUES), full, 26 + CREDIT_SLACK)
    case.send(Frame(tag(), 500, 7, 2))
    stray = Frame(tag(), 200, 7, 2)
    case.send(stray, sent=False, segments=[Segment(stray, 1, sop=False, eop=False,
                                                   without_credit=True)])
    case.send(Frame(tag(), 333, 7, 2))
    cut = Frame(tag(), 640, 7, 2)
    case.send(cut, sent=False, segments=[Segment(cut, i) for i in range(4)])
    case.send(Frame(tag(), 640, 7, 2))
    case.send(Frame(tag(), 128, 7, 2))

    # Header against segments between good frames of class 7. The first
    # malformed frame starts in the row that holds the tail of the frame before.
    case.send(Frame(tag(), 300, 7, 1))
    case.send(Frame(tag(), 256, 7, 1, segments=6, empty=0), sent=False)
    case.send(Frame(tag(), 150, 7, 1))
    case.send(Frame(tag(), 384, 7, 1, segments=4, empty=0), sent=False)
    case.send(Frame(tag(), 250, 7, 1, empty=3), sent=False)
    case.send(Frame(tag(), 60, 7, 1, segments=1, empty=4), sent=False)
    case.send(Frame(tag(), 1600, 7, 1, segments=25, empty=0), sent=False)
    case.send(Frame(tag(), 90, 7, 1))
    # The 256-byte and 384-byte frames each start in the second half of a row
    # whose first half holds the tail before them. The frame before is not
    # selected while its gate is closed, so the half goes back to the next
    # frame with every credit of the removed frame. The wait leaves room for
    # two pads, whose credits would return only when the gate opens.
    case.tx_credit_wait(queue_of_class(7, QUEUES), full - 36 - 2, 25 + CREDIT_SLACK)
    case.drain(3000)

    # While gate 5 is closed again, its queue filled to its last credit with the
    # most frames that it can hold, then a frame without credit and one of class 7
    case.tx_wait(6000)
    for _ in range(full // 2):
        case.send(Frame(tag(), 128, 5, 1))
    frame = Frame(tag(), 200, 5, 1)
    case.send(frame, sent=False,
              segments=[Segment(frame, i, without_credit=True) for i in range(4)])
    case.send(Frame(tag(), 700, 7, 2))
    case.drain(3000)

    # Counters, then cleared by writes of any value
    case.reg_wait(8300)
    for address in (regs.TX_FRAMES, regs.TX_DROPS, regs.TX_LENGTH_ERRORS, regs.SYNC_TX):
        case.read(address)
    for address, data in ((regs.TX_DROPS, 0xFFFFFFFF), (regs.TX_LENGTH_ERRORS, 0),
                          (regs.TX_FRAMES, 0x00010000)):
        case.write(address, data)
        case.read(address)
    case.run(case.reg_k + 100)
    case.expect_window(3900, 7700)
    case.gate_runs(3900, 7700)
    return case


# ----------------------------------------------------------------------------
# schedule
# ----------------------------------------------------------------------------

def schedule_phase(case, tag, entries, cycle, lead, frames):
    """Disable, load a list, enable it to start `lead` ns ahead, queue frames."""
    case.write(regs.CTRL, 0x10)
    for index, (gates, interval) in enumerate(entries):
        case.write(regs.TX_LIST + 4 * index, gates | (interval << 8))
    case.write(regs.TX_ADMIN_CYCLE, cycle)
    case.write(regs.TX_ADMIN_LENGTH, len(entries))
    base = case.reg_k + 7 * 100 + lead
    case.write(regs.TX_ADMIN_BASE_LO, base)
    case.write(regs.TX_ADMIN_BASE_HI, 0)
    case.write(regs.TX_SWAP, 1)
    case.poll(regs.STATUS, 0, 1)
    case.read(regs.TX_OPER_BASE_LO)
    case.read(regs.TX_OPER_CYCLE)
    case.write(regs.CTRL, 0x11)
    case.deadline(150)
    case.tx_wait(case.reg_k + 60)
    case.tx_credits()
    for traffic_class, length in frames:
        case.send(Frame(tag(), length, traffic_class, traffic_class))
    return base


def schedule_case():
    case = new_case("schedule")
    tag = Tags(0x5000)
    windows = []

    # Single-cycle and short entries, wrap and last-entry hold
    entries = [(0x80, 1), (0x40, 1), (0xC0, 3), (0x20, 0), (0xFF, 40), (0x10, 30),
               (0x90, 10)]
    frames = [(7, 128), (6, 100), (5, 640), (4, 1280), (7, 1538), (6, 150), (4, 200),
              (7, 90)]
    base = schedule_phase(case, tag, entries, 200, 600, frames)
    windows.append((base - 20, base + 900))
    case.reg_wait(base + 900)

    # A cycle that cuts the list short
    entries = [(0x80, 30), (0x40, 30), (0x20, 30), (0x10, 30)]
    frames = [(4, 128), (4, 576), (5, 1200), (6, 200), (7, 1000), (4, 100)]
    base = schedule_phase(case, tag, entries, 100, 600, frames)
    windows.append((base - 20, base + 600))
    case.reg_wait(base + 600)

    # Fit with flits already queued: a class 6 frame waits for a window it fits
    entries = [(0x80, 12), (0x40, 6), (0x00, 50), (0xE0, 100)]
    frames = [(7, 640), (6, 256), (6, 320), (6, 384), (5, 200), (7, 100)]
    base = schedule_phase(case, tag, entries, 200, 600, frames)
    windows.append((base - 20, base + 700))
    case.reg_wait(base + 700)

    # Maximum-length frames under 16 ns entries, gate 7 always open
    entries = [(0xC0, 16), (0xA0, 16), (0x80, 16), (0x90, 16)]
    base = schedule_phase(case, tag, entries, 64, 600, [(6, 128), (4, 128)])
    case.drain(2000)
    case.generate(7, 1538, 1538, 130, rate="short_entries_tx_gbps")
    case.drain(3000)
    case.tx_signal(1)
    case.reg_wait_signal(1)
    case.write(regs.CTRL, 0x10)
    case.read(regs.STATUS, 0x0F)
    case.run(case.reg_k + 100)
    for first, last in windows:
        case.expect_window(first, last)
    case.gate_runs(windows[0][0], base + 3000)
    return case


# ----------------------------------------------------------------------------
# swap
# ----------------------------------------------------------------------------

def swap_case():
    case = new_case("swap")
    tag = Tags(0x6000)
    offset = regs.RX_OFFSET
    stream_entry(case, 3, gate=3)
    stream_entry(case, 4, gate=4)

    # Running lists: egress cycles from 4200, stream cycles from 4300, both 400 ns
    egress_list(case, [(0x80, 100), (0x40, 100), (0x20, 100), (0x10, 100)], 400, 4200)
    stream_list(case, [(1 << 3, 200), (1 << 4, 200)], 400, 4300)
    case.write(regs.CTRL, 0x13)
    case.deadline(200)

    # New admin lists, swapped at the first cycle start at or after SWAP_TIME
    case.write(regs.TX_LIST, 0x40 | (50 << 8))
    case.write(regs.TX_LIST + 4, 0x80 | (250 << 8))
    case.write(regs.TX_ADMIN_CYCLE, 300)
    case.write(regs.TX_ADMIN_LENGTH, 2)
    case.write(regs.TX_SWAP_TIME_LO, 7300)
    case.write(regs.RX_LIST, 1 << 4)
    case.write(regs.RX_LIST + 4, 100)
    case.write(regs.RX_LIST + 8, 1 << 3)
    case.write(regs.RX_LIST + 12, 100)
    case.write(regs.TX_ADMIN_CYCLE + offset, 200)
    case.write(regs.TX_ADMIN_LENGTH + offset, 2)
    case.write(regs.TX_SWAP_TIME_LO + offset, 7400)
    case.write(regs.TX_SWAP, 1)
    case.write(regs.TX_SWAP + offset, 1)
    case.read(regs.STATUS, 0x0F)

    # Writes refused while the swaps are pending
    for address, data in ((regs.TX_LIST, 0xFF | (7 << 8)), (regs.TX_LIST + 8, 0x01),
                          (regs.TX_ADMIN_BASE_LO, 99), (regs.TX_ADMIN_CYCLE, 1000),
                          (regs.TX_ADMIN_LENGTH, 7), (regs.TX_SWAP_TIME_LO, 100),
                          (regs.TX_SWAP_TIME_HI, 1)):
        case.write(address, data, refused=True)
    for address, data in ((regs.RX_LIST, 0xFFFF), (regs.RX_LIST + 4, 9),
                          (regs.TX_ADMIN_BASE_LO + offset, 99),
                          (regs.TX_ADMIN_CYCLE + offset, 1000),
                          (regs.TX_ADMIN_LENGTH + offset, 7),
                          (regs.TX_SWAP_TIME_LO + offset, 100)):
        case.write(address, data, refused=True)
    for address in (regs.TX_LIST, regs.TX_LIST + 4, regs.TX_ADMIN_CYCLE, regs.TX_OPER_CYCLE,
                    regs.RX_LIST, regs.RX_LIST + 4, regs.STATUS):
        case.read(address)
    case.deadline(100)

    # Frames that show the old list, the swap and the new cycle time
    case.send(Frame(tag(), 640, 7, 0), at=6900)
    case.tx_wait(7220)
    for _ in range(2):
        case.send(Frame(tag(), 640, 7, 0))
    for _ in range(12):
        case.send(Frame(tag(), 256, 6, 0))
    for handle, at in ((3, 7290), (4, 7300), (3, 7380), (4, 7390), (3, 7510), (4, 7520),
                       (3, 7610), (4, 7620), (3, 7700), (4, 7710), (3, 7810), (4, 7900)):
        case.rx_frame(Frame(tag(), 130, 2, handle), at=at)

    # After the swaps
    case.reg_wait(8000)
    for address in (regs.STATUS, regs.TX_OPER_BASE_LO, regs.TX_OPER_CYCLE,
                    regs.TX_OPER_LENGTH, regs.TX_LIST, regs.TX_LIST + 4,
                    regs.TX_OPER_BASE_LO + offset, regs.TX_OPER_CYCLE + offset,
                    regs.RX_LIST, regs.RX_LIST + 4, regs.RX_LIST + 8, regs.RX_LIST + 12):
        case.read(address)
    for address in (regs.TX_ADMIN_CYCLE, regs.TX_ADMIN_LENGTH, regs.TX_SWAP_TIME_LO,
                    regs.TX_OPER_BASE_HI):
        case.read(address)
        case.read(address + offset)
    case.write(regs.TX_LIST, 0x22 | (5 << 8))
    case.read(regs.TX_LIST)

    # A request that reaches the core 130 ns before a cycle start at SWAP_TIME,
    # more than the 64 ns that the swap may need, takes that start
    start = 7400 + 300 * ((case.reg_k + 500 - 7400) // 300 + 1)
    case.write(regs.TX_SWAP_TIME_HI, 0)
    case.write(regs.TX_SWAP_TIME_LO, start)
    case.reg_wait(start - 130 - ACCESS_CYCLES // 2)
    case.write(regs.TX_SWAP, 1)
    case.reg_wait(start + 100)
    case.read(regs.STATUS, 0x0F)
    case.read(regs.TX_OPER_BASE_LO)

    # A second request while one is pending is ignored without an error, and
    # the swap registers read 0
    start += 300 * ((case.reg_k + 600 - start) // 300 + 1)
    case.write(regs.TX_SWAP_TIME_LO, start)
    case.reg_wait(start - 450)
    case.write(regs.TX_SWAP, 1)
    case.write(regs.TX_SWAP, 1)
    case.read(regs.TX_SWAP)
    case.read(regs.TX_SWAP + offset)
    case.reg_wait(start + 100)
    case.read(regs.STATUS, 0x0F)
    case.read(regs.TX_OPER_BASE_LO)
    case.drain(3000)
    case.run(case.reg_k + 100)
    case.expect_window(6800, 8100)
    case.gate_runs(4400, 8100)
    case.expect_rx(7200, 8000)
    return case


# ----------------------------------------------------------------------------
# time
# ----------------------------------------------------------------------------

# Pulses are raised a whole number of 5 clk_tod cycles (32 clk_core cycles) apart,
# so each detection edge lies a fixed distance from the first one. The spec lets
# each detection take the second or third clk_core edge, so later pulses may
# also land one cycle either side, and the sets below cover that.
PULSES = (58, 81, 103)
TIME_LOAD = 1_000_000 * NS + 0x8000
TIME_STEP = 3_000_000 * NS + 0x8000
D1 = 6620


def build_time(shifts=(0, 0, 0), latency=2):
    case = new_case("time", apply_latency=latency)
    tag = Tags(0x7000)

    # Gate 7 open in the first half of every 1000 ns cycle from 5000
    egress_list(case, [(0x80, 500), (0x00, 500)], 1000, 5000)
    case.write(regs.CTRL, 0x15)
    case.deadline(200)
    case.read(regs.STATUS, 0x1F)

    # Schedule before the load
    case.send(Frame(tag(), 1280, 7, 0), at=5100)
    case.send(Frame(tag(), 1280, 7, 0), at=5600)
    case.send(Frame(tag(), 1280, 7, 0))

    # Load by the first pulse, with frames waiting for the restart
    case.tod_wait(6200)
    case.tod_offer(TIME_LOAD)
    case.tod_wait(6600)
    case.tod_pulse()
    case.model.pps(D1, TIME_LOAD)
    loaded = [Frame(tag(), 1280, 7, 0), Frame(tag(), 1280, 7, 0)]
    case.send(loaded[0], at=6560)
    case.send(loaded[1])
    case.expect_quiet(6660, 7590)
    case.expect_anchor(6590, TIME_LOAD + 3 * NS)

    # Two PI pulses; a frame waits for the cycle start just after the first
    targets = (5 * NS + NS // 4, 2 * NS)
    offers = []
    for number, (count, target) in enumerate(zip(PULSES[:2], targets)):
        detect = 32 * count
        offers.append(TIME_LOAD + detect * NS - target)
        case.model.pps(D1 + detect + shifts[number], offers[-1])
    case.tod_offer(offers[0])
    case.tod_pulse(5 * PULSES[0])
    case.tod_offer(offers[1])
    case.tod_pulse(5 * (PULSES[1] - PULSES[0]))
    waiting = Frame(tag(), 640, 7, 0)
    case.tx_wait_relative(1700, D1)
    case.send(waiting)
    case.expect_time_off(32 * PULSES[0], anchor=D1)
    case.reg_wait_relative(32 * PULSES[0] + 80, D1)
    trim_reads = [len(case.reg)]
    case.read(regs.RATE_TRIM)
    case.read(regs.TIME_STEPS)
    case.reg_wait_relative(32 * PULSES[1] + 80, D1)
    trim_reads.append(len(case.reg))
    case.read(regs.RATE_TRIM)

    # Step by the third pulse in mid-schedule
    before = Frame(tag(), 1280, 7, 0)
    after = [Frame(tag(), 1280, 7, 0), Frame(tag(), 1280, 7, 0)]
    case.tx_wait_relative(3230, D1)
    case.send(before)
    case.tx_wait_relative(3340, D1)
    case.send(after[0])
    case.send(after[1])
    case.tod_offer(TIME_STEP)
    case.tod_pulse(5 * (PULSES[2] - PULSES[1]))
    detect = 32 * PULSES[2]
    case.model.pps(D1 + detect + shifts[2], TIME_STEP)
    restart = detect + (TIME_STEP // NS // 1000 + 1) * 1000 - TIME_STEP // NS - 3
    case.expect_quiet(detect + 2, restart + 6, anchor=D1)
    case.expect_anchor(detect + 3, TIME_STEP + 3 * NS, near=True, anchor=D1)
    case.reg_wait_relative(1200, D1 + detect, number=2)
    trim_reads.append(len(case.reg))
    case.read(regs.RATE_TRIM)
    case.read(regs.TIME_STEPS)
    case.read(regs.STATUS, 0x1F)
    case.drain(3000)
    case.run(max(case.reg_k, D1 + detect + 1400) + 200)

    # Restart edges as the model has them
    first_open = [edge for edge in range(D1 + 2, D1 + 1200)
                  if case.model.tx_gates[edge] & 0x80][0]
    case.expect_first(first_open - D1 + 8, loaded[0].tag, anchor=D1)
    case.expect_first(1997 + 8, waiting.tag, anchor=D1)
    first_open = [edge for edge in range(D1 + detect + 2, D1 + detect + 1200)
                  if case.model.tx_gates[edge] & 0x80][0]
    case.expect_first(first_open - D1 - detect + 8, after[0].tag, anchor=D1 + detect)
    case.expect_window(4900, 6400)
    case.gate_runs(4900, 6400)
    return case, trim_reads


def time_case():
    """Runs over every detection shift and servo latency the spec allows."""
    nominal, trim_reads = build_time()
    values = {index: set() for index in trim_reads}
    for first in (-1, 0, 1):
        for second in (-1, 0, 1):
            for latency in range(1, 17):
                variant, _ = build_time((first, second, 0), latency)
                for index in trim_reads:
                    values[index].add(variant.reg[index] >> 72 & 0xFFFFFFFF)
    for index in reversed(trim_reads):
        address = nominal.reg[index] >> 104 & 0xFFFF
        nominal.replace_read(index, address, values[index])
    return nominal


# ----------------------------------------------------------------------------
# sync
# ----------------------------------------------------------------------------

EXCHANGES = 10
TRIM_STEP = 3        # 2^-16 ns a cycle
PEER_START = (3000 << 32) + (0x1234 << 16)
PEER_RATE = 20000


class JumpingPeer(Peer):
    """Peer whose time jumps by a number of ns at given edges."""

    def __init__(self, jumps, **settings):
        super().__init__(**settings)
        self.jumps = jumps

    def time(self, edge):
        extra = sum(ns << 32 for at, ns in self.jumps if edge >= at)
        start = self.start + extra
        return ((start + edge * ((1 << 32) + self.rate)) >> 16) % (1 << 80)


def build_sync(latency=2, replay=None):
    jumps = [(1024 * 6, 5000), (1024 * 8, 900), (1024 * 9, 40000),
             (1024 * (EXCHANGES + 3), 1 << 34), (1024 * (EXCHANGES + 4), -(1 << 35))]
    peer = None
    if replay is None:
        peer = JumpingPeer(jumps, start=PEER_START, rate=PEER_RATE, forward=4,
                           backward=4, gap=60)
    case = new_case("sync", apply_latency=latency, peer=peer)
    case.write(regs.CTRL, 0x1C)
    case.expect_time_off(1030)
    case.read(regs.SERVO_GAINS)
    case.read(regs.STEP_THRESHOLD)
    case.deadline(100)
    if replay is not None:
        for edge, payload in replay:
            case.rx_wait(edge)
            case.rx_flit(SYNC, payload=payload)
    reads = []
    for exchange in range(1, EXCHANGES + 1):
        case.reg_wait(1024 * exchange + 150)
        for address in (regs.OFFSET, regs.PATH_DELAY, regs.RATE_TRIM, regs.TIME_STEPS,
                        regs.STATUS):
            reads.append(len(case.reg))
            case.read(address, 0x10 if address == regs.STATUS else 0xFFFFFFFF)
        if exchange == 8:
            case.write(regs.SERVO_GAINS, 0x0800)
            case.write(regs.STEP_THRESHOLD, 0xFFFFFFFF)
        case.deadline(0)
    case.read(regs.SYNC_RX)
    case.read(regs.SYNC_TX)

    # Servo off and a trim of whole 2^-16 ns, under which TX_TIME follows PEER_RX
    case.write(regs.CTRL, 0x18)
    case.write(regs.RATE_TRIM, TRIM_STEP << 16)
    case.read(regs.RATE_TRIM)
    case.expect_trim(case.reg_k + 100, TRIM_STEP)
    case.deadline(0)

    # Offsets beyond 32-bit ns either way, shown saturated
    for exchange in (EXCHANGES + 3, EXCHANGES + 4):
        case.reg_wait(1024 * exchange + 150)
        case.read(regs.OFFSET)
    case.run(1024 * (EXCHANGES + 5) + 100)
    return case, reads


def sync_case():
    """The peer answers the nominal run; other servo latencies replay its flits."""
    nominal, reads = build_sync()
    answers = [(edge, flit.sync) for edge, flit in nominal.model.peer_flits]
    replayed, _ = build_sync(2, answers)
    for index in reads:
        if replayed.reg[index] != nominal.reg[index]:
            raise ValueError("replayed peer differs from the answering one")
    values = {index: set() for index in reads}
    syncs = {}
    for latency in range(1, 17):
        variant, _ = build_sync(latency, answers)
        for index in reads:
            values[index].add(variant.reg[index] >> 72 & 0xFFFFFFFF)
        for edge, flit in variant.model.phy_tx.items():
            if flit[0] == "sync":
                syncs.setdefault(edge, set()).add(flit[1])
    for index in reversed(reads):
        if len(values[index]) > 1:
            address = replayed.reg[index] >> 104 & 0xFFFF
            replayed.replace_read(index, address, values[index])
    for edge, payloads in sorted(syncs.items()):
        if len(payloads) == 1:
            replayed.expect_window(edge, edge)
    return replayed


# ----------------------------------------------------------------------------
# Every case, checked over the selection look-ahead
# ----------------------------------------------------------------------------

BUILDERS = {
    "filter": (filter_case, None),
    "rx_errors": (rx_errors_case, None),
    "blocking": (blocking_case, None),
    "odd_frames": (odd_frames_case, odd_frames_case),
    "tx_errors": (tx_errors_case, tx_errors_case),
    "schedule": (schedule_case, schedule_case),
    "swap": (swap_case, swap_case),
    "time": (time_case, lambda: build_time()[0]),
    "sync": (sync_case, None),
}


def expectations(case):
    return [word for _, _, word in sorted(case.expect, key=lambda e: (e[0], e[1]))]


def build(name):
    """A case whose transmit expectations hold for every look-ahead from 0 to 4.

    The specification lets a busy link select its next frame up to four slots
    early, so a scenario whose flits depend on that is refused.
    """
    global SELECT_AHEAD
    builder, nominal = BUILDERS[name]
    case = builder()
    if nominal is None:
        return case
    reference = expectations(nominal())
    try:
        for ahead in range(1, MAX_SELECT_AHEAD + 1):
            SELECT_AHEAD = ahead
            variant = expectations(nominal())
            if variant != reference:
                index = next(i for i, (a, b) in enumerate(zip(reference, variant)) if a != b)
                raise ValueError(f"{name}: flits depend on the selection look-ahead "
                                 f"({ahead} slots, expectation {index}: "
                                 f"{reference[index]:032x} against {variant[index]:032x})")
    finally:
        SELECT_AHEAD = 0
    return case
