#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

START_UTILIZATION = 0.52
OUTLINE_ASPECT = 4.0
CHAIN_LIMIT = 1500
SCAN_DOMAINS = {"clk_core": range(0, 18), "clk_reg": range(18, 19), "clk_tod": range(19, 20)}
PIN_SIDES = [
    ("north", ["sw_*"]),
    ("south", ["phy_*", "clk_core"]),
    ("west", ["reg_*", "tod_*", "scan_*", "clk_reg", "clk_tod", "rst_*"]),
]
SUPPLY_LAYERS = {"M8", "M9"}

# Orientation of each macro group in DEF terms (FN is MY)
CENTRE_ORIENTATION = {"egress": "FN", "table": "N", "stream": "FN"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

SETTINGS_DUMP = r"""
source [lindex $argv 0]
foreach name {start_utilization utilization_margin core_aspect macro_halo
              min_row_piece scan_chain_limit signal_layers clock_layers
              hold_buffer_master egress_list_master stream_table_master
              stream_list_master scan_mux_master scan_in_port scan_out_port} {
    puts "$name\t[set $name]"
}
puts "supply_pin_layers\t[join $supply_pin_layers ,]"
foreach {clock range} $scan_domains { puts "domain\t$clock\t[join $range ,]" }
"""


def read_settings(path):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP,
                            capture_output=True, text=True, env=env)
    if result.returncode:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {"domains": {}}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "domain":
            first, last = (int(value) for value in fields[2].split(","))
            settings["domains"][fields[1]] = range(first, last + 1)
        else:
            settings[fields[0]] = fields[1]
    return settings


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    layers, macros = {}, {}
    layer = macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, None)
            elif words[0] == "DIRECTION" and layer and macro is None:
                layers[layer] = words[1]
            elif words[0] == "MACRO":
                macro = {"pins": {}, "class": None, "size": (0.0, 0.0)}
                macros[words[1]] = macro
                layer = None
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["pins"][pin] = words[1]
            elif macro is not None and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro is not None and words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    return layers, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;\n(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count * step / units))
    parts = sections(text)

    components = {}
    for statement in parts["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        entry = {"master": words[2], "placed": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = (float(words[index + 2]) / units,
                                   float(words[index + 3]) / units, words[index + 5])
        components[words[1]] = entry

    pins = {}
    for statement in parts["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2:
            continue
        entry = {"layers": [], "box": None, "location": None, "use": "SIGNAL",
                 "direction": None, "net": None}
        shapes = []
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
                shapes.append([float(words[index + value]) / units for value in (3, 4, 7, 8)])
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        if entry["location"] and shapes:
            x, y = entry["location"]
            entry["box"] = (x + min(s[0] for s in shapes), y + min(s[1] for s in shapes),
                            x + max(s[2] for s in shapes), y + max(s[3] for s in shapes))
        pins[words[1]] = entry

    nets, wire_layers = {}, set()
    for statement in parts["NETS"].split(";"):
        words = statement.split()
        if len(words) < 2:
            continue
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                wire_layers.add(words[position + 1])
        nets[words[1]] = members

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts.get("SPECIALNETS", "")))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def component_box(design, macros, name):
    entry = design["components"][name]
    x, y, orientation = entry["placed"]
    width, height = macros[entry["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=1e-6):
    return (a[0] < b[2] - margin and b[0] < a[2] - margin and
            a[1] < b[3] - margin and b[1] < a[3] - margin)


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def layer_range(text):
    low, high = text.split("-")
    return layer_number(low), layer_number(high)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def macros_of(design, master):
    return sorted((name for name, entry in design["components"].items()
                   if entry["master"] == master), key=natural_key)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_utilization(start, macros, settings):
    if abs(float(settings["start_utilization"]) - START_UTILIZATION) > 1e-9:
        raise CheckError(f"settings start at {settings['start_utilization']}, not {START_UTILIZATION}")
    xs = [row[0] for row in start["rows"]] + [row[0] + row[2] for row in start["rows"]]
    ys = [row[1] for row in start["rows"]]
    row_height = min(macros[m]["size"][1] for m in macros if macros[m]["class"] == "CORE" and macros[m]["size"][1] > 0)
    core_area = (max(xs) - min(xs)) * (max(ys) + row_height - min(ys))
    area = 0.0
    for entry in start["components"].values():
        width, height = macros[entry["master"]]["size"]
        area += width * height
    utilization = area / core_area
    margin = float(settings["utilization_margin"])
    if abs(utilization - START_UTILIZATION) > margin:
        raise CheckError(f"start utilization {100 * utilization:.1f}% is off "
                         f"{100 * START_UTILIZATION:.0f}% by more than {100 * margin:.0f} points")
    die = start["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect / OUTLINE_ASPECT - 1) > 0.01:
        raise CheckError(f"outline aspect {aspect:.3f} is not {OUTLINE_ASPECT:.0f}:1")
    return f"start utilization {100 * utilization:.1f}%, outline {aspect:.3f}:1"


def check_keepouts(design, macros, settings):
    halo = float(settings["macro_halo"])
    least = float(settings["min_row_piece"])
    short = [row for row in design["rows"] if row[2] < least - 1e-6]
    if short:
        raise CheckError(f"{len(short)} rows shorter than {least} um, first at {short[0][:2]}")
    zones = []
    for name, entry in design["components"].items():
        if macros[entry["master"]]["class"] == "BLOCK":
            x0, y0, x1, y1 = component_box(design, macros, name)
            zones.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = []
    for name, entry in design["components"].items():
        if macros[entry["master"]]["class"] == "BLOCK" or entry["placed"] is None:
            continue
        box = component_box(design, macros, name)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
    if intruders:
        raise CheckError(f"{len(intruders)} cells in macro keep-outs, such as {intruders[0]}")
    unplaced = [name for name, entry in design["components"].items() if entry["placed"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
    return f"{len(zones)} macro keep-outs of {halo} um clear, rows at least {least} um"


def pair_geometry(design, macros, settings):
    hold = macros_of(design, settings["hold_buffer_master"])
    if len(hold) != 8:
        raise CheckError(f"{len(hold)} hold-buffer macros, not 8")
    pairs = []
    for pair in range(4):
        west, east = hold[2 * pair], hold[2 * pair + 1]
        pairs.append((west, east, component_box(design, macros, west),
                      component_box(design, macros, east)))
    return pairs


def check_macros(design, macros, settings):
    pairs = pair_geometry(design, macros, settings)
    least = float(settings["min_row_piece"])
    for west, east, west_box, east_box in pairs:
        orientations = (design["components"][west]["placed"][2], design["components"][east]["placed"][2])
        if orientations != ("FN", "N"):
            raise CheckError(f"pair {west} / {east} stands {orientations}, not MY and R0")
        channel = east_box[0] - west_box[2]
        if channel < least:
            raise CheckError(f"pair {west} / {east} leaves a channel of {channel:.2f} um")
        if abs(west_box[1] - east_box[1]) > 1e-6:
            raise CheckError(f"pair {west} / {east} is not level")
    centre_from, centre_to = pairs[1][3][2], pairs[2][2][0]
    groups = {"egress": settings["egress_list_master"], "table": settings["stream_table_master"],
              "stream": settings["stream_list_master"]}
    for group, master in groups.items():
        names = macros_of(design, master)
        if not names:
            raise CheckError(f"no {master} macro")
        for name in names:
            orientation = design["components"][name]["placed"][2]
            if orientation != CENTRE_ORIENTATION[group]:
                raise CheckError(f"{name} stands {orientation}, not {CENTRE_ORIENTATION[group]}")
            box = component_box(design, macros, name)
            if box[0] < centre_from or box[2] > centre_to:
                raise CheckError(f"{name} lies outside the centre between pairs 1 and 2")
    return "four facing pairs, centre macros between pairs 1 and 2"


def side_of(box, die, tolerance=0.05):
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    return "inside"


def check_pins(design, macros, layers, settings):
    die = design["die"]
    pairs = pair_geometry(design, macros, settings)
    spans = []
    for _, _, west_box, east_box in pairs:
        middle = (west_box[0] + east_box[2]) / 2
        spans += [(west_box[0], middle), (middle, east_box[2])]
    checked = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in PIN_SIDES
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not expected:
            raise CheckError(f"port {name} belongs to no edge")
        if pin["box"] is None:
            raise CheckError(f"port {name} is not placed")
        side = side_of(pin["box"], die)
        if side != expected[0]:
            raise CheckError(f"port {name} is on the {side} side, not {expected[0]}")
        wanted = "VERTICAL" if side in ("north", "south") else "HORIZONTAL"
        for layer in pin["layers"]:
            if layers.get(layer) != wanted:
                raise CheckError(f"port {name} on {layer}, not a {wanted.lower()} layer")
        bus = re.fullmatch(r"(sw|phy)_(tx|rx)_data\[(\d+)\]", name)
        if bus:
            low, high = spans[int(bus.group(3)) // 64]
            centre = (pin["box"][0] + pin["box"][2]) / 2
            if not low - 0.5 <= centre <= high + 0.5:
                raise CheckError(f"port {name} at x {centre:.2f} is off its slice {low:.2f}..{high:.2f}")
        checked += 1
    clock = design["pins"].get("clk_core")
    middle = (die[0] + die[2]) / 2
    if clock is None or abs((clock["box"][0] + clock["box"][2]) / 2 - middle) > 1.0:
        raise CheckError("clk_core is not at the middle of the south edge")

    # Controls of both long edges over the centre channel, between the
    # egress stack and the stream table
    egress = [component_box(design, macros, name) for name in macros_of(design, settings["egress_list_master"])]
    table = [component_box(design, macros, name) for name in macros_of(design, settings["stream_table_master"])]
    if not egress or not table:
        raise CheckError("no egress stack or stream table to place the controls against")
    channel = (max(box[2] for box in egress), min(box[0] for box in table))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or "_data" in name or name == "clk_core":
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ("sw_*", "phy_*")):
            continue
        centre = (pin["box"][0] + pin["box"][2]) / 2
        if not channel[0] - 0.5 <= centre <= channel[1] + 0.5:
            raise CheckError(f"control {name} at x {centre:.2f} lies off the centre channel "
                             f"{channel[0]:.2f}..{channel[1]:.2f}")
    return f"{checked} ports on their edges, data bits over their slices, controls over the centre channel"


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                self.net_of[member] = net
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, component):
        return self.macros[self.design["components"][component]["master"]]

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.master(component)["pins"].get(pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_port(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = self.master(source[0])["pins"]
            through = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if through is None:
                return None
            net = self.net_of.get((source[0], through))
        return None

    def crossing_stage(self, flop, domain, data_net):
        """True when a flop of another clock lies within eight gates before D."""
        nets, seen = [data_net], set()
        for _ in range(8):
            following = []
            for net in nets:
                source = self.driver(net) if net else None
                if source is None or source[0] == "PIN" or source[0] in seen:
                    continue
                seen.add(source[0])
                if source[0] in domain:
                    if domain[source[0]] != domain[flop]:
                        return True
                    continue
                master = self.master(source[0])
                if master["class"] == "BLOCK":
                    continue
                following += [self.net_of.get((source[0], pin)) for pin, direction
                              in master["pins"].items() if direction == "INPUT"]
            nets = following
        return False


def is_scan_mux(name, master, mux_master):
    """A scan mux by its name and function; repair may have resized it."""
    return name.endswith("_scan_mux") and master.split("x")[0] == mux_master.split("x")[0]


def scan_loads(netlist, net, mux_master):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    loads, ports, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        for component, pin in netlist.design["nets"].get(current, []):
            if component == "PIN":
                ports.add(pin)
                continue
            master = netlist.design["components"][component]["master"]
            pins = netlist.master(component)["pins"]
            if master.startswith("SDF") and pin == "SI":
                loads.append(component)
            elif is_scan_mux(component, master, mux_master) and pin == "A1":
                loads.append(component[: -len("_scan_mux")])
            elif pin == "A" and set(pins) == {"A", "Y", "VDD", "VSS"}:
                nets.append(netlist.net_of.get((component, "Y")))
    return loads, ports


def check_chains(design, macros, settings):
    if int(settings["scan_chain_limit"]) > CHAIN_LIMIT:
        raise CheckError(f"settings allow chains of {settings['scan_chain_limit']} flops")
    if settings["domains"] != SCAN_DOMAINS:
        raise CheckError(f"settings map chains as {settings['domains']}")
    netlist = Netlist(design, macros)
    mux_master = settings["scan_mux_master"]
    scan_flops = {name for name, entry in design["components"].items()
                  if entry["master"].startswith("SDF")}
    scan_flops |= {name[: -len("_scan_mux")] for name, entry in design["components"].items()
                   if is_scan_mux(name, entry["master"], mux_master)}
    domain = {flop: netlist.clock_port(flop) for flop in scan_flops}
    muxed = {name[: -len("_scan_mux")] for name in design["components"] if name.endswith("_scan_mux")}

    seen = set()
    lengths = []
    for clock, chains in SCAN_DOMAINS.items():
        for chain in chains:
            net = netlist.port_net.get(f"{settings['scan_in_port']}[{chain}]")
            end_port = f"{settings['scan_out_port']}[{chain}]"
            order = []
            while True:
                loads, ports = scan_loads(netlist, net, mux_master)
                if not loads:
                    break
                if len(loads) > 1:
                    raise CheckError(f"chain {chain} forks after {len(order)} flops")
                flop = loads[0]
                if flop in seen:
                    raise CheckError(f"chain {chain} meets {flop} a second time")
                seen.add(flop)
                order.append(flop)
                net = netlist.net_of.get((flop, "QN"))
            if not order or end_port not in ports:
                raise CheckError(f"chain {chain} does not run from its scan input to {end_port}")
            if len(order) > CHAIN_LIMIT:
                raise CheckError(f"chain {chain} holds {len(order)} flops")
            strays = [flop for flop in order if domain[flop] != clock]
            if strays:
                raise CheckError(f"chain {chain} of {clock} holds {strays[0]} of {domain[strays[0]]}")
            last = order[-1]
            data_net = netlist.net_of.get((last, "D"))
            if last in muxed or netlist.crossing_stage(last, domain, data_net):
                raise CheckError(f"chain {chain} ends on synchronizer stage {last}")
            lengths.append(len(order))
    missing = scan_flops - seen
    if missing:
        raise CheckError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, each within one clock"


def check_layers(design, settings, limits):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name])
        if high != layer_number(top):
            raise CheckError(f"settings route {name} up to M{high}, not {top}")
    pin_layers = set(settings["supply_pin_layers"].split(","))
    if pin_layers != SUPPLY_LAYERS or layer_number(supply) != max(layer_number(layer) for layer in pin_layers):
        raise CheckError(f"supply pins on {sorted(pin_layers)}, top supply layer {supply}")
    for name, pin in design["pins"].items():
        numbers = [layer_number(layer) for layer in pin["layers"]]
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) - SUPPLY_LAYERS or not pin["layers"]:
                raise CheckError(f"supply pin {name} on {sorted(set(pin['layers']))}")
        elif any(number > layer_number(top) for number in numbers):
            raise CheckError(f"port {name} on {pin['layers']}, above {top}")
    high_wires = [layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(top)]
    if high_wires:
        raise CheckError(f"signal wires on {sorted(high_wires)}")
    if not SUPPLY_LAYERS <= design["special_layers"]:
        raise CheckError(f"supply straps only on {sorted(design['special_layers'])}")
    return f"signals up to {top}, supply pins on {sorted(SUPPLY_LAYERS)}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    results = os.environ.get("PNR_DIR", "build/pnr")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", default=f"{results}/detail_place.def")
    parser.add_argument("--start-def", default=f"{results}/scan_swap.def")
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    parser.add_argument("--limits", default=str(ROOT / "signoff/harmonium_tsb.limits.toml"))
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_folder = Path(flow_home) / "platforms/asap7/lef"
    lefs = [lef_folder / "asap7_tech_1x_201209.lef"] + sorted(lef_folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted(lef_folder.glob("fake*.lef"))

    passed = failed = 0
    try:
        settings = read_settings(arguments.settings)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        layers, macros = read_lefs(lefs)
        start = read_def(arguments.start_def)
        design = read_def(arguments.placed)
    except (OSError, CheckError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(start, macros, settings)),
        ("keep-outs", lambda: check_keepouts(design, macros, settings)),
        ("macros", lambda: check_macros(design, macros, settings)),
        ("pins", lambda: check_pins(design, macros, layers, settings)),
        ("chains", lambda: check_chains(design, macros, settings)),
        ("layers", lambda: check_layers(design, settings, limits)),
    ]
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}")
            passed += 1
        except (CheckError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
