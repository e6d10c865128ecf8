# ============================================================================
# test_port_timing.py    Port group timing on small written views
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/port_timing.py"

INPUT_PIN = """    pin("{name}") {{
      direction : input;
      timing() {{
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_1) {{
 values("{setup},1,1");
        }}
      }}
      timing() {{
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_1) {{
 values("{hold},1,1");
        }}
      }}
    }}
"""

OUTPUT_PIN = """    pin("{name}") {{
      direction : output;
      timing() {{
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {{
 values("{delay},1,1");
        }}
        rise_transition(template_2) {{
 values("7.5,1,1");
        }}
      }}
    }}
"""

GROUP_PORTS = [("sw_tx_data[0]", "input"), ("sw_rx_data[0]", "output"),
               ("phy_rx_data[0]", "input"), ("phy_tx_data[0]", "output"),
               ("reg_addr[0]", "input"), ("reg_rdata[0]", "output"), ("tod_time[0]", "input")]


def view(tmp_path, name, ports, shift=0.0):
    text = "library (block) {\n  cell (harmonium_tsb) {\n"
    for port, direction in ports:
        if direction == "input":
            text += INPUT_PIN.format(name=port, setup=100 + shift, hold=50 + shift)
        else:
            text += OUTPUT_PIN.format(name=port, delay=400 + shift)
    text += "  }\n}\n"
    path = tmp_path / name
    path.write_text(text)
    return path


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)],
                          capture_output=True, text=True, timeout=60)


def test_two_views_give_the_change(tmp_path):
    result = run(view(tmp_path, "old.lib", GROUP_PORTS), view(tmp_path, "new.lib", GROUP_PORTS, -5.0))
    assert result.returncode == 0, result.stderr
    assert "change setup -5.0, hold -5.0" in result.stdout
    assert "clock to output 400.0 to 400.0" in result.stdout
    assert "change -5.0 to -5.0" in result.stdout


def test_missing_group_fails(tmp_path):
    result = run(view(tmp_path, "short.lib", GROUP_PORTS[:-1]))
    assert result.returncode == 2
    assert "no port of the group tod_ inputs" in result.stderr


def test_missing_view_fails(tmp_path):
    result = run(tmp_path / "absent.lib")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
