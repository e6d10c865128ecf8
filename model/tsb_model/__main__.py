# ============================================================================
# __main__.py    Command line of the reference model
# ============================================================================

import argparse
import os
import sys

from . import cases
from .frames import Frame
from .bridge import Bridge
from .transmit import Segment

BUILDERS = cases.BUILDERS


def write_cases(arguments):
    cases.QUEUES = arguments.queues or cases.default_queues(os.getcwd())
    names = arguments.names or list(BUILDERS)
    for name in names:
        case = cases.build(name)
        case.write_files(arguments.out)
        print(f"{name}: {len(case.reg)} register, {len(case.tx)} transmit, "
              f"{len(case.rx)} receive operations, {len(case.expect)} transmit and "
              f"{len(case.rx_expect)} receive expectations")


def show_frame(arguments):
    """Transmit latency and flits of one frame on an idle bridge."""
    model = Bridge(arguments.queues)
    frame = Frame(1, arguments.length, arguments.traffic_class, 0)
    for index in range(frame.segments):
        model.tx_segment(100 + index, Segment(frame, index))
    model.run(200 + 2 * frame.segments)
    for edge, flit in sorted(model.phy_tx.items()):
        if flit[0] == "data":
            print(f"edge {edge}: segment {flit[2]} sop {int(flit[3])} eop {int(flit[4])} "
                  f"empty {flit[5]}")
    print(f"end of frame accepted at edge {99 + frame.segments}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tsb_model")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("cases", help="write the scripted testbench runs")
    writer.add_argument("names", nargs="*", choices=[[], *BUILDERS], default=[])
    writer.add_argument("--out", default="tests/cases")
    writer.add_argument("--queues", type=int, default=None,
                        help="NUM_QUEUES of the build (default: the top level's)")
    writer.set_defaults(handler=write_cases)
    frame = commands.add_parser("frame", help="flits of one frame on an idle bridge")
    frame.add_argument("length", type=int)
    frame.add_argument("--class", dest="traffic_class", type=int, default=7)
    frame.add_argument("--queues", type=int, default=8)
    frame.set_defaults(handler=show_frame)
    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
