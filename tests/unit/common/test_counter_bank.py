from pathlib import Path

import pytest

from util import sim

pytestmark = pytest.mark.needs_rtl

HERE = Path(__file__).resolve().parent

# Banks of 16 counters (the largest in the design) and 23 (the largest the scanner's bound allows), with every
# source at the fastest receive clock, and a bank of 16 whose sources mix the receive, core and link clocks.
BANKS = {"16": (16, 0), "23": (23, 0), "16_mixed": (16, 1)}


def binary(bank):
    counters, mixed = BANKS[bank]
    return sim.build(f"counter_bank_{bank}", "tb_counter_bank", HERE / "tb_counter_bank.sv",
                     rtl_folders=["rtl/common"], modules=["counter_bank"],
                     defines=dict(COUNTERS=counters, MIXED=mixed), extra_sources=[sim.UTIL / "tb_clock.sv"])


@pytest.mark.parametrize("bank", list(BANKS))
@pytest.mark.parametrize("scenario", ["traffic", "full_rate", "source_reset", "control_reset"])
def test_counter_bank(bank, scenario):
    result = sim.run(binary(bank), [f"scenario={scenario}"], log_name=scenario)
    assert result.passed, str(result)


PLANTS = [
    (1, "traffic", "increments older than"),
    (2, "full_rate", "tally can advance"),
    (3, "control_reset", "first cycle after a control reset"),
    (4, "traffic", "final count"),
]


@pytest.mark.parametrize("plant, scenario, message", PLANTS)
def test_counter_bank_planted_fault_is_caught(plant, scenario, message):
    result = sim.run(binary("16"), [f"scenario={scenario}", f"plant={plant}"], log_name=f"plant{plant}")
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"
