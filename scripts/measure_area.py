#!/usr/bin/env python3
# ============================================================================
# measure_area.py    Standard-cell area of a layout by class
# ============================================================================

# Reads a final DEF, the cell and SRAM LEF and the synthesized netlist(s) of
# that layout, and gives each class's cell count and LEF area. Taps, fill,
# decap and macros are listed apart and left out of the standard-cell total.
# Spare cells (spare_*) count in that total, and are also given apart.
# Any instance without a class fails the run (exit 1), and so does a missing
# or unparsable input (exit 2).
#
# A layout patched by a functional ECO (release 1.1) keeps the cell names of
# the synthesis it was placed from, so its netlists are that synthesis first
# and the ECO's synthesis second (for the ECO's registers).

import argparse
import json
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import measure_cells as mc  # noqa: E402

# Spare targets, against the release 1.9 netlist laid out without spares
# (make spare-baseline, run 036)
SPARE_SHARE_LOW = 0.008
SPARE_SHARE_HIGH = 0.020
BASELINE_CELL_AREA = 16189.0
CELL_AREA_GROWTH = 0.01


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", action="append", required=True,
                        help="synthesized netlist; repeat for a second one, looked up in order")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: the platform's)")
    parser.add_argument("--eco-start", help="DEF before the end-stage ECO (detail_route.def)")
    parser.add_argument("--eco-end", help="DEF after the end-stage ECO (eco_check.def)")
    parser.add_argument("--out", help="folder for instances.tsv and area.json")
    return parser.parse_args(argv)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def eco_changes(start_path, end_path, result):
    """Cells new or resized from one stage DEF to the next, by final class."""
    start = mc.Layout(start_path, with_nets=False).components
    end = mc.Layout(end_path, with_nets=False).components
    counts = Counter()
    added = resized = 0
    for name, master in end.items():
        if name in start and start[name] == master:
            continue
        if name in start:
            resized += 1
        else:
            added += 1
        counts[result.cls.get(name, "not in the final layout")] += 1
    removed = sum(1 for name in start if name not in end)
    return added, resized, removed, counts


def main(argv=None):
    arguments = parse_arguments(argv)
    began = time.time()
    try:
        layout, lef, netlists = mc.read_inputs(arguments.def_path, arguments.netlist, arguments.lef)
        result = mc.classify(layout, lef, netlists)
        mc.check_explained(result)
        eco = None
        if arguments.eco_start or arguments.eco_end:
            if not (arguments.eco_start and arguments.eco_end):
                raise mc.InputError("--eco-start and --eco-end go together")
            eco = eco_changes(arguments.eco_start, arguments.eco_end, result)
    except mc.InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1 if "could not be classified" in str(error) else 2

    count = Counter(result.cls.values())
    area = defaultdict(float)
    details = defaultdict(Counter)
    detail_area = defaultdict(float)
    for name, cls in result.cls.items():
        area[cls] += result.area[name]
        details[cls][result.detail[name]] += 1
        detail_area[(cls, result.detail[name])] += result.area[name]
    total_cells = sum(count[cls] for cls in mc.CLASSES)
    total_area = sum(area[cls] for cls in mc.CLASSES)

    print(f"Layout {arguments.def_path}")
    print(f"Netlists {' '.join(arguments.netlist)}")
    print()
    rows = []
    for cls in mc.CLASSES:
        rows.append([cls, f"{count[cls]:,}", f"{area[cls]:,.1f}",
                     f"{100.0 * area[cls] / total_area:.1f}%" if total_area else "-"])
    rows.append(["standard cells", f"{total_cells:,}", f"{total_area:,.1f}", "100.0%"])
    for cls in mc.SET_ASIDE:
        rows.append([f"({cls}, not in the total)", f"{count[cls]:,}", f"{area[cls]:,.1f}", ""])
    print(table(rows, ["class", "cells", "area um2", "share"]))

    # The spare share has the spares in its denominator. The growth limit
    # applies to the routed layout only.
    spare_cells, spare_area = count["spares"], area["spares"]
    spare_share = spare_area / total_area if total_area else 0.0
    plain_area = total_area - spare_area
    area_limit = BASELINE_CELL_AREA * (1 + CELL_AREA_GROWTH)
    print()
    print(f"Standard cells with the spares aside: {total_cells - spare_cells:,} cells, {plain_area:,.1f} um2 "
          f"({100 * (plain_area / BASELINE_CELL_AREA - 1):+.2f}% on the layout without spares, {BASELINE_CELL_AREA:,.1f} um2, "
          f"limit {area_limit:,.1f} um2 after routing)")
    print(f"Spare cells: {spare_cells:,} cells, {spare_area:,.1f} um2, {100 * spare_share:.2f}% of the "
          f"standard-cell area (target {100 * SPARE_SHARE_LOW:.1f}% to {100 * SPARE_SHARE_HIGH:.1f}%)")

    print()
    print("Classes by source")
    rows = []
    for cls in mc.ALL_CLASSES:
        for detail, number in sorted(details[cls].items(), key=lambda item: -item[1]):
            rows.append([cls, detail, f"{number:,}", f"{detail_area[(cls, detail)]:,.1f}"])
    print(table(rows, ["class", "source", "cells", "area um2"]))

    # Resized cells by the class they would have had, with the area that the
    # sizing added against their synthesized masters
    print()
    print("Resized cells by function, with the area the sizing added")
    by_function = defaultdict(lambda: [0, 0.0, 0.0])
    for name, function in result.function_class.items():
        entry = by_function[function]
        entry[0] += 1
        entry[1] += result.area[name]
        synth = result.synth_master[name]
        if synth in lef:
            entry[2] += result.area[name] - lef[synth][0] * lef[synth][1]
    rows = [[function, f"{number:,}", f"{cells_area:,.1f}", f"{grown:+,.1f}"]
            for function, (number, cells_area, grown) in sorted(by_function.items())]
    print(table(rows, ["function", "cells", "area um2", "added um2"]))
    print()
    print("Functional counts, resized cells included: "
          + ", ".join(f"{cls} {count[cls] + by_function[cls][0]:,}"
                      for cls in ("inverters behind QN", "other inverters", "logic")))

    if eco is not None:
        added, resized, removed, counts = eco
        print()
        print(f"End-stage ECO ({arguments.eco_start} to {arguments.eco_end}): "
              f"{added + resized:,} cells new or resized ({added:,} new, {resized:,} resized), {removed:,} removed")
        for cls, number in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {cls}: {number:,}")

    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "instances.tsv", "w") as handle:
            handle.write("instance\tmaster\tclass\tsource\tarea_um2\tsynthesized_master\n")
            for name in sorted(result.cls):
                handle.write(f"{name}\t{result.master[name]}\t{result.cls[name]}\t{result.detail[name]}\t"
                             f"{result.area[name]:.6f}\t{result.synth_master.get(name, '')}\n")
        summary = {
            "def": str(arguments.def_path), "netlists": arguments.netlist,
            "classes": {cls: {"cells": count[cls], "area_um2": round(area[cls], 4)} for cls in mc.ALL_CLASSES},
            "standard_cells": total_cells, "standard_cell_area_um2": round(total_area, 4),
            "standard_cells_without_spares": total_cells - spare_cells,
            "standard_cell_area_without_spares_um2": round(plain_area, 4),
            "spare_cells": spare_cells, "spare_area_um2": round(spare_area, 4),
            "spare_share": round(spare_share, 6),
        }
        if eco is not None:
            summary["eco"] = {"added": eco[0], "resized": eco[1], "removed": eco[2], "by_class": dict(eco[3])}
        (out / "area.json").write_text(json.dumps(summary, indent=1) + "\n")
        print(f"\nWrote {out / 'instances.tsv'} and {out / 'area.json'}")
    print(f"Done in {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
