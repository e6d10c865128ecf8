# ============================================================================
# frames.py    Frame headers, segments and test data
# ============================================================================

MIN_LENGTH = 80
MAX_LENGTH = 1538
SEGMENT_BYTES = 64
MAX_SEGMENTS = 25
MASK32 = 0xFFFFFFFF


def segment_count(length):
    return (length + SEGMENT_BYTES - 1) // SEGMENT_BYTES


def length_in_range(length):
    return MIN_LENGTH <= length <= MAX_LENGTH


def expected_segments(length):
    """Segments that the receive filter counts against a header."""
    if length_in_range(length):
        return segment_count(length)
    return MAX_SEGMENTS


def expected_empty(length):
    return SEGMENT_BYTES * segment_count(length) - length


def header_word(length, traffic_class, handle):
    return (length & 0xFFFF) | ((traffic_class & 7) << 16) | ((handle & 0x7F) << 19)


def mix32(value):
    """Hash used by the model and the testbench to fill segment data."""
    h = (value * 0x9E3779B1) & MASK32
    h ^= h >> 16
    h = (h * 0x85EBCA6B) & MASK32
    h ^= h >> 13
    return h


def segment_data(tag, index, length=0, traffic_class=0, handle=0, empty=0):
    """512-bit data of segment `index` of the frame tagged `tag`.

    Segment 0 carries the header in word 0 and the tag in word 1. Bytes past
    64 - empty are 0, and callers pass empty = 0 for every segment but a last.
    """
    data = 0
    for word in range(16):
        if index == 0 and word == 0:
            value = header_word(length, traffic_class, handle)
        elif index == 0 and word == 1:
            value = tag & MASK32
        else:
            value = mix32(((tag & 0xFFFFF) << 12) ^ (index << 4) ^ word)
        data |= value << (32 * word)
    used = SEGMENT_BYTES - empty
    return data & ((1 << (8 * used)) - 1)


class Frame:
    """A frame as the switch or the peer sends it.

    `segments` is the number of segments actually sent and `empty` the value
    on its last segment. Both default to the header's well-formed values.
    """

    def __init__(self, tag, length, traffic_class=0, handle=0, segments=None,
                 empty=None):
        self.tag = tag
        self.length = length
        self.traffic_class = traffic_class
        self.handle = handle
        self.segments = segment_count(length) if segments is None else segments
        self.empty = expected_empty(length) if empty is None else empty

    @property
    def well_formed(self):
        return (length_in_range(self.length)
                and self.segments == segment_count(self.length)
                and self.empty == expected_empty(self.length))

    def data(self, index):
        last = index == self.segments - 1
        return segment_data(self.tag, index, self.length, self.traffic_class,
                            self.handle, self.empty if last else 0)

    def __repr__(self):
        return (f"Frame(tag={self.tag}, length={self.length}, "
                f"class={self.traffic_class}, handle={self.handle}, "
                f"segments={self.segments}, empty={self.empty})")
