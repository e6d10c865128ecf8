#!/usr/bin/env python3
# ============================================================================
# check_spares.py    Spare cell groups of a layout against their rules
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

REACH = 30.0
SHARE_LOW = 0.008
SHARE_HIGH = 0.020
CELL_AREA_MAX = 16350.9
CORE_CLOCK = "clk_core"

SET_ASIDE = ("TAPCELL", "FILLER", "DECAP")
GROUP_NAME = re.compile(r"^spare_g(\d{3})_([a-z]+)(\d*)$")
GATE_NAME = re.compile(r"^spare_cg_(\w+)_(\d+)$")
TIE_KINDS = {"tiehi": ("high", "H"), "tielo": ("low", "L")}
FLOP_KIND = "flop"

FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE = re.compile(r"x(?:p\d+|\d+(?:p\d+)?)[a-z]*$")


class InputError(Exception):
    pass


def function_of(master):
    return DRIVE.sub("", FLAVOUR.sub("", master))


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

SETTINGS_DUMP = r"""
source [lindex $argv 0]
if {[llength $spare_mix] % 3} { error "spare_mix is not a table of kind, master and count" }
puts "scan_enable_port\t$scan_enable_port"
puts "edge_strip\t$edge_strip"
puts "west_strip_clocks\t[join $west_strip_clocks ,]"
foreach {kind master count} $spare_mix { puts "mix\t$kind\t$master\t$count" }
if {[llength $spare_gate_enables] % 2} { error "spare_gate_enables is not a table of clock and pattern" }
foreach {clock pattern} $spare_gate_enables { puts "enable\t$clock\t$pattern" }
if {[llength $spare_clock_gates] % 2} { error "spare_clock_gates is not a table of clock and count" }
foreach {clock count} $spare_clock_gates { puts "gated\t$clock\t$count" }
"""


def read_settings(path):
    if not Path(path).is_file():
        raise InputError(f"settings {path} do not exist")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP,
                            capture_output=True, text=True, env=env)
    if result.returncode:
        raise InputError(f"cannot read {path}: {result.stderr.strip().splitlines()[0]}")
    settings = {"mix": {}, "enables": {}, "gated": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "gated":
            clock, count = fields[1:]
            if not re.fullmatch(r"\w+", clock) or not re.fullmatch(r"\d+", count) or int(count) < 1:
                raise InputError(f"{path}: spare_clock_gates line '{clock} {count}' cannot be read")
            settings["gated"][clock] = int(count)
        elif fields[0] == "enable":
            clock, pattern = fields[1:]
            if not re.fullmatch(r"\w+", clock) or not pattern.strip() or clock in settings["enables"]:
                raise InputError(f"{path}: spare_gate_enables line '{clock} {pattern}' cannot be read")
            settings["enables"][clock] = pattern
        elif fields[0] == "mix":
            kind, master, count = fields[1:]
            if not re.fullmatch(r"[a-z]+", kind) or not re.fullmatch(r"\d+", count) or int(count) < 1:
                raise InputError(f"{path}: spare_mix line '{kind} {master} {count}' cannot be read")
            settings["mix"][kind] = (master, int(count))
        else:
            settings[fields[0]] = fields[1]
    if not settings["mix"]:
        raise InputError(f"{path}: spare_mix is empty")
    missing = [kind for kind in (FLOP_KIND, *TIE_KINDS) if kind not in settings["mix"]]
    if missing:
        raise InputError(f"{path}: spare_mix has no {', '.join(missing)}")
    if not settings["enables"]:
        raise InputError(f"{path}: spare_gate_enables is empty")
    if not settings["gated"]:
        raise InputError(f"{path}: spare_clock_gates is empty")
    unlisted = [clock for clock in settings["gated"] if clock not in settings["enables"]]
    if unlisted:
        raise InputError(f"{path}: spare_clock_gates names {', '.join(unlisted)} without an enable")
    settings["edge_strip"] = float(settings["edge_strip"])
    settings["west_strip_clocks"] = settings["west_strip_clocks"].split(",")
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """{master: {"class": [...], "size": (w, h), "pins": {pin: direction}}}"""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} does not exist")
        macro = name = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    name = words[1]
                    macro = macros[name] = {"class": [], "size": (0.0, 0.0), "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) == 2 and words[1] == name:
                    macro = name = pin = None
                elif key == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif key == "CLASS" and pin is None and not macro["class"]:
                    macro["class"] = [word for word in words[1:] if word != ";"]
                elif key == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"LEF {path}: macro {name} has SIZE '{line.strip()}'") from None
    return macros


def platform_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    names += [f"{master}.lef" for master in
              ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64")]
    return [folder / name for name in names]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# Sections that the checks pass over
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}    # name -> (master, x, y, orientation) or (master, None, None, None)
        self.ports = {}         # name -> (direction, net)
        self.nets = {}          # name -> [(instance or PIN, pin)]
        self.net_of = {}        # (instance, pin) -> net


def read_def(path):
    """Streams a DEF: header, rows, components, pins and net connections."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"DEF {path} does not exist")
    design = Design()
    declared, ended = {}, set()
    section = None
    statement, start = [], 0
    net, tail = None, False

    def bad(number, text, what):
        raise InputError(f"DEF {path}, line {number}: cannot read {what} '{text[:80]}'")

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                continue

            # Nets, the bulk of a routed DEF: only connections before the first '+'
            if section == "NETS":
                if text == "END NETS":
                    if net is not None:
                        bad(number, text, "the end of net " + net)
                    section = None
                    ended.add("NETS")
                    continue
                if net is None:
                    if not text.startswith("- "):
                        bad(number, text, "a net")
                    words = text.split()
                    net, tail, connection = unescape(words[1]), False, []
                    design.nets[net] = members = []
                    words = words[2:]
                elif tail:
                    if text.endswith(";"):
                        net = None
                    continue
                else:
                    words = text.split()
                for word in words:
                    if word in ("+", ";"):
                        tail = True
                        break
                    connection.append(word)
                    if word == ")":
                        if len(connection) != 4 or connection[0] != "(":
                            bad(number, text, "a connection of net " + net)
                        instance, pin = unescape(connection[1]), connection[2]
                        members.append((instance, pin))
                        design.net_of[(instance, pin)] = net
                        connection = []
                if text.endswith(";"):
                    if connection:
                        bad(number, text, "a connection of net " + net)
                    net = None
                continue

            if section in ("COMPONENTS", "PINS"):
                if text == f"END {section}":
                    if statement:
                        bad(start, " ".join(statement), "the last statement")
                    ended.add(section)
                    section = None
                    continue
                if not statement:
                    if not text.startswith("- "):
                        bad(number, text, "a statement")
                    start = number
                statement += text.split()
                if not text.endswith(";"):
                    continue
                words, statement = statement, []
                if section == "COMPONENTS":
                    read_component(design, words) or bad(start, " ".join(words), "a component")
                else:
                    read_port(design, words) or bad(start, " ".join(words), "a pin")
                continue

            if section is not None:
                if text == f"END {section}":
                    section = None
                continue

            words = text.split()
            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS"):
                try:
                    declared[key] = int(words[1])
                except (IndexError, ValueError):
                    bad(number, text, "a section header")
                section = key
            elif key == "UNITS":
                try:
                    design.units = float(words[3])
                except (IndexError, ValueError):
                    bad(number, text, "the units")
            elif key == "ROW":
                try:
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                except (IndexError, ValueError):
                    bad(number, text, "a row")
                design.rows.append((x, y, count * step))
            elif key == "END" and words[1:] == ["DESIGN"]:
                ended.add("DESIGN")
            elif key in SKIPPED_SECTIONS:
                section = key

    if design.units is None:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if name not in ended:
            raise InputError(f"DEF {path} has no complete {name} section (truncated?)")
    counts = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for name, count in counts.items():
        if count != declared[name]:
            raise InputError(f"DEF {path} declares {declared[name]} {name.lower()} and lists {count}")
    if not design.rows:
        raise InputError(f"DEF {path} has no ROW")

    scale = design.units
    design.rows = [(x / scale, y / scale, width / scale) for x, y, width in design.rows]
    for name, (master, x, y, orientation) in design.components.items():
        if x is not None:
            design.components[name] = (master, x / scale, y / scale, orientation)
    return design


def read_component(design, words):
    if len(words) < 4 or words[0] != "-":
        return False
    placed = (None, None, None)
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            try:
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                return False
    design.components[unescape(words[1])] = (words[2], *placed)
    return True


def read_port(design, words):
    if len(words) < 3 or words[0] != "-":
        return False
    direction = net = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "NET":
            net = unescape(words[index + 1])
    design.ports[unescape(words[1])] = (direction, net)
    return True


def read_chains(path):
    """{flop: (chain, clock)}"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"scan chains {path} do not exist")
    chains, left, header = {}, 0, None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if left:
                if len(words) != 1:
                    raise InputError(f"{path}, line {number}: expected a flop of chain {header[0]}")
                chains[unescape(words[0])] = header
                left -= 1
            elif words[0] == "chain" and len(words) == 4 and words[1].isdigit() and words[3].isdigit():
                header, left = (int(words[1]), words[2]), int(words[3])
            else:
                raise InputError(f"{path}, line {number}: cannot read '{line.strip()}'")
    if left:
        raise InputError(f"{path} ends {left} flops short of chain {header[0]} (truncated?)")
    if header is None:
        raise InputError(f"{path} holds no chain")
    return chains


# ----------------------------------------------------------------------------
# Layout model
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, macros, settings):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.core_west = min(row[0] for row in design.rows)
        unknown = sorted({master for master, *_ in design.components.values() if master not in macros})
        if unknown:
            raise InputError(f"{len(unknown)} masters of the DEF are not in the LEF, such as {unknown[0]}")
        self.clock_of_net = {}
        self.enable_of_net = {}
        self.flops_of_pattern = {}

        # Standard cells, spare groups and spare clock gates
        self.standard = []
        self.groups = defaultdict(lambda: defaultdict(list))
        self.gates = []
        self.strays = []
        self.unplaced = []
        for name, (master, x, *_) in design.components.items():
            kind = macros[master]["class"]
            if kind[:1] != ["CORE"] or master.startswith(SET_ASIDE) or kind[1:2] in (["WELLTAP"], ["SPACER"]):
                continue
            if x is None:
                self.unplaced.append(name)
                continue
            self.standard.append(name)
            if not name.startswith("spare_"):
                continue
            match = GROUP_NAME.match(name)
            if match:
                self.groups[match.group(1)][match.group(2)].append(name)
            elif GATE_NAME.match(name):
                self.gates.append(name)
            else:
                self.strays.append(name)

    # Geometry
    def box(self, name):
        master, x, y, orientation = self.design.components[name]
        width, height = self.macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def area(self, name):
        width, height = self.macros[self.design.components[name][0]]["size"]
        return width * height

    # Connectivity
    def master(self, name):
        return self.macros[self.design.components[name][0]]

    def pins(self, name, direction):
        return [pin for pin, way in self.master(name)["pins"].items() if way == direction]

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.ports.get(pin, (None,))[0] == "INPUT":
                    found.append(("PIN", pin))
            elif instance in self.design.components and self.master(instance)["pins"].get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found

    def follow(self, net, memo, passes, limit=200):
        """Port reached backwards from a net through the cells that passes() lets through."""
        path = []
        result = None
        for _ in range(limit):
            if net is None:
                break
            if net in memo:
                result = memo[net]
                break
            path.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if instance == "PIN":
                result = pin
                break
            through = passes(instance, pin)
            if through is None:
                break
            net = self.design.net_of.get((instance, through))
        for visited in path:
            memo[visited] = result
        return result

    def passes_clock(self, instance, pin):
        inputs = self.pins(instance, "INPUT")
        if pin == "Y" and inputs == ["A"]:
            return "A"
        if pin == "GCLK" and "CLK" in inputs:
            return "CLK"
        return None

    def passes_buffer(self, instance, pin):
        if pin == "Y" and self.pins(instance, "INPUT") == ["A"] and \
                function_of(self.design.components[instance][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return "A"
        return None

    def clock(self, flop):
        return self.follow(self.design.net_of.get((flop, "CLK")), self.clock_of_net, self.passes_clock)

    def on_scan_enable(self, net):
        """The scan enable port reached through buffers and an even number of inverters."""
        inverted = False
        for _ in range(200):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return False
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin == self.settings["scan_enable_port"] and not inverted
            through = self.passes_buffer(instance, pin)
            if through is None:
                through = self.passes_inverter(instance, pin)
                if through is not None:
                    inverted = not inverted
            if through is None:
                return False
            net = self.design.net_of.get((instance, through))
        return False

    def passes_inverter(self, instance, pin):
        if pin == "Y" and self.pins(instance, "INPUT") == ["A"] and \
                function_of(self.design.components[instance][0]) == "INV":
            return "A"
        return None

    def source(self, net):
        """Driver (instance, pin) of a net behind its buffers, None when there is not exactly one."""
        for _ in range(200):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            through = None if instance == "PIN" else self.passes_buffer(instance, pin)
            if through is None:
                return drivers[0]
            net = self.design.net_of.get((instance, through))
        return None

    def same_polarity_source(self, net):
        """Driver of a net behind buffers and pairs of inverters, and whether an
        odd number of inverters was passed; None when there is not exactly one."""
        inverted = False
        for _ in range(200):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, inverted
            instance, pin = drivers[0]
            if instance == "PIN":
                return drivers[0], inverted
            through = self.passes_buffer(instance, pin)
            if through is None:
                through = self.passes_inverter(instance, pin)
                if through is not None:
                    inverted = not inverted
            if through is None:
                return drivers[0], inverted
            net = self.design.net_of.get((instance, through))
        return None, inverted

    def reset_flops(self, pattern):
        """Flops (cells with a QN output) whose names match a pattern of spare_gate_enables."""
        if pattern not in self.flops_of_pattern:
            self.flops_of_pattern[pattern] = sorted(
                name for name, (master, *_) in self.design.components.items()
                if fnmatch.fnmatchcase(name, pattern) and self.macros[master]["pins"].get("QN") == "OUTPUT")
        return self.flops_of_pattern[pattern]

    def in_west_strip(self, name):
        return self.centre(name)[0] - self.core_west < self.settings["edge_strip"]


# ----------------------------------------------------------------------------
# Nearest points
# ----------------------------------------------------------------------------

class Grid:
    """Points in square buckets of the reach, for nearest-within-reach queries."""

    def __init__(self, points, size=REACH):
        self.size = size
        self.points = points
        self.buckets = defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for px, py, *_ in self.buckets.get((column + dx, row + dy), ()):
                    best = min(best, abs(px - x) + abs(py - y))
        if best <= self.size:
            return best
        return min((abs(px - x) + abs(py - y) for px, py, *_ in self.points), default=math.inf)


def reach_of(points, targets, reach):
    """Count beyond the reach, the worst point and its distance."""
    grid = Grid(targets, reach)
    beyond, worst, worst_name = 0, -1.0, None
    for name, x, y in points:
        distance = grid.nearest(x, y)
        if distance > reach:
            beyond += 1
        if distance > worst:
            worst, worst_name = distance, name
    return beyond, worst, worst_name


def distance_text(distance):
    return "no target" if math.isinf(distance) else f"{distance:.1f} um"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class CheckError(Exception):
    pass


def examples(names, limit=3):
    return ", ".join(names[:limit]) + (", ..." if len(names) > limit else "")


def group_state(layout):
    """{group: list of faults}, empty for a complete group."""
    mix = layout.settings["mix"]
    faults = {}
    for group, kinds in layout.groups.items():
        found = []
        for kind, (master, count) in mix.items():
            if len(kinds.get(kind, [])) != count:
                found.append(f"{kind} {len(kinds.get(kind, []))} of {count}")
            for name in kinds.get(kind, []):
                actual = layout.design.components[name][0]
                if function_of(actual) != function_of(master):
                    found.append(f"{name} is {actual}")
        found += [f"{kind} not in the mix" for kind in kinds if kind not in mix]
        faults[group] = found
    return faults


def complete_groups(layout):
    return sorted(group for group, found in group_state(layout).items() if not found)


def group_location(layout, group):
    boxes = [layout.box(name) for names in layout.groups[group].values() for name in names]
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def spare_flops(layout, groups=None):
    return sorted(name for group in (groups if groups is not None else layout.groups)
                  for name in layout.groups[group].get(FLOP_KIND, []))


def spare_gate_cells(layout):
    return sorted(name for kinds in layout.groups.values() for kind, names in kinds.items()
                  if kind != FLOP_KIND and kind not in TIE_KINDS for name in names)


def check_share(layout, low, high):
    total = sum(layout.area(name) for name in layout.standard)
    spare = sum(layout.area(name) for name in layout.standard if name.startswith("spare_"))
    share = spare / total if total else 0.0
    text = (f"spares {spare:,.1f} um2 of {total:,.1f} um2 standard-cell area, {100 * share:.2f}% "
            f"(band {100 * low:.2f}% to {100 * high:.2f}%)")
    if not low <= share <= high:
        raise CheckError(text)
    return text


def check_cell_area(layout, limit):
    area = sum(layout.area(name) for name in layout.standard if not name.startswith("spare_"))
    text = f"{area:,.1f} um2 of standard cells with the spares aside, limit {limit:,.1f} um2"
    if area > limit:
        raise CheckError(text)
    return text


def check_groups(layout):
    faults = group_state(layout)
    broken = [f"g{group} ({'; '.join(found)})" for group, found in sorted(faults.items()) if found]
    cells = sum(count for _, count in layout.settings["mix"].values())
    if not faults:
        raise CheckError("no spare group")
    if layout.strays:
        raise CheckError(f"{len(layout.strays)} spare instances of no group or clock gate: "
                         f"{examples(layout.strays)}")
    if broken:
        raise CheckError(f"{len(broken)} of {len(faults)} groups incomplete: {examples(broken)}")
    return f"{len(faults)} groups, each complete with {cells} cells"


def check_reach(layout, reach):
    groups = complete_groups(layout)
    targets = [group_location(layout, group) for group in groups]
    points = [(name, *layout.centre(name)) for name in layout.standard if not name.startswith("spare_")]
    if layout.unplaced:
        raise CheckError(f"{len(layout.unplaced)} standard cells unplaced: {examples(layout.unplaced)}")
    beyond, worst, name = reach_of(points, targets, reach)
    if beyond or not points:
        raise CheckError(f"{beyond:,} of {len(points):,} cells beyond {reach:.0f} um of a complete group, "
                         f"worst {name} at {distance_text(worst)}")
    return (f"{len(points):,} cells within {reach:.0f} um of {len(groups)} complete groups, "
            f"farthest {name} at {worst:.1f} um")


def design_flops(layout):
    flops = []
    for name, (master, x, *_) in layout.design.components.items():
        macro = layout.macros[master]
        if "CLK" not in macro["pins"] or master.startswith("ICG") or name.startswith("spare_"):
            continue
        if macro["class"][:1] == ["BLOCK"]:
            continue
        flops.append(name)
    return flops


def check_flop_reach(layout, reach):
    by_clock = defaultdict(list)
    for flop in spare_flops(layout):
        by_clock[layout.clock(flop)].append(layout.centre(flop))
    flops = defaultdict(list)
    untraced = []
    for name in design_flops(layout):
        clock = layout.clock(name)
        if clock is None:
            untraced.append(name)
        elif layout.design.components[name][1] is None:
            untraced.append(name + " (unplaced)")
        else:
            flops[clock].append((name, *layout.centre(name)))
    parts, failed = [], False
    for clock in sorted(flops):
        beyond, worst, name = reach_of(flops[clock], by_clock.get(clock, []), reach)
        if beyond:
            failed = True
            parts.append(f"{clock} {beyond:,} of {len(flops[clock]):,} flops beyond {reach:.0f} um, "
                         f"worst {name} at {distance_text(worst)}")
        else:
            parts.append(f"{clock} {len(flops[clock]):,} flops, farthest {worst:.1f} um")
    if untraced:
        failed = True
        parts.append(f"{len(untraced)} flops without a clock port: {examples(untraced)}")
    if not flops:
        failed = True
        parts.append("no flop")
    text = "; ".join(parts)
    if failed:
        raise CheckError(text)
    return f"within {reach:.0f} um of a spare flop of their clock: {text}"


def tie_driver(layout, group, net):
    for kind, (suffix, pin) in TIE_KINDS.items():
        if net == f"spare_g{group}_{suffix}":
            return layout.drivers(net) == [(f"spare_g{group}_{kind}", pin)]
    return False


def check_inputs(layout):
    bad, count = [], 0
    for name in spare_gate_cells(layout):
        group = GROUP_NAME.match(name).group(1)
        for pin in layout.pins(name, "INPUT"):
            count += 1
            if not tie_driver(layout, group, layout.design.net_of.get((name, pin))):
                bad.append(f"{name}/{pin} on {layout.design.net_of.get((name, pin))}")
    if bad:
        raise CheckError(f"{len(bad)} of {count} spare gate inputs off their group's tie nets: {examples(bad)}")
    if not count:
        raise CheckError("no spare gate input")
    return f"{count:,} spare gate inputs on their group's tie nets"


def check_outputs(layout):
    bad, count = [], 0
    for name in spare_gate_cells(layout):
        for pin in layout.pins(name, "OUTPUT"):
            count += 1
            net = layout.design.net_of.get((name, pin))
            if net is not None and layout.design.nets[net] != [(name, pin)]:
                bad.append(f"{name}/{pin} on {net}")
    if bad:
        raise CheckError(f"{len(bad)} of {count} spare gate outputs connected: {examples(bad)}")
    if not count:
        raise CheckError("no spare gate output")
    return f"{count:,} spare gate outputs open"


def check_flop_pins(layout):
    bad = []
    flops = spare_flops(layout)
    for flop in flops:
        group = GROUP_NAME.match(flop).group(1)
        data = layout.design.net_of.get((flop, "D"))
        if data != f"spare_g{group}_low" or not tie_driver(layout, group, data):
            bad.append(f"{flop}/D on {data}")
        enable = layout.design.net_of.get((flop, "SE"))
        if not layout.on_scan_enable(enable):
            bad.append(f"{flop}/SE on {enable}")
    if bad:
        raise CheckError(f"{len(bad)} spare flop pins wrong: {examples(bad)}")
    if not flops:
        raise CheckError("no spare flop")
    return f"{len(flops)} spare flops with D tied low and SE on {layout.settings['scan_enable_port']}"


def spare_gate_of(layout, flop):
    """Clock gate that drives a flop's clock, through buffers and inverters."""
    net = layout.design.net_of.get((flop, "CLK"))
    for _ in range(50):
        drivers = layout.drivers(net) if net else []
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None
        instance, pin = drivers[0]
        if pin == "GCLK":
            return instance
        if layout.passes_clock(instance, pin) is None:
            return None
        net = layout.design.net_of.get((instance, "A"))
    return None


def enable_fault(layout, gate):
    """Why a spare clock gate's ENA is not on its domain's reset, None when it is."""
    clock = GATE_NAME.match(gate).group(1)
    pattern = layout.settings["enables"].get(clock)
    if pattern is None:
        return f"{gate} of {clock}, a clock without a line in spare_gate_enables"
    flops = layout.reset_flops(pattern)
    if len(flops) != 1:
        return f"{gate}: {pattern} matches {len(flops)} flops, not one"
    # Repair may rebuild the reset net with pairs of inverters.
    enable = layout.design.net_of.get((gate, "ENA"))
    source, inverted = layout.same_polarity_source(enable)
    if source == (flops[0], "QN") and not inverted:
        return None
    if source is None:
        return f"{gate}/ENA on {enable}, which has no single driver"
    if source == (flops[0], "QN"):
        return f"{gate}/ENA on {enable}, an odd number of inverters behind {flops[0]}/QN"
    instance, pin = source
    master = "port" if instance == "PIN" else layout.design.components[instance][0]
    return f"{gate}/ENA on {enable} from {instance}/{pin} ({master}), not from {flops[0]}/QN"


def check_clock_gates(layout):
    """Spare flops of a gated clock hang below a spare gate, the others on their clock."""
    bad, used = [], set()
    gated = layout.settings["gated"]
    for flop in spare_flops(layout):
        gate = spare_gate_of(layout, flop)
        clock = layout.clock(flop)
        if clock not in gated:
            if gate is not None:
                bad.append(f"{flop} of {clock}, which has no spare gates, behind {gate}")
        elif gate is None or not GATE_NAME.match(gate):
            bad.append(f"{flop} clocked by {gate or 'no clock gate'}")
        else:
            used.add(gate)
    gates = sorted(used | set(layout.gates))
    for gate in gates:
        fault = enable_fault(layout, gate)
        if fault:
            bad.append(fault)
        clock = layout.clock(gate)
        if clock != GATE_NAME.match(gate).group(1):
            bad.append(f"{gate}/CLK on {clock or 'no clock port'}")
        test = layout.design.net_of.get((gate, "SE"))
        if not layout.on_scan_enable(test):
            bad.append(f"{gate}/SE on {test}")
    if bad:
        raise CheckError(f"{len(bad)} faults: {examples(bad)}")
    if not used:
        raise CheckError("no spare clock gate drives a spare flop")
    counts = {clock: sum(1 for gate in gates if GATE_NAME.match(gate).group(1) == clock) for clock in gated}
    short = [f"{clock} has {counts[clock]} of {count}" for clock, count in gated.items() if counts[clock] != count]
    if short:
        raise CheckError(f"spare gates against the settings: {', '.join(short)}")
    return (f"{len(gates)} spare clock gates with ENA on the QN of their domain's reset synchronizer, "
            f"CLK on their clock and SE on scan enable")


def check_flop_clocks(layout):
    west_clocks = layout.settings["west_strip_clocks"]
    bad, west = [], 0
    flops = spare_flops(layout)
    for flop in flops:
        clock = layout.clock(flop)
        if layout.in_west_strip(flop):
            west += 1
            if clock not in west_clocks:
                bad.append(f"{flop} in the west strip on {clock}")
        elif clock != CORE_CLOCK:
            bad.append(f"{flop} outside the west strip on {clock}")
    if bad:
        raise CheckError(f"{len(bad)} spare flops on the wrong clock: {examples(bad)}")
    if not flops:
        raise CheckError("no spare flop")
    return (f"{west} spare flops in the west strip on {' or '.join(west_clocks)}, "
            f"{len(flops) - west} elsewhere on {CORE_CLOCK}")


def check_chains(layout, chains):
    bad = []
    flops = spare_flops(layout)
    for flop in flops:
        clock = layout.clock(flop)
        if flop not in chains:
            bad.append(f"{flop} on no chain")
        elif chains[flop][1] != clock:
            bad.append(f"{flop} of {clock} on chain {chains[flop][0]} of {chains[flop][1]}")
    if bad:
        raise CheckError(f"{len(bad)} spare flops: {examples(bad)}")
    if not flops:
        raise CheckError("no spare flop")
    return f"{len(flops)} spare flops on chains of their own clock"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_inputs(def_path, settings_path, lef_paths):
    settings = read_settings(settings_path)
    macros = read_lefs(lef_paths)
    design = read_def(def_path)
    return Layout(design, macros, settings)


def main(argv=None):
    results = os.environ.get("PNR_DIR", "build/pnr")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default=f"{results}/final.def")
    parser.add_argument("--chains", default=f"{results}/scan_chains.txt")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--lef", action="append", help="LEF file (default: the platform's)")
    parser.add_argument("--share-min", type=float, default=100 * SHARE_LOW, help="percent")
    parser.add_argument("--share-max", type=float, default=100 * SHARE_HIGH, help="percent")
    parser.add_argument("--cell-area-max", type=float, default=CELL_AREA_MAX, help="um2")
    parser.add_argument("--reach", type=float, default=REACH, help="um")
    arguments = parser.parse_args(argv)

    try:
        layout = read_inputs(arguments.layout, arguments.settings, arguments.lef or platform_lefs())
        chains = read_chains(arguments.chains)
    except (InputError, OSError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    checks = [
        ("share", lambda: check_share(layout, arguments.share_min / 100, arguments.share_max / 100)),
        ("cell-area", lambda: check_cell_area(layout, arguments.cell_area_max)),
        ("groups", lambda: check_groups(layout)),
        ("reach", lambda: check_reach(layout, arguments.reach)),
        ("flop-reach", lambda: check_flop_reach(layout, arguments.reach)),
        ("inputs", lambda: check_inputs(layout)),
        ("outputs", lambda: check_outputs(layout)),
        ("flop-pins", lambda: check_flop_pins(layout)),
        ("clock-gates", lambda: check_clock_gates(layout)),
        ("flop-clocks", lambda: check_flop_clocks(layout)),
        ("chains", lambda: check_chains(layout, chains)),
    ]
    passed = failed = 0
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
            passed += 1
        except CheckError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
