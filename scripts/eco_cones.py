#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    Fan-in cones that a functional ECO copies
# ============================================================================

"""Compare the routed database's netlist with a new synthesis and write the
edits that make the database compute what the new netlist computes.

Every net of both netlists gets a structural signature that reaches back to
register outputs, ports, macro outputs and clock gates, which keep their
names across syntheses. Buffers and inverter pairs are seen through, and
cell sizes and threshold flavours are ignored. A register input, clock-gate
enable, macro input or output port whose signature differs is a changed root.
Its cone is copied from the new netlist, and where a net of the cone has the
signature of a database net, that net is used instead of a copy.
"""

import argparse
import collections
import gzip
import random
import re
import sys

SIZE = re.compile(r"^(.*?)x(p?\d+f?)_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = set()
        self.sequential = False
        self.clock_gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            lines = stream.read().splitlines()
        cell = None
        pin = None
        depth = 0
        for line in lines:
            stripped = line.strip()
            found = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), Cell(found.group(1)))
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
            if found and cell is not None and depth == 2:
                pin = found.group(2)
                if found.group(1) == "bus":
                    cell.buses.add(pin)
            if cell is not None and pin is not None:
                found = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if found:
                    cell.directions.setdefault(pin, found.group(1))
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if found and depth == 3:
                    cell.functions[pin] = found.group(1).replace(" ", "")
            if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell.sequential = True
            if cell is not None and "clock_gating_integrated_cell" in stripped:
                cell.clock_gate = True
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cells = cells
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                self.declare(words[0], words[1])
                continue
            if words[0] == "endmodule":
                continue
            self.instance(statement)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if pins:
                    sys.exit(f"eco_cones: no Liberty view of {master} ({name})")
                continue
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell.directions.get(pin, cell.directions.get(base))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def declare(self, kind, text):
        found = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if found:
            high, low, names = int(found.group(1)), int(found.group(2)), found.group(3)
            bits = [f"[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            names = text
            bits = [""]
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            for bit in bits:
                if kind == "input":
                    self.inputs.add(name + bit)
                elif kind == "output":
                    self.outputs.add(name + bit)

    def instance(self, statement):
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            sys.exit(f"eco_cones: cannot read statement: {statement[:120]}")
        master, name, connections = found.groups()
        name = net_name(name)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, flags=re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = net_name(part)
            else:
                pins[pin] = net_name(value)
        self.instances[name] = (master, pins)


def net_name(text):
    """Name as the database holds it: an escaped identifier keeps its
    brackets escaped, while a plain name with an index is a bus bit."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0].replace("[", "\\[").replace("]", "\\]")
    return text.replace(" ", "")


def base_name(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

class Signatures:
    """Interned structural signatures of nets, shared by both netlists."""

    def __init__(self):
        self.table = {}
        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def of(self, netlist, net, memo, removed=()):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, pending = self.key(netlist, current, memo, removed)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = key if isinstance(key, int) else self.intern(key)
            stack.pop()
        return memo[net]

    def key(self, netlist, net, memo, removed):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net), []
        name, pin = driver
        if name == "":
            return ("port", pin), []
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if name in removed:
            return ("removed", name), []
        if master.startswith("fake"):
            return ("macro", name, pin), []
        if cell.clock_gate:
            return ("gate", name, pin), []
        if cell.sequential:
            return ("register", base_name(name), pin), []
        function = cell.functions.get(pin, "")
        # The scan muxes of the layout pass their functional input B1
        if name.endswith("_scan_mux"):
            return self.follow(pins.get("B1"), memo)
        inputs = [input_pin for input_pin in cell.inputs if input_pin in pins]
        if function in ("A",) and len(inputs) == 1:
            return self.follow(pins[inputs[0]], memo)
        if function in ("!A", "(!A)") and len(inputs) == 1:
            inner = memo.get(pins[inputs[0]])
            if inner is None:
                return None, [pins[inputs[0]]]
            reverse = self.inverse_of(inner)
            if reverse is not None:
                return reverse, []
            return ("not", inner), []
        if not inputs:
            found = SIZE.match(master)
            return ("constant", found.group(1) if found else master, function), []
        pending = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in memo]
        if pending:
            return None, pending
        found = SIZE.match(master)
        kind = found.group(1) if found else master
        return ("gate_of", kind, pin, tuple((input_pin, memo[pins[input_pin]]) for input_pin in sorted(inputs))), []

    def follow(self, net, memo):
        if net is None:
            return ("undriven", None), []
        if net in memo:
            return memo[net], []
        return None, [net]

    def inverse_of(self, signature):
        key = self.keys[signature]
        return key[1] if key[0] == "not" else None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulator:
    """Bit-parallel random simulation of a net from its cone's leaves. Leaves
    are named as in the signatures, so both netlists see the same values."""

    WIDTH = 512

    def __init__(self, seed=1):
        self.mask = (1 << self.WIDTH) - 1
        self.leaves = {}
        self.random = random.Random(seed)
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.WIDTH)
        return self.leaves[key]

    def function(self, text):
        if text not in self.compiled:
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[text] = compile(expression, text, "eval")
        return self.compiled[text]

    def value(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = self.leaf(("undriven", current))
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                memo[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if master.startswith("fake"):
                memo[current] = self.leaf(("macro", name, pin))
            elif cell.clock_gate:
                memo[current] = self.leaf(("gate", name, pin))
            elif cell.sequential:
                memo[current] = self.leaf(("register", base_name(name), pin))
            else:
                inputs = ["B1"] if name.endswith("_scan_mux") else [
                    input_pin for input_pin in cell.inputs if input_pin in pins]
                pending = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                if name.endswith("_scan_mux"):
                    memo[current] = memo[pins["B1"]]
                else:
                    values = {input_pin: memo[pins[input_pin]] for input_pin in inputs}
                    text = cell.functions.get(pin)
                    if text is None:
                        sys.exit(f"eco_cones: no function for {master}/{pin}")
                    if text == "1":
                        result = self.mask
                    elif text == "0":
                        result = 0
                    else:
                        result = eval(self.function(text), {}, values)
                    memo[current] = result & self.mask
            stack.pop()
        return memo[net]


def cone_leaves(netlist, net):
    """Register outputs, ports and macro outputs that a net depends on."""
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            leaves.add(("undriven", current))
            continue
        name, pin = driver
        if name == "":
            leaves.add(("port", pin))
            continue
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        if master.startswith("fake") or cell.sequential:
            leaves.add((base_name(name), pin))
            continue
        inputs = ["B1"] if name.endswith("_scan_mux") else cell.inputs
        for input_pin in inputs:
            if input_pin in pins:
                stack.append(pins[input_pin])
    return leaves


# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def roots(netlist):
    """Root key to the net that drives it."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None:
            continue
        if cell.clock_gate:
            if "ENA" in pins:
                found[("gate", name, "ENA")] = pins["ENA"]
        elif cell.sequential:
            if "D" in pins:
                found[("register", base_name(name), "D")] = pins["D"]
        elif master.startswith("fake"):
            for pin, net in pins.items():
                if pin.split("[")[0] in CLOCK_PINS:
                    continue
                if cell.directions.get(pin.split("[")[0]) == "input":
                    found[("macro", name, pin)] = net
    for port in netlist.outputs:
        found[("port", port, "")] = port
    return found


# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    if re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instances whose RTL the change touches; roots elsewhere keep their cones")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.database, cells)
    new = Netlist(arguments.netlist, cells)

    def registers(netlist):
        return {name: master for name, (master, _) in netlist.instances.items()
                if master in cells and cells[master].sequential and not cells[master].clock_gate}

    old_registers = registers(old)
    new_registers = registers(new)
    old_by_base = {}
    for name in old_registers:
        old_by_base.setdefault(base_name(name), []).append(name)
    new_by_base = {}
    for name in new_registers:
        new_by_base.setdefault(base_name(name), []).append(name)
    for base, names in list(old_by_base.items()) + list(new_by_base.items()):
        if len(names) > 1:
            sys.exit(f"eco_cones: registers {names} share the name {base}")

    removed = sorted(base for base in old_by_base if base not in new_by_base)
    if removed:
        sys.exit(f"eco_cones: registers removed by the new netlist: {removed[:5]}")
    added = sorted(new_by_base[base][0] for base in new_by_base if base not in old_by_base)
    renamed = sorted((old_by_base[base][0], new_by_base[base][0])
                     for base in new_by_base
                     if base in old_by_base and old_by_base[base][0] != new_by_base[base][0])
    old_gates = {name for name, (master, _) in old.instances.items()
                 if master in cells and cells[master].clock_gate}
    new_gates = {name for name, (master, _) in new.instances.items()
                 if master in cells and cells[master].clock_gate}
    if old_gates != new_gates:
        sys.exit(f"eco_cones: clock gates differ: {sorted(old_gates ^ new_gates)[:5]}")

    signatures = Signatures()
    old_memo = {}
    new_memo = {}
    old_roots = roots(old)
    new_roots = roots(new)
    # A root whose structure differs is changed only if its cone reads other
    # leaves or random simulation shows a different function. Synthesis maps
    # untouched logic differently from run to run, and those cones stay as
    # they are. Random values seldom reach a term that needs many conditions
    # at once, hence the leaf test; the equivalence proof of the final
    # netlist covers what both miss.
    simulator = Simulator()
    old_values = {}
    new_values = {}
    changed = []
    restructured = 0
    for key, net in sorted(new_roots.items()):
        if not any(key[1].startswith(scope + ".") for scope in arguments.scope):
            continue
        new_signature = signatures.of(new, net, new_memo)
        if key not in old_roots:
            changed.append(key)
            continue
        if signatures.of(old, old_roots[key], old_memo) == new_signature:
            continue
        same_leaves = cone_leaves(old, old_roots[key]) == cone_leaves(new, net)
        if same_leaves and simulator.value(old, old_roots[key], old_values) == simulator.value(new, net, new_values):
            restructured += 1
            continue
        changed.append(key)

    # Database nets by signature, for reuse, from every net that a data pin
    # reads. Clock nets never match a data signature.
    by_signature = {}
    for net in list(old.driver):
        signature = signatures.of(old, net, old_memo)
        by_signature.setdefault(signature, net)

    # Copy of each changed root's cone
    new_cells = []
    connections = []
    net_refs = {}
    copies = {}
    counter = collections.Counter()
    added_set = set(added)

    def ref(net):
        if net in net_refs:
            return net_refs[net]
        signature = signatures.of(new, net, new_memo)
        if signature in by_signature:
            net_refs[net] = ("database", by_signature[signature])
            return net_refs[net]
        name, pin = new.driver[net]
        if name in added_set:
            net_refs[net] = ("new", f"{arguments.prefix}_net_{counter['net']}")
            counter["net"] += 1
            connections.append((name, pin, net_refs[net]))
            return net_refs[net]
        master, pins = new.instances.get(name, ("", {}))
        cell = cells.get(master)
        if name == "" or cell is None or cell.sequential or master.startswith("fake"):
            sys.exit(f"eco_cones: net {net} of the new netlist has no match in the database")
        result = ("new", f"{arguments.prefix}_net_{counter['net']}")
        counter["net"] += 1
        net_refs[net] = result
        if name in copies:
            connections.append((copies[name], pin, result))
            return result
        copy = f"{arguments.prefix}_cell_{counter['cell']}"
        counter["cell"] += 1
        copies[name] = copy
        new_cells.append((copy, master))
        connections.append((copy, pin, result))
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections.append((copy, input_pin, ref(pins[input_pin])))
        return result

    sys.setrecursionlimit(100000)
    root_edits = []
    for key in changed:
        root_edits.append((key, ref(new_roots[key])))

    # New registers, their data and clock sources
    register_edits = []
    for name in added:
        master, pins = new.instances[name]
        clock = new.driver.get(pins.get("CLK"))
        if clock is None:
            sys.exit(f"eco_cones: register {name} has no clock driver")
        source = clock[1] if clock[0] == "" else clock[0]
        register_edits.append((name, master, source))
    renamed_edits = []
    for old_name, new_name in renamed:
        master, pins = new.instances[new_name]
        clock = new.driver.get(pins.get("CLK"))
        source = clock[1] if clock[0] == "" else clock[0]
        renamed_edits.append((old_name, new_name, master, source))

    with open(arguments.output, "w") as stream:
        stream.write("# Written by scripts/eco_cones.py; do not edit\n")
        stream.write("set eco_renamed {\n")
        for edit in renamed_edits:
            stream.write("    " + tcl_list(tcl_word(item) for item in edit) + "\n")
        stream.write("}\nset eco_registers {\n")
        for edit in register_edits:
            stream.write("    " + tcl_list(tcl_word(item) for item in edit) + "\n")
        stream.write("}\nset eco_cells {\n")
        for name, master in new_cells:
            stream.write(f"    {name} {master}\n")
        stream.write("}\nset eco_connections {\n")
        for inst, pin, (kind, net) in connections:
            stream.write("    " + tcl_list([tcl_word(inst), tcl_word(pin), kind, tcl_word(net)]) + "\n")
        stream.write("}\nset eco_roots {\n")
        for (kind, name, pin), (ref_kind, net) in root_edits:
            if kind == "register":
                name = new_by_base[name][0]
            stream.write("    " + tcl_list([kind, tcl_word(name), tcl_word(pin), ref_kind, tcl_word(net)]) + "\n")
        stream.write("}\n")

    reused = sum(1 for kind, _ in net_refs.values() if kind == "database")
    lines = [
        f"Registers: {len(old_registers)} in the database, {len(new_registers)} in the new netlist",
        f"New registers: {len(added)}",
        *[f"  {name}" for name in added],
        f"Renamed registers: {len(renamed)}",
        *[f"  {old_name} -> {new_name}" for old_name, new_name in renamed],
        f"Roots restructured by synthesis with the same function: {restructured}",
        f"Changed roots: {len(changed)}",
        *[f"  {kind} {name} {pin}" for kind, name, pin in changed],
        f"Cells copied: {len(new_cells)}",
        f"Cone nets taken from the database: {reused}",
    ]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + [lines[len(added) + 3]] +
                    [line for line in lines if line.startswith(("Changed", "Cells", "Cone"))]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
