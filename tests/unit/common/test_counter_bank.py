import subprocess
from pathlib import Path

import pytest

from util import sim

HERE = Path(__file__).resolve().parent

# COUNTERS, TALLY_BITS, READ_CYCLES, SOURCE_RATIO and the clock set of the testbench (0 every source at the
# fastest receive clock, 1 receive, core and link clocks mixed, 2 sources at 80 MHz).
BANKS = {
    "11": (11, 6, 1, 2.5005, 0),          # the largest bank of 6-bit tallies with single reads
    "16_wide": (16, 7, 1, 2.5005, 0),     # the practical cap, with 7-bit tallies
    "6_pairs": (6, 6, 2, 2.5005, 0),      # the packer's bank, read in pairs
    "9_mixed": (9, 6, 1, 2.5005, 1),
    "3_narrow": (3, 4, 1, 1.6, 2),        # 4-bit tallies just inside their bound
    "3_narrow_fast": (3, 4, 1, 1.6, 0),   # the same bank driven at 125 MHz, faster than its parameters state
}
CHECKED = ["11", "16_wide", "6_pairs", "9_mixed", "3_narrow"]


def binary(bank):
    counters, tally_bits, read_cycles, ratio, clocks = BANKS[bank]
    return sim.build(f"counter_bank_{bank}", "tb_counter_bank", HERE / "tb_counter_bank.sv",
                     rtl_folders=["rtl/common"], modules=["counter_bank"],
                     defines=dict(COUNTERS=counters, TALLY_BITS=tally_bits, READ_CYCLES=read_cycles,
                                  SOURCE_RATIO=ratio, CLOCKS=clocks),
                     extra_sources=[sim.UTIL / "tb_clock.sv"])


@pytest.mark.parametrize("bank", CHECKED)
@pytest.mark.parametrize("scenario", ["traffic", "full_rate", "source_reset", "control_reset", "wrap"])
def test_counter_bank(bank, scenario):
    result = sim.run(binary(bank), [f"scenario={scenario}"], log_name=scenario)
    assert result.passed, str(result)


@pytest.mark.parametrize("bank, plusargs", [("3_narrow_fast", []), ("3_narrow", ["read_run=2"])],
                         ids=["faster_sources", "longer_reads"])
def test_tally_difference_past_the_bound_is_caught(bank, plusargs):
    """A 4-bit bank driven past its bound, by sources faster than SOURCE_RATIO or by read runs longer than
    READ_CYCLES, must trip the assertion on the visit registers."""
    result = sim.run(binary(bank), ["scenario=full_rate"] + plusargs, log_name="past_bound")
    assert not result.passed, str(result)
    assert any("tally difference" in line for line in result.failures), result.failures[:5]


def elaboration_errors(counters, tally_bits):
    """The bank's elaboration errors, from a Verilator lint run of the bank alone with the given parameters."""
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "counter_bank",
               f"-GCOUNTERS={counters}", f"-GTALLY_BITS={tally_bits}", "-GREAD_CYCLES=1",
               str(sim.REPO / "rtl" / "common" / "counter_bank.sv")]
    process = subprocess.run(command, capture_output=True, text=True)
    log = process.stdout + process.stderr
    assert process.returncode == 0, log
    return [line for line in log.splitlines() if "USERFATAL" in line and "counter_bank:" in line]


@pytest.mark.parametrize("counters, tally_bits", [(12, 6), (2, 6), (25, 7)])
def test_bank_outside_its_bound_stops_elaboration(counters, tally_bits):
    """12 counters of 6 bits give 25 x 2.5005 + 2 = 64.5 counts and 25 of 7 bits 129.5, over their limits, and
    a bank needs at least 3 counters. Each must raise the bank's error at elaboration, and the largest banks
    that fit must not."""
    assert elaboration_errors(counters, tally_bits), "no elaboration error"


@pytest.mark.parametrize("counters, tally_bits", [(11, 6), (16, 7), (3, 6)])
def test_bank_inside_its_bound_elaborates(counters, tally_bits):
    assert not elaboration_errors(counters, tally_bits)


# Plant 5 shortens the latency bound by two edges. The bank meets the bound less one edge in simulation, because
# the edge kept for a late synchronizer capture is never used there. Plant 6 drops every thirtieth stamp, and
# plant 7 expects a count to stop at 2^32 - 1. Plant 8 allows a read during a burst one increment fewer than
# made, and plant 9 expects the preset word one higher.
PLANTS = [
    (1, "traffic", "increments older than"),
    (2, "full_rate", "tally difference"),
    (3, "control_reset", "first cycle after a control reset"),
    (4, "traffic", "final count"),
    (5, "traffic", "increments older than"),
    (6, "traffic", "passed the latency bound"),
    (7, "wrap", "after the wrap"),
    (8, "wrap", "during a burst"),
    (9, "wrap", "preset word"),
]


@pytest.mark.parametrize("plant, scenario, message", PLANTS)
def test_counter_bank_planted_fault_is_caught(plant, scenario, message):
    result = sim.run(binary("11"), [f"scenario={scenario}", f"plant={plant}"], log_name=f"plant{plant}")
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"
