# ============================================================================
# test_four_state.py    Four-state reset simulation against broken RTL
# ============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "build/own/four_state_cases"
SCRIPT = ROOT / "tests/four_state/four_state.py"


def run_four_state(name, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--work", str(CASES / name), *options],
                          capture_output=True, text=True, timeout=2400)


@pytest.fixture(scope="module")
def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    assert files and all(path.is_file() for path in files), "design.json names missing RTL"
    return files


def edited_copy(files, name, file_name, pattern, replacement):
    folder = CASES / name / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path in files:
        text = path.read_text()
        if path.name == file_name:
            edited = re.sub(pattern, replacement, text, count=1, flags=re.M)
            assert edited != text, f"{pattern} matches nothing in {file_name}"
            text = edited
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    return copies


# The ready flag loses its reset value, so it stays unknown while the core
# is in reset.
def test_ready_without_reset_fails(rtl_files):
    copies = edited_copy(rtl_files, "ready_without_reset", "tx_port.sv",
                         r"^\s*sw_tx_ready\s*<=\s*1'b0;\n", "")
    result = run_four_state("ready_without_reset", "--rtl", *map(str, copies))
    assert result.returncode == 1, result.stdout
    failed = re.findall(r"^FAIL (\w+):", result.stdout, re.M)
    assert failed == ["sw_tx_ready"], result.stdout


# Between snapshots the time-of-day acknowledge follows the idle, unknown
# snapshot data instead of falling.
def test_acknowledge_from_data_fails(rtl_files):
    copies = edited_copy(rtl_files, "acknowledge_from_data", "tod_port.sv",
                         r"(else if \(!tod_req\) begin\n\s*)tod_ack <= 1'b0;", r"\1tod_ack <= ^tod_time;")
    result = run_four_state("acknowledge_from_data", "--rtl", *map(str, copies))
    assert result.returncode == 1, result.stdout
    assert re.search(r"^FAIL tod_ack:", result.stdout, re.M), result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_four_state("missing_netlist", "--netlist", str(tmp_path / "absent.v"))
    assert result.returncode == 1, result.stdout
    assert "FAIL four-state: cannot read" in result.stdout


def test_rtl_passes(rtl_files):
    result = run_four_state("rtl")
    assert result.returncode == 0, result.stdout
    assert re.search(r"^15 passed, 0 failed$", result.stdout, re.M), result.stdout


# The core reset falls inside clk_reg capture windows while core accesses
# wait, and every access must still be answered.
def test_core_fall_passes():
    result = run_four_state("core_fall", "--core-fall")
    assert result.returncode == 0, result.stdout
    assert re.search(r"^15 passed, 0 failed$", result.stdout, re.M), result.stdout


def test_core_fall_on_netlist_refused(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text("module harmonium_tsb;\nendmodule\n")
    result = run_four_state("core_fall_netlist", "--core-fall", "--netlist", str(netlist))
    assert result.returncode == 1, result.stdout
    assert "FAIL four-state: the core fall case runs on RTL only" in result.stdout
