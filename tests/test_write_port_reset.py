# ============================================================================
# test_write_port_reset.py    Write-port reset check on the word select case
# ============================================================================

import os
import re
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# Failing input: a copy of the filter with the word select reset of release
# 1.0 (tests/cases/write_port_reset), synthesized behind the core reset
# synchronizer by make write-port-case
FAILING = Path(os.environ.get("WRITE_PORT_FAILING", ROOT / "build/own/write_port_case/syn/rx_filter_top.v"))
FAILING_TOP = os.environ.get("WRITE_PORT_FAILING_TOP", "rx_filter_top")
CASES = ROOT / "build/own/write_port_cases"
RUNNER = shlex.split(os.environ.get("TARGET_RUN", "sta -no_init -exit"))
SCRIPT = ROOT / "tests/write_port_reset.tcl"

VERDICT = re.compile(r"^(PASS|FAIL) (\S+) +((?:\w+_in,?)+) +(.*)$", re.M)


def run_check(netlist):
    environment = dict(os.environ, WRITE_PORT_NETLIST=str(netlist), WRITE_PORT_TOP=FAILING_TOP)
    result = subprocess.run([*RUNNER, str(SCRIPT)], capture_output=True, text=True,
                            env=environment, timeout=1200)
    return result.returncode, result.stdout + result.stderr


def registers(output, verdict):
    return {name: detail for found, name, _, detail in VERDICT.findall(output) if found == verdict}


def last_line(output):
    return [line for line in output.splitlines() if line.strip()][-1]


@pytest.fixture(scope="module")
def failing_text():
    assert FAILING.is_file(), f"{FAILING} is missing: run make write-port-case first"
    return FAILING.read_text()


@pytest.fixture(scope="module")
def failing_run(failing_text):
    return run_check(FAILING)


def write_case(name, text):
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / f"{name}.v"
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# A reset path reads "PIN < CELL INSTANCE/PIN < ... < STAGE/OUTPUT", from the
# register back to the synchronizer. The cut is made at the first cell that
# is neither a buffer nor an inverter, seen from the synchronizer: its input
# is tied to the level of a reset that is never asserted. The last stage
# holds 0 in reset, so QN is high then, and each inverter swaps the level.
def cut_point(path):
    steps = path.split(" < ")
    hops = [re.match(r"(\w+) (\S+)/(\w+)$", hop) for hop in steps[1:-1]]
    assert hops and all(hops), f"cannot read the reset path '{path}'"
    high_in_reset = steps[-1].endswith("/QN")
    for hop in reversed(hops):
        cell, instance, pin = hop.groups()
        if re.match(r"INV", cell):
            high_in_reset = not high_in_reset
        elif not re.match(r"BUF|HB\d", cell):
            return instance, pin, not high_in_reset
    pytest.fail(f"the reset path '{path}' passes only buffers and inverters")


# A netlist without a tie cell of the needed level gets one, declared after
# the port list and placed before the end of the module.
def tie_net(text, high):
    cell, pin = ("TIEHI", "H") if high else ("TIELO", "L")
    match = re.search(r"^  " + cell + r"x1_ASAP7_75t_\w+ \S+ \(\s*\." + pin + r"\(([^()]+)\)", text, re.M)
    if match:
        return text, match.group(1).strip()
    net = f"write_port_{cell.lower()}"
    header = re.search(r"^module \w+\(.*?\);\n", text, re.M | re.S)
    end = text.rfind("endmodule")
    assert header and end > header.end(), "cannot find the module in the netlist"
    instance = f"  {cell}x1_ASAP7_75t_R {net}_cell (\n    .{pin}({net})\n  );\n"
    text = text[:header.end()] + f"  wire {net};\n" + text[header.end():end] + instance + text[end:]
    return text, net


def tie_pin(text, instance, pin, high):
    text, net = tie_net(text, high)
    block = re.search(r"^  \w+ \\?" + re.escape(instance) + r" +\((.*?)\);", text, re.M | re.S)
    assert block, f"no instance {instance} in the netlist"
    rewired, count = re.subn(r"(\." + pin + r"\()[^()]*(\))", rf"\g<1>{net}\g<2>", block.group(0), count=1)
    assert count == 1, f"{instance} has no pin {pin}"
    return text[:block.start()] + rewired + text[block.end():]


# The reset may reach one register by several paths, and the check names the
# shortest, so the cut is repeated on its new findings until the selected
# registers pass.
def cut_resets(name, text, output, selected, rounds=6):
    points = set()
    status = None
    for round_number in range(rounds + 1):
        paths = [detail.removeprefix("reset at ") for register, detail in registers(output, "FAIL").items()
                 if selected(register)]
        if not paths:
            return status, output, points
        if round_number == rounds:
            break
        for instance, pin, high in sorted({cut_point(path) for path in paths} - points):
            text = tie_pin(text, instance, pin, high)
            points.add((instance, pin, high))
        status, output = run_check(write_case(name, text))
    pytest.fail(f"the reset still reaches the selected registers after {rounds} rounds of cuts:\n{output}")


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The case resets the word select, and opens the clock gate of address and
# data during reset, as release 1.0 did.
def test_word_select_reset_fails(failing_run):
    status, output = failing_run
    assert status == 1, output
    failed = registers(output, "FAIL")
    word_select = [name for name in failed if name.startswith("u_rx_filter.update0_high")]
    assert word_select, output
    assert failed[word_select[0]].startswith("reset at D < "), output
    assert any(re.search(r"^reset at CLK < ICG\w* \S+/ENA < ", detail) for detail in failed.values()), output
    assert any("write enable" in detail for detail in registers(output, "PASS").values()), output
    assert f"Write-port reset check of {FAILING}" in output, output
    assert last_line(output).startswith("FAIL write-port reset: "), output


def is_word_select(register):
    return register.startswith("u_rx_filter.update0_high")


# With the reset cut from the word select alone, address and data still see
# it through the enable of their clock gate.
def test_word_select_cut_alone_fails(failing_text, failing_run):
    status, output, points = cut_resets("word_select_cut", failing_text, failing_run[1], is_word_select)
    assert points and status == 1, output
    failed = registers(output, "FAIL")
    assert failed and not any(is_word_select(name) for name in failed), output
    assert all("/ENA < " in detail for detail in failed.values()), output
    assert last_line(output).startswith("FAIL write-port reset: "), output


def test_reset_cut_passes(failing_text, failing_run):
    status, output, points = cut_resets("reset_cut", failing_text, failing_run[1], lambda register: True)
    assert points and status == 0, output
    assert not registers(output, "FAIL"), output
    assert set(registers(output, "PASS")) >= set(registers(failing_run[1], "FAIL")), output
    assert last_line(output).startswith("PASS write-port reset: "), output


def test_missing_synchronizer_cannot_judge(failing_text):
    text = failing_text.replace("\\u_core_reset_sync.", "\\u_core_sync.")
    status, output = run_check(write_case("missing_synchronizer", text))
    assert status == 2, output
    assert "cannot judge, no register of u_core_reset_sync" in last_line(output), output


# The cell where the reset enters the clock gate's enable becomes one that no
# library holds.
def test_unknown_cell_cannot_judge(failing_text, failing_run):
    paths = [detail for detail in registers(failing_run[1], "FAIL").values() if "/ENA < " in detail]
    assert paths, failing_run[1]
    instance = cut_point(paths[0].removeprefix("reset at "))[0]
    text, count = re.subn(r"^  (\w+)( \\?" + re.escape(instance) + r" +\()", r"  \1_UNKNOWN\2", failing_text,
                          count=1, flags=re.M)
    assert count == 1, f"no instance {instance}"
    status, output = run_check(write_case("unknown_cell", text))
    assert status == 2, output
    assert re.search(r"cannot judge, cell \S+ of \w+_UNKNOWN has no Liberty view", last_line(output)), output


def test_truncated_netlist_cannot_judge(failing_text):
    status, output = run_check(write_case("truncated", failing_text[:len(failing_text) // 2]))
    assert status == 2, output
    assert "cannot judge, the script stopped" in last_line(output), output


def test_missing_netlist_cannot_judge(tmp_path):
    status, output = run_check(tmp_path / "absent.v")
    assert status == 2, output
    assert "cannot judge, cannot read" in last_line(output), output
