#!/usr/bin/env python3
# ============================================================================
# check_handoff.py    Consistency of the hand-off views
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Expected views
# ----------------------------------------------------------------------------

# Nominal conditions of the ASAP7 corner libraries: volts, degrees C
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
MODES = ["func", "scan_shift"]
CLOCKS = ["clk_core", "clk_reg", "clk_tod"]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 1e-4

DIRECTIONS = {
    "input": "input", "output": "output", "inout": "inout",
    "INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
    "bidirect": "inout", "I": "input", "O": "output", "B": "inout",
}


class CheckError(Exception):
    pass


def view_paths(folder, design):
    paths = {
        "gds": folder / f"{design}.gds",
        "lef": folder / f"{design}.lef",
        "netlist": folder / f"{design}.v",
        "spef": folder / f"{design}.spef",
    }
    for corner in CORNERS:
        paths[f"lib_{corner}"] = folder / f"{design}_{corner}.lib"
    for mode in MODES:
        paths[f"sdc_{mode}"] = folder / f"{mode}.sdc"
    return paths


def compare_ports(view, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    faults = []
    if missing:
        faults.append(f"{len(missing)} ports missing from the {view}, such as {missing[:3]}")
    if extra:
        faults.append(f"{len(extra)} ports only in the {view}, such as {extra[:3]}")
    if turned:
        faults.append(f"{len(turned)} ports with another direction in the {view}, such as "
                      + ", ".join(f"{name} {found[name]}" for name in turned[:3]))
    if faults:
        raise CheckError("; ".join(faults))
    return f"{len(found)} ports"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_ports(path, design):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"no module {design} in {path}")
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for match in re.finditer(pattern, module.group(1), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"module {design} declares no ports")
    return ports


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise CheckError(f"no macro {design} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise CheckError("the macro has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = pin.groups()
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        use = re.search(r"^\s*USE (\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, [float(value) for value in words[1:5]]))
            elif words[0] == "POLYGON":
                values = [float(value) for value in words[1:]]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
        pins[name] = {
            "direction": DIRECTIONS.get(direction.group(1), direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def check_lef_pins(lef, ports):
    _, pins = lef
    found = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    return compare_ports("LEF", found, ports)


def check_lef_edges(lef):
    (width, height), pins = lef
    faults = []
    count = 0
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        count += 1
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers <= SIGNAL_LAYERS:
            faults.append(f"{name} on {sorted(layers - SIGNAL_LAYERS)}")
        edge = False
        for _, (x1, y1, x2, y2) in pin["shapes"]:
            if x1 < -TOLERANCE or y1 < -TOLERANCE or x2 > width + TOLERANCE or y2 > height + TOLERANCE:
                faults.append(f"{name} reaches outside the outline")
            if x1 <= TOLERANCE or y1 <= TOLERANCE or x2 >= width - TOLERANCE or y2 >= height - TOLERANCE:
                edge = True
        if not edge:
            faults.append(f"{name} lies inside the outline, off every edge")
    if faults:
        raise CheckError(f"{len(faults)} faults, such as {faults[:3]}")
    return f"{count} signal pins on the edges of {width} x {height} um, on M1 to M7"


def check_lef_supply(lef):
    _, pins = lef
    faults = []
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            faults.append(f"no pin {name}")
            continue
        pin = pins[name]
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != SUPPLY_LAYERS:
            faults.append(f"{name} on {sorted(layers)}, not {sorted(SUPPLY_LAYERS)}")
    others = [name for name, pin in pins.items() if pin["use"] != "SIGNAL" and name not in SUPPLY_PINS]
    if others:
        faults.append(f"other supply pins {others[:3]}")
    if faults:
        raise CheckError("; ".join(faults))
    return "VDD and VSS on M8 and M9"


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Cells and ports of a Liberty file as OpenSTA reads them back
READ_BACK = r"""
read_liberty [lindex $argv 0]
foreach cell [get_lib_cells */*] {
    puts "CELL [get_name [$cell liberty_library]] [get_name $cell]"
    foreach port [get_lib_pins -of_objects $cell] {
        puts "PORT [$port is_bus] [get_name $port] [get_property $port direction]"
    }
}
puts "READ BACK"
"""


def read_back(path, sta):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(READ_BACK.replace("[lindex $argv 0]", "{" + str(path) + "}"))
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"OpenSTA did not run: {error}")
    finally:
        Path(script.name).unlink()
    output = result.stdout + result.stderr
    problems = re.findall(r"^.*(?:Error|Warning).*$", output, re.M)
    if result.returncode or problems or "READ BACK" not in result.stdout:
        raise CheckError(f"OpenSTA exit {result.returncode}: {(problems or output.splitlines()[-3:])[:3]}")
    cells = re.findall(r"^CELL (\S+) (\S+)$", result.stdout, re.M)
    ports = {}
    for bus, name, direction in re.findall(r"^PORT (\d) (\S+) (\S+)$", result.stdout, re.M):
        if bus == "0":
            ports[name] = DIRECTIONS.get(direction, direction)
    return cells, ports


def check_liberty(path, corner, design, ports, sta):
    cells, found = read_back(path, sta)
    expected_library = f"{design}_{corner}"
    if cells != [(expected_library, design)]:
        raise CheckError(f"cells {cells}, expected one cell {design} in library {expected_library}")
    compare_ports("Liberty model", found, ports)

    header = path.read_text()[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", header)
    if not voltage or not temperature:
        raise CheckError("no nominal voltage or temperature")
    expected_voltage, expected_temperature = CORNERS[corner]
    if abs(float(voltage.group(1)) - expected_voltage) > TOLERANCE or \
            abs(float(temperature.group(1)) - expected_temperature) > TOLERANCE:
        raise CheckError(f"nominal {voltage.group(1)} V {temperature.group(1)} C, "
                         f"expected {expected_voltage} V {expected_temperature} C")
    supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', path.read_text()))
    if supplies != set(SUPPLY_PINS):
        raise CheckError(f"supply pins {sorted(supplies)}")
    return f"{len(found)} ports, {voltage.group(1)} V {temperature.group(1)} C"


# A model written with other corners loaded takes the slow clock-to-output.
def mean_output_delay(path):
    values = []
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", path.read_text(), re.S):
        values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(1))]
    if not values:
        raise CheckError(f"{path.name} has no clock-to-output table")
    return sum(values) / len(values)


def check_corner_order(paths):
    means = {corner: mean_output_delay(paths[f"lib_{corner}"]) for corner in CORNERS}
    text = ", ".join(f"{corner} {mean:.1f}" for corner, mean in means.items())
    if not means["ss"] > means["tt"] > means["ff"]:
        raise CheckError(f"mean output delays not falling from ss to ff: {text}")
    return f"mean output delays {text}"


# ----------------------------------------------------------------------------
# Parasitics and layout
# ----------------------------------------------------------------------------

def check_spef(path, design, ports):
    names = {}
    found = {}
    section = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN" and words[1].strip('"') != design:
                raise CheckError(f"design {words[1]}, expected {design}")
            if words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                if section == "*D_NET":
                    break
                continue
            if section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                found[names.get(words[0], words[0]).lstrip("\\")] = DIRECTIONS.get(words[1], words[1])
    if not found:
        raise CheckError("no *PORTS section")
    return compare_ports("SPEF", found, ports)


def check_gds(path, design, lef):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"cannot read GDS: {error}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise CheckError(f"top cells {tops}, expected {design}")
    box = layout.top_cells()[0].dbbox()
    width, height = lef[0]
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or \
            abs(box.right - width) > TOLERANCE or abs(box.top - height) > TOLERANCE:
        raise CheckError(f"extent {box}, but the LEF gives {width} x {height} um")
    return f"top cell {design}, {box.width()} x {box.height()} um as in the LEF"


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def check_sdc(path):
    text = path.read_text()
    faults = []
    for target in re.findall(r"^\s*source\s+(.+?)\s*$", text, re.M):
        if not target.startswith("/") or not Path(target).is_file():
            faults.append(f"sources {target}, not an existing absolute path")
    for clock in CLOCKS:
        if not re.search(rf"^create_clock -name {clock}\b", text, re.M):
            faults.append(f"no clock {clock}")
    if not re.search(r"^set ::clock_tree_built 1$", text, re.M):
        faults.append("clocks are not propagated")
    if faults:
        raise CheckError("; ".join(faults))
    return "stands alone, with every clock"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--design", default="harmonium_tsb")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    paths = view_paths(args.dir, args.design)
    loaded = {}
    results = []

    # A check whose inputs are missing, or whose earlier reading failed, fails.
    def run(name, check, files=(), uses=()):
        try:
            missing = [str(path) for path in files if not path.is_file() or not path.stat().st_size]
            if missing:
                raise CheckError(f"missing or empty {missing}")
            absent = [key for key in uses if key not in loaded]
            if absent:
                raise CheckError(f"no {' or '.join(absent)} to compare with")
            results.append((name, True, check()))
        except CheckError as error:
            results.append((name, False, str(error)))
        except Exception as error:
            results.append((name, False, f"{type(error).__name__}: {error}"))

    def load_netlist():
        loaded["netlist"] = netlist_ports(paths["netlist"], args.design)
        return f"{len(loaded['netlist'])} ports of {args.design}"

    def load_lef():
        loaded["lef"] = read_lef(paths["lef"], args.design)
        return f"{len(loaded['lef'][1])} pins"

    run("netlist", load_netlist, [paths["netlist"]])
    run("lef", load_lef, [paths["lef"]])
    run("lef-pins", lambda: check_lef_pins(loaded["lef"], loaded["netlist"]), uses=["lef", "netlist"])
    run("lef-edges", lambda: check_lef_edges(loaded["lef"]), uses=["lef"])
    run("lef-supply", lambda: check_lef_supply(loaded["lef"]), uses=["lef"])
    libraries = [paths[f"lib_{corner}"] for corner in CORNERS]
    for corner, path in zip(CORNERS, libraries):
        run(f"liberty-{corner}",
            lambda path=path, corner=corner: check_liberty(path, corner, args.design, loaded["netlist"], args.sta),
            [path], ["netlist"])
    run("corners", lambda: check_corner_order(paths), libraries)
    run("spef", lambda: check_spef(paths["spef"], args.design, loaded["netlist"]), [paths["spef"]], ["netlist"])
    run("gds", lambda: check_gds(paths["gds"], args.design, loaded["lef"]), [paths["gds"]], ["lef"])
    for mode in MODES:
        path = paths[f"sdc_{mode}"]
        run(f"sdc-{mode}", lambda path=path: check_sdc(path), [path])

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"Hand-off views in {args.dir}: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
