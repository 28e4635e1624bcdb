from pathlib import Path

import pytest

from util import sim

HERE = Path(__file__).resolve().parent
CLOCK = sim.UTIL / "tb_clock.sv"
BLOCK_RAM = sim.REPO / "sim/ecp5/DP16KD.v"

SCENARIOS = [
    "normal",
    "loss_with_skew",
    "gap",
    "restart_in_window",
    "corrupted_duplicate",
    "silent_partner_restart",
    "replacement",
    "clock_stop",
    "receive_reset",
    "wrap",
    "startup_two_sessions",
    "unproven_claim",
    "startup_silent_partner",
    "ring_full",
    "busy_partner",
    "short_packet",
    "oversize",
    "enable",
    "core_reset",
    "core_reset_mid_packet",
    "control_reset",
]


def binary():
    return sim.build("arbiter_cases", "tb_arbiter_cases", HERE / "tb_arbiter_cases.sv",
                     rtl_folders=["rtl/common", "rtl/arbiter"], modules=["line_arbiter"],
                     extra_sources=[CLOCK, BLOCK_RAM])


@pytest.mark.parametrize("stall", [False, True])
@pytest.mark.parametrize("scenario", SCENARIOS)
def test_arbiter_case(scenario, stall):
    plusargs = [f"scenario={scenario}"] + (["stall"] if stall else [])
    result = sim.run(binary(), plusargs, log_name=f"{scenario}{'_stall' if stall else ''}")
    assert result.passed, str(result)


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_arbiter_random(seed):
    plusargs = ["scenario=random", f"seed={seed}"] + (["stall"] if seed % 2 == 0 else [])
    result = sim.run(binary(), plusargs, log_name=f"random_{seed}")
    assert result.passed, str(result)


def test_planted_line_down_reason_is_caught():
    result = sim.run(binary(), ["scenario=receive_reset", "plant"], log_name="receive_reset_plant")
    assert not result.passed and any("D A stopped" in line for line in result.failures), str(result)
