#!/usr/bin/env python3
# ============================================================================
# measure_power.py    Power of a sign-off power run by group of instances
# ============================================================================

# Reads the power/instances.tsv of a sign-off power run (each instance's
# internal, switching and leakage power at TT on the run's workload) and the
# DEF of the same layout, classes the instances as measure_area.py does, and
# gives the power by group: macros, clock tree (tree buffers, offset taps and
# clock gates), flops, hold cells, combinational logic (all other standard
# cells), spare cells (spare_*) and the logic total (all but the macros). A
# second table gives the power of every area class. An instance of the table
# that the layout does not hold, or one that cannot be classified, fails the
# run (exit 1); a missing or unparsable input exits 2.

import argparse
import json
import math
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import measure_cells as mc  # noqa: E402

GROUPS = ["macros", "clock tree", "flops", "hold cells", "combinational logic", "spares"]
PARTS = ("internal", "switching", "leakage")


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--netlist", action="append", default=[],
                        help="synthesized netlist(s), to split resized cells as measure_area.py does")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: the platform's)")
    parser.add_argument("--label", default="", help="name of the load, for the table")
    parser.add_argument("--out", help="file for the figures as JSON")
    return parser.parse_args(argv)


def read_instances(path):
    """{instance: (master, internal W, switching W, leakage W)}"""
    path = Path(path)
    if path.is_dir():
        for candidate in (path / "instances.tsv", path / "power/instances.tsv"):
            if candidate.is_file():
                path = candidate
                break
    if not path.is_file():
        raise mc.InputError(f"power table {path} does not exist")
    rows = {}
    with open(path, errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
        if header[:5] != wanted:
            raise mc.InputError(f"power table {path} does not start with the columns {' '.join(wanted)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise mc.InputError(f"power table {path}, line {number}: {len(fields)} fields")
            try:
                values = tuple(float(value) for value in fields[2:5])
            except ValueError:
                raise mc.InputError(f"power table {path}, line {number}: not a number in '{line.strip()}'") from None
            if not all(math.isfinite(value) for value in values):
                raise mc.InputError(f"power table {path}, line {number}: not a finite power")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise mc.InputError(f"power table {path} lists no instance")
    return path, rows


def group_of(cls):
    if cls in mc.POWER_GROUPS:
        return mc.POWER_GROUPS[cls]
    return "combinational logic"


def main(argv=None):
    arguments = parse_arguments(argv)
    began = time.time()
    try:
        table_path, rows = read_instances(arguments.instances)
        layout, lef, netlists = mc.read_inputs(arguments.def_path, arguments.netlist, arguments.lef)
        result = mc.classify(layout, lef, netlists)
        mc.check_explained(result)
        strangers = [name for name in rows if name not in result.cls]
        if strangers:
            raise mc.InputError(f"{len(strangers)} instances of the power table could not be classified: "
                                f"the layout {arguments.def_path} does not hold them, such as "
                                + ", ".join(strangers[:5]))
        missing = [name for name in result.cls if name not in rows]
        if missing:
            raise mc.InputError(f"{len(missing)} instances of the layout are not in the power table "
                                f"(another layout?), such as " + ", ".join(missing[:5]))
        masters = [name for name, row in rows.items() if row[0] != result.master[name]]
        if masters:
            raise mc.InputError(f"{len(masters)} instances have another master in the power table than in "
                                f"the layout, such as {masters[0]} ({rows[masters[0]][0]} against "
                                f"{result.master[masters[0]]})")
    except mc.InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1 if "could not be classified" in str(error) else 2

    group_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    class_power = defaultdict(lambda: [0.0, 0.0, 0.0])
    group_cells = defaultdict(int)
    class_cells = defaultdict(int)
    for name, (master, *values) in rows.items():
        cls = result.cls[name]
        group = group_of(cls)
        for index, value in enumerate(values):
            group_power[group][index] += value * 1e3
            class_power[cls][index] += value * 1e3
        group_cells[group] += 1
        class_cells[cls] += 1

    total = sum(sum(values) for values in group_power.values())
    logic = total - sum(group_power["macros"])
    label = f" ({arguments.label})" if arguments.label else ""
    print(f"Power at TT by group{label}, mW")
    print(f"Table {table_path}")
    print(f"Layout {arguments.def_path}")
    print()
    line = "{:<22} {:>8} {:>9} {:>9} {:>9} {:>9} {:>7}"
    print(line.format("group", "cells", "internal", "switching", "leakage", "total", "logic%"))
    for group in GROUPS:
        values = group_power[group]
        share = "-" if group == "macros" else f"{100.0 * sum(values) / logic:.1f}%" if logic else "-"
        print(line.format(group, f"{group_cells[group]:,}", *(f"{value:.3f}" for value in values),
                          f"{sum(values):.3f}", share))
    logic_parts = [sum(group_power[group][index] for group in GROUPS if group != "macros") for index in range(3)]
    print(line.format("logic (total - macros)", f"{sum(group_cells[g] for g in GROUPS if g != 'macros'):,}",
                      *(f"{value:.3f}" for value in logic_parts), f"{logic:.3f}", "100.0%"))
    print(line.format("total", f"{len(rows):,}", *(f"{sum(group_power[g][i] for g in GROUPS):.3f}" for i in range(3)),
                      f"{total:.3f}", ""))

    print()
    print("By area class, mW")
    for cls in mc.ALL_CLASSES:
        values = class_power[cls]
        if not class_cells[cls]:
            continue
        print(line.format(cls[:22], f"{class_cells[cls]:,}", *(f"{value:.3f}" for value in values),
                          f"{sum(values):.3f}", ""))

    # The sign-off's own figures, where its report lies beside the table
    report = table_path.resolve().parent.parent / "report.json"
    figures = {}
    if report.is_file():
        try:
            figures = json.loads(report.read_text()).get("figures", {})
        except (OSError, ValueError):
            figures = {}
    if "power_mw" in figures:
        print()
        macros = sum(group_power["macros"])
        reported = figures.get("macro_power_mw", float("nan"))
        print(f"Sign-off report {report}:")
        print(f"  power {figures['power_mw']:.3f} mW on a workload of {figures.get('workload_ns', 0):,.0f} ns; "
              f"this table {total:.3f} mW")
        print(f"  macros {reported:.3f} mW = Liberty {macros:.3f} mW + {reported - macros:.3f} mW that the "
              "configuration's power.macro_mw adds for the IR drop")
        print(f"  logic (power - macros) {figures['power_mw'] - reported:.3f} mW; this table {logic:.3f} mW")

    if arguments.out:
        out = Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        summary = {
            "instances": str(table_path), "def": str(arguments.def_path), "label": arguments.label,
            "groups_mw": {group: dict(zip(PARTS, group_power[group]), total=sum(group_power[group]),
                                      cells=group_cells[group]) for group in GROUPS},
            "classes_mw": {cls: dict(zip(PARTS, class_power[cls]), total=sum(class_power[cls]),
                                     cells=class_cells[cls]) for cls in mc.ALL_CLASSES},
            "logic_mw": logic, "total_mw": total,
            "signoff_power_mw": figures.get("power_mw"), "workload_ns": figures.get("workload_ns"),
        }
        out.write_text(json.dumps(summary, indent=1) + "\n")
        print(f"\nWrote {out}")
    print(f"Done in {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
