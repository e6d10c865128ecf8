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

from check_handoff import TIMING_TOLERANCE, CheckError, check_spare_map

ROOT = Path(__file__).resolve().parent.parent
VIEWS = Path(os.environ.get("HANDOFF_DIR", ROOT / "build/handoff"))
CASES = Path(os.environ.get("HANDOFF_CASES", ROOT / "build/handoff_work/cases"))
REFERENCE = Path(os.environ.get("HANDOFF_REFERENCE", ROOT / "build/handoff_work/reference"))
DESIGN = "harmonium_tsb"
MODELS = [f"liberty-{mode}-{corner}" for mode in ("func", "scan_shift") for corner in ("ss", "tt", "ff")]
SPARE_MAP = f"{DESIGN}_spares.tsv"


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


# Spare map edits, shared with the small layout below
def spare_row_missing(text):
    broken, count = re.subn(r"^spare_g\d+_inv0\t.*\n", "", text, count=1, flags=re.M)
    assert count == 1, "no inverter row in the spare map"
    return broken


def spare_row_moved(text):
    def move(match):
        return f"{match.group(1)}{float(match.group(2)) + 1.08:.3f}"
    broken, count = re.subn(r"^(spare_g\d+_nand0\t(?:[^\t]*\t){3})([\d.]+)", move, text, count=1, flags=re.M)
    assert count == 1, "no NAND row in the spare map"
    return broken


def spare_flop_shifted(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 1}"
    broken, count = re.subn(r"^(spare_g\d+_flop0\t.*\t)(\d+)$", shift, text, count=1, flags=re.M)
    assert count == 1, "no flop row in the spare map"
    return broken


def spare_enable_moved(text):
    broken, count = re.subn(r"^(spare_cg_\w+_0\t(?:[^\t]*\t){6})ENA=[^;\t]*", r"\1ENA=spare_g000_low", text,
                            count=1, flags=re.M)
    assert count == 1, "no clock gate row with ENA in the spare map"
    return broken


def spare_map_edit(change):
    def edit(folder):
        replace(folder, SPARE_MAP, change((VIEWS / SPARE_MAP).read_text()))
    edit.__name__ = change.__name__
    return edit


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
    (spare_map_edit(spare_row_missing), ["spares"]),
    (spare_map_edit(spare_row_moved), ["spares"]),
    (spare_map_edit(spare_flop_shifted), ["spares"]),
    (spare_map_edit(spare_enable_moved), ["spares"]),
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


# ----------------------------------------------------------------------------
# Spare map of a small layout
# ----------------------------------------------------------------------------

SMALL_MIX = [("inv", "INVx2_ASAP7_75t_R", 2), ("nand", "NAND2xp5_ASAP7_75t_R", 1),
             ("flop", "SDFHx1_ASAP7_75t_R", 2), ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
             ("tielo", "TIELOx1_ASAP7_75t_R", 1)]


SMALL_ENABLES = {"clk_core": "u_core_reset_sync.stage2*"}
RESET_FLOP = "u_core_reset_sync.stage2$_DFF_PN0_"
SMALL_CHAINS = {"clk_core": 0, "clk_reg": 1, "clk_tod": 2}
STRIP_CLOCK_NETS = {"clk_reg": "clk_reg", "clk_tod": "clknet_0_clk_tod"}


# A strip group, whose two spare flops hang on clk_reg and on the clk_tod
# tree, and a group behind a clk_core spare gate. The gate sits behind a
# clock buffer and takes its enable from the core reset flop through a repair
# buffer. A functional flop of an escaped name heads the clk_core chain, and
# taps, fill and routed nets are written as OpenROAD writes a DEF.
def small_layout(folder):
    folder.mkdir(parents=True, exist_ok=True)
    gate = "spare_cg_clk_core_0"
    components = [("u_core.count\\[3\\]", "SDFHx1_ASAP7_75t_R", 2000, 5400),
                  ("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_R", 4000, 5400),
                  ("clkbuf_0_clk_tod", "BUFx4_ASAP7_75t_R", 14000, 5400),
                  (gate, "ICGx1_ASAP7_75t_R", 6000, 5670),
                  (RESET_FLOP, "DFFASRHQNx1_ASAP7_75t_R", 9000, 5400),
                  (f"{RESET_FLOP}_scan_mux", "AO22x1_ASAP7_75t_R", 11000, 5400),
                  ("rebuffer7", "BUFx2_ASAP7_75t_R", 12000, 5400),
                  ("TAP_TAPCELL_ROW_0", "TAPCELL_ASAP7_75t_R", 0, 5400),
                  ("FILLER_0", "FILLER_ASAP7_75t_R", 8000, 5400)]
    flops = {"clk_core": ["u_core.count[3]"], "clk_reg": [], "clk_tod": []}
    nets = {"clk_core": ["( PIN clk_core )", "( clkbuf_0_clk_core A )"],
            "clk_reg": ["( PIN clk_reg )"],
            "clk_tod": ["( PIN clk_tod )", "( clkbuf_0_clk_tod A )"],
            "clknet_0_clk_tod": ["( clkbuf_0_clk_tod Y )"],
            "clknet_0_clk_core": ["( clkbuf_0_clk_core Y )", f"( {gate} CLK )", "( u_core.count\\[3\\] CLK )",
                                  f"( {RESET_FLOP} CLK )"],
            "_reset_": [f"( {RESET_FLOP} QN )", f"( {RESET_FLOP}_scan_mux A1 )", "( rebuffer7 A )"],
            "net7": ["( rebuffer7 Y )", f"( {gate} ENA )"],
            f"{gate}_gclk": [f"( {gate} GCLK )"],
            "scan_en": ["( PIN scan_en )", f"( {gate} SE )", "( u_core.count\\[3\\] SE )"],
            "u_core.count_next\\[3\\]": ["( u_core.count\\[3\\] D )"]}
    scan = {"clk_core": [("PIN", "scan_in[0]"), ("u_core.count\\[3\\]", None)],
            "clk_reg": [("PIN", "scan_in[1]")], "clk_tod": [("PIN", "scan_in[2]")]}
    for group in range(2):
        prefix = f"spare_g{group:03d}"
        x = 20000 + 20000 * group
        for kind, master, count in SMALL_MIX:
            for index in range(count):
                name = f"{prefix}_{kind}" + (str(index) if kind not in ("tiehi", "tielo") else "")
                components.append((name, master, x, 10800 + 270 * (group % 2)))
                x += 1080
        nets[f"{prefix}_high"] = [f"( {prefix}_tiehi H )", f"( {prefix}_nand0 B )"]
        nets[f"{prefix}_low"] = [f"( {prefix}_tielo L )", f"( {prefix}_inv0 A )", f"( {prefix}_inv1 A )",
                                 f"( {prefix}_nand0 A )", f"( {prefix}_flop0 D )", f"( {prefix}_flop1 D )"]
        for index, strip_clock in enumerate(STRIP_CLOCK_NETS):
            flop = f"{prefix}_flop{index}"
            if group == 0:
                clock, clock_net = strip_clock, STRIP_CLOCK_NETS[strip_clock]
            else:
                clock, clock_net = "clk_core", f"{gate}_gclk"
            nets[clock_net].append(f"( {flop} CLK )")
            nets["scan_en"].append(f"( {flop} SE )")
            scan[clock].append((flop, None))
            flops[clock].append(flop)
    link = 0
    for clock, chain in SMALL_CHAINS.items():
        scan[clock].append(("PIN", f"scan_out[{chain}]"))
        for (source, port), (target, _) in zip(scan[clock], scan[clock][1:]):
            start = f"( PIN {port} )" if source == "PIN" else f"( {source} QN )"
            end = f"( PIN {scan[clock][-1][1]} )" if target == "PIN" else f"( {target} SI )"
            nets[port if source == "PIN" else f"scan_link_{link}"] = [start, end]
            link += 1

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {DESIGN} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 20000 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 5400 FS DO 1000 BY 1 STEP 54 0 ;",
             "TRACKS X 0 DO 1000 STEP 54 LAYER M2 ;", "VIAS 1 ;",
             "    - via1 + VIARULE M1_M2 + CUTSIZE 18 18 ;", "END VIAS",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) {'FS' if y % 540 else 'N'} ;"
              for name, master, x, y in components]
    ports = [(clock, "INPUT") for clock in SMALL_CHAINS] + [("scan_en", "INPUT")]
    ports += [(f"scan_{way}[{chain}]", direction) for way, direction in (("in", "INPUT"), ("out", "OUTPUT"))
              for chain in SMALL_CHAINS.values()]
    ports.append(("VDD", "INOUT"))
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, direction in ports:
        use = "POWER" if port == "VDD" else "SIGNAL"
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE {use}",
                  "      + PORT", "        + LAYER M4 ( -9 -9 ) ( 9 9 )", "        + PLACED ( 0 6000 ) N ;"]
    lines += ["END PINS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 5400 ) ( 60000 5400 ) ;",
              "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for net, members in nets.items():
        lines.append(f"    - {net} {' '.join(members[:3])}")
        if members[3:]:
            lines.append(f"      {' '.join(members[3:])}")
        lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 2000 5400 ) ( 4000 * )",
                  "      NEW M3 ( 4000 5400 ) ( * 10800 ) ;"]
    lines += ["END NETS", "END DESIGN"]

    paths = {"def": folder / "small.def", "chains": folder / "scan_chains.txt",
             "settings": folder / "settings.tcl", "map": folder / SPARE_MAP}
    paths["def"].write_text("\n".join(lines) + "\n")
    paths["chains"].write_text("".join(f"chain {chain} {clock} {len(flops[clock])}\n" +
                                       "".join(f"{flop}\n" for flop in flops[clock])
                                       for clock, chain in SMALL_CHAINS.items()))
    paths["settings"].write_text("set spare_mix {\n" + "".join(
        f"    {kind:6} {master:22} {count}\n" for kind, master, count in SMALL_MIX) + "}\n"
        "set spare_gate_enables {\n" + "".join(
        f"    {clock:9} {pattern}\n" for clock, pattern in SMALL_ENABLES.items()) + "}\n"
        "set spare_clock_gates {\n    clk_core  1\n}\n")
    return paths


def write_spare_map(paths):
    return subprocess.run([sys.executable, str(ROOT / "scripts/spare_map.py"), "--def", str(paths["def"]),
                           "--chains", str(paths["chains"]), "--settings", str(paths["settings"]),
                           "--out", str(paths["map"])], capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module")
def small(tmp_path_factory):
    paths = small_layout(tmp_path_factory.mktemp("spares"))
    result = write_spare_map(paths)
    assert result.returncode == 0, result.stdout + result.stderr
    return paths


def small_rows(paths):
    lines = paths["map"].read_text().splitlines()
    header = lines[1].split("\t")
    return {fields[0]: dict(zip(header, fields)) for fields in
            (line.split("\t") for line in lines[2:] if not line.startswith("#"))}


def test_small_map(small):
    rows = small_rows(small)
    assert len(rows) == 2 * sum(count for _, _, count in SMALL_MIX) + 1
    flop = rows["spare_g001_flop0"]
    assert flop["ties"] == ("D=spare_g001_low;SE=scan_en;SI=scan_link_1;"
                            "CLK=spare_cg_clk_core_0_gclk"), flop
    assert (flop["output"], flop["clock"], flop["chain"], flop["position"]) == ("QN=scan_link_2", "clk_core", "0", "1")
    assert (flop["x_um"], flop["y_um"], flop["orient"]) == ("43.240", "11.070", "FS")
    for index, (clock, net) in enumerate(STRIP_CLOCK_NETS.items()):
        strip = rows[f"spare_g000_flop{index}"]
        assert strip["ties"].endswith(f";CLK={net}"), strip
        assert (strip["clock"], strip["chain"], strip["position"]) == (clock, str(SMALL_CHAINS[clock]), "0"), strip
    nand = rows["spare_g000_nand0"]
    assert (nand["ties"], nand["output"], nand["clock"], nand["chain"]) == \
        ("A=spare_g000_low;B=spare_g000_high", "open", "-", "-")
    gate = rows["spare_cg_clk_core_0"]
    assert (gate["kind"], gate["group"], gate["clock"]) == ("cg", "spare_cg_clk_core_0", "clk_core")
    assert gate["ties"] == "ENA=net7;SE=scan_en;CLK=clknet_0_clk_core", gate
    assert rows["spare_g000_tiehi"]["output"] == "H=spare_g000_high"
    assert "# groups          2 (2 complete)" in small["map"].read_text()
    result = check_spare_map(small["map"], small["def"], small["chains"], small["settings"])
    assert result.startswith("15 spare instances") and "1 clock gates enabled" in result, result


@pytest.mark.parametrize("change", [spare_row_missing, spare_row_moved, spare_flop_shifted, spare_enable_moved])
def test_small_map_broken(small, tmp_path, change):
    text = small["map"].read_text()
    broken = tmp_path / SPARE_MAP
    broken.write_text(change(text))
    with pytest.raises(CheckError):
        check_spare_map(broken, small["def"], small["chains"], small["settings"])


# A gate enable tied low in the layout and the map alike
def enable_tied_low(text):
    gate = "spare_cg_clk_core_0"
    text = text.replace("( rebuffer7 Y ) ( spare_cg_clk_core_0 ENA )", "( rebuffer7 Y )", 1)
    return text.replace("( spare_g000_tielo L )", f"( spare_g000_tielo L ) ( {gate} ENA )", 1)


def test_small_map_of_a_tied_enable_fails(small, tmp_path):
    broken = tmp_path / "tied.def"
    broken.write_text(enable_tied_low(small["def"].read_text()))
    spare_map = tmp_path / SPARE_MAP
    spare_map.write_text(small["map"].read_text().replace("ENA=net7;", "ENA=spare_g000_low;", 1))
    with pytest.raises(CheckError, match="ENA on spare_g000_low, which is not the QN of u_core_reset_sync.stage2"):
        check_spare_map(spare_map, broken, small["chains"], small["settings"])


def test_small_map_without_enables_fails(small, tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text(small["settings"].read_text().split("set spare_gate_enables")[0])
    with pytest.raises(CheckError, match="spare_gate_enables"):
        check_spare_map(small["map"], small["def"], small["chains"], settings)


# Inputs that the map must refuse, each with no map left behind
def def_missing(paths):
    paths["def"].unlink()


def def_truncated(paths):
    text = paths["def"].read_text()
    paths["def"].write_text(text[:text.index("END NETS")])


def def_unreadable_net(paths):
    text = paths["def"].read_text()
    paths["def"].write_text(text.replace("( spare_g000_tiehi H )", "( spare_g000_tiehi H", 1))


def flop_off_chain(paths):
    text = paths["chains"].read_text()
    paths["chains"].write_text(text.replace("spare_g001_flop1\n", "").replace("clk_core 3", "clk_core 2"))


def mix_missing(paths):
    paths["settings"].write_text("set spare_groups 2\n")


def enables_missing(paths):
    paths["settings"].write_text(paths["settings"].read_text().split("set spare_gate_enables")[0])


def gate_enable_tied_low(paths):
    paths["def"].write_text(enable_tied_low(paths["def"].read_text()))


# A gate with a tie cell of its own on ENA
def gate_enable_own_tie_cell(paths):
    gate = "spare_cg_clk_core_0"
    text = paths["def"].read_text().replace("( rebuffer7 Y ) ( spare_cg_clk_core_0 ENA )", "( rebuffer7 Y )", 1)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
    text = text.replace("END COMPONENTS", f"    - {gate}_tielo TIELOx1_ASAP7_75t_R + PLACED ( 7080 5670 ) FS ;\n"
                        "END COMPONENTS", 1)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)
    text = text.replace("END NETS", f"    - {gate}_low ( {gate}_tielo L ) ( {gate} ENA ) + USE SIGNAL ;\nEND NETS", 1)
    paths["def"].write_text(text)


def gate_enable_on_scan_enable(paths):
    text = paths["def"].read_text().replace("( rebuffer7 Y ) ( spare_cg_clk_core_0 ENA )", "( rebuffer7 Y )", 1)
    paths["def"].write_text(text.replace("( PIN scan_en )", "( PIN scan_en ) ( spare_cg_clk_core_0 ENA )", 1))


@pytest.mark.parametrize("edit", [def_missing, def_truncated, def_unreadable_net, flop_off_chain, mix_missing,
                                  enables_missing, gate_enable_tied_low, gate_enable_own_tie_cell,
                                  gate_enable_on_scan_enable])
def test_spare_map_refuses(tmp_path, edit):
    paths = small_layout(tmp_path)
    edit(paths)
    result = write_spare_map(paths)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ERROR" in result.stderr
    assert not paths["map"].exists()
