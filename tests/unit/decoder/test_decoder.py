from pathlib import Path

import pytest

from flattener import schemas
from util import sim
from util.spec import Field, Template, encode_bank

HERE = Path(__file__).resolve().parent
pytestmark = pytest.mark.needs_rtl


def binary():
    return sim.build("decoder", "tb_decoder", HERE / "tb_decoder.sv", rtl_folders=["rtl/common", "rtl/decoder"],
                     modules=["template_decoder"], extra_sources=[sim.UTIL / "tb_clock.sv"])


def images():
    first = schemas.templates()
    second = [Template(t.template + 20, schema=9, root_bound=t.root_bound + 1, groups=t.groups,
                       root_fields=t.root_fields) for t in schemas.templates()]
    second.append(Template(255, schema=3, root_fields=[Field(0, 1, 2, 1)]))
    return (first, encode_bank(first)), (second, encode_bank(second, base=512))


def expected_lookups(bank, probes):
    rows = []
    for template, schema in probes:
        known = template < 256 and bank[template] >> 31 and bank[bank[template] & 0x7FF] & 0xFFFF == schema
        row = 0
        if known:
            address = bank[template] & 0x7FF
            header0, header1 = bank[address], bank[address + 1]
            row = (address << 35 | (header0 >> 16 & 0xF) << 31 | (header1 & 0xFFFF) << 15
                   | (header1 >> 16 & 0x7FF) << 4 | header1 >> 27 & 0xF)
        rows.append(int(bool(known)) << 78 | template << 62 | schema << 46 | row)
    return rows


def run(name, scenario, *extra):
    (first, bank0), (second, bank1) = images()
    probes = [(t, 7) for t in range(0, 30)] + [(t, 9) for t in range(0, 30)] + [(255, 3), (256, 7), (300, 9),
                                                                                (0xFFFF, 7), (2, 8), (22, 7)]
    folder = sim.case_folder("decoder", name)
    files = [sim.write_hex(folder / "image0.hex", bank0, 32), sim.write_hex(folder / "image1.hex", bank1, 32),
             sim.write_hex(folder / "lookups0.hex", expected_lookups(bank0, probes), 88),
             sim.write_hex(folder / "lookups1.hex", expected_lookups(bank1, probes), 88)]
    result = sim.run(binary(), [f"scenario={scenario}", f"image0={files[0]}", f"image1={files[1]}",
                                f"lookups0={files[2]}", f"lookups1={files[3]}", f"lookup_count={len(probes)}"]
                     + list(extra), log_name=name)
    return result


@pytest.mark.parametrize("scenario", ["swaps", "core_reset", "write_while_pending",
                                      "control_reset", "refusals", "core_reset_refusals"])
def test_decoder(scenario):
    result = run(scenario, scenario)
    assert result.passed, str(result)


def test_planted_bad_expectation_is_caught():
    result = run("plant", "swaps", "plant=1")
    assert not result.passed and result.errors > 0, str(result)


# Each plant expects a refused write to have been taken, and the named check must fail.
@pytest.mark.parametrize("scenario, plant, message", [
    ("refusals", 2, "shadow write beside the swap request"),
    ("core_reset_refusals", 3, "shadow word after a write refused in a core reset"),
])
def test_planted_refusal_expectation_is_caught(scenario, plant, message):
    result = run(f"plant{plant}", scenario, f"plant={plant}")
    assert not result.passed and any(message in line for line in result.failures), str(result)
