import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[1]
OUT = REPO / "build" / "top" / "four_state"
sys.path.insert(0, str(HERE))

import run_top  # noqa: E402


def run(arguments):
    process = subprocess.run([sys.executable, str(HERE / "run_top.py"), "--icarus"] + arguments, capture_output=True,
                             text=True)
    return process.returncode, process.stdout + process.stderr


def test_four_state():
    code, output = run(["--out", str(OUT / "design")])
    assert code == 0 and "four_state: PASS" in output, output[-4000:]


# Each plant is a copy of the design with one output left unknown: a PHY reset register without its reset
# value, and an MDC pin driven with x.
PLANTED = [
    ("phy_reset_unreset", "rtl/control/global_registers.sv", "      phy_reset    <= '0;\n", ""),
    ("mdc_unknown", "rtl/top/vihren_fh_top.sv", "assign mgmt_mdc = mdc[1];", "assign mgmt_mdc = 1'bx;"),
]


@pytest.mark.parametrize("plant, path, text, replacement", PLANTED)
def test_four_state_planted_unknown_fails(plant, path, text, replacement):
    folder = OUT / plant
    folder.mkdir(parents=True, exist_ok=True)
    original = (REPO / path).read_text()
    assert original.count(text) == 1, f"the planted line is no longer in {path}"
    copy = folder / Path(path).name
    copy.write_text(original.replace(text, replacement))
    sources = [copy if source == REPO / path else source for source in run_top.design_sources()]

    code, output = run(["--out", str(folder)] + [f"--dut={source}" for source in sources])
    assert code != 0 and "four_state: FAIL" in output and "unknown output bits" in output, output[-4000:]
