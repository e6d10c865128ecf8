# ============================================================================
# test_measure.py    The measurement scripts on small and broken inputs
# ============================================================================

# Each script runs once on a small layout made here, and on broken copies of
# it (a truncated DEF, a missing input, an instance that no class explains, a
# power table with an unknown instance or a bad number), where it must fail
# with a message. The hold script runs in the place-and-route tool named by
# MEASURE_TCL_RUN, by default the PNR tool of tools/tools.mk.

import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
AREA = ROOT / "scripts/measure_area.py"
POWER = ROOT / "scripts/measure_power.py"
HOLD = ROOT / "scripts/measure_hold.tcl"


def tcl_runner():
    if os.environ.get("MEASURE_TCL_RUN"):
        return shlex.split(os.environ["MEASURE_TCL_RUN"])
    tool = re.search(r"^PNR\s*:?=\s*(\S+)", (ROOT / "tools/tools.mk").read_text(), re.M)
    assert tool, "tools/tools.mk names no PNR tool"
    return [tool.group(1), "-no_init", "-no_splash", "-threads", "4", "-exit"]


# A flop whose QN feeds an inverter, a synthesized AND2 that the layout moved
# to another threshold flavour, a hold cell, a tree buffer and a tap
TINY_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 6 ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _5_ AND2x2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( ff1 QN ) ( inv1 A ) + USE SIGNAL ;
    - n2 ( inv1 Y ) ( _5_ A ) + USE SIGNAL ;
    - n3 ( _5_ Y ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

TINY_NETLIST = """module tiny(a);
  input a;
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R ff1 (
    .QN(n1)
  );
  INVx1_ASAP7_75t_R inv1 (
    .A(n1),
    .Y(n2)
  );
  AND2x2_ASAP7_75t_R _5_ (
    .A(n2),
    .Y(n3)
  );
endmodule
"""

NAMES = ["ff1", "inv1", "_5_", "hold1", "clkbuf_0_clk", "TAP_TAPCELL_ROW_0_1"]
MASTERS = ["SDFHx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_L", "HB1xp67_ASAP7_75t_R",
           "BUFx12_ASAP7_75t_L", "TAPCELL_ASAP7_75t_R"]


def power_table(rows=None):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master in rows or zip(NAMES, MASTERS):
        lines.append(f"{name}\t{master}\t1e-6\t2e-6\t1e-9\t3.001e-6")
    return "\n".join(lines) + "\n"


@pytest.fixture
def tiny(tmp_path):
    (tmp_path / "tiny.def").write_text(TINY_DEF)
    (tmp_path / "tiny.v").write_text(TINY_NETLIST)
    (tmp_path / "instances.tsv").write_text(power_table())
    return tmp_path


def run(*command, env=None):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True,
                            timeout=600, env=dict(os.environ, **(env or {})))
    return result.returncode, result.stdout + result.stderr


def area(folder, def_name="tiny.def", netlist="tiny.v"):
    return run(sys.executable, AREA, "--def", folder / def_name, "--netlist", folder / netlist)


def power(folder, table="instances.tsv", def_name="tiny.def"):
    return run(sys.executable, POWER, "--instances", folder / table, "--def", folder / def_name,
               "--netlist", folder / "tiny.v")


def hold(folder, layout, spef="tiny.def"):
    return run(*tcl_runner(), HOLD, env={"MEASURE_DB": str(folder / layout), "MEASURE_SPEF": str(folder / spef),
                                         "MEASURE_OUT": str(folder / "hold")})


# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

def test_area_classifies_the_tiny_layout(tiny):
    status, output = area(tiny)
    assert status == 0, output
    rows = dict(re.findall(r"^(\S.*?)\s{2,}(\d[\d,]*)\s+[\d,.]+\s+[\d.]+%$", output, re.M))
    assert rows["flops"] == "1"
    assert rows["inverters behind QN"] == "1"
    assert rows["repair: resized, threshold only"] == "1"
    assert rows["hold cells"] == "1"
    assert rows["clock tree"] == "1"
    assert rows["standard cells"] == "5"
    assert re.search(r"^\(taps, not in the total\)\s+1\s", output, re.M)


def test_area_fails_on_a_truncated_def(tiny):
    (tiny / "cut.def").write_text(TINY_DEF[:TINY_DEF.index("END COMPONENTS") - 40])
    status, output = area(tiny, def_name="cut.def")
    assert status == 2
    assert "truncated" in output


def test_area_fails_on_a_missing_netlist(tiny):
    status, output = area(tiny, netlist="none.v")
    assert status == 2
    assert "does not exist" in output


def test_area_fails_on_a_cut_netlist(tiny):
    (tiny / "cut.v").write_text(TINY_NETLIST.replace("endmodule", ""))
    status, output = area(tiny, netlist="cut.v")
    assert status == 2
    assert "no complete module" in output


def test_area_fails_on_an_unclassified_instance(tiny):
    text = TINY_DEF.replace("COMPONENTS 6 ;", "COMPONENTS 7 ;").replace(
        "END COMPONENTS", "    - mystery_cell INVx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;\nEND COMPONENTS")
    (tiny / "odd.def").write_text(text)
    status, output = area(tiny, def_name="odd.def")
    assert status == 1
    assert "could not be classified" in output and "mystery_cell" in output


# Spare cells of every kind that the spare stage adds, under its names
SPARE_CELLS = [("spare_g000_inv0", "INVx2_ASAP7_75t_R"), ("spare_g000_flop0", "SDFHx1_ASAP7_75t_R"),
               ("spare_g000_tielo", "TIELOx1_ASAP7_75t_R"), ("spare_cg_clk_core_0", "ICGx1_ASAP7_75t_R")]
SPARE_GATE = ("spare_cg_clk_core_1", "ICGx1_ASAP7_75t_SL")


def with_spares(folder, cells, def_name="spares.def"):
    components = "".join(f"    - {name} {master} + PLACED ( {1080 * (index + 1)} 3240 ) N ;\n"
                         for index, (name, master) in enumerate(cells))
    text = TINY_DEF.replace("COMPONENTS 6 ;", f"COMPONENTS {6 + len(cells)} ;").replace(
        "END COMPONENTS", components + "END COMPONENTS")
    (folder / def_name).write_text(text)
    return def_name


def class_rows(output):
    return dict(re.findall(r"^(\S.*?)\s{2,}(\d[\d,]*)\s+[\d,.]+\s+[\d.]+%$", output, re.M))


def test_area_puts_spares_in_a_class_of_their_own(tiny):
    status, plain = area(tiny)
    assert status == 0, plain
    def_name = with_spares(tiny, SPARE_CELLS + [SPARE_GATE])
    status, output = run(sys.executable, AREA, "--def", tiny / def_name, "--netlist", tiny / "tiny.v",
                         "--out", tiny / "area")
    assert status == 0, output
    before, after = class_rows(plain), class_rows(output)
    assert before["spares"] == "0" and after["spares"] == "5"
    assert after["standard cells"] == "10"
    assert {cls: number for cls, number in after.items() if cls not in ("spares", "standard cells")} == \
        {cls: number for cls, number in before.items() if cls not in ("spares", "standard cells")}
    sources = dict(re.findall(r"^spares\s+(\S.*?)\s{2,}(\d+)\s", output, re.M))
    assert sources == {"gates": "1", "flops": "1", "tie cells": "1", "clock gates": "2"}, output
    assert re.search(r"^Spare cells: 5 cells, [\d.]+ um2, [\d.]+% of the standard-cell area", output, re.M), output
    assert re.search(r"^Standard cells with the spares aside: 5 cells", output, re.M), output
    summary = json.loads((tiny / "area/area.json").read_text())
    assert summary["spare_cells"] == 5 and summary["classes"]["spares"]["cells"] == 5
    assert abs(summary["standard_cell_area_without_spares_um2"] + summary["spare_area_um2"]
               - summary["standard_cell_area_um2"]) < 1e-3
    assert abs(summary["spare_share"] - summary["spare_area_um2"] / summary["standard_cell_area_um2"]) < 1e-4


@pytest.mark.parametrize("name, master", [
    ("spare_g000_latch0", "INVx2_ASAP7_75t_R"),
    ("spare_g000_inv2", "INVx2_ASAP7_75t_R"),
    ("spare_g00_inv0", "INVx2_ASAP7_75t_R"),
    ("spare_cg_clk_core_a", "ICGx1_ASAP7_75t_R"),
    ("spare_cg_clk_core_0_tielo", "TIELOx1_ASAP7_75t_R"),
    ("spare_cg_clk_core_1", "TIELOx1_ASAP7_75t_R"),
    ("spare_cell", "INVx2_ASAP7_75t_R"),
    ("spare_g000_inv0", "NAND2xp5_ASAP7_75t_R"),
])
def test_area_fails_on_a_spare_of_no_kind(tiny, name, master):
    def_name = with_spares(tiny, SPARE_CELLS[1:] + [(name, master)], def_name="odd_spare.def")
    status, output = area(tiny, def_name=def_name)
    assert status == 1, output
    assert "could not be classified" in output and name in output


# Broken copies of the flow settings: a row of two fields, a count that is
# not a number, no tie-low kind, no spare table at all
@pytest.mark.parametrize("pattern, replacement, message", [
    (r"set spare_mix \{", "set spare_mix {\n    latch DHLx1_ASAP7_75t_R", "not a table"),
    (r"(?m)^(\s*flop\s+\S+\s+)\d+", r"\1two", "cannot be read"),
    (r"(?m)^\s*tielo\s.*\n", "", "has no tielo"),
    (r"set spare_mix\b", "set spare_table", "spare_mix"),
])
def test_spare_mix_fails_on_broken_settings(tmp_path, pattern, replacement, message):
    sys.path.insert(0, str(ROOT / "scripts"))
    import measure_cells
    text = (ROOT / "flow/settings.tcl").read_text()
    broken = re.sub(pattern, replacement, text, count=1)
    assert broken != text
    (tmp_path / "settings.tcl").write_text(broken)
    with pytest.raises(measure_cells.InputError, match=message):
        measure_cells.read_spare_mix(tmp_path / "settings.tcl")


def test_area_fails_on_a_netlist_of_another_layout(tiny):
    (tiny / "other.v").write_text(TINY_NETLIST.replace("AND2x2_ASAP7_75t_R _5_", "OR3x1_ASAP7_75t_R _5_"))
    status, output = area(tiny, netlist="other.v")
    assert status == 1
    assert "another function" in output


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def test_power_groups_the_tiny_layout(tiny):
    status, output = power(tiny)
    assert status == 0, output
    assert re.search(r"^flops\s+1\s+0\.001\s+0\.002\s+0\.000\s+0\.003", output, re.M), output
    assert re.search(r"^logic \(total - macros\)\s+6\s", output, re.M), output


def test_power_puts_spares_in_a_group_of_their_own(tiny):
    with_spares(tiny, SPARE_CELLS)
    (tiny / "spares.tsv").write_text(power_table(list(zip(NAMES, MASTERS)) + SPARE_CELLS))
    status, output = run(sys.executable, POWER, "--instances", tiny / "spares.tsv", "--def", tiny / "spares.def",
                         "--netlist", tiny / "tiny.v", "--out", tiny / "spares.json")
    assert status == 0, output
    assert re.search(r"^spares\s+4\s+0\.004\s+0\.008\s+0\.000\s+0\.012", output, re.M), output
    assert re.search(r"^flops\s+1\s+0\.001\s+0\.002\s+0\.000\s+0\.003", output, re.M), output
    assert re.search(r"^clock tree\s+1\s", output, re.M), output
    assert re.search(r"^logic \(total - macros\)\s+10\s", output, re.M), output
    groups = json.loads((tiny / "spares.json").read_text())["groups_mw"]
    assert groups["spares"]["cells"] == 4
    assert abs(groups["spares"]["total"] - 0.012004) < 1e-9


def test_power_of_a_layout_without_spares_keeps_its_groups(tiny):
    status, output = run(sys.executable, POWER, "--instances", tiny / "instances.tsv", "--def", tiny / "tiny.def",
                         "--netlist", tiny / "tiny.v", "--out", tiny / "plain.json")
    assert status == 0, output
    groups = json.loads((tiny / "plain.json").read_text())["groups_mw"]
    assert groups["spares"]["cells"] == 0
    assert [groups[name]["cells"] for name in ("flops", "clock tree", "hold cells", "combinational logic")] == [1, 1, 1, 3]


def test_power_fails_on_an_unknown_instance(tiny):
    (tiny / "odd.tsv").write_text(power_table(list(zip(NAMES, MASTERS)) + [("ghost", "INVx1_ASAP7_75t_R")]))
    status, output = power(tiny, table="odd.tsv")
    assert status == 1
    assert "could not be classified" in output and "ghost" in output


def test_power_fails_on_a_missing_instance(tiny):
    (tiny / "short.tsv").write_text(power_table(list(zip(NAMES, MASTERS))[:-1]))
    status, output = power(tiny, table="short.tsv")
    assert status == 2
    assert "not in the power table" in output


def test_power_fails_on_a_bad_number(tiny):
    (tiny / "bad.tsv").write_text(power_table().replace("2e-6", "two", 1))
    status, output = power(tiny, table="bad.tsv")
    assert status == 2
    assert "not a number" in output


def test_power_fails_on_a_missing_table(tiny):
    status, output = power(tiny, table="none.tsv")
    assert status == 2
    assert "does not exist" in output


def test_power_fails_on_a_truncated_def(tiny):
    (tiny / "cut.def").write_text(TINY_DEF[:TINY_DEF.index("END NETS")])
    status, output = power(tiny, def_name="cut.def")
    assert status == 2
    assert "truncated" in output


# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

def test_hold_fails_on_a_missing_database(tiny):
    status, output = hold(tiny, "none.odb")
    assert status != 0
    assert "MEASURE FAILED" in output and "cannot read" in output


def test_hold_fails_on_a_truncated_def(tiny):
    (tiny / "cut.def").write_text(TINY_DEF[:TINY_DEF.index("END COMPONENTS") - 40])
    status, output = hold(tiny, "cut.def")
    assert status != 0
    assert "MEASURE FAILED" in output and "cut.def" in output


def test_hold_fails_on_a_layout_without_hold_cells(tiny):
    text = TINY_DEF.replace("hold1 HB1xp67_ASAP7_75t_R", "buf1 BUFx2_ASAP7_75t_R").replace("( hold1 A )", "( buf1 A )")
    (tiny / "plain.def").write_text(text)
    status, output = hold(tiny, "plain.def")
    assert status != 0
    assert "holds no hold cell" in output


def test_hold_fails_on_a_missing_spef(tiny):
    status, output = hold(tiny, "tiny.def", spef="none.spef")
    assert status != 0
    assert "MEASURE_SPEF" in output
