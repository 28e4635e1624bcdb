import random
import struct
from pathlib import Path

import pytest

from util import sim

HERE = Path(__file__).resolve().parent
pytestmark = pytest.mark.rtl_finding
START, DATA, END, GAP, RESET, DOWN, UP = range(7)
WORDS_PER_CYCLE = 4 / 8 * 13.333 / 8   # feed words per core cycle at line rate, about 0.83


def binary():
    return sim.build("arbiter", "tb_arbiter", HERE / "tb_arbiter.sv", rtl_folders=["rtl/common", "rtl/arbiter"],
                     modules=["line_arbiter"], extra_sources=[sim.UTIL / "tb_clock.sv", sim.REPO / "sim/ecp5/DP16KD.v"])


SENDING_TIME = [1000]


def payload_of(rng, sequence, size):
    """Payload with the packet header. Sending times rise in the order the packets are made."""
    SENDING_TIME[0] += 1
    return struct.pack("<IQ", sequence, SENDING_TIME[0]) + bytes(rng.getrandbits(8) for _ in range(size - 12))


def feed_words(payload, verdict=1, cut=None):
    """Feed FIFO words of one packet. A cut copy stops after that many payload bytes."""
    data = payload if cut is None else payload[:cut]
    words = [3 << 34 | len(payload)]
    for offset in range(0, len(data), 4):
        chunk = data[offset:offset + 4]
        last = offset + 4 >= len(data)
        words.append((1 << 34 | (len(chunk) - 1) << 32 if last else 0) | int.from_bytes(chunk, "little"))
    words.append(2 << 34 | verdict)
    return words


class Line:
    def __init__(self):
        self.rows = []
        self.cycle = 0

    def send(self, words, at=None):
        """Words leave at line rate from the given core cycle, or right after the previous packet."""
        self.cycle = max(self.cycle, at or 0)
        for word in words:
            self.rows.append(int(self.cycle) << 36 | word)
            self.cycle += 1 / WORDS_PER_CYCLE
        self.cycle += 20 / WORDS_PER_CYCLE / 4     # preamble, headers and the gap between frames


def run(name, line_a, line_b, *extra):
    folder = sim.case_folder("arbiter", name)
    files = [sim.write_hex(folder / "line_a.hex", line_a.rows, 68), sim.write_hex(folder / "line_b.hex", line_b.rows, 68)]
    dump = folder / "beats.hex"
    result = sim.run(binary(), [f"line_a={files[0]}", f"line_b={files[1]}", f"count_a={len(line_a.rows)}",
                                f"count_b={len(line_b.rows)}", f"dump={dump}"] + list(extra), log_name=name)
    assert result.passed, str(result)
    COUNTERS.clear()
    for line in result.log.splitlines():
        if line.startswith("INFO COUNTER"):
            COUNTERS[int(line.split()[2], 16)] = int(line.split()[3])
    return parse([int(line, 16) for line in dump.read_text().split()])


# Counter offsets of the arbiter window
FORWARDED_A, FORWARDED_B, DUPLICATES, STALE, GAPS, MISSING, REPLACEMENTS, NO_GOOD_COPY, RESETS = range(0x10, 0x34, 4)
COUNTERS = {}


def parse(beats):
    """Items of the packet stream: ("packet", start fields, payload, end bits) and control beats."""
    items, current = [], None
    for beat in beats:
        kind, value = beat >> 69, beat & ((1 << 69) - 1)
        if kind == START:
            assert current is None, "start beat inside a packet"
            current = dict(sequence=value & 0xFFFFFFFF, length=value >> 32 & 0xFFFF, line=value >> 48 & 1,
                           replacement=value >> 49 & 1, payload=bytearray())
        elif kind == DATA:
            assert current is not None, "data beat outside a packet"
            count = (value >> 64 & 7) + 1
            current["payload"] += (value & ((1 << 64) - 1)).to_bytes(8, "little")[:count]
        elif kind == END:
            assert current is not None, "end beat outside a packet"
            current["end"] = value & 7
            items.append(("packet", current))
            current = None
        elif kind == GAP:
            items.append(("gap", value & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF))
        elif kind == RESET:
            items.append(("reset", value & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF, value >> 64 & 1))
        elif kind == DOWN:
            items.append(("down", value & 1, value >> 1 & 1))
        elif kind == UP:
            items.append(("up", value & 1))
        else:
            raise AssertionError(f"beat kind {kind}")
    assert current is None, "stream ends inside a packet"
    return items


def delivered(items):
    """Good packets in stream order, with start-up control beats dropped."""
    return [item[1] for item in items if item[0] == "packet"]


def test_both_lines_deliver_every_packet_once():
    rng = random.Random(71)
    payloads = [payload_of(rng, 1000 + k, rng.choice([12, 40, 200, 1472])) for k in range(40)]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
    line_b.cycle = 400                       # B about 5 us behind
    for payload in payloads:
        line_b.send(feed_words(payload))
    items = run("both_lines", line_a, line_b)
    packets = delivered(items)
    assert [p["sequence"] for p in packets] == [1000 + k for k in range(40)]
    assert all(bytes(p["payload"]) == payload and p["end"] & 1 for p, payload in zip(packets, payloads))
    assert not [i for i in items if i[0] == "gap"], "gap declared with every packet delivered"
    assert (COUNTERS[FORWARDED_A], COUNTERS[FORWARDED_B], COUNTERS[DUPLICATES], COUNTERS[GAPS], COUNTERS[RESETS]) \
        == (40, 0, 40, 0, 1), f"counters {COUNTERS}"


def test_loss_on_one_line_is_covered_by_the_other():
    rng = random.Random(72)
    payloads = [payload_of(rng, 2000 + k, 300) for k in range(30)]
    line_a, line_b = Line(), Line()
    for k, payload in enumerate(payloads):
        if k not in (5, 6, 17):
            line_a.send(feed_words(payload))
        else:
            line_a.cycle += len(feed_words(payload)) / WORDS_PER_CYCLE
    line_b.cycle = 200
    for k, payload in enumerate(payloads):
        if k != 25:
            line_b.send(feed_words(payload))
        else:
            line_b.cycle += len(feed_words(payload)) / WORDS_PER_CYCLE
    packets = delivered(run("one_line_loss", line_a, line_b))
    assert [p["sequence"] for p in packets] == [2000 + k for k in range(30)]
    assert all(bytes(p["payload"]) == payload for p, payload in zip(packets, payloads))
    assert [p["line"] for p in packets if p["sequence"] in (2005, 2006, 2017)] == [1, 1, 1]


def test_loss_on_both_lines_becomes_a_gap():
    rng = random.Random(73)
    payloads = [payload_of(rng, 3000 + k, 300) for k in range(20)]
    line_a, line_b = Line(), Line()
    line_b.cycle = 150
    for line in (line_a, line_b):
        for k, payload in enumerate(payloads):
            if k not in (8, 9):
                line.send(feed_words(payload))
            else:
                line.cycle += len(feed_words(payload)) / WORDS_PER_CYCLE
    items = run("both_lost", line_a, line_b)
    gaps = [i for i in items if i[0] == "gap"]
    assert gaps == [("gap", 3008, 3009)], f"gaps {gaps}"
    order = [("gap" if i[0] == "gap" else i[1]["sequence"]) for i in items if i[0] in ("gap", "packet")]
    assert order == [3000 + k for k in range(8)] + ["gap"] + [3000 + k for k in range(10, 20)]
    assert (COUNTERS[GAPS], COUNTERS[MISSING]) == (1, 2), f"counters {COUNTERS}"


def test_bad_copy_is_replaced_by_the_kept_copy():
    rng = random.Random(74)
    payloads = [payload_of(rng, 4000 + k, 400) for k in range(10)]
    line_a, line_b = Line(), Line()
    for k, payload in enumerate(payloads):
        line_a.send(feed_words(payload, verdict=0 if k == 4 else 1))
    line_b.cycle = 100
    for payload in payloads:
        line_b.send(feed_words(payload))
    packets = delivered(run("replacement", line_a, line_b))
    fourth = [p for p in packets if p["sequence"] == 4004]
    assert len(fourth) == 2, f"{len(fourth)} copies of the failed packet"
    assert fourth[0]["end"] & 0b011 == 0b010 and fourth[1]["replacement"] == 1 and fourth[1]["end"] & 1
    assert bytes(fourth[1]["payload"]) == payloads[4]
    others = [p for p in packets if p["sequence"] != 4004]
    assert [p["sequence"] for p in others] == [4000 + k for k in range(10) if k != 4]
    assert all(bytes(p["payload"]) == payloads[p["sequence"] - 4000] and p["end"] & 1 for p in others)
    assert (COUNTERS[REPLACEMENTS], COUNTERS[FORWARDED_A], COUNTERS[FORWARDED_B]) == (1, 9, 1), f"counters {COUNTERS}"


@pytest.mark.parametrize("cause", ["clock_stop", "receive_reset"])
def test_line_down_and_up(cause):
    """Line A goes down mid-packet: its packet in flight fails over to B, with line-down and line-up beats.
    Bit 1 of the line-down beat is set only when the receive clock stopped."""
    rng = random.Random(75)
    payloads = [payload_of(rng, 5000 + k, 600) for k in range(16)]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
    line_b.cycle = 300
    for payload in payloads:
        line_b.send(feed_words(payload))
    down_at = int(sum(len(feed_words(p)) for p in payloads[:6]) / WORDS_PER_CYCLE) + 40
    extra = ["down_by_reset"] if cause == "receive_reset" else []
    items = run(f"line_down_{cause}", line_a, line_b, f"down_at={down_at}", f"up_at={down_at + 3000}",
                "down_line=0", *extra)
    packets = delivered(items)
    good = [p for p in packets if p["end"] & 1]
    assert [p["sequence"] for p in good] == [5000 + k for k in range(16)]
    down = ("down", 0, 1 if cause == "clock_stop" else 0)
    assert [i for i in items if i[0] == "down"] == [down], f"line events {[i for i in items if i[0] != 'packet']}"
    assert ("up", 0) in items[items.index(down):]
    assert not [i for i in items if i[0] == "gap"]


def test_planted_bad_expectation_is_caught():
    rng = random.Random(76)
    payloads = [payload_of(rng, 6000 + k, 100) for k in range(5)]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
        line_b.send(feed_words(payload))
    packets = delivered(run("plant", line_a, line_b))
    with pytest.raises(AssertionError):
        assert [p["sequence"] for p in packets] == [6000, 6001, 6003, 6002, 6004]


def test_sequence_wraps_through_zero():
    rng = random.Random(77)
    numbers = [(0xFFFFFFFC + k) & 0xFFFFFFFF for k in range(8)]
    payloads = [payload_of(rng, n, 100) for n in numbers]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
    line_b.cycle = 100
    for payload in payloads:
        line_b.send(feed_words(payload))
    items = run("wrap", line_a, line_b)
    assert [p["sequence"] for p in delivered(items)] == numbers
    assert not [i for i in items if i[0] == "gap"]


def test_exchange_restart_on_both_lines():
    """Numbers jump from 8,000,000 back to 1 on both lines: one sequence reset, then the new numbers."""
    rng = random.Random(78)
    numbers = [8_000_000 + k for k in range(4)] + [1 + k for k in range(4)]
    payloads = [payload_of(rng, n, 100) for n in numbers]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
    line_b.cycle = 100
    for payload in payloads:
        line_b.send(feed_words(payload))
    items = run("restart", line_a, line_b)
    assert [p["sequence"] for p in delivered(items)] == numbers
    resets = [i for i in items if i[0] == "reset" and i[1] == 1]
    assert len(resets) == 1 and resets[0][2:] == (8_000_004, 0), f"sequence resets {resets}"
    assert items.index(resets[0]) > max(i for i, item in enumerate(items)
                                        if item[0] == "packet" and item[1]["sequence"] == 8_000_003)


def test_gap_after_timeout_with_a_silent_partner():
    """B delivers two packets and then stays up but silent, so the gap for a packet lost on A is
    declared by the timeout."""
    rng = random.Random(79)
    payloads = [payload_of(rng, 9000 + k, 100) for k in range(6)]
    line_a, line_b = Line(), Line()
    for k, payload in enumerate(payloads):
        if k != 2:
            line_a.send(feed_words(payload))
    line_b.cycle = 50
    for payload in payloads[:2]:
        line_b.send(feed_words(payload))
    items = run("timeout", line_a, line_b, "tail=12000")
    order = [("gap", i[1], i[2]) if i[0] == "gap" else i[1]["sequence"] for i in items if i[0] in ("gap", "packet")]
    assert order == [9000, 9001, ("gap", 9002, 9002), 9003, 9004, 9005], f"stream {order}"


@pytest.mark.rtl_finding
def test_start_with_a_silent_partner():
    """Line B is up but sends nothing from the start. After one gap timeout line A's first packet
    is accepted with a sequence reset that has bit 64 set, and nothing is lost."""
    rng = random.Random(80)
    payloads = [payload_of(rng, 9500 + k, 100) for k in range(5)]
    line_a, line_b = Line(), Line()
    for payload in payloads:
        line_a.send(feed_words(payload))
    items = run("start_silent", line_a, line_b, "tail=12000")
    order = [i if i[0] == "reset" else i[1]["sequence"] for i in items if i[0] in ("reset", "packet")]
    assert order == [("reset", 9500, 0, 1)] + [9500 + k for k in range(5)], f"stream {order}"


# ENABLE CLEARED AROUND A PACKET START
DISABLE_AT = 2000                           # core cycle of the register write that clears the enable
ENABLE_AT = 4000
START_OFFSETS = range(-40, 21)              # start word of 101 on line A, in core cycles from DISABLE_AT


def enable_case(offset):
    """100 on both lines, 101 on line A around the write that clears the enable, and 200 on both lines
    after the enable is set again. Returns the beats, the items, the bench's failure and the payloads."""
    rng = random.Random(81)
    payloads = {number: payload_of(rng, number, 200) for number in (100, 101, 200)}
    line_a, line_b = Line(), Line()
    line_a.send(feed_words(payloads[100]), at=50)
    line_b.send(feed_words(payloads[100]), at=70)
    line_a.send(feed_words(payloads[101]), at=DISABLE_AT + offset)
    line_a.send(feed_words(payloads[200]), at=ENABLE_AT + 300)
    line_b.send(feed_words(payloads[200]), at=ENABLE_AT + 320)
    name = f"enable_offset_{offset}"
    items, problem = None, None
    try:
        items = run(name, line_a, line_b, f"disable_at={DISABLE_AT}", f"enable_at={ENABLE_AT}", "tail=6000")
    except AssertionError as error:
        problem = str(error).splitlines()[0]
    dump = sim.case_folder("arbiter", name) / "beats.hex"
    return [int(line, 16) for line in dump.read_text().split()], items, problem, payloads


def enable_problems(beats, items, payloads):
    """The enable is loaded only while the arbiter is idle, so 101 is either forwarded whole with a good
    end beat or not started at all, and every start beat has its end beat."""
    problems = []
    open_packet = False
    for index, beat in enumerate(beats):
        kind = beat >> 69
        if open_packet and kind not in (DATA, END):
            problems.append(f"beat {index}: kind {kind} inside a packet")
        elif not open_packet and kind in (DATA, END):
            problems.append(f"beat {index}: kind {kind} outside a packet")
        open_packet = kind in (START, DATA)
    if open_packet:
        problems.append("stream ends inside a packet")
    if items is None:
        return problems or ["stream not parsed"]

    def describe(item):
        if item[0] != "packet":
            return " ".join(map(str, item))
        packet = item[1]
        intact = (bytes(packet["payload"]) == payloads.get(packet["sequence"])
                  and packet["length"] == len(packet["payload"]))
        return f"packet {packet['sequence']} line {packet['line']} end {packet['end']}" + ("" if intact else " damaged")

    stream = [describe(item) for item in items]
    before = ["reset 100 0 0", "packet 100 line 0 end 1"]
    after = ["reset 200 0 0", "packet 200 line 0 end 1"]
    if stream not in (before + ["packet 101 line 0 end 1"] + after, before + after):
        problems.append("stream " + ", ".join(stream))
    return problems


def boundary_problems(outcomes):
    """101 is forwarded from the first offset up to one boundary inside the sweep, and dropped after it."""
    forwarded = [offset for offset in sorted(outcomes) if outcomes[offset]]
    if not forwarded or len(forwarded) == len(outcomes):
        return [f"boundary outside the sweep, 101 forwarded at offsets {forwarded}"]
    if forwarded != sorted(outcomes)[:len(forwarded)]:
        return [f"101 forwarded at offsets {forwarded}"]
    return []


def test_enable_cleared_around_a_packet_start():
    """The enable is cleared at every core cycle offset around the decision to start 101."""
    outcomes, failures = {}, []
    for offset in START_OFFSETS:
        beats, items, problem, payloads = enable_case(offset)
        problems = ([problem] if problem else []) + enable_problems(beats, items, payloads)
        if problems:
            failures.append(f"offset {offset}: " + "; ".join(problems))
        else:
            outcomes[offset] = any(i[0] == "packet" and i[1]["sequence"] == 101 for i in items)
    assert not failures, "\n".join(failures)
    assert not boundary_problems(outcomes), boundary_problems(outcomes)


def test_planted_enable_stream_faults_are_caught():
    """The checks of the enable case fail on streams cut from a good run of it and on bad sweeps."""
    beats, items, problem, payloads = enable_case(START_OFFSETS[0])
    assert problem is None and not enable_problems(beats, items, payloads)
    start = next(i for i, beat in enumerate(beats) if beat >> 69 == START and beat & 0xFFFFFFFF == 101)
    end = next(i for i in range(start, len(beats)) if beats[i] >> 69 == END)
    reset = next(i for i, beat in enumerate(beats) if beat >> 69 == RESET and beat & 0xFFFFFFFF == 200)
    plants = {
        "101 cut after its start beat": beats[:start + 1] + beats[end + 1:],
        "end beat of 101 removed": beats[:end] + beats[end + 1:],
        "data beat of 101 removed": beats[:start + 2] + beats[start + 3:],
        "101 ended as failed": beats[:end] + [END << 69 | 4] + beats[end + 1:],
        "sequence reset to 200 removed": beats[:reset] + beats[reset + 1:],
    }
    for name, planted in plants.items():
        try:
            planted_items = parse(planted)
        except AssertionError:
            planted_items = None
        assert enable_problems(planted, planted_items, payloads), f"{name} not caught"

    offsets = list(START_OFFSETS)
    for outcomes in ({offset: True for offset in offsets}, {offset: False for offset in offsets},
                     {offset: offset in (offsets[0], offsets[2]) for offset in offsets}):
        assert boundary_problems(outcomes), f"boundary check passed on {outcomes}"
