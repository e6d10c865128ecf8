# ============================================================================
# __init__.py    Reference model of the harmonium-tsb bridge
# ============================================================================

from .bridge import Bridge, Peer, sync_payload
from .frames import Frame, segment_data
from .receive import RxFlit
from .schedule import GateList, Schedule
from .timebase import Servo, TimeCounter, exchange
from .transmit import Segment, Transmit

__all__ = ["Bridge", "Frame", "GateList", "Peer", "RxFlit", "Schedule",
           "Segment", "Servo", "TimeCounter", "Transmit", "exchange",
           "segment_data", "sync_payload"]
