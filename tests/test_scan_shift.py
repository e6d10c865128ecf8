# ============================================================================
# test_scan_shift.py    Scan shift simulation against broken chains
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RESULTS = Path(os.environ.get("PNR_DIR", ROOT / "build/pnr"))
NETLIST = Path(os.environ.get("OWN_NETLIST", RESULTS / "detail_place.v"))
CHAINS = Path(os.environ.get("OWN_CHAINS", NETLIST.parent / "scan_chains.txt"))
CASES = ROOT / "build/own/scan_shift_cases"
SCRIPT = ROOT / "tests/scan_shift_sim/scan_shift.py"


def run_shift(netlist, chains, name):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--chains", str(chains),
         "--work", str(CASES / name)],
        capture_output=True, text=True, timeout=2400)


@pytest.fixture(scope="module")
def netlist_text():
    assert NETLIST.exists(), f"{NETLIST} is missing: run make place first"
    assert CHAINS.exists(), f"{CHAINS} is missing: run make place first"
    return NETLIST.read_text()


@pytest.fixture(scope="module")
def chains():
    listing = {}
    for line in CHAINS.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = listing.setdefault(int(words[1]), [])
        elif words:
            current.append(words[0].replace("\\", ""))
    return listing


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

def instance_block(text, name):
    pattern = re.compile(r"^ (SDF\w+) \\?" + re.escape(name) + r" \s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    assert match, f"no scan flop {name} in the netlist"
    return match


def pin_net(block, pin):
    return re.search(r"\." + pin + r"\(([^()]*)\)", block.group(0)).group(1).strip()


def set_pin(text, name, pin, net):
    block = instance_block(text, name)
    rewired = re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda match: f"{match.group(1)}{net}{match.group(2)}",
                     block.group(0), count=1)
    return text[:block.start()] + rewired + text[block.end():]


def plain_flops(text, flops, start):
    """Three neighbours from position start on that are scan flops of their own."""
    for position in range(start, len(flops) - 3):
        names = flops[position:position + 3]
        if all(re.search(r"^ SDF\w+ \\?" + re.escape(name) + r" ", text, re.M) for name in names):
            return names
    pytest.fail("no three plain scan flops in a row")


def cut_chain(text, chains):
    flop = plain_flops(text, chains[5], 100)[0]
    return set_pin(text, flop, "SI", "1'b0")


# P -> A -> B -> N becomes P -> B -> A -> N: the chain stays whole and as
# long, so only the contents of A and B show the swap.
def swap_cells(text, chains):
    first, second, following = plain_flops(text, chains[3], 400)
    into_first = pin_net(instance_block(text, first), "SI")
    first_out = pin_net(instance_block(text, first), "QN")
    second_out = pin_net(instance_block(text, second), "QN")
    text = set_pin(text, second, "SI", into_first)
    text = set_pin(text, first, "SI", second_out)
    return set_pin(text, following, "SI", first_out)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edit, chain, failure", [
    (cut_chain, 5, r"passes no pattern from scan_in to scan_out"),
    (swap_cells, 3, r"2 flops hold the wrong bit"),
])
def test_broken_chain_fails(netlist_text, chains, edit, chain, failure):
    broken = edit(netlist_text, chains)
    assert broken != netlist_text, f"{edit.__name__} changed nothing"
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / f"{edit.__name__}.v"
    path.write_text(broken)
    result = run_shift(path, CHAINS, edit.__name__)
    assert result.returncode == 1, result.stdout
    failed = re.findall(r"^FAIL chain\s+(\d+) .*", result.stdout, re.M)
    assert failed == [str(chain)], result.stdout
    assert re.search(failure, result.stdout), result.stdout


def test_missing_listing_fails(tmp_path):
    result = run_shift(NETLIST, tmp_path / "scan_chains.txt", "missing_listing")
    assert result.returncode == 1, result.stdout
    assert "FAIL scan shift: cannot read" in result.stdout


def test_stitched_netlist_passes(netlist_text):
    result = run_shift(NETLIST, CHAINS, "stitched")
    assert result.returncode == 0, result.stdout
    assert re.search(r"^20 passed, 0 failed$", result.stdout, re.M), result.stdout
