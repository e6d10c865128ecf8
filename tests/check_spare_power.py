#!/usr/bin/env python3
# ============================================================================
# check_spare_power.py    Power of the spare cells under each load
# ============================================================================

# Each load is a groups.json of measure_power.py or a sign-off power table
# (instances.tsv), given as LOAD=PATH or as a bare path.

import argparse
import json
import math
import sys
from pathlib import Path

SPARE_POWER_MAX = 40.0
SPARES = "spares"


class InputError(Exception):
    pass


def power_of_table(path):
    """Spare power in uW and spare count of a sign-off power table."""
    total, cells = 0.0, 0
    with open(path, errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w"]
        if header[:5] != wanted:
            raise InputError(f"{path} does not start with the columns {' '.join(wanted)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise InputError(f"{path}, line {number}: {len(fields)} fields")
            if not fields[0].startswith("spare_"):
                continue
            try:
                values = [float(value) for value in fields[2:5]]
            except ValueError:
                raise InputError(f"{path}, line {number}: not a number in '{line.strip()}'") from None
            total += sum(values) * 1e6
            cells += 1
    if not cells:
        raise InputError(f"{path} lists no spare instance")
    return total, cells


def power_of_groups(path):
    """Spare power in uW and spare count of a groups.json."""
    try:
        groups = json.loads(Path(path).read_text())["groups_mw"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} is no groups.json of measure_power.py ({error})") from None
    if SPARES not in groups:
        raise InputError(f"{path} has no group {SPARES} (measured before spares were grouped?)")
    try:
        total, cells = float(groups[SPARES]["total"]) * 1e3, int(groups[SPARES]["cells"])
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: group {SPARES} has no total or cell count ({error})") from None
    if not cells:
        raise InputError(f"{path}: group {SPARES} holds no cell")
    return total, cells


def spare_power(path):
    path = Path(path)
    if path.is_dir():
        for candidate in (path / "groups.json", path / "power/instances.tsv", path / "instances.tsv"):
            if candidate.is_file():
                path = candidate
                break
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    total, cells = power_of_groups(path) if path.suffix == ".json" else power_of_table(path)
    if not math.isfinite(total):
        raise InputError(f"{path}: spare power is not a finite number")
    return total, cells


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("loads", nargs="+", metavar="[LOAD=]PATH",
                        help="groups.json, instances.tsv or a folder holding one")
    parser.add_argument("--max", type=float, default=SPARE_POWER_MAX, help="uW")
    arguments = parser.parse_args(argv)

    passed = failed = 0
    for load in arguments.loads:
        label, _, path = load.rpartition("=")
        label = label or path
        try:
            total, cells = spare_power(path)
        except (InputError, OSError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        text = f"{cells} spare cells draw {total:.2f} uW, limit {arguments.max:.0f} uW"
        if total > arguments.max:
            print(f"FAIL {label}: {text}")
            failed += 1
        else:
            print(f"PASS {label}: {text}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
