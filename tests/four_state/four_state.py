#!/usr/bin/env python3
# ============================================================================
# four_state.py    Four-state reset simulation of RTL or netlist
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from simulation import ROOT, SimulationError, macro_models, simulate, write_cell_models  # noqa: E402

HERE = Path(__file__).resolve().parent

CONTROL_OUTPUTS = [
    "sw_tx_ready", "sw_tx_credit_valid", "sw_tx_credit_queue", "sw_rx_valid", "sw_rx_sop",
    "sw_rx_eop", "sw_rx_empty", "sw_rx_error", "phy_tx_kind", "phy_tx_sop", "phy_tx_eop",
    "phy_tx_empty", "reg_ack", "reg_err", "tod_ack",
]

RESULT = re.compile(r"^OUTPUT (\w+) unknown (\d+) of (\d+) first (-?[\d.]+) ns$", re.M)


class FourStateError(Exception):
    pass


def design_sources(design_json):
    design = json.loads(Path(design_json).read_text())
    files = [ROOT / name for name in design.get("files") or []]
    if not files:
        raise FourStateError(f"{design_json} names no RTL files")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FourStateError(f"RTL files missing: {', '.join(missing)}")
    options = [f"+incdir+{ROOT / folder}" for folder in design.get("inc") or []]
    options += [f"+define+{name}" for name in design.get("defines") or []]
    return files, options


# The core fall case replaces the design's synchronizers by these models
SYNC_MODELS = HERE / "sync_models.sv"
SYNC_MODULES = {"sync_cell", "reset_sync"}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def with_sync_models(sources):
    kept = []
    replaced = set()
    for path in sources:
        modules = set(MODULE.findall(Path(path).read_text(errors="replace")))
        if modules & SYNC_MODULES:
            if modules - SYNC_MODULES:
                raise FourStateError(f"{path} holds {', '.join(sorted(modules - SYNC_MODULES))} "
                                     f"beside a synchronizer")
            replaced |= modules
            continue
        kept.append(path)
    if "sync_cell" not in replaced:
        raise FourStateError("no source defines sync_cell")
    return [*kept, SYNC_MODELS]


def judge(status, log, log_path):
    results = {match[0]: (int(match[1]), int(match[2]), float(match[3])) for match in RESULT.findall(log)}
    if sorted(results) != sorted(CONTROL_OUTPUTS):
        tail = "\n".join(log.splitlines()[-15:])
        raise FourStateError(f"the simulation reported {len(results)} of {len(CONTROL_OUTPUTS)} "
                             f"outputs, exit {status}, see {log_path}\n{tail}")
    failed = 0
    for name in CONTROL_OUTPUTS:
        unknown, samples, first = results[name]
        if samples == 0:
            raise FourStateError("the testbench judged no sample")
        if unknown:
            print(f"FAIL {name}: unknown in {unknown} of {samples} samples, first at {first:.3f} ns")
            failed += 1
        else:
            print(f"PASS {name}: known in all {samples} samples")
    for access in re.findall(r"^ACCESS (.*)$", log, re.M):
        print(access[0].upper() + access[1:])
    notes = re.findall(r"^NOTE (.*)$", log, re.M)
    for note in notes:
        print(f"FAIL access: {note}")

    verdict = re.search(r"^FOUR-STATE (PASS|FAIL)$", log, re.M)
    if verdict is None:
        raise FourStateError(f"the simulation gave no verdict, exit {status}, see {log_path}")
    if (verdict[1] == "PASS") != (failed + len(notes) == 0) or (status == 0) != (failed + len(notes) == 0):
        raise FourStateError(f"the simulation's verdict {verdict[1]} and exit {status} disagree "
                             f"with {failed + len(notes)} failures, see {log_path}")
    return failed, len(notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--rtl", type=Path, nargs="*",
                        help="RTL files in place of those of design.json")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own/four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--core-fall", action="store_true",
                        help="RTL only: the core reset falls inside clk_reg capture windows")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    try:
        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise FourStateError(f"cannot read {arguments.netlist}")
            sources, options = [*write_cell_models(work / "cells"), arguments.netlist], []
            subject = str(arguments.netlist)
        elif arguments.rtl:
            sources, options = [ROOT / "tb/cells/icg_model.sv", *arguments.rtl], []
            subject = "the given RTL"
        else:
            sources, options = design_sources(arguments.design)
            sources = [ROOT / "tb/cells/icg_model.sv", *sources]
            subject = f"the RTL of {arguments.design}"
        if arguments.core_fall:
            if arguments.netlist:
                raise FourStateError("the core fall case runs on RTL only")
            sources = with_sync_models(sources)
            options = [*options, "+core_fall"]
            subject += ", core reset falling in clk_reg capture windows"
        print(f"Four-state reset simulation of {subject}")
        files = [*macro_models(), *sources, HERE / "four_state_tb.sv"]
        status, log = simulate(files, "four_state_tb", work, plusargs=options,
                               timeout=arguments.timeout, seed=arguments.seed,
                               threads=arguments.threads)
        failed, unanswered = judge(status, log, work / "simulation.log")
    except (FourStateError, SimulationError, OSError, ValueError) as error:
        print(f"FAIL four-state: {error}")
        return 1

    print(f"{len(CONTROL_OUTPUTS) - failed} passed, {failed + unanswered} failed")
    return 1 if failed or unanswered else 0


if __name__ == "__main__":
    sys.exit(main())
