import random
from pathlib import Path

import pytest

from packer import vectors
from util import sim
from util.spec import DATA, Event, Field, burst_words, control_event, crc16, pack_data_event

HERE = Path(__file__).resolve().parent


def binary():
    return sim.build("packer", "tb_packer", HERE / "tb_packer.sv", rtl_folders=["rtl/common", "rtl/packer"],
                     modules=["event_packer"], extra_sources=[sim.UTIL / "tb_clock.sv"])


def run_case(name, events, *extra, seed=1):
    inputs, expected = vectors.stream(random.Random(seed), events)
    folder = sim.case_folder("packer", name)
    beats = sim.write_hex(folder / "beats.hex", inputs, vectors.BEAT_BITS)
    words = sim.write_hex(folder / "words.hex", expected, 72)
    plusargs = [f"beats={beats}", f"words={words}", f"beat_count={len(inputs)}", f"word_count={len(expected)}"]
    return sim.run(binary(), plusargs + list(extra), log_name=name, seed=seed), inputs, expected


def test_normalization_to_the_bit():
    rng = random.Random(11)
    events = [vectors.data_event(rng) for _ in range(400)]
    result, _, _ = run_case("normalization", events)
    assert result.passed, str(result)


def test_normalization_corners():
    """Every width, byte order, sign, scale and null value on its boundary values."""
    rng = random.Random(12)
    events = []
    for width in range(1, 9):
        bits = 8 * width
        for output in range(4):
            for big_endian in (False, True):
                for signed in (False, True):
                    for null in range(4):
                        for scale in (0, 1, 9):
                            event = Event(**vectors.random_header(rng, DATA))
                            values = [0, 1, (1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) - 1]
                            for k, raw in enumerate(values):
                                item = Field(source=k & 3, offset=k, width=width, output=output, big_endian=big_endian,
                                             signed=signed, scale=scale, null=null, place=k * (1 << output) % 32)
                                event.fields[k] = (raw, False, item.word())
                            if 5 * (1 << output) > 32:
                                event.fields = {k: v for k, v in event.fields.items() if k < 32 >> output}
                            events.append((pack_data_event(event), [{0: k, 1: k + 1} if k + 1 in event.fields else {0: k}
                                                                    for k in range(0, len(event.fields), 2)]))
    result, _, _ = run_case("corners", events)
    assert result.passed, str(result)


def test_absent_fields_and_sparse_beats():
    rng = random.Random(13)
    events = [vectors.data_event(rng, sparse=True, absent_rate=0.4) for _ in range(200)]
    result, _, _ = run_case("absent_sparse", events)
    assert result.passed, str(result)


def test_control_events():
    rng = random.Random(14)
    events = []
    for _ in range(30):
        for kind in range(2, 10):
            events.append((vectors.control(rng, kind), None))
        events.append(vectors.data_event(rng))
    result, _, _ = run_case("control", events)
    assert result.passed, str(result)


def test_stalls_on_both_sides():
    rng = random.Random(15)
    events = [vectors.data_event(rng) if rng.random() < 0.8 else (vectors.control(rng), None) for _ in range(300)]
    result, _, _ = run_case("stalls", events, "input_busy=40", "output_busy=40")
    assert result.passed, str(result)


@pytest.mark.parametrize("fields", [12, 1])
def test_six_cycle_rate(fields):
    """Back-to-back events must leave at one every 6 cycles, both at six beats and at one beat each."""
    rng = random.Random(16)
    events = [vectors.data_event(rng, count=fields) for _ in range(200)]
    result, _, _ = run_case(f"rate{fields}", events, f"rate_limit={6 * 200 + 2}")
    assert result.passed, str(result)


def test_reset_in_mid_traffic():
    rng = random.Random(17)
    events = [vectors.data_event(rng) for _ in range(60)]
    inputs, _ = vectors.stream(rng, events)
    beat_of_event, beat = [], 0
    for event, beats in events:
        beat_of_event.append(beat)
        beat += len(beats)
    resume = 31
    result, _, _ = run_case("reset", events, f"reset_at_beat={beat_of_event[30] + 2}",
                            f"resume_beat={beat_of_event[resume]}", f"resume_word={6 * resume}")
    assert result.passed, str(result)


def test_every_scale_exponent():
    """Exponents 0 to 15 at every output width, where 10 to 15 are taken as 9."""
    rng = random.Random(19)
    events = []
    for exponent in range(16):
        for _ in range(24):
            count = rng.randint(1, 12)
            fields = vectors.random_fields(rng, count)
            event = Event(**vectors.random_header(rng, DATA))
            for k, item in enumerate(fields):
                item.scale = min(exponent, 9)
                event.fields[k] = (vectors.random_raw(rng, item), False, item.word())
            pack_data_event(event)
            for k, item in enumerate(fields):
                item.scale = exponent
                event.fields[k] = (event.fields[k][0], False, item.word())
            events.append((event, [{0: k, 1: k + 1} if k + 1 < count else {0: k} for k in range(0, count, 2)]))
    result, _, _ = run_case("exponents", events)
    assert result.passed, str(result)


def test_instrument_mark_passes_fields_unchanged():
    """Every field entry carries the instrument ID mark (bit 31), and the events are those of the unmarked fields."""
    rng = random.Random(20)
    events = []
    for _ in range(200):
        event, beats = vectors.data_event(rng, absent_rate=0.05)
        for k, (raw, absent, spec_word) in event.fields.items():
            event.fields[k] = (raw, absent, spec_word | 1 << 31)
        events.append((event, beats))
    result, _, _ = run_case("instrument_mark", events)
    assert result.passed, str(result)


def test_crc_matches_the_standard_check_value():
    assert crc16(b"123456789") == 0x29B1
    event = control_event(2, 1, 2)
    words = burst_words(event.bytes())
    assert words[0] >> 64 == 1 and words[4] >> 64 == crc16(event.bytes()) & 0xFF


@pytest.mark.parametrize("plant", [1, 2])
def test_planted_bad_expectation_is_caught(plant):
    rng = random.Random(18)
    events = [vectors.data_event(rng) for _ in range(10)]
    result, _, _ = run_case(f"plant{plant}", events, f"plant={plant}")
    assert not result.passed and result.errors > 0, str(result)
