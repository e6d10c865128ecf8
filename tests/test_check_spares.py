# ============================================================================
# test_check_spares.py    Spare cell check against broken layouts
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares as cs  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = Path(os.environ.get("PNR_DIR", ROOT / "build/pnr"))
REAL_DEF = Path(os.environ.get("OWN_SPARE_DEF", RESULTS / "final.def"))
REAL_CHAINS = Path(os.environ.get("OWN_CHAINS", RESULTS / "scan_chains.txt"))


def run_check(layout, chains, settings=None, *options):
    command = [sys.executable, str(ROOT / "tests/check_spares.py"), "--def", str(layout), "--chains", str(chains)]
    if settings:
        command += ["--settings", str(settings)]
    return subprocess.run(command + [str(option) for option in options],
                          capture_output=True, text=True, timeout=600)


def failed_checks(result):
    return re.findall(r"^FAIL (\S+):", result.stdout, re.M)


# ----------------------------------------------------------------------------
# DEF edits
# ----------------------------------------------------------------------------

# Each edit works line by line, so that a routed DEF of the full design takes
# seconds. Names are given as the DEF writes them.

CONNECTION = re.compile(r" \( (\S+) (\S+) \)")


def edit_def(text, drop=(), move=None, unplug=(), plug=None, new_nets=(), add=()):
    """Drops, moves or adds components, takes pins off their nets, puts pins on nets."""
    drop, move, unplug, plug = set(drop), move or {}, set(unplug), plug or {}
    out, section, dropped = [], None, 0
    for line in text.splitlines(keepends=True):
        stripped = line.lstrip()
        words = stripped.split(None, 3)
        if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) > 2 and words[2] == ";":
            section = words[0]
        elif stripped.startswith("END "):
            if section == "COMPONENTS":
                out += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n" for name, master, x, y in add]
            if section == "NETS" and new_nets:
                out += [f"    - {net}" + "".join(f" ( {a} {b} )" for a, b in pins) + " + USE SIGNAL ;\n"
                        for net, pins in new_nets]
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            name = words[1]
            if name in drop:
                dropped += 1
                continue
            if name in move:
                dx, dy = move[name]
                line = re.sub(r"\( (-?\d+) (-?\d+) \)",
                              lambda m: f"( {int(m.group(1)) + dx} {int(m.group(2)) + dy} )", line, count=1)
        elif section == "NETS" and (stripped.startswith("- ") or stripped.startswith("(")):
            if drop or unplug:
                line = CONNECTION.sub(lambda m: "" if m.group(1) in drop or (m.group(1), m.group(2)) in unplug
                                      else m.group(0), line)
            if stripped.startswith("- ") and words[1] in plug:
                head = line[: line.index(words[1]) + len(words[1])]
                line = head + "".join(f" ( {a} {b} )" for a, b in plug[words[1]]) + line[len(head):]
        out.append(line)
    text = "".join(out)
    if dropped or add:
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - dropped + len(add)} ;",
                      text, count=1, flags=re.M)
    if new_nets:
        text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + len(new_nets)} ;",
                      text, count=1, flags=re.M)
    return text


def edit_chains(text, drop=(), add=None):
    """Takes flops off their chains, or adds them at the end of a chain."""
    chains, order = {}, []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = (words[1], words[2])
            chains[current] = []
            order.append(current)
        elif words:
            chains[current].append(words[0])
    for flop in drop:
        for flops in chains.values():
            if flop in flops:
                flops.remove(flop)
    for chain, flops in (add or {}).items():
        key = next(key for key in order if key[0] == str(chain))
        chains[key] += flops
    lines = []
    for key in order:
        lines.append(f"chain {key[0]} {key[1]} {len(chains[key])}")
        lines += chains[key]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Synthetic layout
# ----------------------------------------------------------------------------

# A core of 120 by 30 um with four spare groups 30 um apart and three more
# beside them. The three extra groups lift the share from 0.6% to 1.0%, and
# none of them is needed for reach. The west strip holds the clk_reg and
# clk_tod flops and group g000, whose two spare flops hang on clk_reg and on
# the clk_tod tree without a gate. The clk_core flops stay west of x = 95 um
# so that group g003 is needed only for the reach of other cells. Two clk_core
# spare gates share the other groups. One takes its enable through a repair
# buffer, and the core reset flop shares its name with its scan mux and the
# tie cell of its set pin, as in the layout.

SPARE_MIX = [
    ("inv", "INVx2_ASAP7_75t_R", 2), ("buf", "BUFx2_ASAP7_75t_R", 1), ("nand", "NAND2xp5_ASAP7_75t_R", 2),
    ("nor", "NOR2xp67_ASAP7_75t_R", 2), ("aoi", "AOI22xp5_ASAP7_75t_R", 1),
    ("oai", "OAI22xp5_ASAP7_75t_R", 1), ("xor", "XOR2xp5_ASAP7_75t_R", 1), ("ao", "AO22x1_ASAP7_75t_R", 1),
    ("flop", "SDFHx1_ASAP7_75t_R", 2), ("tiehi", "TIEHIx1_ASAP7_75t_R", 1), ("tielo", "TIELOx1_ASAP7_75t_R", 1),
]
INPUTS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"],
          "OAI22": ["A1", "A2", "B1", "B2"], "XOR2": ["A", "B"], "AO22": ["A1", "A2", "B1", "B2"]}
# Location and spare gate of each group, None in the strip
GROUPS = {"g000": (25, 25, None), "g001": (55, 25, 0), "g002": (85, 25, 1), "g003": (115, 25, 1),
          "g004": (56, 21, 0), "g005": (86, 21, 1), "g006": (70, 27, 0)}
STRIP_CLOCK_NETS = {"clk_reg": "clk_reg", "clk_tod": "clknet_0_clk_tod"}
EXTRA_GROUPS = ["g004", "g005", "g006"]
UNITS = 1000


RESET_FLOPS = {"clk_core": "u_core_reset_sync.stage2$_DFF_PN0_", "clk_reg": "u_reg_reset_sync.stage2$_DFF_PN0_"}
ENABLE_PATTERNS = {"clk_core": "u_core_reset_sync.stage2*"}
GATE_COUNTS = {"clk_core": 2}


def synthetic_settings(gate_counts=None):
    mix = "\n".join(f"    {kind:<6} {master:<22} {count}" for kind, master, count in SPARE_MIX)
    enables = "\n".join(f"    {clock:<9} {pattern}" for clock, pattern in ENABLE_PATTERNS.items())
    counts = "\n".join(f"    {clock:<9} {count}" for clock, count in (gate_counts or GATE_COUNTS).items())
    return (f"set scan_enable_port scan_en\nset edge_strip 20.0\nset west_strip_clocks {{clk_reg clk_tod}}\n"
            f"set spare_mix {{\n{mix}\n}}\nset spare_gate_enables {{\n{enables}\n}}\n"
            f"set spare_clock_gates {{\n{counts}\n}}\n")


def synthetic_layout():
    """DEF and scan chains of a small layout with spare groups."""
    components, nets, chains = [], {}, {"clk_core": [], "clk_reg": [], "clk_tod": []}

    def place(name, master, x, y):
        components.append(f"    - {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) N ;")

    def connect(net, name, pin):
        nets.setdefault(net, []).append((name, pin))

    # Clock and scan enable buffers, a clock gate of the design
    place("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_R", 70, 11)
    connect("clk_core", "clkbuf_0_clk_core", "A")
    connect("clknet_0_clk_core", "clkbuf_0_clk_core", "Y")
    place("clkbuf_0_clk_tod", "BUFx4_ASAP7_75t_R", 12, 11)
    connect("clk_tod", "clkbuf_0_clk_tod", "A")
    connect("clknet_0_clk_tod", "clkbuf_0_clk_tod", "Y")
    place("scan_en_buffer", "BUFx4_ASAP7_75t_R", 60, 11)
    connect("scan_en", "scan_en_buffer", "A")
    connect("scan_en_buf", "scan_en_buffer", "Y")
    place("u_gate", "ICGx1_ASAP7_75t_R", 90, 11)
    connect("clknet_0_clk_core", "u_gate", "CLK")
    connect("scan_en_buf", "u_gate", "SE")
    connect("gated_clock", "u_gate", "GCLK")

    # Reset synchronizer flops of the two domains
    core_flop, register_flop = RESET_FLOPS["clk_core"], RESET_FLOPS["clk_reg"]
    place(core_flop, "DFFASRHQNx1_ASAP7_75t_R", 63, 11)
    connect("clknet_0_clk_core", core_flop, "CLK")
    connect("_core_reset_", core_flop, "QN")
    place(f"{core_flop}_scan_mux", "AO22x1_ASAP7_75t_R", 65, 11)
    connect("_core_reset_", f"{core_flop}_scan_mux", "A1")
    place(f"{core_flop}_7", "TIEHIx1_ASAP7_75t_R", 66.5, 11)
    connect("_core_set_", f"{core_flop}_7", "H")
    connect("_core_set_", core_flop, "SETN")
    place("rebuffer1", "BUFx2_ASAP7_75t_R", 67.5, 11)
    connect("_core_reset_", "rebuffer1", "A")
    connect("net1", "rebuffer1", "Y")
    place(register_flop, "DFFASRHQNx1_ASAP7_75t_R", 14, 11)
    connect("clk_reg", register_flop, "CLK")
    connect("_reg_reset_", register_flop, "QN")

    # Spare clock gates of clk_core
    for number, (x, enable) in enumerate(((60, "net1"), (95, "_core_reset_"))):
        gate = f"spare_cg_clk_core_{number}"
        place(gate, "ICGx1_ASAP7_75t_R", x, 30)
        connect("clknet_0_clk_core", gate, "CLK")
        connect("scan_en", gate, "SE")
        connect(enable, gate, "ENA")
        connect(f"{gate}_gclk", gate, "GCLK")

    # Spare groups in two rows of cells around their location
    for group, (gx, gy, gate) in GROUPS.items():
        slot = 0
        flops = 0
        for kind, master, count in SPARE_MIX:
            for index in range(count):
                name = f"spare_{group}_{kind}" + (str(index) if kind not in ("tiehi", "tielo") else "")
                place(name, master, gx - 1.5 + 0.5 * (slot % 6), gy + 0.27 * (slot // 6))
                slot += 1
                if kind == "tiehi":
                    connect(f"spare_{group}_high", name, "H")
                elif kind == "tielo":
                    connect(f"spare_{group}_low", name, "L")
                elif kind == "flop":
                    connect(f"spare_{group}_low", name, "D")
                    connect("scan_en_buf", name, "SE")
                    if gate is None:
                        clock = list(STRIP_CLOCK_NETS)[flops]
                        connect(STRIP_CLOCK_NETS[clock], name, "CLK")
                        chains[clock].append(name)
                    else:
                        connect(f"spare_cg_clk_core_{gate}_gclk", name, "CLK")
                        chains["clk_core"].append(name)
                    flops += 1
                else:
                    for number, pin in enumerate(INPUTS[cs.function_of(master)]):
                        connect(f"spare_{group}_{'high' if number % 2 else 'low'}", name, pin)

    # Flops and logic on a lattice over the core
    for column in range(78):
        for row in range(49):
            x, y = 11 + 1.5 * column, 12 + 0.54 * row
            name = f"cell_{column}_{row}"
            if x < 28 and row % 2 == 0:
                clock = "clk_reg" if row % 4 == 0 else "clk_tod"
                place(name, "SDFHx1_ASAP7_75t_R", x, y)
                connect(STRIP_CLOCK_NETS[clock], name, "CLK")
                connect("scan_en_buf", name, "SE")
                chains[clock].append(name)
            elif 40 <= x < 95 and row % 2 == 0:
                place(name, "SDFHx1_ASAP7_75t_R", x, y)
                connect("gated_clock" if row % 4 == 0 else "clknet_0_clk_core", name, "CLK")
                connect("scan_en_buf", name, "SE")
                chains["clk_core"].append(name)
            elif row % 3 == 0:
                place(name, "NAND2xp5_ASAP7_75t_R", x, y)
                connect(f"{name}_in", name, "A")
            else:
                place(name, "BUFx24_ASAP7_75t_R", x, y)

    # Cells that the checks leave aside
    for row in range(0, 111, 10):
        place(f"TAP_TAPCELL_ROW_{row}", "TAPCELL_ASAP7_75t_R", 10, 10 + 0.27 * row)
    place("FILLER_0", "FILLERxp5_ASAP7_75t_R", 129.9, 39.69)
    place("DECAP_0", "DECAPx10_ASAP7_75t_R", 128.0, 39.69)
    place("u_list", "fakeram_256x64", 150, 5)

    ports = [("clk_core", 70, 0), ("clk_reg", 0, 20), ("clk_tod", 0, 22), ("scan_en", 0, 24)]
    rows = [f"ROW ROW_{row} asap7sc7p5t {10 * UNITS} {round((10 + 0.27 * row) * UNITS)} "
            f"{'FS' if row % 2 else 'N'} DO 2222 BY 1 STEP 54 0 ;" for row in range(111)]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN synthetic ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {200 * UNITS} {50 * UNITS} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", f"PINS {len(ports)} ;"]
    for port, x, y in ports:
        lines += [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  "        + LAYER M4 ( -36 0 ) ( 36 72 )", f"        + PLACED ( {x * UNITS} {y * UNITS} ) N ;"]
        nets.setdefault(port, []).insert(0, ("PIN", port))
    lines += ["END PINS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 10000 10000 ) ( 130000 10000 ) ;", "END SPECIALNETS",
              f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net}" + "".join(f" ( {a} {b} )" for a, b in pins))
        lines.append("      + USE SIGNAL ;" if net not in ("clk_core", "clk_reg") else
                     "      + ROUTED M4 ( 1000 2000 ) ( 3000 * )\n      NEW M5 ( 3000 2000 ) ( * 4000 ) ;")
    lines += ["END NETS", "END DESIGN"]
    chain_lines = []
    for number, (clock, flops) in enumerate(chains.items()):
        chain_lines += [f"chain {number} {clock} {len(flops)}", *flops]
    return "\n".join(lines) + "\n", "\n".join(chain_lines) + "\n"


@pytest.fixture(scope="module")
def synthetic(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spares")
    layout, chains = synthetic_layout()
    (folder / "layout.def").write_text(layout)
    (folder / "scan_chains.txt").write_text(chains)
    (folder / "settings.tcl").write_text(synthetic_settings())
    return folder


def run_synthetic(folder, layout=None, chains=None, *options):
    layout_path, chains_path = folder / "layout.def", folder / "scan_chains.txt"
    if layout is not None:
        layout_path = folder / "case.def"
        layout_path.write_text(layout)
    if chains is not None:
        chains_path = folder / "case_chains.txt"
        chains_path.write_text(chains)
    return run_check(layout_path, chains_path, folder / "settings.tcl", *options)


def test_synthetic_layout_passes(synthetic):
    result = run_synthetic(synthetic)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(re.findall(r"^PASS ", result.stdout, re.M)) == 11, result.stdout


def group_names(group):
    return [f"spare_{group}_{kind}" + (str(index) if kind not in ("tiehi", "tielo") else "")
            for kind, _, count in SPARE_MIX for index in range(count)]


# Each case breaks one rule in a copy of the synthetic layout: (DEF edits,
# chain edits, failing check or checks).
SYNTHETIC_CASES = {
    "incomplete_group": ({"drop": ["spare_g004_xor0"]}, None, "groups"),
    "share_under_band": ({"drop": [name for group in EXTRA_GROUPS for name in group_names(group)]}, None, "share"),
    "group_moved_away": ({"move": {name: (1000 * UNITS, 0) for name in group_names("g003")}}, None, "reach"),
    # The moved flop is the only clk_reg spare flop, so its reach goes too.
    "west_flop_on_clk_core": ({"unplug": [("spare_g000_flop0", "CLK")],
                               "plug": {"spare_cg_clk_core_0_gclk": [("spare_g000_flop0", "CLK")]}},
                              {"drop": ["spare_g000_flop0"], "add": {0: ["spare_g000_flop0"]}},
                              ["flop-reach", "flop-clocks"]),
    "strip_flop_behind_gate": ({"unplug": [("spare_g000_flop0", "CLK")],
                                "add": [("spare_cg_clk_reg_0", "ICGx1_ASAP7_75t_R", 20000, 30000)],
                                "plug": {"clk_reg": [("spare_cg_clk_reg_0", "CLK")],
                                         "_reg_reset_": [("spare_cg_clk_reg_0", "ENA")],
                                         "scan_en": [("spare_cg_clk_reg_0", "SE")]},
                                "new_nets": [("spare_cg_clk_reg_0_gclk", [("spare_cg_clk_reg_0", "GCLK"),
                                                                          ("spare_g000_flop0", "CLK")])]},
                               None, "clock-gates"),
    "clk_reg_flop_out_of_reach": ({"unplug": [("cell_40_0", "CLK")], "plug": {"clk_reg": [("cell_40_0", "CLK")]}},
                                  None, "flop-reach"),
    "input_untied": ({"unplug": [("spare_g001_nand0", "A")]}, None, "inputs"),
    "output_connected": ({"unplug": [("cell_60_3", "A")],
                          "new_nets": [("spare_probe", [("spare_g001_inv0", "Y"), ("cell_60_3", "A")])]},
                         None, "outputs"),
    "flop_off_chains": ({}, {"drop": ["spare_g002_flop1"]}, "chains"),
    "enable_on_group_tie": ({"unplug": [("spare_cg_clk_core_0", "ENA")],
                             "plug": {"spare_g001_low": [("spare_cg_clk_core_0", "ENA")]}}, None, "clock-gates"),
    "enable_on_own_tie_cell": ({"unplug": [("spare_cg_clk_core_1", "ENA")],
                                "add": [("spare_cg_clk_core_1_tielo", "TIELOx1_ASAP7_75t_R", 96200, 30000)],
                                "new_nets": [("spare_cg_clk_core_1_low", [("spare_cg_clk_core_1_tielo", "L"),
                                                                         ("spare_cg_clk_core_1", "ENA")])]},
                               None, ["groups", "clock-gates"]),
    "enable_on_scan_enable": ({"unplug": [("spare_cg_clk_core_0", "ENA")],
                               "plug": {"scan_en_buf": [("spare_cg_clk_core_0", "ENA")]}}, None, "clock-gates"),
    "enable_of_other_domain": ({"unplug": [("spare_cg_clk_core_1", "ENA")],
                                "plug": {"_reg_reset_": [("spare_cg_clk_core_1", "ENA")]}}, None, "clock-gates"),
    "enable_inverted": ({"unplug": [("spare_cg_clk_core_0", "ENA")],
                         "add": [("reset_inverter", "INVx2_ASAP7_75t_R", 68500, 11000)],
                         "plug": {"_core_reset_": [("reset_inverter", "A")]},
                         "new_nets": [("reset_inverted", [("reset_inverter", "Y"), ("spare_cg_clk_core_0", "ENA")])]},
                        None, "clock-gates"),
    "enable_open": ({"unplug": [("spare_cg_clk_core_1", "ENA")]}, None, "clock-gates"),
}


@pytest.mark.parametrize("case", SYNTHETIC_CASES)
def test_broken_synthetic_layout_fails(synthetic, case):
    def_edits, chain_edits, failure = SYNTHETIC_CASES[case]
    failures = failure if isinstance(failure, list) else [failure]
    text = (synthetic / "layout.def").read_text()
    broken = edit_def(text, **def_edits) if def_edits else None
    assert broken != text, f"{case} changed nothing in the DEF"
    chains = None
    if chain_edits:
        original = (synthetic / "scan_chains.txt").read_text()
        chains = edit_chains(original, **chain_edits)
        assert chains != original, f"{case} changed nothing in the chains"
    result = run_synthetic(synthetic, broken, chains)
    assert result.returncode == 1, result.stdout + result.stderr
    assert failed_checks(result) == failures, result.stdout


def test_synthetic_cell_area_over_limit_fails(synthetic):
    area = cell_area(run_synthetic(synthetic))
    result = run_synthetic(synthetic, None, None, "--cell-area-max", f"{area - 1:.1f}")
    assert result.returncode == 1, result.stdout
    assert failed_checks(result) == ["cell-area"], result.stdout


def cell_area(result):
    match = re.search(r"^PASS cell-area: ([\d,.]+) um2", result.stdout, re.M)
    assert match, result.stdout
    return float(match.group(1).replace(",", ""))


# Inputs that the check cannot read: exit 2 with the reason
def test_missing_def_stops(synthetic):
    result = run_check(synthetic / "none.def", synthetic / "scan_chains.txt", synthetic / "settings.tcl")
    assert result.returncode == 2 and "does not exist" in result.stdout, result.stdout


def test_missing_chains_stop(synthetic):
    result = run_check(synthetic / "layout.def", synthetic / "none.txt", synthetic / "settings.tcl")
    assert result.returncode == 2 and "scan chains" in result.stdout, result.stdout


def test_truncated_def_stops(synthetic):
    text = (synthetic / "layout.def").read_text()
    result = run_synthetic(synthetic, text[: text.index("END NETS") - 200])
    assert result.returncode == 2 and "truncated" in result.stdout, result.stdout


def test_unreadable_component_stops(synthetic):
    text = (synthetic / "layout.def").read_text()
    broken = re.sub(r"(- cell_0_0 SDFHx1_ASAP7_75t_R \+ PLACED \( )\d+", r"\1x", text, count=1)
    assert broken != text
    result = run_synthetic(synthetic, broken)
    assert result.returncode == 2 and "cannot read a component" in result.stdout, result.stdout


def test_settings_without_mix_stop(synthetic):
    (synthetic / "bare.tcl").write_text(synthetic_settings().split("set spare_mix")[0])
    result = run_check(synthetic / "layout.def", synthetic / "scan_chains.txt", synthetic / "bare.tcl")
    assert result.returncode == 2 and "spare_mix" in result.stdout, result.stdout


def test_settings_without_enables_stop(synthetic):
    (synthetic / "no_enables.tcl").write_text(synthetic_settings().split("set spare_gate_enables")[0])
    result = run_check(synthetic / "layout.def", synthetic / "scan_chains.txt", synthetic / "no_enables.tcl")
    assert result.returncode == 2 and "spare_gate_enables" in result.stdout, result.stdout


def test_enable_pattern_of_no_flop_fails(synthetic):
    settings = synthetic_settings().replace("u_core_reset_sync.stage2*", "u_core_reset_sync.stage3*")
    (synthetic / "other_enables.tcl").write_text(settings)
    result = run_check(synthetic / "layout.def", synthetic / "scan_chains.txt", synthetic / "other_enables.tcl")
    assert result.returncode == 1 and failed_checks(result) == ["clock-gates"], result.stdout
    assert "matches 0 flops" in result.stdout, result.stdout


def test_settings_without_gate_counts_stop(synthetic):
    (synthetic / "no_counts.tcl").write_text(synthetic_settings().split("set spare_clock_gates")[0])
    result = run_check(synthetic / "layout.def", synthetic / "scan_chains.txt", synthetic / "no_counts.tcl")
    assert result.returncode == 2 and "spare_clock_gates" in result.stdout, result.stdout


def test_strip_flop_behind_gate_named(synthetic):
    def_edits, _, _ = SYNTHETIC_CASES["strip_flop_behind_gate"]
    result = run_synthetic(synthetic, edit_def((synthetic / "layout.def").read_text(), **def_edits))
    assert "spare_g000_flop0 of clk_reg, which has no spare gates, behind spare_cg_clk_reg_0" in result.stdout, \
        result.stdout


def test_gate_count_against_settings_fails(synthetic):
    (synthetic / "more_gates.tcl").write_text(synthetic_settings({"clk_core": GATE_COUNTS["clk_core"] + 1}))
    result = run_check(synthetic / "layout.def", synthetic / "scan_chains.txt", synthetic / "more_gates.tcl")
    assert result.returncode == 1 and failed_checks(result) == ["clock-gates"], result.stdout
    assert f"clk_core has {GATE_COUNTS['clk_core']} of {GATE_COUNTS['clk_core'] + 1}" in result.stdout, \
        result.stdout


# ----------------------------------------------------------------------------
# Real layout
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def real():
    assert REAL_DEF.is_file(), f"{REAL_DEF} is missing: run the layout, or name a DEF in OWN_SPARE_DEF"
    assert REAL_CHAINS.is_file(), f"{REAL_CHAINS} is missing: run the layout, or name them in OWN_CHAINS"
    layout = cs.read_inputs(REAL_DEF, ROOT / "flow/settings.tcl", cs.platform_lefs())
    return {"text": REAL_DEF.read_text(), "chains": REAL_CHAINS.read_text(), "layout": layout}


def run_real(tmp_path, layout_text=None, chains_text=None, *options):
    layout_path, chains_path = REAL_DEF, REAL_CHAINS
    if layout_text is not None:
        layout_path = tmp_path / "case.def"
        layout_path.write_text(layout_text)
    if chains_text is not None:
        chains_path = tmp_path / "case_chains.txt"
        chains_path.write_text(chains_text)
    try:
        return run_check(layout_path, chains_path, None, *options)
    finally:
        if layout_text is not None:
            layout_path.unlink()


def test_real_layout_passes(real, tmp_path):
    result = run_real(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


class Cover:
    """Which groups and spare flops each cell and flop of the layout has in reach."""

    def __init__(self, layout):
        self.layout = layout
        self.groups = cs.complete_groups(layout)
        locations = [(*cs.group_location(layout, group), group) for group in self.groups]
        cells = [layout.centre(name) for name in layout.standard if not name.startswith("spare_")]
        self.cells = self.covering(cells, locations)
        self.flops = []
        for clock in {layout.clock(flop) for flop in cs.spare_flops(layout)}:
            targets = [(*layout.centre(flop), cs.GROUP_NAME.match(flop).group(1))
                       for flop in cs.spare_flops(layout) if layout.clock(flop) == clock]
            points = [layout.centre(name) for name in cs.design_flops(layout) if layout.clock(name) == clock]
            self.flops += self.covering(points, targets)

    @staticmethod
    def covering(points, targets):
        grid = cs.Grid(targets)
        found = []
        for x, y in points:
            column, row = int(x // grid.size), int(y // grid.size)
            near = {group for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for px, py, group in grid.buckets.get((column + dx, row + dy), ())
                    if abs(px - x) + abs(py - y) <= grid.size}
            found.append(near)
        return found

    def spared(self, removed, flops=True):
        """True when every cell (and flop) keeps a target with the groups removed."""
        lists = self.cells + (self.flops if flops else [])
        return all(near - removed for near in lists)


@pytest.fixture(scope="module")
def cover(real):
    return Cover(real["layout"])


def test_real_incomplete_group_fails(real, cover, tmp_path):
    spare = [group for group in cover.groups if cover.spared({group}, flops=False)]
    group = (spare or cover.groups)[0]
    kind = next(kind for kind in real["layout"].groups[group] if kind not in (cs.FLOP_KIND, *cs.TIE_KINDS))
    result = run_real(tmp_path, edit_def(real["text"], drop=real["layout"].groups[group][kind][:1]))
    expected = ["groups"] if spare else ["groups", "reach"]
    assert failed_checks(result) == expected, result.stdout


def test_real_share_under_band_fails(real, cover, tmp_path):
    layout = real["layout"]
    total = sum(layout.area(name) for name in layout.standard)
    spare = sum(layout.area(name) for name in layout.standard if name.startswith("spare_"))
    removed, names = set(), []
    for group in cover.groups:
        if spare / total < 0.0079:
            break
        if cover.spared(removed | {group}):
            removed.add(group)
            group_cells = [name for kinds in layout.groups[group].values() for name in kinds]
            names += group_cells
            area = sum(layout.area(name) for name in group_cells)
            spare, total = spare - area, total - area
    assert spare / total < 0.0079, f"only {len(removed)} groups can go without losing reach"
    result = run_real(tmp_path, edit_def(real["text"], drop=names))
    assert failed_checks(result) == ["share"], result.stdout


def test_real_group_moved_away_fails(real, cover, tmp_path):
    layout = real["layout"]
    needed = [group for group in cover.groups if not cover.spared({group}, flops=False)
              and all(near - {group} for near in cover.flops)
              and not any(layout.in_west_strip(name) for name in cs.spare_flops(layout, [group]))]
    assert needed, "no group that only the reach of cells needs"
    names = [name for kinds in layout.groups[needed[0]].values() for name in kinds]
    result = run_real(tmp_path, edit_def(real["text"], move={name: (2000 * 1000, 0) for name in names}))
    assert failed_checks(result) == ["reach"], result.stdout


def test_real_west_flop_on_clk_core_fails(real, cover, tmp_path):
    layout = real["layout"]
    west = [flop for flop in cs.spare_flops(layout) if layout.in_west_strip(flop)]
    assert west, "no spare flop in the west strip"
    gate = next(gate for gate in layout.gates if layout.clock(gate) == cs.CORE_CLOCK)
    clock_net = layout.design.net_of[(gate, "GCLK")]
    flop = west[0]
    chains = cs.read_chains(REAL_CHAINS)
    core_chain = next(chain for chain, clock in chains.values() if clock == cs.CORE_CLOCK)
    broken = edit_def(real["text"], unplug=[(flop, "CLK")], plug={clock_net: [(flop, "CLK")]})
    moved = edit_chains(real["chains"], drop=[flop], add={core_chain: [flop]})
    result = run_real(tmp_path, broken, moved)
    assert "flop-clocks" in failed_checks(result), result.stdout
    assert set(failed_checks(result)) <= {"flop-clocks", "flop-reach"}, result.stdout


# Names that the DEF writes as they are: it escapes brackets, not dots or dollars
def simple(name):
    return re.fullmatch(r"[A-Za-z0-9_.$]+", name) is not None


def test_real_clk_reg_flop_out_of_reach_fails(real, tmp_path):
    layout = real["layout"]
    far = [name for name in cs.design_flops(layout) if simple(name) and layout.clock(name) == cs.CORE_CLOCK
           and layout.centre(name)[0] - layout.core_west > 200]
    assert far, "no clk_core flop far from the west strip"
    register_net = layout.design.ports["clk_reg"][1]
    broken = edit_def(real["text"], unplug=[(far[0], "CLK")], plug={register_net: [(far[0], "CLK")]})
    result = run_real(tmp_path, broken)
    assert failed_checks(result) == ["flop-reach"], result.stdout


def test_real_input_untied_fails(real, tmp_path):
    layout = real["layout"]
    gate = cs.spare_gate_cells(layout)[0]
    result = run_real(tmp_path, edit_def(real["text"], unplug=[(gate, layout.pins(gate, "INPUT")[0])]))
    assert failed_checks(result) == ["inputs"], result.stdout


def test_real_output_connected_fails(real, tmp_path):
    layout = real["layout"]
    gate = cs.spare_gate_cells(layout)[0]
    output = layout.pins(gate, "OUTPUT")[0]
    load = next(name for name, (master, *_) in layout.design.components.items()
                if master.startswith("NAND2") and simple(name) and not name.startswith("spare_")
                and (name, "A") in layout.design.net_of)
    broken = edit_def(real["text"], unplug=[(load, "A")], new_nets=[("spare_probe", [(gate, output), (load, "A")])])
    result = run_real(tmp_path, broken)
    assert failed_checks(result) == ["outputs"], result.stdout


def test_real_enable_tied_low_fails(real, tmp_path):
    layout = real["layout"]
    gate = sorted(layout.gates)[0]
    tie_net = f"spare_g{sorted(cs.complete_groups(layout))[0]}_low"
    broken = edit_def(real["text"], unplug=[(gate, "ENA")], plug={tie_net: [(gate, "ENA")]})
    result = run_real(tmp_path, broken)
    assert failed_checks(result) == ["clock-gates"], result.stdout
    assert f"{gate}/ENA on {tie_net}" in result.stdout, result.stdout


def test_real_flop_off_chains_fails(real, tmp_path):
    flop = cs.spare_flops(real["layout"])[0]
    result = run_real(tmp_path, None, edit_chains(real["chains"], drop=[flop]))
    assert failed_checks(result) == ["chains"], result.stdout


def test_real_cell_area_over_limit_fails(real, tmp_path):
    area = cell_area(run_real(tmp_path))
    result = run_real(tmp_path, None, None, "--cell-area-max", f"{area - 1:.1f}")
    assert failed_checks(result) == ["cell-area"], result.stdout
