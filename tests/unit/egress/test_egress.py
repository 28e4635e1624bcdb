import random
from pathlib import Path

import pytest

from packer import vectors
from util import sim
from util.spec import TRAINING_LENGTH, TRAINING_WORD, burst_words, crc16

HERE = Path(__file__).resolve().parent

# Most idle words between a cut event and the training after a link reset
RESET_IDLE_WORDS = 32

# Words in the burst buffer's store, and the bound on a lone event's latency from the specification
STORE_WORDS = 2048
LONE_EVENT_LATENCY_NS = 250


def binary():
    return sim.build("egress", "tb_egress", HERE / "tb_egress.sv", rtl_folders=["rtl/common", "rtl/egress", "sim/ecp5"],
                     modules=["egress_link"], extra_sources=[sim.UTIL / "tb_clock.sv"])


def random_events(rng, count):
    events = []
    for _ in range(count):
        event = vectors.data_event(rng)[0] if rng.random() < 0.7 else vectors.control(rng)
        events.append(event.bytes())
    return events


def run(name, events, *extra):
    words = [w for event in events for w in burst_words(event)]
    folder = sim.case_folder("egress", name)
    stimulus = sim.write_hex(folder / "words.hex", words, 72)
    dump = folder / "link.txt"
    result = sim.run(binary(), [f"words={stimulus}", f"word_count={len(words)}", f"dump={dump}"] + list(extra),
                     log_name=name)
    return result, dump.read_text().splitlines() if dump.exists() else []


def counters(result):
    return {line.split()[1]: int(line.split()[2]) for line in result.log.splitlines()
            if line.startswith("INFO ") and len(line.split()) == 3}


def decode(lines):
    """Split the pin stream into runs between core resets: training, idle words and framed events."""
    stream = []
    for line in lines:
        if line.startswith("R"):
            stream.append(("reset", int(line.split()[1])))
        else:
            stream.append(("word", int(line, 16)))
    return stream


def parse_link(stream, trainings=1):
    """Check the framing and return the events seen, in order, with their link sequence numbers."""
    events, cut = [], []
    position = 0
    words = [v for kind, v in stream if kind == "word"]
    reset_marks, count = [], 0
    for kind, value in stream:
        if kind == "word":
            count += 1
        else:
            reset_marks.append((count, value))
    while position < len(words) and words[position] != TRAINING_WORD:
        position += 1
    runs = 0
    expected_sequence = None
    while position < len(words):
        word = words[position]
        if word == TRAINING_WORD:
            start = position
            while position < len(words) and words[position] == TRAINING_WORD:
                position += 1
            length = position - start
            assert length == TRAINING_LENGTH or (runs == 0 and start == 0 and length <= TRAINING_LENGTH), \
                f"training run of {length} words at word {start}"
            runs += 1
            expected_sequence = 0
            continue
        if word == 0:
            position += 1
            continue
        assert word >> 24 == 0xE7, f"word {word:08x} at {position} is neither idle, training nor a start word"
        body = words[position + 1:position + 13]
        if len(body) < 12:
            break
        payload = b"".join(w.to_bytes(4, "little") for w in body)
        if word & 0xFFFF != crc16(payload) and runs < trainings:
            # A link reset stops the framer inside an event. Idle words follow while the
            # framer is in reset, then training.
            following = words[position + 1:position + 1 + 12 + RESET_IDLE_WORDS]
            if TRAINING_WORD in following:
                before_training = following[:following.index(TRAINING_WORD)]
                while before_training and before_training[-1] == 0:
                    before_training.pop()
                if len(before_training) < 12:
                    cut.append(position)
                    position += 1 + following.index(TRAINING_WORD)
                    continue
        assert word & 0xFFFF == crc16(payload), f"CRC of the event at word {position}"
        sequence = word >> 16 & 0xFF
        assert sequence == expected_sequence, f"link sequence {sequence}, expected {expected_sequence}"
        expected_sequence = (sequence + 1) % 256
        events.append((position, payload))
        position += 13
    assert runs == trainings, f"{runs} training runs, expected {trainings}"
    return events, cut


def test_events_framed_at_the_pins():
    rng = random.Random(61)
    events = random_events(rng, 300)
    result, lines = run("framing", events, "input_busy=60")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events
    values = counters(result)
    assert values["overflow_attempts"] == values["refused_words"] == 0


def test_full_rate_back_to_back_and_burst_buffer():
    """600 events pushed as fast as the buffer takes them: none lost, sent back to back."""
    rng = random.Random(62)
    events = random_events(rng, 600)
    result, lines = run("full_rate", events, "input_busy=0")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events
    starts = [position for position, _ in seen]
    gaps = [b - a for a, b in zip(starts, starts[1:])]
    assert max(gaps[5:-5]) == 13, f"idle words between queued events: largest step {max(gaps)}"


def test_core_reset_in_mid_traffic():
    rng = random.Random(63)
    events = random_events(rng, 200)
    result, lines = run("core_reset", events, "input_busy=30", f"core_reset_at={6 * 100 + 3}",
                        f"resume_word={6 * 120}")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    payloads = [payload for _, payload in seen]
    before = [p for p in payloads if p in events[:101]]
    after = payloads[len(before):]
    assert before == events[:len(before)], "events before the reset out of order"
    assert after == events[120:], "events offered after the core reset were not all sent in order"


def test_link_reset_in_mid_traffic():
    """A link reset sends training again and restarts the link sequence. Events are never repeated,
    and those offered once the port reopens all arrive."""
    rng = random.Random(64)
    events = random_events(rng, 200)
    result, lines = run("link_reset", events, "input_busy=30", f"link_reset_at={6 * 100}")
    assert result.passed, str(result)
    seen, cut = parse_link(decode(lines), trainings=2)
    print(f"events cut on the wire by the link reset: {len(cut)}")
    payloads = [payload for _, payload in seen]
    indexes = [events.index(p) for p in payloads]
    assert indexes == sorted(set(indexes)), "events repeated or out of order"
    assert indexes[-1] == len(events) - 1 and indexes[-60:] == list(range(140, 200))


def test_training_on_register_command():
    """Training asked for in mid-traffic goes out between events, never inside one, and restarts
    the link sequence. The events-sent and trainings counters agree with the pins after a control
    reset."""
    rng = random.Random(66)
    events = random_events(rng, 200)
    result, lines = run("train_command", events, "input_busy=30", f"train_at_word={6 * 80}",
                        "control_reset_before_read")
    assert result.passed, str(result)
    seen, cut = parse_link(decode(lines), trainings=2)
    assert not cut, f"training cut {len(cut)} events"
    assert [payload for _, payload in seen] == events
    values = counters(result)
    assert values["events_sent"] == len(events) and values["trainings"] == 2, f"counters {values}"


def test_full_buffer_holds_the_packer_off():
    """1,500 events offered at the core rate fill the buffer. None is lost, the high-water mark reaches
    the whole store, each refused word is counted, and a write clears the mark."""
    rng = random.Random(67)
    events = random_events(rng, 1500)
    result, lines = run("overflow", events, "input_busy=0")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events
    values = counters(result)
    print(f"counters {values}")
    assert values["high_water_words"] == STORE_WORDS
    assert values["high_water_events"] == -(-STORE_WORDS // 6)
    assert values["overflow_attempts"] == values["refused_words"] > 0
    assert values["high_water_after_clear"] == 0


def test_latency_of_a_lone_event():
    """Events spaced so that each finds the link idle: the time from the core edge that takes an event's
    last word to the end of its last word at the pins stays within the specified bound."""
    rng = random.Random(68)
    events = random_events(rng, 40)
    times_file = sim.case_folder("egress", "latency") / "times.txt"
    result, lines = run("latency", events, "input_busy=0", "event_gap=60", f"times={times_file}")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events
    accepted, word_times = {}, []
    for line in times_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "A":
            accepted[int(fields[1])] = float(fields[2])
        else:
            word_times.append(float(fields[1]))
    # Events taken during the training after reset wait for its end, so they are left out.
    words = [value for kind, value in decode(lines) if kind == "word"]
    training_end = word_times[max(i for i, word in enumerate(words) if word == TRAINING_WORD)]
    latencies = [word_times[position + 12] - accepted[index] for index, (position, _) in enumerate(seen)
                 if accepted[index] > training_end]
    assert len(latencies) >= 30
    print(f"latency {min(latencies):.1f} to {max(latencies):.1f} ns over {len(latencies)} events")
    assert max(latencies) <= LONE_EVENT_LATENCY_NS


def test_planted_bad_expectation_is_caught():
    rng = random.Random(65)
    events = random_events(rng, 20)
    result, lines = run("plant", events)
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    with pytest.raises(AssertionError):
        assert [payload for _, payload in seen] == events[:-1] + [bytes(48)]


def access_latencies(result):
    """Control cycles from request to acknowledge of each high-water access, split into those the core answers
    and those made during a stall."""
    answered, stalled = [], []
    for line in result.log.splitlines():
        fields = line.split()
        if line.startswith("INFO ") and len(fields) == 3 and ("read" in fields[1] or "write" in fields[1]):
            name, latency = fields[1], int(fields[2])
            if name.startswith("read_") or name.endswith("first_read_after"):
                answered.append(latency)
            else:
                stalled.append(latency)
    return answered, stalled


@pytest.mark.parametrize("case", ["core_reset", "clock_stop"])
def test_high_water_mark_with_the_core_stalled(case):
    """The high-water mark read and written while the core domain is held in reset, or its clock is stopped
    alone and together with the reset as a lost lock does. A read gets 0xFFFFFFFF and a write is acknowledged
    within 132 control cycles, a write leaves the mark as it was, a core reset clears it, and the first read
    after each stall is answered. Traffic is offered before and after the stalls, and every event reaches the
    pins."""
    rng = random.Random(69)
    events = random_events(rng, 300)
    result, lines = run(f"high_water_{case}", events, "input_busy=0", f"high_water_case={case}")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events
    answered, stalled = access_latencies(result)
    assert answered and stalled
    print(f"answered reads {min(answered)} to {max(answered)} cycles, stalled accesses up to {max(stalled)} cycles")


@pytest.mark.parametrize("case", ["core_reset", "clock_stop"])
def test_stall_across_a_high_water_handshake(case):
    """A core reset or a clock stop that begins 0 to 23 control cycles after a read's request. The cut read may
    get the mark or 0xFFFFFFFF, and a read in the first control cycle after the stall must be answered by the
    running core with the mark, which a core reset has cleared."""
    rng = random.Random(70)
    events = random_events(rng, 300)
    result, lines = run(f"high_water_{case}_sweep", events, "input_busy=0", f"high_water_case={case}_sweep")
    assert result.passed, str(result)
    seen, _ = parse_link(decode(lines))
    assert [payload for _, payload in seen] == events


# Plant 1 expects zero from a read in a stall, 2 shortens the acknowledge bound to 124 cycles, 3 expects the
# mark after a stall to be 1, 4 expects 400 more events after the traffic than the store can hold, 5 takes
# 0xFFFFFFFF from a read cut by a stall as wrong, 6 wants an answer within 8 cycles, 7 adds an event to the
# rounding, 8 caps the store at 16 words, 9 takes every bit as reserved, 10 wants more words held before the
# stall than the store has and 11 expects a write in a stall to be accepted.
HIGH_WATER_PLANTS = [
    (1, "core_reset", "core_reset_read: high-water mark"),
    (1, "clock_stop", "clock_stop_read: high-water mark"),
    (2, "core_reset", "over 124"),
    (3, "core_reset", "core_reset: high-water mark after the stall"),
    (3, "clock_stop", "clock_stop: high-water mark after the stall"),
    (4, "clock_stop", "read_after_traffic: mark of"),
    (5, "core_reset_sweep", "read cut by the stall returned"),
    (6, "core_reset", "with the core running"),
    (7, "clock_stop", "events against words"),
    (8, "core_reset", "more than the store holds"),
    (9, "core_reset", "bits outside the two fields"),
    (10, "clock_stop", "no word held before the stall"),
    (11, "core_reset", "core_reset_write: error flag 1 with the core stalled"),
    (11, "clock_stop", "clock_stop_write: error flag 1 with the core stalled"),
]


@pytest.mark.parametrize("plant, case, message", HIGH_WATER_PLANTS)
def test_high_water_planted_fault_is_caught(plant, case, message):
    rng = random.Random(69)
    events = random_events(rng, 300)
    result, _ = run(f"high_water_plant{plant}_{case}", events, "input_busy=0", f"high_water_case={case}",
                    f"plant={plant}")
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"


def test_refused_writes():
    """A high-water write with the core clock stopped and training commands while the link domain is in reset
    are acknowledged with the error flag. The refused write leaves the mark as it was and the refused commands
    send no training. Accepted writes, writes to read-only and unused offsets, a write of 0 to the control
    register and every read get no error, and every event reaches the pins."""
    rng = random.Random(71)
    events = random_events(rng, 200)
    result, lines = run("refused_writes", events, "input_busy=0", "register_case=refused_writes")
    assert result.passed, str(result)
    seen, cut = parse_link(decode(lines), trainings=4)
    assert not cut
    assert [payload for _, payload in seen] == events
    values = counters(result)
    assert values["events_sent"] == len(events) and values["trainings"] == 4, f"counters {values}"


# Plant 11 expects the write with the core clock stopped to be accepted, 12 expects a training command during a
# link reset to be accepted and 13 expects a high-water write with the core running to be refused.
REFUSAL_PLANTS = [
    (11, "stopped_write: error flag 1 with the core stalled"),
    (12, "train_in_link_reset: error flag 1, expected 0"),
    (13, "high_water_write: error flag 0, expected 1"),
]


@pytest.mark.parametrize("plant, message", REFUSAL_PLANTS)
def test_refusal_planted_fault_is_caught(plant, message):
    rng = random.Random(71)
    events = random_events(rng, 200)
    result, _ = run(f"refused_writes_plant{plant}", events, "input_busy=0", "register_case=refused_writes",
                    f"plant={plant}")
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"
