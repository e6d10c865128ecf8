#!/usr/bin/env python3
# ============================================================================
# check_handoff.py    Consistency of the hand-off views
# ============================================================================

import argparse
import fnmatch
import os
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

# Clock periods in ps and the scan enable of each mode
MODES = {
    "func":       ({"clk_core": 1000.0, "clk_reg": 10000.0, "clk_tod": 6400.0}, 0),
    "scan_shift": ({"clk_core": 10000.0, "clk_reg": 10000.0, "clk_tod": 10000.0}, 1),
}
INTERFACES = ["sw_", "phy_", "reg_", "tod_", "scan_"]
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
    for mode in MODES:
        for corner in CORNERS:
            paths[f"lib_{mode}_{corner}"] = folder / f"{design}_{mode}_{corner}.lib"
    for mode in MODES:
        paths[f"sdc_{mode}"] = folder / f"{mode}.sdc"
    paths["spares"] = folder / f"{design}_spares.tsv"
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


def check_liberty(path, mode, corner, design, ports, sta):
    cells, found = read_back(path, sta)
    expected_library = f"{design}_{mode}_{corner}"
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


def check_corner_order(paths, mode):
    means = {corner: mean_output_delay(paths[f"lib_{mode}_{corner}"]) for corner in CORNERS}
    text = ", ".join(f"{corner} {mean:.1f}" for corner, mean in means.items())
    if not means["ss"] > means["tt"] > means["ff"]:
        raise CheckError(f"mean output delays not falling from ss to ff: {text}")
    return f"mean output delays {text}"


# ----------------------------------------------------------------------------
# Port timing of the models
# ----------------------------------------------------------------------------

# A model arc may differ from the routed block's own timing by this much, in
# ps. The checks at zero slew sit on the first points of their tables and
# agree to the 0.01 ps that the model is written in. A clock-to-output falls
# between two load points of its table, which the timer joins by a straight
# line over a curve, and came within 1 ps on run 009. 3 ps leaves room for
# other layouts and is under a third of the 10 ps hold uncertainty of the
# constraints, so a model that errs by enough to matter at the chip fails.
TIMING_TOLERANCE = 3.0


def read_reference(path):
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] not in ("setup", "hold", "late", "early"):
            raise CheckError(f"{path.name}: cannot read '{line}'")
        kind, port, clock, edge, value = words
        rows.append((kind, port, clock, edge, float(value)))
    if not rows:
        raise CheckError(f"{path.name} holds no reference value")
    return rows


def port_loads(sdc_text):
    loads = {}
    pattern = r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]"
    for value, braced, bare in re.findall(pattern, sdc_text, re.M):
        for name in (braced or bare).split():
            loads[name] = float(value)
    return loads


# Cell delay derates of the whole design, by side
def cell_derates(sdc_text):
    derates = {"early": 1.0, "late": 1.0}
    for line in re.findall(r"^set_timing_derate\b[^\[\n]*$", sdc_text, re.M):
        words = line.split()
        if "-cell_check" in words or ("-net_delay" in words and "-cell_delay" not in words):
            continue
        for side in derates:
            if f"-{side}" in words:
                derates[side] = float(words[-1])
    return derates


# Ports of the model's cell with their bus ranges, in the order written
def model_ports(text):
    ranges = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text, re.S)}
    ports = []
    pattern = r'^\s*(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*"?(\w+)"?\s*;\s*)?direction\s*:\s*(\w+)\s*;'
    for kind, name, bus_type, direction in re.findall(pattern, text, re.M):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and bus_type not in ranges:
            raise CheckError(f"bus {name} of unknown type {bus_type}")
        ports.append((DIRECTIONS.get(direction, direction), ranges[bus_type] if kind == "bus" else None, name))
    return ports


# A top that holds the model alone, every pin on a port of the same name
def wrapper_netlist(design, ports):
    lines = [f"module {design}_top ({', '.join(name for _, _, name in ports)});"]
    for direction, bits, name in ports:
        lines.append(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{name};")
    lines.append(f"  {design} block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The sample ports timed through the model as the chip's timer does, with the
# constraints' port loads and the same measures as the block's reference. The
# model's delay arcs carry no derate, so the constraints' cell derates are
# applied to them as to any cell, while its checks already hold the block's.
# The clocks are propagated from the model's clock pins. With ideal clocks
# OpenSTA places the edge at the block's registers and moves every arc by the
# model's clock tree delay.
TIME_MODEL = r"""
read_liberty $model
read_verilog $wrapper
link_design $top
foreach {clock period} $clocks { create_clock -name $clock -period $period [get_ports $clock] }
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early $early
set_timing_derate -cell_delay -late $late
foreach {name load} $loads { set_load $load [get_ports $name] }
foreach {kind name clock edge} $rows {
    set port [get_ports $name]
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock $port
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set end [lindex [find_timing_paths -${edge}_from $port -rise_to [get_clocks $clock] -path_delay $delay] 0]
    } else {
        set_output_delay 0 -clock $clock $port
        set delay [expr {$kind eq "late" ? "max" : "min"}]
        set end [lindex [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to $port -path_delay $delay] 0]
    }
    if {$end eq ""} { puts "NONE $kind $name $clock $edge"; continue }
    set last [lindex [get_property $end points] end]
    set arrival [get_property $last arrival]
    set slack [get_property $end slack]
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    switch $kind {
        setup   { set value [expr {$arrival - ($required - [get_property [get_clocks $clock] period])}] }
        hold    { set value [expr {$required - $arrival}] }
        default { set value $arrival }
    }
    puts [format "TIMED %s %s %s %s %.3f" $kind $name $clock $edge $value]
}
puts "TIMED ALL"
"""


def time_model(path, design, rows, sdc_text, periods, sta):
    text = path.read_text()
    ports = model_ports(text)
    loads = port_loads(sdc_text)
    derates = cell_derates(sdc_text)
    outputs = {name for kind, name, _, _, _ in rows if kind in ("late", "early")}
    missing = sorted(outputs - set(loads))
    if missing:
        raise CheckError(f"no port load for {missing[:3]}")
    with tempfile.TemporaryDirectory() as folder:
        wrapper = Path(folder) / "top.v"
        wrapper.write_text(wrapper_netlist(design, ports))
        settings = "\n".join([
            f"set model {{{path.resolve()}}}",
            f"set wrapper {{{wrapper}}}",
            f"set top {design}_top",
            f"set clocks {{{' '.join(f'{clock} {period}' for clock, period in periods.items())}}}",
            f"set early {derates['early']}",
            f"set late {derates['late']}",
            f"set loads {{{' '.join(f'{{{name}}} {loads[name]}' for name in sorted(outputs))}}}",
            f"set rows {{{' '.join(f'{kind} {{{name}}} {clock} {edge}' for kind, name, clock, edge, _ in rows)}}}",
        ])
        script = Path(folder) / "time.tcl"
        script.write_text(settings + "\n" + TIME_MODEL)
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"OpenSTA did not run: {error}")
    output = result.stdout
    if result.returncode or "TIMED ALL" not in output:
        raise CheckError(f"OpenSTA exit {result.returncode}: {output.splitlines()[-3:]}")
    timed = {}
    for kind, name, clock, edge, value in re.findall(r"^TIMED (\S+) (\S+) (\S+) (\S+) (\S+)$", output, re.M):
        timed[(kind, name, clock, edge)] = float(value)
    return timed


def check_port_timing(path, reference, sdc, mode, design, sta):
    rows = read_reference(reference)
    periods, _ = MODES[mode]
    timed = time_model(path, design, rows, sdc.read_text(), periods, sta)
    faults = []
    covered = {}
    worst = 0.0
    for kind, port, clock, edge, expected in rows:
        found = timed.get((kind, port, clock, edge))
        if found is None:
            faults.append(f"no {kind} {edge} arc of {port} to {clock}")
            continue
        difference = found - expected
        worst = max(worst, abs(difference))
        if abs(difference) > TIMING_TOLERANCE:
            faults.append(f"{kind} {edge} {port}: model {found:.2f}, block {expected:.2f} ps")
        interface = next((name for name in INTERFACES if port.startswith(name)), None)
        covered.setdefault(interface, set()).add("input" if kind in ("setup", "hold") else "output")
    missing = [f"{name} {side}s" for name in INTERFACES for side in ("input", "output")
               if side not in covered.get(name, set())]
    if missing:
        faults.append(f"no reference for {', '.join(missing)}")
    if faults:
        raise CheckError(f"{len(faults)} of {len(rows)} arcs off, such as {faults[:3]}")
    ports = len({port for _, port, _, _, _ in rows})
    return f"{len(rows)} arcs of {ports} ports within {worst:.2f} ps of the block (limit {TIMING_TOLERANCE:g} ps)"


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

# Commands that reach files, the environment or other programs
FILE_COMMANDS = ["source", "file", "open", "exec", "glob", "load", "package", "cd", "read_sdc", "namespace"]


def check_sdc_text(path, folder, mode):
    text = path.read_text()
    faults = []
    code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for command in FILE_COMMANDS:
        if re.search(rf"(?:^|[;\[])\s*{command}\b", code, re.M):
            faults.append(f"uses {command}")
    if re.search(r"\$(?:::)?env\b|\binfo\s+script\b", code):
        faults.append("reads its own location or the environment")
    for target in re.findall(r"""(?:^|[\s{"\[])(/[^\s}"\]]+)""", code, re.M):
        if not Path(target).resolve().is_relative_to(folder.resolve()):
            faults.append(f"names {target}")
    periods, scan_enable = MODES[mode]
    for clock, period in periods.items():
        created = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", code, re.M)
        if not created:
            faults.append(f"no clock {clock}")
        elif abs(float(created.group(1)) - period) > TOLERANCE:
            faults.append(f"{clock} at {created.group(1)} ps, not {period:g}")
        if not re.search(rf"^set_propagated_clock \[get_clocks \{{?{clock}\}}?\]", code, re.M):
            faults.append(f"{clock} is not propagated")
    case = re.search(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", code, re.M)
    if not case or case.group(1) != str(scan_enable):
        faults.append(f"scan_en is not held at {scan_enable}")
    if faults:
        raise CheckError("; ".join(faults[:5]))
    return "plain values only"


# Each mode file read into a fresh OpenSTA session of its own, from the
# hand-off netlist and the cell libraries alone. The two sessions run side by
# side.
LOAD = r"""
foreach path $libraries { read_liberty $path }
read_verilog $netlist
link_design $design
puts "BEGIN"
if {[catch {read_sdc $sdc} message]} { puts "FAILED $message" }
foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
}
puts "END"
"""


def load_constraints(paths, netlist, design, libraries, sta):
    if not libraries:
        raise CheckError("no cell libraries to load the constraints with")
    loaded = {}
    with tempfile.TemporaryDirectory() as folder:
        sessions = {}
        for mode in MODES:
            script = Path(folder) / f"{mode}.tcl"
            script.write_text(f"set libraries {{{' '.join(f'{{{path}}}' for path in libraries)}}}\n"
                              f"set netlist {{{netlist.resolve()}}}\nset design {design}\n"
                              f"set sdc {{{paths[f'sdc_{mode}'].resolve()}}}\n" + LOAD)
            try:
                sessions[mode] = subprocess.Popen([sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            except OSError as error:
                raise CheckError(f"OpenSTA did not run: {error}")
        for mode, session in sessions.items():
            try:
                output, _ = session.communicate(timeout=900)
            except subprocess.TimeoutExpired:
                session.kill()
                output, _ = session.communicate()
                loaded[mode] = ([f"OpenSTA timed out on {mode}"], {})
                continue
            section = re.search(r"^BEGIN$(.*?)^END$", output, re.M | re.S)
            if session.returncode or not section:
                loaded[mode] = ([f"OpenSTA exit {session.returncode}: {output.splitlines()[-3:]}"], {})
                continue
            faults = re.findall(r"^(?:FAILED .*|.*(?:Error|Warning).*)$", section.group(1), re.M)
            clocks = {name: (float(period), propagated == "1")
                      for name, period, propagated in re.findall(r"^CLOCK (\S+) (\S+) (\S+)$", section.group(1), re.M)}
            loaded[mode] = (faults, clocks)
    return loaded


def check_sdc(path, folder, mode, loaded):
    summary = check_sdc_text(path, folder, mode)
    faults, clocks = loaded[mode]
    faults = list(faults)
    periods, _ = MODES[mode]
    for clock, period in periods.items():
        if clock not in clocks:
            faults.append(f"{clock} missing after loading")
        elif abs(clocks[clock][0] - period) > TOLERANCE or not clocks[clock][1]:
            faults.append(f"{clock} loaded at {clocks[clock][0]:g} ps, propagated {clocks[clock][1]}")
    if faults:
        raise CheckError("; ".join(faults[:3]))
    return f"{summary}, loads alone with {len(clocks)} propagated clocks"


# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

SPARE_COLUMNS = ["instance", "cell", "kind", "group", "x_um", "y_um", "orient",
                 "ties", "output", "clock", "chain", "position"]
SPARE_GATE = re.compile(r"^spare_cg_(\w+?)_\d+$")
BUFFER = re.compile(r"^(?:BUF|HB\d)x")
INVERTER = re.compile(r"^INVx")
SETTINGS = ROOT / "flow/settings.tcl"

ENABLES_DUMP = r"""
source [lindex $argv 0]
foreach {clock pattern} $spare_gate_enables { puts "ENABLE\t$clock\t$pattern" }
puts "ENABLE END [llength $spare_gate_enables]"
"""


def gate_enables(path):
    """{clock: pattern of its reset flop} from spare_gate_enables of the flow settings."""
    if not Path(path).is_file():
        raise CheckError(f"settings {path} do not exist")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=ENABLES_DUMP,
                                capture_output=True, text=True, env=env, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    end = re.search(r"^ENABLE END (\d+)$", result.stdout, re.M)
    if result.returncode or not end:
        raise CheckError(f"no spare_gate_enables in {path}: {result.stderr.strip()[:200]}")
    enables = dict(line.split("\t")[1:] for line in result.stdout.splitlines() if line.startswith("ENABLE\t"))
    if not enables or 2 * len(enables) != int(end.group(1)):
        raise CheckError(f"spare_gate_enables in {path} is not a table of clock and pattern")
    return enables


class Netlist:
    """Spare placements, masters and net connections of a DEF."""

    def __init__(self):
        self.spares = {}     # instance: (master, x um, y um, orient)
        self.masters = {}    # instance: master
        self.members = {}    # net: [(instance, pin)]
        self.net_of = {}     # (instance, pin): net


def def_spares(path):
    """Components and nets of a DEF, with the spare_* instances where they are placed."""
    units = None
    found = Netlist()
    section = None
    statement = []
    ended = set()
    routing = False
    with path.open(errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and words[0] not in ended:
                    section = words[0]
                continue
            if words == ["END", section]:
                if statement:
                    raise CheckError(f"{path.name}: the {section} section ends inside a statement")
                ended.add(section)
                section = None
                continue

            # Net connections up to the first '+'
            if section == "NETS":
                if routing:
                    routing = not words[-1].endswith(";")
                    continue
                statement += words
                if "+" in statement:
                    statement = statement[:statement.index("+")]
                    routing = not words[-1].endswith(";")
                elif not statement[-1].endswith(";"):
                    continue
                else:
                    statement[-1] = statement[-1][:-1]
                add_net(found, [word for word in statement if word], path)
                statement = []
                continue

            statement += words
            if statement[-1] != ";":
                continue
            name = statement[1].replace("\\", "")
            found.masters[name] = statement[2]
            if name.startswith("spare_"):
                placed = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
                if not placed or units is None:
                    raise CheckError(f"{name} is not placed in {path.name}")
                at = placed[0]
                found.spares[name] = (statement[2], int(statement[at + 2]) / units,
                                      int(statement[at + 3]) / units, statement[at + 5])
            statement = []
    for name in ("COMPONENTS", "NETS"):
        if name not in ended:
            raise CheckError(f"{path.name} has no complete {name} section")
    if not found.spares:
        raise CheckError(f"{path.name} holds no spare_* instance")
    return found


def add_net(found, words, path):
    if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
        raise CheckError(f"{path.name}: cannot read net '{' '.join(words)[:80]}'")
    net = words[1].replace("\\", "")
    pins = []
    for index in range(2, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")":
            raise CheckError(f"{path.name}: cannot read net '{' '.join(words)[:80]}'")
        pins.append((instance.replace("\\", ""), pin))
    found.members[net] = pins
    for member in pins:
        found.net_of[member] = net


def enable_fault(netlist, gate, pattern):
    """Why a spare clock gate's ENA net is not the QN of its reset flop behind buffers and pairs of
    inverters, None when it is."""
    net = netlist.net_of.get((gate, "ENA"))
    inverted = False
    for _ in range(256):
        members = netlist.members.get(net, [])
        if any(pin == "QN" and fnmatch.fnmatchcase(instance, pattern) for instance, pin in members):
            return None if not inverted else f"{gate}/ENA behind an odd number of inverters"
        drivers = [instance for instance, pin in members
                   if pin == "Y" and (BUFFER.match(netlist.masters.get(instance, ""))
                                      or INVERTER.match(netlist.masters.get(instance, "")))]
        if len(drivers) != 1:
            break
        inverted ^= bool(INVERTER.match(netlist.masters[drivers[0]]))
        net = netlist.net_of.get((drivers[0], "A"))
    return f"{gate}/ENA on {netlist.net_of.get((gate, 'ENA'))}, which is not the QN of {pattern}"


def chain_places(path):
    """{flop: (chain, position from scan_in)} of a scan chain listing."""
    places = {}
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    index = 0
    while index < len(lines):
        words = lines[index]
        if len(words) != 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
            raise CheckError(f"{path.name}: cannot read '{' '.join(words)}'")
        count = int(words[3])
        flops = lines[index + 1:index + 1 + count]
        if len(flops) != count or any(len(flop) != 1 for flop in flops):
            raise CheckError(f"{path.name}: chain {words[1]} does not list {count} flops")
        for position, (flop,) in enumerate(flops):
            places[flop] = (int(words[1]), position)
        index += 1 + count
    return places


def check_spare_map(path, def_path, chains_path, settings_path=SETTINGS):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#") or "spare_map.py" not in lines[0]:
        raise CheckError("no header line naming scripts/spare_map.py")
    if lines[1].split("\t") != SPARE_COLUMNS:
        raise CheckError(f"columns {lines[1].split()}, expected {SPARE_COLUMNS}")
    rows = {}
    faults = []
    for number, line in enumerate(lines[2:], start=3):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(SPARE_COLUMNS):
            raise CheckError(f"line {number} has {len(fields)} fields: '{line[:80]}'")
        row = dict(zip(SPARE_COLUMNS, fields))
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise CheckError(f"line {number}: no location in '{line[:80]}'") from None
        if row["instance"] in rows:
            faults.append(f"{row['instance']} listed twice")
        rows[row["instance"]] = row

    netlist = def_spares(def_path)
    spares = netlist.spares
    enables = gate_enables(settings_path)
    places = chain_places(chains_path)
    missing = sorted(set(spares) - set(rows))
    if missing:
        faults.append(f"spare instances missing from the map: {len(missing)}, such as {missing[:3]}")
    extra = sorted(set(rows) - set(spares))
    if extra:
        faults.append(f"rows of no spare instance of the layout: {len(extra)}, such as {extra[:3]}")
    flops = gates = 0
    for name in sorted(set(rows) & set(spares)):
        row = rows[name]
        master, x, y, orient = spares[name]
        if row["cell"] != master:
            faults.append(f"{name} is {row['cell']} in the map, {master} in the layout")
        if abs(row["x_um"] - x) > TOLERANCE or abs(row["y_um"] - y) > TOLERANCE or row["orient"] != orient:
            faults.append(f"{name} at ({row['x_um']}, {row['y_um']}) {row['orient']} in the map, "
                          f"({x:g}, {y:g}) {orient} in the layout")
        listed = (row["chain"], row["position"])
        if row["kind"] == "flop" or name in places:
            flops += 1
            if name not in places:
                faults.append(f"flop {name} is on no chain of {chains_path.name}")
            elif listed != tuple(str(value) for value in places[name]):
                faults.append(f"{name} at chain {listed[0]} position {listed[1]} in the map, "
                              f"chain {places[name][0]} position {places[name][1]} in the listing")
        elif listed != ("-", "-"):
            faults.append(f"{name} is no flop but has chain {listed[0]} position {listed[1]}")
        gate = SPARE_GATE.match(name)
        if gate:
            gates += 1
            ties = dict(tie.split("=", 1) for tie in row["ties"].split(";") if "=" in tie)
            enable = netlist.net_of.get((name, "ENA"))
            if ties.get("ENA") != enable:
                faults.append(f"{name} has ENA on {ties.get('ENA')} in the map, on {enable} in the layout")
            elif gate.group(1) not in enables:
                faults.append(f"{name}: no line for {gate.group(1)} in spare_gate_enables")
            else:
                fault = enable_fault(netlist, name, enables[gate.group(1)])
                if fault:
                    faults.append(fault)
    if faults:
        raise CheckError(f"{len(faults)} faults, such as {faults[:3]}")
    if not flops:
        raise CheckError("no spare flop in the map")
    if not gates:
        raise CheckError("no spare clock gate in the map")
    return (f"{len(rows)} spare instances where the layout places them, {flops} flops at their chain positions, "
            f"{gates} clock gates enabled by their domain's reset")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, default=Path(os.environ.get("HANDOFF_DIR", ROOT / "build/handoff")))
    parser.add_argument("--reference", type=Path,
                        default=Path(os.environ.get("HANDOFF_REFERENCE", ROOT / "build/handoff_work/reference")))
    parser.add_argument("--liberty", nargs="*", default=os.environ.get("HANDOFF_LIBERTY", "").split())
    parser.add_argument("--design", default="harmonium_tsb")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--def", dest="def_path", type=Path,
                        default=Path(os.environ.get("HANDOFF_DEF", ROOT / "build/pnr/final.def")))
    parser.add_argument("--chains", type=Path,
                        default=Path(os.environ.get("HANDOFF_CHAINS", ROOT / "build/pnr/scan_chains.txt")))
    parser.add_argument("--settings", type=Path, default=SETTINGS)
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
    for mode in MODES:
        libraries = [paths[f"lib_{mode}_{corner}"] for corner in CORNERS]
        for corner, path in zip(CORNERS, libraries):
            run(f"liberty-{mode}-{corner}",
                lambda path=path, mode=mode, corner=corner:
                    check_liberty(path, mode, corner, args.design, loaded["netlist"], args.sta),
                [path], ["netlist"])
        run(f"corners-{mode}", lambda mode=mode: check_corner_order(paths, mode), libraries)
    run("spef", lambda: check_spef(paths["spef"], args.design, loaded["netlist"]), [paths["spef"]], ["netlist"])
    run("gds", lambda: check_gds(paths["gds"], args.design, loaded["lef"]), [paths["gds"]], ["lef"])

    def load_sdc():
        loaded["sdc"] = load_constraints(paths, paths["netlist"], args.design, args.liberty, args.sta)
        return f"{len(loaded['sdc'])} modes, each read in a fresh session"

    sdc_files = [paths[f"sdc_{mode}"] for mode in MODES]
    run("sdc-load", load_sdc, sdc_files + [paths["netlist"]])
    for mode, path in zip(MODES, sdc_files):
        run(f"sdc-{mode}", lambda path=path, mode=mode: check_sdc(path, args.dir, mode, loaded["sdc"]), [path], ["sdc"])

    # Each model against the routed block's own port timing
    for mode in MODES:
        for corner in CORNERS:
            path = paths[f"lib_{mode}_{corner}"]
            reference = args.reference / f"{mode}_{corner}.txt"
            sdc = paths[f"sdc_{mode}"]
            run(f"timing-{mode}-{corner}",
                lambda path=path, reference=reference, sdc=sdc, mode=mode:
                    check_port_timing(path, reference, sdc, mode, args.design, args.sta),
                [path, reference, sdc])

    run("spares", lambda: check_spare_map(paths["spares"], args.def_path, args.chains, args.settings),
        [paths["spares"], args.def_path, args.chains, args.settings])

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"Hand-off views in {args.dir}: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
