import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPO = HERE.parents[1]
sys.path.insert(0, str(REPO / "tests" / "cases"))

import top_cases  # noqa: E402

OUT = Path(os.environ.get("TOP_OUT", REPO / "build" / "top"))


def run(arguments):
    process = subprocess.run([sys.executable, str(HERE / "run_top.py")] + arguments, capture_output=True, text=True)
    output = process.stdout + process.stderr
    return process.returncode, output


def test_short():
    code, output = run(["--short", "--out", str(OUT / "short")])
    assert code == 0 and "0 failed" in output.splitlines()[-1], output[-6000:]


@pytest.mark.parametrize("name", list(top_cases.CASES))
def test_full(name):
    code, output = run(["--case", name, "--size", "full", "--out", str(OUT / "full")])
    assert code == 0 and "0 failed" in output.splitlines()[-1], output[-6000:]


# Each planted expectation is wrong about one reset or hold rule, and the case must fail on it with the
# message that rule's check gives.
PLANTED = [
    ("core_reset", "no_core_loss", "unexpected event"),
    ("link_reset", "no_link_loss", "link 0: CRC|channel 0: missing event"),
    ("resets", "no_line_loss", "event mismatch"),
    ("management_reset", "reply_to_cut", "no reply"),
    ("core_reset", "early_window", "outside every window the case assumed"),
    ("ab_loss", "plain_bounds", "over the bound of 2000.0 ns"),
    ("link_reset", "idle_link_reset", "no event offered in the first cycle"),
    ("resets", "no_rx1_loss", "unexpected event 00000003 00001b60"),
    ("resets", "stopped_reason", "unexpected event 00000008 00000000 00000000 00000000 00000000"),
    ("resets", "late_rx2_access", "line 2: first byte"),
    ("ab_clock_stop", "reset_reason", "unexpected event 00000008 00000000 00000000 00000000 00000001"),
    ("refused_writes", "refused_done", "reply differs at byte 45"),
]

# Each planted expectation of the subscription filter is wrong about one rule of the filter or of its
# changes.
PLANTED += [
    ("filter_line_rate0", "subscribed_dropped", "event mismatch|unexpected event"),
    ("filter_line_rate1", "ordinals_after_filter", "event mismatch"),
    ("filter_full_set", "last_slot", "event mismatch|unexpected event"),
    ("filter_swap", "window_before_write", "unexpected event"),
    ("filter_failover", "flag_not_owed", "packet 60003 data event 0"),
    ("filter_resets", "ctrl_shadow_lost", "event mismatch|unexpected event"),
    ("filter_resets", "core_shadow_lost", "event mismatch|unexpected event"),
]


@pytest.mark.parametrize("name, plant, message", PLANTED)
def test_full_planted_expectation_fails(name, plant, message):
    code, output = run(["--case", name, "--size", "short", "--plant", plant,
                        "--out", str(OUT / "planted")])
    assert code != 0 and "1 failed" in output.splitlines()[-1], output[-6000:]
    # A link reset cuts an event on the pins or lands between events, depending on where the traffic is.
    assert any(part in output for part in message.split("|")), output[-6000:]

