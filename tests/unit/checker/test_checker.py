import random
from pathlib import Path

import pytest

from util.sim import build, case_folder, run
from refmodel import events as ev
from refmodel.link import TRAINING_WORDS, frame_event
from refmodel.scenario import write_items

HERE = Path(__file__).resolve().parent
TOP = HERE.parents[1] / "top"
WORD_PS = 1e6 / 120.0
US = 1_000_000


@pytest.fixture(scope="module")
def binary():
    return build("checker", "tb_checker", HERE / "tb_checker.sv",
                 extra_sources=[TOP / "tb_pkg.sv", TOP / "tb_link_source.sv", TOP / "tb_link_monitor.sv"])


def packet_events(sequence, count, rng):
    events = []
    for k in range(count):
        event = ev.Event(ev.DATA, sequence=sequence, first=int(k == 0), template=2, leaf=0, index1=k,
                         area=rng.randbytes(32))
        events.append(event)
    end = ev.end_of_packet(0, sequence, count, 1)
    return events, end


class Stream:
    """Expected items, pin times of the marked bytes and the words the link model sends."""

    def __init__(self, seed=3):
        self.rng = random.Random(seed)
        self.items = []
        self.marks = []
        self.words = [f"T {TRAINING_WORDS}"]
        self.link_sequence = 0
        self.next_mark = 1
        self.floating = []

    def mark(self, time):
        mark = self.next_mark
        self.next_mark += 1
        self.marks.append((0, mark, time))
        return mark

    def send(self, event, at=None, sequence=None, crc_flip=0):
        if at is not None:
            self.words.append(f"W {int(at)}")
        framed = frame_event(event.words(), self.link_sequence if sequence is None else sequence)
        framed[0] ^= crc_flip
        self.words += [f"w {w:08x}" for w in framed]
        self.link_sequence = (self.link_sequence + 1) & 0xFF

    def packet(self, sequence, start, count=4, spacing=2 * US, delay=600_000, send=True, bound=0):
        """Entries reach the pins at start + k spacing and their events leave delay later."""
        events, end = packet_events(sequence, count, self.rng)
        end_mark = self.mark(start + count * spacing)
        self.items.append(("K", [end_mark, 0], [0, 0], bound))
        for k, event in enumerate(events):
            time = start + k * spacing
            self.items.append(("D", event, [self.mark(time), 0]))
            if send:
                self.send(event, at=time + delay)
        self.items.append(("C", end, 0))
        if send:
            self.send(end)
        return events, end

    def write(self, folder, enforce=True):
        write_items(folder / "expect.txt", self.items, self.floating, enforce)
        (folder / "marks.txt").write_text("".join(f"{l} {m} {t:.0f}\n" for l, m, t in self.marks))
        (folder / "words.txt").write_text("\n".join(self.words) + "\n")


def check(binary, stream, name, start=0.0, enforce=True):
    folder = case_folder("checker", name)
    stream.write(folder, enforce)
    return run(binary, [f"expect0={folder / 'expect.txt'}", f"marks={folder / 'marks.txt'}",
                        f"source0={folder / 'words.txt'}", f"link0_start={start}"], log_name=name)


def clean_stream():
    stream = Stream()
    for k in range(3):
        stream.packet(100 + k, 10 * US + 12 * US * k)
    return stream


def test_clean_stream_passes(binary):
    result = check(binary, clean_stream(), "clean")
    assert result.passed, result
    assert "15 matched" in result.log


def test_alignment_from_a_start_word(binary):
    # started after training, at a bit time that is not a word boundary
    result = check(binary, clean_stream(), "mid_stream", start=5 * US + 3 * 2083.3)
    assert result.passed, result


def test_wrong_crc_fails(binary):
    stream = Stream()
    events, _ = stream.packet(100, 10 * US, send=False)
    for k, event in enumerate(events):
        stream.send(event, at=10 * US + k * 2 * US + 600_000, crc_flip=0x0001 if k == 2 else 0)
    stream.send(ev.end_of_packet(0, 100, 4, 1))
    result = check(binary, stream, "wrong_crc")
    assert not result.passed
    assert "CRC" in result.log and "missing event" in result.log, result


def test_dropped_event_fails(binary):
    stream = Stream()
    events, end = stream.packet(100, 10 * US, send=False)
    for k, event in enumerate(events):
        if k != 1:
            stream.send(event, at=10 * US + k * 2 * US + 600_000)
    stream.send(end)
    result = check(binary, stream, "dropped")
    assert not result.passed
    assert "missing event" in result.log, result


def test_duplicated_event_fails(binary):
    stream = Stream()
    events, end = stream.packet(100, 10 * US, send=False)
    for k, event in enumerate(events):
        stream.send(event, at=10 * US + k * 2 * US + 600_000)
        if k == 2:
            stream.send(event)
    stream.send(end)
    result = check(binary, stream, "duplicated")
    assert not result.passed
    assert "duplicate event" in result.log, result


def test_one_wrong_bit_fails(binary):
    stream = Stream()
    events, end = stream.packet(100, 10 * US, send=False)
    for k, event in enumerate(events):
        if k == 3:
            event = ev.decode(event.words())
            event.area = bytes([event.area[0] ^ 0x10]) + event.area[1:]
        stream.send(event, at=10 * US + k * 2 * US + 600_000)
    stream.send(end)
    result = check(binary, stream, "wrong_bit")
    assert not result.passed
    assert "event mismatch" in result.log, result


def test_latency_over_bound_fails(binary):
    stream = Stream()
    stream.packet(100, 10 * US)
    stream.packet(101, 30 * US, delay=2_100_000)
    result = check(binary, stream, "late")
    assert not result.passed
    assert "over the bound" in result.log, result


def test_latency_just_under_bound_passes(binary):
    stream = Stream()
    stream.packet(100, 10 * US, delay=1_800_000)
    result = check(binary, stream, "just_in_time")
    assert result.passed, result


def test_link_sequence_skip_fails(binary):
    stream = Stream()
    events, end = stream.packet(100, 10 * US, send=False)
    for k, event in enumerate(events):
        stream.send(event, at=10 * US + k * 2 * US + 600_000, sequence=k + (1 if k >= 2 else 0))
    stream.link_sequence = 5
    stream.send(end)
    result = check(binary, stream, "sequence_skip")
    assert not result.passed
    assert "link sequence" in result.log, result


def test_void_and_resend_passes(binary):
    stream = Stream()
    events, end = packet_events(100, 4, stream.rng)
    end.area = ev.end_of_packet(0, 100, 4, 1, took_over=True).area
    stream.items += [("K", [stream.mark(10 * US + 8 * US), 0]), ("B", 100, 1)]
    for k, event in enumerate(events):
        stream.items.append(("D", event, [stream.mark(10 * US + k * 2 * US), 0]))
    stream.items += [("C", end, 0), ("Z",)]
    wrong = ev.decode(events[2].words())
    wrong.area = bytes(32)
    for k, event in enumerate(events[:2] + [wrong]):
        stream.send(event, at=10 * US + k * 2 * US + 600_000)
    stream.send(ev.void(0, 100, 2))
    stream.send(events[2])
    stream.send(events[3], at=16 * US + 600_000)
    stream.send(end)
    result = check(binary, stream, "void", enforce=False)
    assert result.passed, result


def test_void_that_misses_a_bad_event_fails(binary):
    stream = Stream()
    events, end = packet_events(100, 4, stream.rng)
    stream.items += [("K", [stream.mark(18 * US), 0]), ("B", 100, 1)]
    for k, event in enumerate(events):
        stream.items.append(("D", event, [stream.mark(10 * US + k * 2 * US), 0]))
    stream.items += [("C", end, 0), ("Z",)]
    wrong = ev.decode(events[1].words())
    wrong.area = bytes(32)
    for k, event in enumerate([events[0], wrong, events[2]]):
        stream.send(event, at=10 * US + k * 2 * US + 600_000)
    stream.send(ev.void(0, 100, 2))
    stream.send(events[2])
    stream.send(events[3], at=16 * US + 600_000)
    stream.send(end)
    result = check(binary, stream, "void_short", enforce=False)
    assert not result.passed
    assert "packet 100 data event 1" in result.log, result


def test_missing_line_event_fails(binary):
    stream = clean_stream()
    stream.floating.append((ev.line_down(0, 1), 1))
    result = check(binary, stream, "missing_floating")
    assert not result.passed
    assert "floating event never arrived" in result.log, result


def test_floating_event_inside_a_window_passes(binary):
    stream = Stream()
    events, end = packet_events(100, 3, stream.rng)
    stream.floating.append((ev.line_down(0, 0), 1))
    stream.items += [("K", [stream.mark(16 * US), 0]), ("B", 100, 1)]
    for k, event in enumerate(events):
        stream.items.append(("D", event, [stream.mark(10 * US + k * 2 * US), 0]))
    stream.items += [("C", end, 0), ("Z",)]
    stream.send(events[0], at=10 * US + 600_000)
    stream.send(ev.line_down(0, 0))
    for k, event in enumerate(events[1:], 1):
        stream.send(event, at=10 * US + k * 2 * US + 600_000)
    stream.send(end)
    result = check(binary, stream, "floating_in_window", enforce=False)
    assert result.passed, result


def test_good_end_of_a_failed_copy_fails(binary):
    stream = Stream()
    events, end = packet_events(100, 2, stream.rng)
    stream.items += [("K", [stream.mark(14 * US), 0]), ("B", 100, 1)]
    for k, event in enumerate(events):
        stream.items.append(("D", event, [stream.mark(10 * US + k * 2 * US), 0]))
    stream.items += [("C", end, 0), ("Z",)]
    stream.send(events[0], at=10 * US + 600_000)
    stream.send(ev.void(0, 100, 0))
    stream.send(ev.end_of_packet(0, 100, 0, 1))
    for k, event in enumerate(events):
        stream.send(event, at=20 * US + k * 1_000_000)
    stream.send(end)
    result = check(binary, stream, "good_failed_end", enforce=False)
    assert not result.passed
    assert "end of a failed copy" in result.log, result


# DERIVED BOUNDS
def test_held_packet_within_its_derived_bound_passes(binary):
    stream = Stream()
    stream.packet(100, 10 * US)
    stream.packet(101, 30 * US, delay=3_500_000, bound=4_000_000)
    result = check(binary, stream, "held_within")
    assert result.passed, result


def test_held_packet_over_its_derived_bound_fails(binary):
    stream = Stream()
    stream.packet(100, 10 * US)
    stream.packet(101, 30 * US, delay=3_500_000, bound=3_000_000)
    result = check(binary, stream, "held_over")
    assert not result.passed
    assert "over the bound of 3000.0 ns" in result.log, result


# PACKETS CUT BY A CORE RESET
def cut_stream(sent):
    """Packet 100 whole, packet 101 cut by a core reset with the given events of it sent, then a
    sequence reset and packet 102."""
    stream = Stream()
    stream.packet(100, 10 * US)
    events, end = packet_events(101, 4, stream.rng)
    stream.items += [("Y", event) for event in events + [end]]
    for k, index in enumerate(sent):
        stream.send(events[index], at=20 * US + k * 2 * US)
    restart = ev.sequence_reset(0, 102, 0)
    stream.items.append(("C", restart, 0))
    stream.send(restart, at=40 * US)
    stream.packet(102, 42 * US)
    return stream, events


def test_cut_packet_prefix_passes(binary):
    stream, _ = cut_stream([0, 1])
    result = check(binary, stream, "cut_prefix")
    assert result.passed, result
    assert "3 events of packets cut by a core reset never sent" in result.log, result


def test_cut_packet_with_a_hole_fails(binary):
    stream, _ = cut_stream([0, 2])
    result = check(binary, stream, "cut_hole")
    assert not result.passed
    assert "unexpected event" in result.log, result


def test_cut_packet_event_after_the_restart_fails(binary):
    stream, events = cut_stream([0])
    stream.send(events[1], at=60 * US)
    result = check(binary, stream, "cut_late")
    assert not result.passed
    assert "event after the last expected one" in result.log, result


# LINK RESETS
def link_reset_stream(lost=(2, 3), training=True, second_hole=False, late_entry=False):
    """Packet 100 whole, then packet 101 of six events across a link reset: two events leave, one is
    cut on the pins, training follows, and the events left after the lost ones leave with the link
    sequence from 0."""
    stream = Stream()
    stream.packet(100, 10 * US)
    stream.items.append(("R", 343))
    events, end = packet_events(101, 6, stream.rng)
    entry = [20 * US + k * 1_000_000 for k in range(6)]
    if late_entry:
        entry[3] = 45 * US
    stream.items.append(("K", [stream.mark(37 * US), 0]))
    stream.items += [("D", event, [stream.mark(entry[k]), 0]) for k, event in enumerate(events)]
    stream.items.append(("C", end, 0))
    stream.send(events[0], at=31 * US)
    stream.send(events[1])
    if not training:
        for event in events[2:] + [end]:
            stream.send(event, at=40 * US)
        return stream
    cut = frame_event(events[2].words(), stream.link_sequence)
    stream.words += [f"w {w:08x}" for w in cut[:6]] + [f"T {TRAINING_WORDS}"]
    stream.link_sequence = 0
    kept = [k for k in range(2, 6) if k not in lost]
    if second_hole:
        kept.remove(5)
    for k in kept:
        stream.send(events[k], at=40 * US if k == kept[0] else None)
    stream.send(end)
    return stream


def test_link_reset_with_one_hole_passes(binary):
    result = check(binary, link_reset_stream(), "link_reset", enforce=False)
    assert result.passed, result
    assert "2 events lost, 1 link errors before the training" in result.log, result


def test_link_reset_without_training_fails(binary):
    result = check(binary, link_reset_stream(training=False), "link_reset_untrained", enforce=False)
    assert not result.passed
    assert "no training followed" in result.log, result


def test_link_reset_with_two_holes_fails(binary):
    result = check(binary, link_reset_stream(second_hole=True), "link_reset_two_holes", enforce=False)
    assert not result.passed
    assert "missing event" in result.log, result


def test_link_reset_losing_a_later_entry_fails(binary):
    result = check(binary, link_reset_stream(late_entry=True), "link_reset_late_entry", enforce=False)
    assert not result.passed
    assert "entry came after the training began" in result.log, result


def test_link_error_without_a_link_reset_fails(binary):
    stream = link_reset_stream()
    stream.items.remove(("R", 343))
    result = check(binary, stream, "link_error_unexpected", enforce=False)
    assert not result.passed
    assert "link 0: CRC" in result.log, result

