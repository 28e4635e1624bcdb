import random
from pathlib import Path

import pytest

from util.sim import build, case_folder, run
from refmodel import events as ev
from refmodel import subscription as sub
from refmodel.link import TRAINING_WORDS, frame_event
from refmodel.scenario import write_items

TESTS = Path(__file__).resolve().parents[2]
US = 1_000_000
OLD_KEY, NEW_KEY = 0x11, 0x22
OLD = sub.FilterState(True, (OLD_KEY,))
NEW = sub.FilterState(True, (NEW_KEY,))
SWAP = ev.subscription_swap(0, 2, 0, True)


@pytest.fixture(scope="module")
def binary():
    top = TESTS / "top"
    return build("subscription_monitor", "tb_checker", TESTS / "unit" / "checker" / "tb_checker.sv",
                 extra_sources=[top / "tb_pkg.sv", top / "tb_link_source.sv", top / "tb_link_monitor.sv"])


class Stream:
    """Expected items as the model writes them, the pin times of marked bytes, and the link words."""

    def __init__(self):
        self.rng = random.Random(7)
        self.items = []
        self.marks = []
        self.words = [f"T {TRAINING_WORDS}"]
        self.link_sequence = 0
        self.next_mark = 1

    def mark(self, time):
        self.marks.append((0, self.next_mark, time))
        self.next_mark += 1
        return self.next_mark - 1

    def send(self, event, at=None):
        if at is not None:
            self.words.append(f"W {int(at)}")
        self.words += [f"w {w:08x}" for w in frame_event(event.words(), self.link_sequence)]
        self.link_sequence = (self.link_sequence + 1) & 0xFF

    def write(self, folder):
        write_items(folder / "expect.txt", self.items, (), False)
        (folder / "marks.txt").write_text("".join(f"{l} {m} {t:.0f}\n" for l, m, t in self.marks))
        (folder / "words.txt").write_text("\n".join(self.words) + "\n")


def packet_events(sequence, keys, rng):
    events = [ev.Event(ev.DATA, sequence=sequence, template=2, index1=k, marked=True, key=key, area=rng.randbytes(32))
              for k, key in enumerate(keys)]
    return events + [ev.end_of_packet(0, sequence, len(keys), 1)]


def filtered(events, state):
    return [event for _, event in sub.filter_stream(events, state)]


def packet_items(stream, events, state, start):
    """K, D and C items of a packet whose entries reach the pins at start + 2k us."""
    items = [("K", [stream.mark(start + 2 * US * len(events)), 0], [0, 0], 0)]
    for event in filtered(events, state):
        if event.type == ev.DATA:
            items.append(("D", event, [stream.mark(start + 2 * US * event.index1), 0]))
        else:
            items.append(("C", event, 0))
    return items


def check(binary, stream, name):
    folder = case_folder("subscription_monitor", name)
    stream.write(folder)
    return run(binary, [f"expect0={folder / 'expect.txt'}", f"marks={folder / 'marks.txt'}",
                        f"source0={folder / 'words.txt'}"], log_name=name)


# SWAP WINDOW
# Packets 100 and 101 lie in the window, so the swap event may come before either or after both, and
# packet 102 is filtered by the new set. Each packet has entries of the old, the new and the old key.
def window_stream(boundary, mid_packet=False, stale=False, swap=SWAP):
    stream = Stream()
    packets = [packet_events(100 + k, [OLD_KEY, NEW_KEY, OLD_KEY], stream.rng) for k in range(3)]
    starts = [10 * US + 12 * US * k for k in range(3)]
    for j in range(2):
        stream.items.append(("P", SWAP, 0, j, 0))
        stream.items += packet_items(stream, packets[j], OLD, starts[j])
    stream.items.append(("P", SWAP, 0, 2, 1))
    for j in range(2):
        stream.items.append(("N", 0, j))
        stream.items += packet_items(stream, packets[j], NEW, starts[j])
    stream.items.append(("N", 0, 2))
    stream.items += packet_items(stream, packets[2], NEW, starts[2])
    for j, events in enumerate(packets):
        state = OLD if j < boundary or stale else NEW
        if j == boundary:
            stream.send(swap, at=starts[j])
        sent = filtered(events, state)
        for k, event in enumerate(sent):
            stream.send(event, at=starts[j] + 600_000 + 2 * US * event.index1 if event.type == ev.DATA else None)
            if mid_packet and j == boundary - 1 and k == 0:
                stream.send(swap)
    return stream


@pytest.mark.parametrize("boundary", [0, 1, 2])
def test_swap_at_any_boundary_of_its_window_passes(binary, boundary):
    result = check(binary, window_stream(boundary), f"swap_boundary_{boundary}")
    assert result.passed, result
    assert f"event at boundary {boundary} of 0 to 2" in result.log, result


def test_swap_inside_a_packet_fails(binary):
    result = check(binary, window_stream(2, mid_packet=True), "swap_mid_packet")
    assert not result.passed
    assert "unexpected event 0000000a" in result.log, result


def test_missing_swap_fails(binary):
    stream = window_stream(3)
    result = check(binary, stream, "swap_missing")
    assert not result.passed
    assert "unexpected event" in result.log and "expected events never arrived" in result.log, result


def test_old_set_after_the_swap_fails(binary):
    result = check(binary, window_stream(1, stale=True), "swap_stale")
    assert not result.passed
    assert "event mismatch" in result.log or "unexpected event" in result.log, result


def test_wrong_swap_count_fails(binary):
    result = check(binary, window_stream(1, swap=ev.subscription_swap(0, 3, 0, True)), "swap_count")
    assert not result.passed
    assert "subscription swap mismatch" in result.log, result


# FAILED COPY WITH THE FILTER ON
# The forwarded copy sends entries 0 to 2 (keys new, old, old), the old key subscribed. A void from 1
# covers the flagged event 1, and the kept copy sends 1 and 2 again.
def failover_stream(voided_flag=1, resent_flag=1, end_flag=0):
    stream = Stream()
    events = packet_events(100, [NEW_KEY, OLD_KEY, OLD_KEY], stream.rng)
    net = filtered(events, OLD)
    stream.items.append(("K", [stream.mark(20 * US), 0], [0, 0], 0))
    stream.items.append(("B", 100, 1, 1))
    stream.items += [("D", e, [stream.mark(10 * US + 2 * US * e.index1), 0]) for e in net if e.type == ev.DATA]
    stream.items += [("C", net[-1], 0), ("Z",)]
    first, second, end = net
    sent = [ev.decode(first.words()), ev.decode(second.words())]
    sent[0].first = voided_flag
    for k, event in enumerate(sent):
        stream.send(event, at=10 * US + 2 * US * (k + 1) + 600_000)
    stream.send(ev.void(0, 100, 1))
    again = ev.decode(first.words())
    again.first = resent_flag
    stream.send(again)
    stream.send(second)
    closing = ev.decode(end.words())
    closing.first = end_flag
    stream.send(closing)
    return stream


def test_failover_with_the_flag_owed_again_passes(binary):
    result = check(binary, failover_stream(), "filter_void")
    assert result.passed, result


def test_voided_first_event_without_its_flag_fails(binary):
    result = check(binary, failover_stream(voided_flag=0), "filter_void_unflagged")
    assert not result.passed
    assert "packet 100 data event 1 has first-event flag 0, owed 1" in result.log, result


def test_flag_not_owed_again_after_the_void_fails(binary):
    result = check(binary, failover_stream(resent_flag=0), "filter_void_not_owed")
    assert not result.passed
    assert "first-event flag 0, owed 1" in result.log and "packet 100 data event 0" in result.log, result


def test_end_of_packet_with_a_flag_not_owed_fails(binary):
    result = check(binary, failover_stream(end_flag=1), "filter_end_flag")
    assert not result.passed
    assert "end of packet has first-event flag 1, owed 0" in result.log, result
