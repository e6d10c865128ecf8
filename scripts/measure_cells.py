# ============================================================================
# measure_cells.py    Instance classes of a layout, shared by the measurements
# ============================================================================

# Reads the cell and macro LEF, a DEF and the synthesized netlist(s), and puts
# every instance of the layout into exactly one class. The names that each
# stage of the flow gives its cells were read from the stage scripts and from
# the stage DEFs of the release 1.0 and 1.1 layouts (see MEASURE.md):
#
#   synthesis        _N_ and hierarchical names (u_x.y[3]$_DFF_P_), as in the
#                    synthesized netlist
#   scan_swap        NAME_scan_mux (AO22 scan muxes of the reset
#                    synchronizers), scan_en_inverter; flops keep their name
#                    and become their scan twins
#   taps             TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_* (TAPCELL master)
#   global_place,    rebuffer<N> (timing-driven rebuffering and setup repair,
#   detail_place,    buffers and inverter pairs), load_slew<N> (repair_design:
#   cts_repair,      slew, capacitance, fanout), hold<N> (hold repair),
#   global_route,    input<N> / output<N> (buffer_ports), TIE copies named
#   eco              NAME_<N> after the pin they tie; cells of the netlist
#                    that the repair sized keep their names and change master
#   cts              clkbuf_* (tree builder), O<k>_tap_<N> (intentional
#                    offset taps of flow/cts.tcl)
#   oversize_patch   eco_oversize_cell_<N> (functional ECO cells of release
#                    1.1; its registers keep the patched synthesis' names)
#   finish           FILLER_* (FILLER and DECAP masters)
#   spares           spare_gNNN_<kind><i>, spare_cg_<clock>_<n> (release
#                    1.3)
#
# OpenROAD's other repair names (split<N>, wire<N>, clone<N>, max_cap<N>,
# fanout<N>) are accepted too, for a build whose repair makes them.

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------


class InputError(Exception):
    """A missing, unreadable or unparsable input, or an unexplained instance."""


def fail(message, code=2):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(code)


# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = Path(FLOW_HOME) / "platforms/asap7/lef"
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64")


def default_lefs():
    lefs = [PLATFORM_LEF / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += [PLATFORM_LEF / f"{master}.lef" for master in SRAM_MASTERS]
    return lefs


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} does not exist")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error}") from error


MACRO_RE = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
CLASS_RE = re.compile(r"^\s*CLASS\s+([^;]+?)\s*;", re.M)
SIZE_RE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


def read_lefs(paths):
    """{master: (width um, height um, LEF class)} of every macro in the files."""
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        found = 0
        for match in MACRO_RE.finditer(text):
            body = match.group(2)
            size = SIZE_RE.search(body)
            kind = CLASS_RE.search(body)
            if not size or not kind:
                raise InputError(f"LEF {path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
            found += 1
        if not found:
            raise InputError(f"LEF {path} holds no macro")
    return masters


# Function of a master: its name without threshold flavour and drive. Cells
# that the repair may swap for each other (a buffer for a delay cell, an
# inverter for a clock inverter) share a function.
FLAVOUR_RE = re.compile(r"_ASAP7_75t_[A-Z]+$")
DRIVE_RE = re.compile(r"x(?:p\d+|\d+(?:p\d+)?)[a-z]*$")
SAME_FUNCTION = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}
FLOP_RE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")


def base_of(master):
    """Master without its threshold flavour: function and drive."""
    return FLAVOUR_RE.sub("", master)


def function_of(master):
    base = DRIVE_RE.sub("", base_of(master))
    if FLOP_RE.match(base):
        return "FLOP"
    return SAME_FUNCTION.get(base, base)


def is_flop(master):
    return bool(FLOP_RE.match(master))


def is_inverter(master):
    return function_of(master) == "INV"


def is_buffer(master):
    return function_of(master) == "BUF"


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

CONNECTION_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Components and net connections of a DEF."""

    def __init__(self, path, with_nets=True):
        self.path = Path(path)
        self.components = {}
        self.nets = []          # [(name, [(instance, pin)])], PIN for ports
        self.design = None
        self._read(with_nets)

    def _read(self, with_nets):
        if not self.path.is_file():
            raise InputError(f"DEF {self.path} does not exist")
        section = None
        declared = {}
        collecting = None
        text = []
        done = set()
        try:
            handle = open(self.path, errors="replace")
        except OSError as error:
            raise InputError(f"cannot read DEF {self.path}: {error}") from error
        with handle:
            for line in handle:
                stripped = line.strip()
                if not stripped:
                    continue
                if section is None:
                    if stripped.startswith("DESIGN "):
                        self.design = stripped.split()[1]
                    for name in ("COMPONENTS", "NETS"):
                        if stripped.startswith(name + " ") and stripped.endswith(";"):
                            parts = stripped.split()
                            try:
                                declared[name] = int(parts[1])
                            except (IndexError, ValueError):
                                raise InputError(f"DEF {self.path}: bad header '{stripped}'") from None
                            section = name
                    if stripped == "END DESIGN":
                        done.add("DESIGN")
                    continue
                if stripped == f"END {section}":
                    if collecting is not None:
                        self._add_net(collecting, " ".join(text))
                        collecting = None
                    done.add(section)
                    section = None
                    continue
                if section == "COMPONENTS":
                    if stripped.startswith("- "):
                        parts = stripped.split()
                        if len(parts) < 3:
                            raise InputError(f"DEF {self.path}: bad component '{stripped}'")
                        self.components[unescape(parts[1])] = parts[2]
                    continue
                if not with_nets:
                    continue
                # NETS: connections come before the first '+' or ';'
                if stripped.startswith("- "):
                    if collecting is not None:
                        self._add_net(collecting, " ".join(text))
                    parts = stripped.split(None, 2)
                    if len(parts) < 2:
                        raise InputError(f"DEF {self.path}: bad net '{stripped}'")
                    collecting = unescape(parts[1])
                    text = [parts[2] if len(parts) > 2 else ""]
                    if self._ends(text[0]):
                        self._add_net(collecting, text[0])
                        collecting = None
                elif collecting is not None:
                    text.append(stripped)
                    if self._ends(stripped):
                        self._add_net(collecting, " ".join(text))
                        collecting = None
        if "COMPONENTS" not in declared or "COMPONENTS" not in done:
            raise InputError(f"DEF {self.path} has no complete COMPONENTS section (truncated?)")
        if len(self.components) != declared["COMPONENTS"]:
            raise InputError(f"DEF {self.path} declares {declared['COMPONENTS']} components "
                             f"and lists {len(self.components)}")
        if with_nets:
            if "NETS" not in declared or "NETS" not in done:
                raise InputError(f"DEF {self.path} has no complete NETS section (truncated?)")
            if len(self.nets) != declared["NETS"]:
                raise InputError(f"DEF {self.path} declares {declared['NETS']} nets "
                                 f"and lists {len(self.nets)}")
            if "DESIGN" not in done:
                raise InputError(f"DEF {self.path} has no END DESIGN (truncated?)")

    @staticmethod
    def _ends(text):
        return "+" in text or ";" in text

    def _add_net(self, name, text):
        for stop in ("+", ";"):
            at = text.find(stop)
            if at >= 0:
                text = text[:at]
        pins = [(unescape(inst), pin) for inst, pin in CONNECTION_RE.findall(text)]
        self.nets.append((name, pins))


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "parameter", "localparam"}


def read_netlist(path):
    """{instance: master} of a flat gate-level netlist."""
    text = read_text(path, "netlist")
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise InputError(f"netlist {path} has no complete module (truncated?)")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise InputError(f"netlist {path} is not flat: it holds more than one module")
    cells = {}
    for match in INSTANCE_RE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        cells[name[1:] if name.startswith("\\") else name] = master
    if not cells:
        raise InputError(f"netlist {path} holds no instance")
    return cells


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Class names in the order of the tables, with the set-aside ones last
CLASSES = [
    "flops",
    "inverters behind QN",
    "other inverters",
    "logic",
    "clock gates",
    "clock tree",
    "hold cells",
    "repair: setup (rebuffer)",
    "repair: slew/cap",
    "repair: port buffers",
    "repair: clones",
    "repair: remapped logic",
    "repair: resized, drive",
    "repair: resized, threshold only",
    "ties",
    "spares",
]
SET_ASIDE = ["taps", "fill", "decap", "macros"]
ALL_CLASSES = CLASSES + SET_ASIDE

# Groups of the power table
POWER_GROUPS = {
    "macros": "macros",
    "clock gates": "clock tree",
    "clock tree": "clock tree",
    "flops": "flops",
    "hold cells": "hold cells",
    "spares": "spares",
}

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|O\d+_tap_\d+$)")
REPAIR_NAMES = [
    (re.compile(r"^rebuffer\d+$"), "repair: setup (rebuffer)"),
    (re.compile(r"^(load_slew|split|wire|max_cap|fanout)\d+$"), "repair: slew/cap"),
    (re.compile(r"^(input|output)\d+$"), "repair: port buffers"),
    (re.compile(r"^(clone|gate_clone)\d+$"), "repair: clones"),
    (re.compile(r"^remap\d+$"), "repair: remapped logic"),
]
# Functional cells that the layout adds: scan muxes and the scan enable
# inverter of flow/scan_swap.tcl, the cone cells of a functional ECO
ADDED_NAMES = [
    (re.compile(r"_scan_mux$"), "scan muxes (scan_swap)"),
    (re.compile(r"^scan_en_inverter$"), "scan enable inverter (scan_swap)"),
    (re.compile(r"^eco_\w+_cell_\d+$"), "functional ECO cells (eco_*_cell_N)"),
]


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SETTINGS = Path(__file__).resolve().parent.parent / "flow/settings.tcl"
SPARE_GROUP_NAME = re.compile(r"^spare_g\d{3}_([a-z]+)(\d*)$")
SPARE_GATE_NAME = re.compile(r"^spare_cg_([a-z]\w*?)_\d+$")
SPARE_TIE_KINDS = ("tiehi", "tielo")
SPARE_FLOP_KIND = "flop"

SPARE_DUMP = r"""
source [lindex $argv 0]
if {[llength $spare_mix] % 3} { error "spare_mix is not a table of kind, master and count" }
foreach {kind master count} $spare_mix { puts "mix $kind $master $count" }
puts "gate $spare_gate_master"
"""


def read_spare_mix(path=SETTINGS):
    """Spare kinds {kind: (master, count)} and the master of the spare clock gates."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"flow settings {path} do not exist")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", FLOW_HOME)
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SPARE_DUMP, capture_output=True,
                                text=True, env=env, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read the spare mix of {path}: {error}") from None
    if result.returncode:
        message = (result.stderr.strip().splitlines() or ["tclsh failed"])[0]
        raise InputError(f"cannot read the spare mix of {path}: {message}")
    kinds, gate = {}, None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["mix"] and len(fields) == 4 and re.fullmatch(r"[a-z]+", fields[1]) \
                and re.fullmatch(r"[1-9]\d*", fields[3]) and fields[1] not in kinds:
            kinds[fields[1]] = (fields[2], int(fields[3]))
        elif fields[:1] == ["gate"] and len(fields) == 2:
            gate = fields[1]
        else:
            raise InputError(f"{path}: spare_mix line '{line.strip()}' cannot be read")
    missing = [kind for kind in (SPARE_FLOP_KIND, *SPARE_TIE_KINDS) if kind not in kinds]
    if missing or not gate:
        raise InputError(f"{path}: the spare mix has no {', '.join(missing or ['clock gate master'])}")
    return kinds, gate


def spare_kind(name, mix):
    """(detail, master of the mix) of a spare instance, None for a name of no kind."""
    kinds, gate = mix
    if SPARE_GATE_NAME.match(name):
        return "clock gates", gate
    group = SPARE_GROUP_NAME.match(name)
    if not group or group.group(1) not in kinds:
        return None
    kind, index = group.group(1), group.group(2)
    master, count = kinds[kind]
    if index and int(index) >= count:
        return None
    if kind == SPARE_FLOP_KIND:
        return "flops", master
    return ("tie cells" if kind in SPARE_TIE_KINDS else "gates"), master


class Classified:
    def __init__(self):
        self.cls = {}           # instance -> class
        self.detail = {}        # instance -> detail (source of the class)
        self.area = {}          # instance -> um2
        self.master = {}
        self.synth_master = {}  # resized cells: master in the netlist
        self.function_class = {}  # resized cells: class they would have had
        self.unexplained = []   # (instance, master, reason)


def classify(layout, lef, netlists, spare_mix=None):
    """Puts every component of the layout into one class."""
    result = Classified()
    components = layout.components

    # Inverters whose input net a flop's QN drives
    behind_qn = set()
    for _, pins in layout.nets:
        if not any(pin == "QN" and is_flop(components.get(inst, "")) for inst, pin in pins):
            continue
        for inst, pin in pins:
            if pin == "A" and is_inverter(components.get(inst, "")):
                behind_qn.add(inst)

    def by_function(name, master):
        if is_inverter(master):
            return "inverters behind QN" if name in behind_qn else "other inverters"
        return "logic"

    for name, master in components.items():
        result.master[name] = master
        if master not in lef:
            result.unexplained.append((name, master, "master not in the LEF"))
            continue
        width, height, kind = lef[master]
        result.area[name] = width * height

        def put(cls, detail):
            result.cls[name] = cls
            result.detail[name] = detail

        # Spare kinds come from the name, since later stages may swap a
        # spare's master for another flavour or drive.
        if name.startswith("spare_"):
            if spare_mix is None:
                spare_mix = read_spare_mix()
            found = spare_kind(name, spare_mix)
            if found is None:
                result.unexplained.append((name, master, "a spare_ name of no spare kind"))
            elif function_of(found[1]) != function_of(master):
                result.unexplained.append(
                    (name, master, f"named as a spare {function_of(found[1])}, but a {function_of(master)}"))
            else:
                put("spares", found[0])
            continue

        synth = None
        for cells in netlists:
            if name in cells:
                synth = cells[name]
                break

        if kind[0] == "BLOCK":
            put("macros", "SRAM macro")
        elif kind[:2] == ["CORE", "SPACER"] or master.startswith(("FILLER", "DECAP")):
            put("decap" if master.startswith("DECAP") else "fill", master.split("_")[0])
        elif kind[:2] == ["CORE", "WELLTAP"] or master.startswith("TAPCELL"):
            put("taps", "end caps" if name.startswith("PHY_EDGE") else "well taps")
        elif is_flop(master):
            if synth is not None and function_of(synth) != "FLOP":
                result.unexplained.append((name, master, f"a flop in the layout, {synth} in the netlist"))
                continue
            detail = "scan flops" if master.startswith("SDF") else "other flops"
            if synth is None and not name.startswith("eco_"):
                detail += ", not in the netlist"
            elif synth is not None:
                # scan_swap gives each flop its scan twin of the same drive
                twin = re.sub(r"^DFF([HL])QN(x\d+)$", r"SDF\1\2", base_of(synth))
                if base_of(master) not in (twin, base_of(synth)):
                    detail += ", resized in layout"
            put("flops", detail)
        elif master.startswith("ICG"):
            put("clock gates", "integrated clock gates")
        elif HOLD_NAME.match(name):
            put("hold cells", "hold repair (hold<N>)")
        elif HOLD_MASTER.match(master):
            if synth is not None:
                put("hold cells", "synthesized cells made delay cells")
            else:
                put("hold cells", "delay cells named " + re.sub(r"\d+$", "<N>", name))
        elif TREE_NAME.match(name):
            put("clock tree", "offset taps (O<k>_tap_<N>)" if name.startswith("O") else "tree builder (clkbuf_*)")
        elif kind[:2] in (["CORE", "TIEHIGH"], ["CORE", "TIELOW"]) or master.startswith("TIE"):
            put("ties", "synthesis" if synth is not None else "copies added in layout")
        elif synth is not None:
            if function_of(synth) != function_of(master):
                result.unexplained.append((name, master, f"{synth} in the netlist: another function"))
                continue
            if synth == master:
                put(by_function(name, master), "synthesis")
            else:
                result.synth_master[name] = synth
                result.function_class[name] = by_function(name, master)
                if base_of(synth) == base_of(master):
                    put("repair: resized, threshold only", "same drive, other threshold flavour")
                else:
                    before = lef[synth][0] * lef[synth][1] if synth in lef else 0.0
                    grown = result.area[name] - before
                    put("repair: resized, drive",
                        "larger cell" if grown > 1e-9 else "smaller cell" if grown < -1e-9 else "same area")
        else:
            for pattern, cls in REPAIR_NAMES:
                if pattern.match(name):
                    kind_of = "inverters" if is_inverter(master) else "buffers" if is_buffer(master) else "cells"
                    put(cls, f"{re.sub(r'[0-9]+$', '<N>', name)}, {kind_of}")
                    break
            else:
                for pattern, detail in ADDED_NAMES:
                    if pattern.search(name):
                        put(by_function(name, master), detail)
                        break
                else:
                    result.unexplained.append((name, master, "no class for its name, and not in the netlist"))
    return result


def check_explained(result, limit=10):
    """Fails on any instance without a class, naming a few."""
    if not result.unexplained:
        return
    lines = [f"{len(result.unexplained)} instances could not be classified, such as:"]
    for name, master, reason in result.unexplained[:limit]:
        lines.append(f"  {name} ({master}): {reason}")
    functions = sum(1 for entry in result.unexplained if "another function" in entry[2])
    if functions > 100:
        lines.append(f"{functions} cells have a namesake of another function in the netlist: the "
                     "netlist is not the one that this layout was placed from. A layout that a "
                     "functional ECO patched keeps the names of the synthesis it was first placed "
                     "from: give that netlist first and the ECO's synthesis second")
    raise InputError("\n".join(lines))


def read_inputs(def_path, netlist_paths, lef_paths=None, with_nets=True):
    lef = read_lefs(lef_paths or default_lefs())
    layout = Layout(def_path, with_nets)
    netlists = [read_netlist(path) for path in netlist_paths]
    return layout, lef, netlists
