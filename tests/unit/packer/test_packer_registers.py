import random
from pathlib import Path

import pytest

from packer import vectors
from util import sim
from util.spec import DATA, END_OF_PACKET, normalize

HERE = Path(__file__).resolve().parent


def binary():
    return sim.build("packer_registers", "tb_packer_registers", HERE / "tb_packer_registers.sv",
                     rtl_folders=["rtl/common", "rtl/packer"], modules=["event_packer", "counter_bank"],
                     extra_sources=[sim.UTIL / "tb_clock.sv"])


def beat_nulls(event, beat):
    if event.type != DATA:
        return 0
    return sum(normalize(event.fields[k][2], event.fields[k][0], event.fields[k][1])[1] for k in beat.values())


def mixed(rng, count, control_rate=0.2, absent_rate=0.3):
    events = []
    for _ in range(count):
        if rng.random() < control_rate:
            events.append((vectors.control(rng), None))
        else:
            events.append(vectors.data_event(rng, sparse=rng.random() < 0.3, absent_rate=absent_rate))
    return events


def in_slot(rng, count, slot):
    """Data events whose fields all arrive alone in one field slot."""
    events = []
    for _ in range(count):
        event, _ = vectors.data_event(rng, absent_rate=0.4)
        events.append((event, [{slot: k} for k in event.fields]))
    return events


def closed(rng, segment):
    """A segment that ends between packets, so a filter change is made as soon as it is requested."""
    return segment + [(vectors.control(rng, END_OF_PACKET), None)]


def run_case(name, segments, *extra, seed=1):
    """Run the testbench over segments of (event, beats), between which the traffic stops and settles."""
    events = [item for segment in segments for item in segment]
    inputs, _ = vectors.stream(random.Random(seed), events)
    nulls, ends = [], []
    for segment in segments:
        for event, beats in segment:
            nulls += [beat_nulls(event, beat) for beat in beats] if event.type == DATA else [0]
        ends.append(len(nulls))
    assert len(nulls) == len(inputs)

    folder = sim.case_folder("packer_registers", name)
    plusargs = [
        f"beats={sim.write_hex(folder / 'beats.hex', inputs, vectors.BEAT_BITS)}",
        f"beat_nulls={sim.write_hex(folder / 'nulls.hex', nulls, 4)}",
        f"segments={sim.write_hex(folder / 'segments.hex', ends, 16)}",
        f"beat_count={len(inputs)}", f"segment_count={len(segments)}",
        f"events={len(events)}", f"data={sum(event.type == DATA for event, _ in events)}",
        f"control={sum(event.type != DATA for event, _ in events)}", f"nulls={sum(nulls)}",
        "drift=0.01",
    ]
    return sim.run(binary(), plusargs + list(extra), log_name=name, seed=seed)


def known_traffic(seed):
    rng = random.Random(seed)
    return [closed(rng, mixed(rng, 60)) for _ in range(4)]


@pytest.mark.parametrize("seed", [1, 2])
def test_every_register_after_known_traffic(seed):
    """Each counter exact after segments of known traffic with stalls on both sides, 0x000 the sum of 0x004 and
    0x008, unused offsets zero, writes to them and to read-only registers ignored without the error flag, and
    reads in flight between the latency bounds. The filter is on for the second segment with a set loaded
    through 0x100, 0x104 and 0x028, so 0x014 counts the dropped data events, and 0x020, 0x024 and 0x028 read
    as the changes leave them."""
    result = run_case(f"known{seed}", known_traffic(seed), "scenario=known", "filter_cases", "input_busy=30",
                      "output_busy=30", seed=seed)
    assert result.passed, str(result)


def test_null_sum_from_each_field_slot():
    """0x010 exact, two cycles to its acknowledge, with null fields only in slot 0, only in slot 1, in both."""
    rng = random.Random(21)
    segments = [in_slot(rng, 40, 0), in_slot(rng, 40, 1), mixed(rng, 40, control_rate=0.0, absent_rate=0.5),
                in_slot(rng, 20, 1) + mixed(rng, 20, absent_rate=0.6)]
    result = run_case("null_sum", segments, "scenario=known", "input_busy=20", "output_busy=20")
    assert result.passed, str(result)


def test_back_to_back_reads():
    """Every access made in the cycle after the previous acknowledge, in traffic and when quiet."""
    rng = random.Random(22)
    result = run_case("back_to_back", [mixed(rng, 100) for _ in range(3)], "scenario=back_to_back",
                      "input_busy=20", "output_busy=20")
    assert result.passed, str(result)


def test_read_in_first_cycle_after_control_reset():
    """After each of nine control resets the first access comes in the first control cycle after the release:
    reads of every counter and of an unused offset, and writes to 0x010 and 0x000. Every count reads zero."""
    rng = random.Random(23)
    result = run_case("control_reset", [mixed(rng, 25) for _ in range(10)], "scenario=control_reset",
                      "input_busy=30", "output_busy=30")
    assert result.passed, str(result)
    assert "first-cycle reads 6 " in result.log, result.log[-2000:]


def test_reads_while_counters_increment_every_core_cycle():
    rng = random.Random(24)
    stalled = mixed(rng, 4, control_rate=0.0)
    absent = [vectors.data_event(rng, count=12, absent_rate=1.0) for _ in range(200)]
    result = run_case("every_cycle", [stalled, absent], "scenario=every_cycle")
    assert result.passed, str(result)


def test_counts_kept_across_core_reset():
    rng = random.Random(25)
    result = run_case("core_reset", [mixed(rng, 40) for _ in range(4)], "scenario=core_reset",
                      "input_busy=30", "output_busy=30")
    assert result.passed, str(result)


PLANTS = [
    ("exact", "known", "exact: 0x010"),
    ("dropped", "known", "exact: 0x014"),
    ("no_drops", "known", "no drops:"),
    ("error", "known", "error flag:"),
    ("status", "known", "filter status 0x024"),
    ("shadow", "known", "shadow count 0x028"),
    ("ids", "known", "shadow ID 0x100"),
    ("pending", "known", "change pending:"),
    ("swaps", "known", "swap events:"),
    ("stream", "known", "stream:"),
    ("unused", "known", "unused offset"),
    ("sum", "known", "sum:"),
    ("acknowledge", "known", "acknowledge:"),
    ("fell", "known", "fell:"),
    ("traffic", "known", "traffic:"),
    ("behind", "every_cycle", "behind:"),
    ("ahead", "every_cycle", "ahead:"),
    ("offered", "every_cycle", "offered:"),
    ("beat_rate", "every_cycle", "beat rate:"),
    ("first_cycle", "control_reset", "first cycle after the control reset"),
]


@pytest.mark.parametrize("plant, scenario, message", PLANTS)
def test_planted_bad_expectation_is_caught(plant, scenario, message):
    rng = random.Random(26)
    if scenario == "every_cycle":
        segments = [mixed(rng, 4, control_rate=0.0), [vectors.data_event(rng, count=12, absent_rate=1.0)
                                                      for _ in range(60)]]
    else:
        segments = [closed(rng, mixed(rng, 20)) for _ in range(3)]
    extra = [] if scenario == "every_cycle" else ["input_busy=30", "output_busy=30"]
    if scenario == "known":
        extra.append("filter_cases")
    result = run_case(f"plant_{plant}", segments, f"scenario={scenario}", f"plant={plant}", *extra)
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"
