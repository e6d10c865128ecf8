#!/usr/bin/env python3
# ============================================================================
# remove_ports.py    Turns output ports of a netlist into wires
# ============================================================================

"""Copy a flat Verilog netlist with some output ports of its top removed.

The port leaves the module header and its declaration becomes a wire, so the
logic behind it stays connected but is no longer compared.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(options.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {options.top} in {options.netlist}")

    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    names = [name.strip() for name in match.group(2).split(",")]
    for port in options.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {options.top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {options.top}")

    new_header = match.group(1) + ", ".join(names) + match.group(3)
    text = text[:match.start()] + new_header + body + text[body_end:]

    with open(options.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
