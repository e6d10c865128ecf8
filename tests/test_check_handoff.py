# ============================================================================
# test_check_handoff.py    Hand-off check against broken views
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from check_handoff import TIMING_TOLERANCE

ROOT = Path(__file__).resolve().parent.parent
VIEWS = Path(os.environ.get("HANDOFF_DIR", ROOT / "build/handoff"))
CASES = Path(os.environ.get("HANDOFF_CASES", ROOT / "build/handoff_work/cases"))
REFERENCE = Path(os.environ.get("HANDOFF_REFERENCE", ROOT / "build/handoff_work/reference"))
DESIGN = "harmonium_tsb"
MODELS = [f"liberty-{mode}-{corner}" for mode in ("func", "scan_shift") for corner in ("ss", "tt", "ff")]


def run_check(folder):
    return subprocess.run([sys.executable, str(ROOT / "tests/check_handoff.py"), "--dir", str(folder),
                           "--reference", str(REFERENCE), "--design", DESIGN],
                          capture_output=True, text=True, timeout=1200)


def failed_checks(result):
    return re.findall(r"^FAIL (\S+):", result.stdout, re.M)


@pytest.fixture(scope="module")
def views():
    files = sorted(path for path in VIEWS.iterdir() if path.is_file()) if VIEWS.is_dir() else []
    assert len(files) >= 12, f"{VIEWS} holds {len(files)} views: run make handoff first"
    return files


# Each case links every view and replaces exactly one with a broken copy.
def case_folder(name, views):
    folder = CASES / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for view in views:
        (folder / view.name).symlink_to(view.resolve())
    return folder


def replace(folder, name, text):
    path = folder / name
    path.unlink()
    path.write_text(text)


def edit_text(folder, name, pattern, replacement, flags=re.M):
    text = (VIEWS / name).read_text()
    broken, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    assert count == 1, f"{pattern} matches nothing in {name}"
    replace(folder, name, broken)


# ----------------------------------------------------------------------------
# Broken views
# ----------------------------------------------------------------------------

def lef_pin_missing(folder):
    edit_text(folder, f"{DESIGN}.lef", r"^  PIN sw_tx_ready\n.*?^  END sw_tx_ready\n", "", re.M | re.S)


def lef_pin_inside(folder):
    edit_text(folder, f"{DESIGN}.lef", r"(PIN clk_core\n(?:.*\n)*?\s+RECT\s+\S+) 0 (\S+) \S+ ;",
              r"\1 5 \2 5.084 ;")


def lef_supply_low(folder):
    edit_text(folder, f"{DESIGN}.lef", r"(PIN VDD\n(?:.*\n)*?\s+LAYER) M9 ;", r"\1 M7 ;")


def liberty_direction(folder):
    edit_text(folder, f"{DESIGN}_func_tt.lib", r'(pin\("sw_tx_ready"\) \{\s*direction :) output;', r"\1 input;")


def liberty_slow_copy(folder):
    text = (VIEWS / f"{DESIGN}_func_ss.lib").read_text()
    replace(folder, f"{DESIGN}_func_ff.lib",
            text.replace(f"library ({DESIGN}_func_ss)", f"library ({DESIGN}_func_ff)", 1))


# Moves every value of one table of a sampled port by more than the check
# allows. Arguments: model, kind of reference row, timing type, table, and
# whether the arc is the early one
def shift_arc(folder, model, kind, timing_type, table, early):
    mode, corner = model.rsplit("_", 1)
    rows = [line.split() for line in (REFERENCE / f"{mode}_{corner}.txt").read_text().splitlines()]
    _, port, clock, _, _ = next(row for row in rows if row and row[0] == kind)
    name = f"{DESIGN}_{model}.lib"
    text = (VIEWS / name).read_text()
    start = text.index(f'pin("{port}")')
    for group in re.finditer(r"timing\(\) \{(.*?)\n {6}\}", text[start:], re.S):
        body = group.group(1)
        if f'related_pin : "{clock}"' in body and f"timing_type : {timing_type};" in body \
                and ("sdf_cond" in body) == early:
            break
    else:
        raise AssertionError(f"no {timing_type} arc of {port} in {name}")
    values = re.search(rf"{table}\(\w+\) \{{\s*values\((.*?)\);", body, re.S)
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 3 * TIMING_TOLERANCE:.2f}",
                     values.group(1))
    offset = start + group.start(1) + values.start(1)
    replace(folder, name, text[:offset] + shifted + text[offset + len(values.group(1)):])


def model_hold_shifted(folder):
    shift_arc(folder, "scan_shift_ff", "hold", "hold_rising", "rise_constraint", False)


def model_output_shifted(folder):
    shift_arc(folder, "func_ss", "late", "rising_edge", "cell_rise", False)


def netlist_port_missing(folder):
    edit_text(folder, f"{DESIGN}.v", r"^\s*output sw_tx_ready;\n", "")


def spef_port_missing(folder):
    source = VIEWS / f"{DESIGN}.spef"
    target = folder / source.name
    target.unlink()
    dropped = False
    with source.open() as reader, target.open("w") as writer:
        section = None
        for line in reader:
            if line.startswith("*") and not line[1:2].isdigit():
                section = line.split()[0]
            if section == "*PORTS" and not dropped and line.startswith("sw_tx_ready "):
                dropped = True
                continue
            writer.write(line)
    assert dropped, "no port sw_tx_ready in the SPEF"


def gds_other_top(folder):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(f"{DESIGN}_old")
    cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 487.08, 121.77))
    target = folder / f"{DESIGN}.gds"
    target.unlink()
    layout.write(str(target))


def sdc_not_alone(folder):
    edit_text(folder, "func.sdc", r"^(current_design .*)$",
              r"\1\nsource [file join [file dirname [info script]] common.sdc]")


# Loads as it stands, but only where the sign-off is installed
def sdc_sources_outside(folder):
    edit_text(folder, "scan_shift.sdc", r"^(current_design .*)$", r"\1\nsource /opt/signoff/sdc.tcl")


@pytest.mark.parametrize("edit, failures", [
    (lef_pin_missing, ["lef-pins"]),
    (lef_pin_inside, ["lef-edges"]),
    (lef_supply_low, ["lef-supply"]),
    (liberty_direction, ["liberty-func-tt", "timing-func-tt"]),
    (liberty_slow_copy, ["liberty-func-ff", "corners-func", "timing-func-ff"]),
    (model_hold_shifted, ["timing-scan_shift-ff"]),
    (model_output_shifted, ["timing-func-ss"]),
    (netlist_port_missing, ["lef-pins", *MODELS, "spef", "sdc-func", "sdc-scan_shift"]),
    (spef_port_missing, ["spef"]),
    (gds_other_top, ["gds"]),
    (sdc_not_alone, ["sdc-func"]),
    (sdc_sources_outside, ["sdc-scan_shift"]),
])
def test_broken_view_fails(views, edit, failures):
    folder = case_folder(edit.__name__, views)
    edit(folder)
    result = run_check(folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_checks(result) == failures, result.stdout


def test_views_pass(views):
    result = run_check(VIEWS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failed_checks(result)
