# ============================================================================
# port_timing.py    Port group timing of a hand-off Liberty view
# ============================================================================

"""Prints, for each port group of a block timing view, the largest setup and
hold constraint of its inputs and the range of clock-to-output of its
outputs, each at the first entry of its table (sharpest edges, least load).
Given two views, it prints both and the change."""

import argparse
import gzip
import re
import sys
from pathlib import Path

GROUPS = [
    ("sw_ inputs", "sw_", "input"),
    ("sw_ outputs", "sw_", "output"),
    ("phy_ inputs", "phy_", "input"),
    ("phy_ outputs", "phy_", "output"),
    ("reg_ inputs", "reg_", "input"),
    ("reg_ outputs", "reg_", "output"),
    ("tod_ inputs", "tod_", "input"),
]

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{', re.M)
FIRST_VALUE = re.compile(r'(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*'
                         r'values\(\s*"\s*(-?[0-9.]+)')


class ViewError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"cannot read {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_blocks(text):
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def arcs(block):
    for arc in block.split("timing()")[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
        values = [float(value) for _, value in FIRST_VALUE.findall(arc)]
        if kind and related and values:
            yield kind.group(1), related.group(1), values


def port_timing(path):
    text = read_text(path)
    figures = {name: {"ports": 0, "setup": None, "hold": None, "low": None, "high": None}
               for name, _, _ in GROUPS}
    for pin, block in pin_blocks(text):
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            continue
        for name, prefix, wanted in GROUPS:
            if not pin.startswith(prefix) or direction.group(1) != wanted:
                continue
            entry = figures[name]
            entry["ports"] += 1
            for kind, related, values in arcs(block):
                if not related.startswith("clk_"):
                    continue
                worst = max(values)
                if kind.startswith("setup"):
                    entry["setup"] = worst if entry["setup"] is None else max(entry["setup"], worst)
                elif kind.startswith("hold"):
                    entry["hold"] = worst if entry["hold"] is None else max(entry["hold"], worst)
                elif kind in ("rising_edge", "falling_edge"):
                    low, high = min(values), max(values)
                    entry["low"] = low if entry["low"] is None else min(entry["low"], low)
                    entry["high"] = high if entry["high"] is None else max(entry["high"], high)
    for name, entry in figures.items():
        if not entry["ports"]:
            raise ViewError(f"{path}: no port of the group {name}")
        if name.endswith("inputs") and (entry["setup"] is None or entry["hold"] is None):
            raise ViewError(f"{path}: {name} carry no setup or hold arc to a clock")
        if name.endswith("outputs") and entry["low"] is None:
            raise ViewError(f"{path}: {name} carry no clock-to-output arc")
    return figures


def cells(entry, group):
    if group.endswith("inputs"):
        return [f"setup {entry['setup']:.1f}", f"hold {entry['hold']:.1f}"]
    return [f"clock to output {entry['low']:.1f} to {entry['high']:.1f}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="one or two Liberty views, the older first")
    arguments = parser.parse_args()
    if len(arguments.views) > 2:
        parser.error("at most two views")
    try:
        tables = [port_timing(view) for view in arguments.views]
    except ViewError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    print("Port timing in ps, " + " against ".join(arguments.views))
    for name, _, _ in GROUPS:
        line = [f"{name:13s} {tables[0][name]['ports']:5d} ports"]
        for table in tables:
            line.extend(cells(table[name], name))
        if len(tables) == 2:
            old, new = tables
            if name.endswith("inputs"):
                line.append(f"change setup {new[name]['setup'] - old[name]['setup']:+.1f}, "
                            f"hold {new[name]['hold'] - old[name]['hold']:+.1f}")
            else:
                line.append(f"change {new[name]['low'] - old[name]['low']:+.1f} to "
                            f"{new[name]['high'] - old[name]['high']:+.1f}")
        print(" | ".join(part for part in line if part))
    return 0


if __name__ == "__main__":
    sys.exit(main())
