#!/usr/bin/env python3
# ============================================================================
# spare_map.py    Spare cells of a layout for metal-only changes
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

COLUMNS = ["instance", "cell", "kind", "group", "x_um", "y_um", "orient",
           "ties", "output", "clock", "chain", "position"]
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
SET_ASIDE = ("TAPCELL", "FILLER", "DECAP")

GATE_NAME = re.compile(r"^spare_cg_(\w+?)_(\d+)$")
BUFFER = re.compile(r"^(?:BUF|HB\d)x")
INVERTER = re.compile(r"^INVx")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MIX_DUMP = r"""
source [lindex $argv 0]
foreach {kind master count} $spare_mix { puts "MIX\t$kind\t$master\t$count" }
puts "MIX END [llength $spare_mix]"
foreach {clock pattern} $spare_gate_enables { puts "ENABLE\t$clock\t$pattern" }
puts "ENABLE END [llength $spare_gate_enables]"
"""


def read_settings(path):
    """Spare mix {kind: (master, count)} and gate enables {clock: reset flop pattern}."""
    if not Path(path).is_file():
        raise InputError(f"settings {path} do not exist")
    env = dict(os.environ, FLOW_HOME=FLOW_HOME)
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=MIX_DUMP,
                                capture_output=True, text=True, env=env, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read {path}: {error}") from None
    if result.returncode:
        message = (result.stderr.strip().splitlines() or ["tclsh failed"])[0]
        raise InputError(f"cannot read the spare tables of {path}: {message}")
    end = re.search(r"^MIX END (\d+)$", result.stdout, re.M)
    enables_end = re.search(r"^ENABLE END (\d+)$", result.stdout, re.M)
    if not end or not enables_end:
        raise InputError(f"no spare_mix or spare_gate_enables in {path}")
    mix, enables = {}, {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "ENABLE":
            _, clock, pattern = fields
            if not re.fullmatch(r"\w+", clock) or not pattern.strip():
                raise InputError(f"spare_gate_enables in {path}: cannot read '{clock} {pattern}'")
            enables[clock] = pattern
        if fields[0] != "MIX":
            continue
        _, kind, master, count = fields
        if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or not count.isdigit() or int(count) < 1:
            raise InputError(f"spare_mix in {path}: cannot read '{kind} {master} {count}'")
        mix[kind] = (master, int(count))
    if not mix or 3 * len(mix) != int(end.group(1)):
        raise InputError(f"spare_mix in {path} is not a table of kind, master and count")
    if not enables or 2 * len(enables) != int(enables_end.group(1)):
        raise InputError(f"spare_gate_enables in {path} is not a table of clock and pattern")
    return mix, enables


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def default_lefs(folder):
    folder = Path(folder)
    lefs = [folder / "asap7_tech_1x_201209.lef"]
    lefs += [folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    return lefs + sorted(folder.glob("fake*.lef"))


def read_lefs(paths):
    """{master: {"class", "size", "pins": {pin: direction}}}, supply pins left out."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"LEF {path} does not exist")
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": None, "size": None, "pins": {}, "supply": set()}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1].rstrip(";")
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    macro["supply"].add(pin)
                elif pin and words == ["END", pin]:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and masters.get(words[1]) is macro:
                    macro = None
    for name, macro in masters.items():
        if macro["size"] is None or macro["class"] is None:
            raise InputError(f"LEF macro {name} has no SIZE or CLASS")
        for pin in macro.pop("supply"):
            macro["pins"].pop(pin, None)
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    """Units, components, ports and net connections of a DEF."""

    def __init__(self, path):
        self.path = Path(path)
        self.units = None
        self.components = {}    # name: (master, x, y, orient), x and y None when unplaced
        self.ports = {}         # name: (direction, net)
        self.members = {}       # net: [(instance, pin)], PIN for ports
        self.net_of = {}        # (instance, pin): net
        self.read()

    def fail(self, number, text):
        raise InputError(f"DEF {self.path}, line {number}: cannot read '{text.strip()[:120]}'")

    def read(self):
        if not self.path.is_file():
            raise InputError(f"DEF {self.path} does not exist")
        readers = {"COMPONENTS": self.add_component, "PINS": self.add_pin, "NETS": self.add_net}
        declared, closed = {}, set()
        section = None
        statement, start = [], 0
        skipping = False
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, start=1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue

                # Outside the sections
                if section is None:
                    words = stripped.split()
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "END" and len(words) == 2:
                        closed.add(words[1])
                    elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if stripped == f"END {section}":
                    if statement:
                        self.fail(start, " ".join(statement))
                    closed.add(section)
                    section = None
                    continue
                if section not in readers:
                    continue

                # Routing of a net, skipped up to its end
                if skipping:
                    if stripped.endswith(";"):
                        skipping = False
                    continue
                if stripped.startswith("- "):
                    if statement:
                        self.fail(start, " ".join(statement))
                    start = number
                elif not statement:
                    self.fail(number, stripped)
                if section == "NETS" and "+" in stripped:
                    statement.append(stripped[:stripped.index("+")])
                    self.add_net(statement, start)
                    statement = []
                    skipping = not stripped.endswith(";")
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    readers[section](statement, start)
                    statement = []

        if self.units is None:
            raise InputError(f"DEF {self.path} has no UNITS DISTANCE MICRONS")
        if "DESIGN" not in closed:
            raise InputError(f"DEF {self.path} has no END DESIGN (truncated?)")
        for section, found in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.members)):
            if section not in closed:
                raise InputError(f"DEF {self.path} has no complete {section} section (truncated?)")
            if declared[section] != len(found):
                raise InputError(f"DEF {self.path} declares {declared[section]} {section.lower()} "
                                 f"and lists {len(found)}")

    def add_component(self, statement, start):
        words = " ".join(statement).rstrip(";").split()
        if len(words) < 3 or words[0] != "-":
            self.fail(start, " ".join(statement))
        name = unescape(words[1])
        x = y = orient = None
        for index, word in enumerate(words):
            if word in PLACEMENTS:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        self.fail(start, " ".join(statement))
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    self.fail(start, " ".join(statement))
        self.components[name] = (words[2], x, y, orient)

    def add_pin(self, statement, start):
        words = " ".join(statement).split()
        if len(words) < 2 or words[0] != "-":
            self.fail(start, " ".join(statement))
        direction = net = None
        for index, word in enumerate(words[:-1]):
            if word == "NET":
                net = unescape(words[index + 1])
            elif word == "DIRECTION":
                direction = words[index + 1]
        self.ports[unescape(words[1])] = (direction, net)

    def add_net(self, statement, start):
        text = " ".join(statement).rstrip(";")
        head = text.split(None, 2)
        if len(head) < 2 or head[0] != "-":
            self.fail(start, text)
        net = unescape(head[1])
        rest = head[2] if len(head) > 2 else ""
        pins = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(rest)]
        if CONNECTION.sub("", rest).strip():
            self.fail(start, text)
        self.members[net] = pins
        for member in pins:
            self.net_of[member] = net


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    """{flop: (chain, position from scan_in)}"""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"scan chain listing {path} does not exist")
    places = {}
    chain = None
    left = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if left:
                if len(words) != 1:
                    raise InputError(f"{path}, line {number}: expected a flop of chain {chain}, "
                                     f"found '{line.strip()}'")
                if words[0] in places:
                    raise InputError(f"{path}, line {number}: {words[0]} is listed twice")
                places[words[0]] = (chain, count - left)
                left -= 1
                continue
            if len(words) != 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                raise InputError(f"{path}, line {number}: cannot read '{line.strip()}'")
            chain, count = int(words[1]), int(words[3])
            left = count
    if left:
        raise InputError(f"{path}: chain {chain} ends {left} flops short")
    if not places:
        raise InputError(f"{path} lists no flop")
    return places


# ----------------------------------------------------------------------------
# Spare instances
# ----------------------------------------------------------------------------

def spare_kind(name, mix):
    """(kind, group) of a spare instance, from its name alone."""
    gate = GATE_NAME.match(name)
    if gate:
        return "cg", name
    member = re.match(r"^spare_(g\d{3,})_(\w+)$", name)
    if member:
        suffix = member.group(2)
        kinds = [kind for kind in mix if re.fullmatch(rf"{kind}\d*", suffix)]
        if kinds:
            return max(kinds, key=len), member.group(1)
    raise InputError(f"spare instance {name} names no kind of the mix")


class Tracer:
    def __init__(self, layout, lefs):
        self.layout = layout
        self.lefs = lefs

    def pins(self, instance):
        if instance not in self.layout.components:
            raise InputError(f"net member {instance} is no component of the DEF")
        master = self.layout.components[instance][0]
        if master not in self.lefs:
            raise InputError(f"{instance}: master {master} is in no LEF")
        return self.lefs[master]["pins"]

    def driver(self, net):
        for instance, pin in self.layout.members.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, (None,))[0] == "INPUT":
                    return instance, pin
            elif self.pins(instance).get(pin) == "OUTPUT":
                return instance, pin
        return None

    def clock(self, instance, pin="CLK"):
        """Input port reached from a clock pin through buffers, inverters and clock gates."""
        start = instance
        for _ in range(256):
            net = self.layout.net_of.get((instance, pin))
            source = self.driver(net) if net else None
            if source is None:
                raise InputError(f"clock of {start}: {instance}/{pin} has no driver")
            instance, output = source
            if instance == "PIN":
                return output
            inputs = {name for name, direction in self.pins(instance).items() if direction == "INPUT"}
            if output == "Y" and inputs == {"A"}:
                pin = "A"
            elif output == "GCLK" and "CLK" in inputs:
                pin = "CLK"
            else:
                master = self.layout.components[instance][0]
                raise InputError(f"clock of {start} stops at {instance}/{output} ({master})")
        raise InputError(f"clock of {start} runs in a loop")

    def check_enable(self, gate, pattern):
        """A spare clock gate's ENA must come from the QN of its domain's reset flop, buffers and
        pairs of inverters aside."""
        net = self.layout.net_of.get((gate, "ENA"))
        inverted = False
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                raise InputError(f"spare clock gate {gate}: ENA on {net}, which has no driver")
            instance, output = source
            if instance == "PIN":
                break
            master = self.layout.components[instance][0]
            inputs = [pin for pin, direction in self.pins(instance).items() if direction == "INPUT"]
            if output == "Y" and inputs == ["A"] and (BUFFER.match(master) or INVERTER.match(master)):
                inverted ^= bool(INVERTER.match(master))
                net = self.layout.net_of.get((instance, "A"))
                continue
            if output == "QN" and fnmatch.fnmatchcase(instance, pattern) and not inverted:
                return
            break
        raise InputError(f"spare clock gate {gate}: ENA on {self.layout.net_of.get((gate, 'ENA'))}, "
                         f"driven from {source[0]}/{source[1]}, not from the QN of {pattern}")


def coordinate(value, units):
    places = next((places for places in range(10) if 10 ** places % units == 0), 6)
    return f"{value / units:.{places}f}"


def spare_rows(layout, lefs, chains, mix, enables):
    tracer = Tracer(layout, lefs)
    connected = defaultdict(dict)
    for (instance, pin), net in layout.net_of.items():
        if instance.startswith("spare_"):
            connected[instance][pin] = net
    rows = []
    for name in sorted((name for name in layout.components if name.startswith("spare_")), key=natural_key):
        master, x, y, orient = layout.components[name]
        if x is None:
            raise InputError(f"spare instance {name} is not placed")
        kind, group = spare_kind(name, mix)
        pins = tracer.pins(name)
        nets = connected.get(name, {})
        inputs = sorted((pin for pin, direction in pins.items() if direction == "INPUT"), key=lambda pin: pin == "CLK")
        ties = ";".join(f"{pin}={nets.get(pin, 'open')}" for pin in inputs)
        outputs = [f"{pin}={nets[pin]}" for pin, direction in pins.items()
                   if direction == "OUTPUT" and pin in nets]
        clock = tracer.clock(name) if kind in ("flop", "cg") else "-"
        if kind == "cg":
            gate_clock = GATE_NAME.match(name).group(1)
            if gate_clock not in enables:
                raise InputError(f"spare clock gate {name}: no line for {gate_clock} in spare_gate_enables")
            tracer.check_enable(name, enables[gate_clock])
        chain = position = "-"
        if kind == "flop":
            if name not in chains:
                raise InputError(f"spare flop {name} is on no scan chain")
            chain, position = chains[name]
        rows.append([name, master, kind, group, coordinate(x, layout.units), coordinate(y, layout.units),
                     orient, ties or "-", ";".join(outputs) or "open", clock, str(chain), str(position)])
    if not rows:
        raise InputError(f"DEF {layout.path} holds no spare instance")
    return rows


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def summary(rows, layout, lefs, mix):
    def area(master):
        width, height = lefs[master]["size"]
        return width * height

    spare_area = sum(area(row[1]) for row in rows)
    cell_area = 0.0
    unknown = sorted({master for master, _, _, _ in layout.components.values() if master not in lefs})
    if unknown:
        raise InputError(f"masters in no LEF: {len(unknown)}, such as {unknown[:3]}")
    for master, x, _, _ in layout.components.values():
        if x is None or lefs[master]["class"] != "CORE" or master.startswith(SET_ASIDE):
            continue
        cell_area += area(master)

    kinds = Counter(row[2] for row in rows)
    members = defaultdict(Counter)
    for row in rows:
        if row[3].startswith("g"):
            members[row[3]][row[2]] += 1
    complete = [group for group, found in members.items()
                if all(found[kind] == count for kind, (_, count) in mix.items())]
    order = list(mix) + sorted(set(kinds) - set(mix))
    share = f"{100 * spare_area / cell_area:.2f}%" if cell_area else "-"
    return [
        f"groups          {len(members)} ({len(complete)} complete)",
        f"clock gates     {kinds['cg']}",
        f"cells by kind   {', '.join(f'{kind} {kinds[kind]}' for kind in order if kinds[kind])}",
        f"spare cells     {len(rows)}",
        f"spare area      {spare_area:.3f} um2, {share} of {cell_area:.3f} um2 of standard cells",
    ]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the spare map of a layout.")
    parser.add_argument("--def", dest="def_path", default="build/pnr/final.def")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--lef-dir", default=str(Path(FLOW_HOME) / "platforms/asap7/lef"))
    parser.add_argument("--lef", action="append", help="LEF file instead of the platform's (repeat)")
    parser.add_argument("--design", default="harmonium_tsb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    began = time.time()
    try:
        mix, enables = read_settings(arguments.settings)
        lefs = read_lefs(arguments.lef or default_lefs(arguments.lef_dir))
        chains = read_chains(arguments.chains)
        layout = Layout(arguments.def_path)
        rows = spare_rows(layout, lefs, chains, mix, enables)
        lines = summary(rows, layout, lefs, mix)
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError, IndexError) as error:
        print(f"ERROR: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    # A failed run leaves no map behind, so that make never takes a partial one.
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".part")
    with open(partial, "w") as handle:
        handle.write(f"# Spare map of {arguments.design}, written by scripts/spare_map.py "
                     f"from {arguments.def_path} and {arguments.chains}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        handle.write("# Summary\n")
        for line in lines:
            handle.write(f"# {line}\n")
    partial.replace(out)

    print("\n".join(lines))
    print(f"Wrote {out} in {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
