# ============================================================================
# test_check_floorplan.py    Floorplan check against broken layouts
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RESULTS = Path(os.environ.get("PNR_DIR", ROOT / "build/pnr"))
PLACED = RESULTS / "detail_place.def"
CASES = RESULTS / "check_cases"


def run_check(placed):
    return subprocess.run(
        [sys.executable, str(ROOT / "tests/check_floorplan.py"), "--def", str(placed),
         "--start-def", str(RESULTS / "scan_swap.def")],
        capture_output=True, text=True)


@pytest.fixture(scope="module")
def placed_text():
    assert PLACED.exists(), f"{PLACED} is missing: run make place first"
    return PLACED.read_text()


# Each edit breaks exactly one target in a copy of the placed DEF.

def turn_pillar(text):
    pattern = r"^(    - \S+ fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \)) (FN|N) ;"
    return re.sub(pattern, lambda match: f"{match.group(1)} {'N' if match.group(2) == 'FN' else 'FN'} ;",
                  text, count=1, flags=re.M)


def move_port_off_slice(text):
    pattern = r"(- sw_tx_data\[0\] .*?\+ (?:FIXED|PLACED) \( )-?\d+ (-?\d+ \))"
    return re.sub(pattern, lambda match: f"{match.group(1)}35 {match.group(2)}", text, count=1, flags=re.S)


def cell_into_keepout(text):
    macro = re.search(r"^    - \S+ fakeram_256x128 \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    x, y = int(macro.group(1)), int(macro.group(2))
    pattern = r"^(    - \S+ \S+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)"
    return re.sub(pattern, lambda match: f"{match.group(1)}{x - 540} {y + 5400}{match.group(2)}",
                  text, count=1, flags=re.M)


def open_chain(text):
    return re.sub(r" \( \S+ SI \)", "", text, count=1)


def move_control_to_die_centre(text):
    """A south control beside clk_core, off the cluster's centre channel."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    pattern = r"(- phy_tx_eop .*?\+ (?:FIXED|PLACED) \( )-?\d+ (-?\d+ \))"
    return re.sub(pattern, lambda match: f"{match.group(1)}{middle - 30000} {match.group(2)}",
                  text, count=1, flags=re.S)


def supply_pin_low(text):
    return re.sub(r"(USE POWER\n\s+\+ PORT\n\s+\+ LAYER )M9", r"\1M7", text, count=1)


@pytest.mark.parametrize("edit, failure", [
    (turn_pillar, "macros"),
    (move_port_off_slice, "pins"),
    (move_control_to_die_centre, "pins"),
    (cell_into_keepout, "keep-outs"),
    (open_chain, "chains"),
    (supply_pin_low, "layers"),
])
def test_broken_layout_fails(placed_text, edit, failure):
    broken = edit(placed_text)
    assert broken != placed_text, f"{edit.__name__} changed nothing"
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / f"{edit.__name__}.def"
    path.write_text(broken)
    result = run_check(path)
    assert result.returncode == 1, result.stdout
    failed = re.findall(r"^FAIL (\S+):", result.stdout, re.M)
    assert failed == [failure], result.stdout


def resize_scan_mux(text):
    """Placement repair may give a scan mux a stronger drive."""
    return re.sub(r"^(    - \S+_scan_mux) AO22x1_ASAP7_75t_R ", r"\1 AO22x2_ASAP7_75t_R ",
                  text, count=1, flags=re.M)


def test_resized_scan_mux_stays_on_chain(placed_text):
    resized = resize_scan_mux(placed_text)
    assert resized != placed_text, "no scan mux of the first size to resize"
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / "resize_scan_mux.def"
    path.write_text(resized)
    result = run_check(path)
    assert result.returncode == 0, result.stdout


def test_placed_layout_passes(placed_text):
    result = run_check(PLACED)
    assert result.returncode == 0, result.stdout
