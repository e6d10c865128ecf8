# ============================================================================
# test_check_spare_power.py    Spare power check against broken power figures
# ============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "tests/check_spare_power.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def run_check(*loads, limit=None):
    command = [sys.executable, str(CHECK), *[str(load) for load in loads]]
    if limit is not None:
        command += ["--max", str(limit)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def groups_json(spare_mw, cells=30):
    groups = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 1.0, "cells": 5}
              for name in ("macros", "clock tree", "flops", "hold cells", "combinational logic")}
    if spare_mw is not None:
        groups["spares"] = {"internal": spare_mw, "switching": 0.0, "leakage": 0.0, "total": spare_mw, "cells": cells}
    return json.dumps({"label": "idle, test=sync", "groups_mw": groups})


def power_table(spare_w):
    rows = [HEADER, "u_core.reg_0\tSDFHx1_ASAP7_75t_R\t1e-5\t2e-5\t1e-9\t3e-5"]
    rows += [f"spare_g00{index}_inv0\tINVx2_ASAP7_75t_R\t{spare_w}\t0\t0\t{spare_w}" for index in range(4)]
    return "\n".join(rows) + "\n"


@pytest.fixture
def loads(tmp_path):
    (tmp_path / "idle.json").write_text(groups_json(0.012))
    (tmp_path / "instances.tsv").write_text(power_table(2e-6))
    return tmp_path


def test_loads_under_the_limit_pass(loads):
    result = run_check(f"idle={loads / 'idle.json'}", f"full={loads / 'instances.tsv'}")
    assert result.returncode == 0, result.stdout
    assert re.search(r"^PASS idle: 30 spare cells draw 12\.00 uW", result.stdout, re.M), result.stdout
    assert re.search(r"^PASS full: 4 spare cells draw 8\.00 uW", result.stdout, re.M), result.stdout


@pytest.mark.parametrize("name, text", [
    ("over.json", groups_json(0.0401)),
    ("over.tsv", power_table(1.01e-5)),
])
def test_load_over_the_limit_fails(loads, name, text):
    (loads / name).write_text(text)
    result = run_check(f"idle={loads / 'idle.json'}", f"heavy={loads / name}")
    assert result.returncode == 1, result.stdout
    assert re.findall(r"^FAIL (\S+):", result.stdout, re.M) == ["heavy"], result.stdout


def test_lower_limit_fails(loads):
    result = run_check(loads / "idle.json", limit=10)
    assert result.returncode == 1 and "limit 10 uW" in result.stdout, result.stdout


@pytest.mark.parametrize("name, text, message", [
    ("none.json", None, "does not exist"),
    ("old.json", groups_json(None), "no group spares"),
    ("empty.json", groups_json(0.0, cells=0), "holds no cell"),
    ("plain.tsv", power_table(1e-6).replace("spare_", "keep_"), "no spare instance"),
    ("bad.tsv", power_table(1e-6).replace("\t0\t0\t", "\tzero\t0\t", 1), "not a number"),
    ("cut.json", groups_json(0.012)[:40], "no groups.json"),
])
def test_unusable_load_fails(loads, name, text, message):
    if text is not None:
        (loads / name).write_text(text)
    result = run_check(f"idle={loads / 'idle.json'}", f"broken={loads / name}")
    assert result.returncode == 1, result.stdout
    failures = re.findall(r"^FAIL (\S+): (.*)$", result.stdout, re.M)
    assert [label for label, _ in failures] == ["broken"] and message in failures[0][1], result.stdout
