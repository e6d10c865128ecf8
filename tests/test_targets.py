# ============================================================================
# test_targets.py    Target scripts against broken and unsuitable layouts
# ============================================================================

import os
import re
import shlex
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RESULTS = Path(os.environ.get("PNR_DIR", ROOT / "build/pnr"))
CASES = ROOT / "build/own/target_cases"
RUNNER = shlex.split(os.environ.get("TARGET_RUN", "openroad -no_init -exit"))

START_DEF = RESULTS / "scan_swap.def"
FLOORPLAN_DEF = RESULTS / "floorplan.def"
PLACED_DEF = RESULTS / "detail_place.def"
CLOCK_DEF = Path(os.environ.get("OWN_CLOCK_DEF", RESULTS / "cts.def"))
HOLD_DEF = Path(os.environ.get("OWN_HOLD_DEF", CLOCK_DEF))


def run_target(script, layout, **settings):
    environment = dict(os.environ, TARGET_INPUT=str(layout), **settings)
    result = subprocess.run([*RUNNER, str(ROOT / "tests/targets" / f"{script}.tcl")],
                            capture_output=True, text=True, env=environment, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return re.findall(r"^(PASS|FAIL) ([^:]+): (.*)$", output, re.M)


def layout_text(path):
    assert path.exists(), f"{path} is missing: build that stage first"
    return path.read_text()


def write_case(name, text):
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / f"{name}.def"
    path.write_text(text)
    return path


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


# ----------------------------------------------------------------------------
# Broken layouts
# ----------------------------------------------------------------------------

# Rows of half the length halve the core, so the start utilization doubles.
def halve_rows(text):
    return re.sub(r"^(ROW \S+ \S+ -?\d+ -?\d+ \w+ DO )(\d+)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) // 2}", text, flags=re.M)


# One flop of the first clk_core leaf is moved onto the port net, ahead of
# the whole tree, so its early arrival breaks the skew limit.
def flop_on_clock_port(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    port = re.search(r"^    - clk_core \( PIN clk_core \)", nets, re.M)
    assert port, "no clk_core port net"
    leaf = re.search(r"^    - clknet_leaf_\S+_clk_core .*?\( (\S+) CLK \)", nets, re.M | re.S)
    assert leaf, "no clk_core leaf net with a flop"
    token = f" ( {leaf.group(1)} CLK )"
    nets = nets.replace(token, "", 1)
    nets = nets.replace(port.group(0), port.group(0) + token, 1)
    return text[:start] + nets + text[end:]


# One flop of a clk_core leaf is placed at the far end of the die from its
# leaf buffer, so the long wire makes it the latest sink by far.
def flop_far_from_leaf(text):
    start, end = section(text, "NETS")
    leaf = flop = None
    for net in re.finditer(r"^    - clknet_leaf_\S+_clk_core \( (\S+) Y \)(.*?);", text[start:end], re.M | re.S):
        flop = re.search(r"\( (\S+) CLK \)", net.group(2))
        if flop:
            leaf = net
            break
    assert leaf, "no clk_core leaf net with a flop"
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    buffer = re.search(r"^    - " + re.escape(leaf.group(1)) + r" \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    assert area and buffer, "no die area or leaf buffer location"
    far_x = int(area.group(3)) - 2000 if int(buffer.group(1)) < int(area.group(3)) // 2 else int(area.group(1)) + 2000
    # Spare flops stand FIXED, the others PLACED.
    placed = re.compile(r"^(    - " + re.escape(flop.group(1)) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))",
                        re.M)
    assert placed.search(text), "flop placement not found"
    return placed.sub(lambda match: f"{match.group(1)}{far_x}{match.group(3)}", text, count=1)


# Every SRAM clock pin is moved from its tap onto a leaf net of the plain
# tree, so O1 comes out near zero.
def srams_on_plain_leaf(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    leaf = re.search(r"^    - clknet_leaf_\S+_clk_core \( \S+ Y \)", nets, re.M)
    assert leaf, "no clk_core leaf net"
    tokens = sorted(set(re.findall(r" \( \S+u_macro (?:clk|rclk|wclk) \)", nets)))
    assert len(tokens) == 14, f"{len(tokens)} SRAM clock pins found, expected 14"
    for token in tokens:
        nets = nets.replace(token, "", 1)
    nets = nets.replace(leaf.group(0), leaf.group(0) + "".join(tokens), 1)
    return text[:start] + nets + text[end:]


# One pin of an offset group is moved from its tap onto a leaf net of the
# plain tree, which takes it far from its plan but moves the group mean by a
# share only.
OFFSET_PINS = {
    "O1": r" \( \S+u_macro (?:clk|rclk|wclk) \)",
    "O2": r" \( u_time_servo\.(?:time_count|rate_trim)\S* CLK \)",
}


def one_offset_pin_on_plain_leaf(group):
    def edit(text):
        start, end = section(text, "NETS")
        nets = text[start:end]
        # A leaf net that drives flop clock pins alone: the tree also names
        # some of its inner nets leaf nets, whose arrival lies ahead of the
        # flops' and can fall inside the offset window
        comp_start, comp_end = section(text, "COMPONENTS")
        masters = dict(re.findall(r"^    - (\S+) (\S+) ", text[comp_start:comp_end], re.M))
        leaf = None
        for found in re.finditer(r"^    - (clknet_leaf_\S+_clk_core) (\( \S+ Y \))(.*?);", nets, re.M | re.S):
            sinks = re.findall(r"\( (\S+) (\S+) \)", found.group(3))
            if sinks and all(pin == "CLK" and re.match(r"S?DFF|SDF", masters.get(inst, ""))
                             for inst, pin in sinks):
                leaf = re.search(r"^    - " + re.escape(found.group(1)) + r" \( \S+ Y \)", nets, re.M)
                break
        assert leaf, "no clk_core leaf net that drives flops alone"
        taps = re.findall(r"^    - " + group + r"_tap_\S+ \( " + group + r"_tap_\S+ Y \)(.*?);", nets, re.M | re.S)
        tokens = [found for body in taps for found in re.findall(OFFSET_PINS[group], body)]
        assert tokens, f"no {group} pin on an {group} tap"
        nets = nets.replace(tokens[0], "", 1)
        nets = nets.replace(leaf.group(0), leaf.group(0) + tokens[0], 1)
        return text[:start] + nets + text[end:]
    edit.__name__ = f"one_{group.lower()}_pin_on_plain_leaf"
    return edit


# Every AND-OR and OR-AND cell, inverting or not, takes a name that hold
# repair would give it. Release 1.2 maps most of its multiplexers to OAI22
# cells, so the AND-OR cells alone came to 6.9% of the area (run 022).
def rename_as_hold(text):
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    names = re.findall(r"^    - (\S+) (?:AO|OA)I?\d\w*_ASAP7_75t_\w+ ", components, re.M)
    renamed = {name: f"hold{9000000 + index}" for index, name in enumerate(names)}
    components = re.sub(r"^(    - )(\S+)( )", lambda match: match.group(1) + renamed.get(
        match.group(2), match.group(2)) + match.group(3), components, flags=re.M)
    net_start, net_end = section(text, "NETS")
    nets = re.sub(r"\( (\S+) (\S+) \)", lambda match: f"( {renamed.get(match.group(1), match.group(1))} "
                  f"{match.group(2)} )", text[net_start:net_end])
    return text[:start] + components + text[end:net_start] + nets + text[net_end:]


# Every RVT logic cell becomes its SLVT twin.
def all_slvt(text):
    start, end = section(text, "COMPONENTS")
    components = re.sub(r"^(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R ", r"\1SL ",
                        text[start:end], flags=re.M)
    return text[:start] + components + text[end:]


# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("script, source, edit, failure", [
    ("start_utilization", START_DEF, halve_rows, "utilization"),
    ("clock_tree", CLOCK_DEF, flop_on_clock_port, "skew clk_core SS"),
    ("clock_tree", CLOCK_DEF, flop_far_from_leaf, "goal insertion clk_core SS"),
    ("clock_tree", CLOCK_DEF, srams_on_plain_leaf, "offset O1 SS"),
    ("hold_buffers", HOLD_DEF, rename_as_hold, "hold_buffers"),
    ("slvt_share", PLACED_DEF, all_slvt, "slvt"),
])
def test_broken_layout_misses(script, source, edit, failure):
    text = layout_text(source)
    broken = edit(text)
    assert broken != text, f"{edit.__name__} changed nothing"
    status, output = run_target(script, write_case(edit.__name__, broken), TARGET_CORNER="SS")
    assert status == 1, output
    failed = [name for verdict, name, _ in verdicts(output) if verdict == "FAIL"]
    assert failure in failed, output


# A pin off plan fails its group even while the group mean stays within
# the window.
@pytest.mark.parametrize("group, plan", [("O1", -70.0), ("O2", -50.0)])
def test_one_offset_pin_off_plan(group, plan):
    text = layout_text(CLOCK_DEF)
    edit = one_offset_pin_on_plain_leaf(group)
    broken = edit(text)
    assert broken != text, f"{edit.__name__} changed nothing"
    status, output = run_target("clock_tree", write_case(edit.__name__, broken), TARGET_CORNER="SS")
    assert status == 1, output
    failed = [name for verdict, name, _ in verdicts(output) if verdict == "FAIL"]
    assert f"offset {group} SS" in failed, output
    mean = re.search(rf"^{group} +\d+ +{plan:.1f} +(-?[0-9.]+) ", output, re.M)
    assert mean, output
    assert abs(float(mean.group(1)) - plan) <= 20.0, output
    within = re.search(rf"^FAIL offset {group} SS: (\d+) of (\d+) pins within ", output, re.M)
    assert within and int(within.group(1)) < int(within.group(2)), output


# ----------------------------------------------------------------------------
# Inputs that cannot be judged
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("script, layout, reason", [
    ("start_utilization", FLOORPLAN_DEF, "holds no scan flops"),
    ("clock_tree", PLACED_DEF, "so its tree is not built"),
    ("hold_buffers", PLACED_DEF, "so its tree is not built"),
])
def test_unsuitable_layout_cannot_be_judged(script, layout, reason):
    assert layout.exists(), f"{layout} is missing: build that stage first"
    status, output = run_target(script, layout)
    assert status == 2, output
    assert re.search(r"^FAIL \w+: cannot judge, .*" + re.escape(reason), output, re.M), output


@pytest.mark.parametrize("script", ["start_utilization", "clock_tree", "hold_buffers", "slvt_share"])
def test_missing_layout_cannot_be_judged(script, tmp_path):
    status, output = run_target(script, tmp_path / "absent.odb")
    assert status == 2, output
    assert re.search(r"^FAIL \w+: cannot judge, cannot read ", output, re.M), output
