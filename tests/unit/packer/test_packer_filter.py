import random
import struct

import pytest

from packer import vectors
from packer.filter_script import (CONTROL_MASK, COUNT_MASK, DESIGN_CAPACITY, DROPPED, FILTER_CONTROL, FILTER_STATUS,
                                  IDLE_CONTROL, SHADOW_COUNT, SHADOW_IDS, STATUS_MASK, SUBSCRIPTION_SWAP, Script,
                                  capacity_of_packer, control, data_event, end_of_packet, instrument_field, mark,
                                  verdict, void)
from util.spec import (DATA, END_OF_PACKET, GAP, LINE_DOWN, LINE_UP, MESSAGE_ERROR, SCHEMA_SWAP, SEQUENCE_RESET,
                       VOID, Event, Field)

# A set of 16 that straddles the signed boundary, so a signed compare misorders it, and every other one of
# them for a capacity of 8.
FULL = [0x00000005, 0x00000100, 0x0000FFFF, 0x00010000, 0x12345678, 0x7FFFFFFE, 0x7FFFFFFF, 0x80000000,
        0x80000001, 0x9ABCDEF0, 0xC0000000, 0xDEADBEEF, 0xF0000000, 0xFFFF0000, 0xFFFFFF00, 0xFFFFFFF0]


@pytest.fixture(scope="module")
def capacity():
    """The capacity as the packer gives it in 0x024 bits 23:16. Every case sizes its sets and limits by it."""
    return capacity_of_packer()


def full_set(capacity):
    return FULL[::16 // capacity]


def marks(script, index):
    """First-event flag (word 0 bit 10) and ordinal (word 2 bits 31:20) of an expected event."""
    words = struct.unpack("<12I", script.output[index][1])
    return words[0] >> 10 & 1, words[2] >> 20


def word4(script, index):
    return struct.unpack("<12I", script.output[index][1])[4]


def subscribe(script, ids, enable=True):
    """Load the shadow bank and make it active, with the filter on or off."""
    script.load(ids)
    script.request(enable, swap=True)


def lookups(script, rng, keys, members, fields=6):
    """One data event per key, each in its own beat pattern, passing exactly when its key is a member."""
    for key in keys:
        script.send(*data_event(rng, key, fields=rng.randint(1, fields), sparse=rng.random() < 0.3),
                    passes=key in members)


def packet(script, rng, keys, members, **header):
    lookups(script, rng, keys, members)
    script.send(end_of_packet(rng, len(keys), **header))


def run(script, name, *extra, seed=1):
    result = script.run(name, *extra, seed=seed)
    assert result.passed, str(result)
    return result


# SETS AND SEARCH
def test_capacity_in_status(capacity):
    assert capacity == DESIGN_CAPACITY


def test_ids_zero_and_all_ones(capacity):
    rng = random.Random(101)
    script = Script(capacity)
    for ids in ([0, 0xFFFFFFFF], [0], [0xFFFFFFFF], [0, 1, 0xFFFFFFFE, 0xFFFFFFFF]):
        subscribe(script, ids)
        keys = [0, 1, 2, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF]
        packet(script, rng, keys, ids)
    assert [word4(script, k) for k, (kind, _) in enumerate(script.output) if kind == SUBSCRIPTION_SWAP] == [
        1 | 1 << 8 | 1 << 9, 2 | 0 << 8 | 1 << 9, 3 | 1 << 8 | 1 << 9, 4 | 0 << 8 | 1 << 9]
    run(script, "zero_and_all_ones")


def test_full_set_first_and_last_slots(capacity):
    """The first and the last slot found, keys just below and above each dropped, then every member and its
    neighbours."""
    rng = random.Random(102)
    script = Script(capacity)
    full = full_set(capacity)
    subscribe(script, full)
    first, last = full[0], full[-1]
    edges = [(first - 1, False), (first, True), (first + 1, False), (last - 1, False), (last, True),
             (last + 1, False), (0, False), (0xFFFFFFFF, False)]
    for key, passes in edges:
        script.send(*data_event(rng, key), passes=passes)
    script.send(end_of_packet(rng, len(edges)))
    neighbours = sorted({k & 0xFFFFFFFF for member in full for k in (member - 1, member, member + 1)})
    packet(script, rng, neighbours, full)
    run(script, "full_set")


def test_every_set_size(capacity):
    """Sets of every size up to the capacity, of random IDs, each member found and its neighbours dropped."""
    rng = random.Random(103)
    script = Script(capacity)
    for size in range(capacity + 1):
        ids = sorted(rng.sample(range(1, 0xFFFFFFFF), size))
        subscribe(script, ids)
        keys = sorted({k for member in ids for k in (member - 1, member, member + 1)} | {rng.getrandbits(32)})
        packet(script, rng, keys, ids)
    run(script, "every_size")


def test_id_and_count_past_the_capacity_refused(capacity):
    """The slot at the capacity, the last offset 0x1FC and counts above the capacity are refused with the error
    flag and change nothing, so the full set that follows keeps its own IDs."""
    rng = random.Random(104)
    script = Script(capacity)
    full = full_set(capacity)
    script.load(full)
    script.write_id(capacity, 0xFFFFFFFF, refused=True)
    script.write(0x1FC, 0xFFFFFFFE, refused=True)
    script.write_count(capacity + 1, refused=True)
    script.write_count(63, refused=True)
    script.read(SHADOW_COUNT, capacity, COUNT_MASK)
    script.request(True, swap=True)
    packet(script, rng, [full[0], full[-1], 0xFFFFFFFF, 0xFFFFFFFE, full[-1] + 1], full)
    run(script, "past_capacity")


def test_duplicate_ids(capacity):
    rng = random.Random(105)
    script = Script(capacity)
    ids = [5, 7, 7, 9]
    subscribe(script, ids)
    packet(script, rng, [4, 5, 6, 7, 8, 9, 10], ids)
    same = [42] * capacity
    subscribe(script, same)
    packet(script, rng, [41, 42, 43, 0, 0xFFFFFFFF], same)
    pairs = [0x100 * (k // 2 + 1) for k in range(capacity)]
    subscribe(script, pairs)
    packet(script, rng, sorted({k for p in pairs for k in (p - 1, p, p + 1)}), pairs)
    run(script, "duplicates")


def test_empty_set_passes_no_data_event(capacity):
    """With a count of 0 every marked data event is dropped, and the unmarked ones and every control event pass."""
    rng = random.Random(106)
    script = Script(capacity)
    subscribe(script, [])
    dropped = [script.send(*data_event(rng, key), passes=False) for key in (0, 1, 0xFFFFFFFF, 0x12345678)]
    unmarked = script.send(*data_event(rng, fields=4), passes=True)
    end = script.send(end_of_packet(rng, 5))
    assert dropped == [None] * 4 and marks(script, unmarked) == (1, 4) and marks(script, end) == (0, 0)
    for key in (0, 5):
        script.send(*data_event(rng, key), passes=False)
    end = script.send(end_of_packet(rng, 2))
    assert marks(script, end) == (1, 0)
    run(script, "empty_set")


def test_short_set_over_long_set(capacity):
    """Bank 1 holds a full set, then 3 smaller IDs with a count of 3. The IDs past the count stay in the RAM and
    must never pass, nor the three that were overwritten."""
    rng = random.Random(107)
    script = Script(capacity)
    long = [100 * (k + 1) for k in range(capacity)]
    subscribe(script, long)                       # bank 1
    packet(script, rng, long, long)
    subscribe(script, [1, 2, 3])                  # bank 0
    short = [150, 250, 350]
    subscribe(script, short)                      # bank 1 again
    assert script.bank == 1 and script.ids[1][3:] == long[3:]
    packet(script, rng, long + short + [0, 1, 2, 3, 100 * capacity + 100], short)
    run(script, "short_over_long")


# FUNCTION
def test_filter_off_with_a_set_loaded_is_the_first_release(capacity):
    """With a set loaded and the filter off, random traffic leaves word for word as the first release wrote it:
    ordinals zero, first-event flags as the flattener gave them, null and unsubscribed marks passed. The same
    holds after the filter has been on and off again."""
    rng = random.Random(108)
    script = Script(capacity)
    subscribe(script, [1, 2, 3], enable=False)
    assert script.output == [] and script.bank == 1

    def traffic(count):
        for _ in range(count):
            if rng.random() < 0.2:
                script.send(vectors.control(rng))
            else:
                event, beats = vectors.data_event(rng, sparse=rng.random() < 0.3, absent_rate=0.2)
                for k, (raw, absent, spec_word) in list(event.fields.items()):
                    if rng.random() < 0.3:
                        event.fields[k] = (raw, absent, spec_word | 1 << 31)
                script.send(event, beats, passes=True)

    traffic(300)
    script.send(end_of_packet(rng, 0))
    script.request(True)
    packet(script, rng, [1, 4], [1, 2, 3])
    script.request(False)
    traffic(200)
    assert all(kind != DATA or marks(script, k)[1] == 0 for k, (kind, _) in enumerate(script.output[:300]))
    script.read_counters()
    run(script, "filter_off")


def test_event_without_marked_field_passes(capacity):
    rng = random.Random(109)
    script = Script(capacity)
    subscribe(script, [7])
    for fields in (1, 2, 5, 12):
        script.send(*data_event(rng, fields=fields), passes=True)
        script.send(*data_event(rng, 8, fields=fields), passes=False)
        script.send(*data_event(rng, 7, fields=fields), passes=True)
    script.send(end_of_packet(rng, 12))
    run(script, "unmarked")


def test_null_or_absent_marked_field_dropped(capacity):
    """A null marked field is written as zero, but it names no instrument, so it is dropped with 0 in the set."""
    rng = random.Random(110)
    script = Script(capacity)
    ids = [0, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFE, 0xFFFFFFFF]
    subscribe(script, ids)
    cases = [
        (instrument_field(0xFFFFFFFF, null=1), False, False),
        (instrument_field(0xFFFFFFFE, null=1), False, True),
        (instrument_field(0x80000000, null=2), False, False),
        (instrument_field(0x80000000, big_endian=True, null=2), False, False),
        (instrument_field(0x7FFFFFFF, null=3), False, False),
        (instrument_field(0x80000000, null=3), False, True),
        (instrument_field(0, null=0), True, False),
        (instrument_field(0xFFFFFFFF, null=0), True, False),
        (instrument_field(0, null=0), False, True),
    ]
    for (item, raw), absent, passes in cases:
        for fields in (1, 4):
            script.send(*data_event(rng, marked_field=item, raw=raw, absent=absent, fields=fields), passes=passes)
    script.send(end_of_packet(rng, 2 * len(cases)))
    script.read_counters()
    run(script, "null_marked")


# Marked fields of each output width, with the key each must give (truncated to the output width and
# zero-extended after sign extension and scaling), and the set each width is looked up in. Each set also holds
# the key that a sign-extended or untruncated value would give. A marked field of 8 bytes names no instrument and
# is dropped whatever its value.
WIDTH_CASES = {
    1: ([(Field(width=2, output=0), 0x1234, 0x34, True),
         (Field(width=1, output=0, signed=True), 0x80, 0x80, False),
         (Field(width=1, output=0, scale=2), 3, 0x2C, False)],
        [0x34, 0x12C, 0xFFFFFF80]),
    2: ([(Field(width=2, output=1, signed=True), 0x8001, 0x8001, False),
         (Field(width=1, output=1, signed=True), 0xFE, 0xFFFE, True),
         (Field(width=4, output=1), 0x00ABCDEF, 0xCDEF, True),
         (Field(width=1, output=1, scale=2), 200, 20000, True)],
        [0xCDEF, 0xFFFE, 0x4E20, 0xABCDEF, 0xFFFF8001]),
    4: ([(Field(width=2, output=2, scale=3), 1234, 1234000, True),
         (Field(width=2, output=2, scale=2), 1234, 123400, False),
         (Field(width=4, output=2, big_endian=True), 0x78563412, 0x12345678, True),
         (Field(width=4, output=2, scale=9), 5, (5 * 10 ** 9) & 0xFFFFFFFF, True),
         (Field(width=3, output=2, signed=True), 0x800000, 0xFF800000, True),
         (Field(width=8, output=2), 0x0000000500000007, 7, True)],
        [7, 1234000, 0x12345678, (5 * 10 ** 9) & 0xFFFFFFFF, 0xFF800000]),
    8: ([(Field(width=8, output=3), 0x0000000500000007, None, False),
         (Field(width=4, output=3), 7, None, False),
         (Field(width=1, output=3, signed=True), 0xFF, None, False)],
        [5, 7, 0xFFFFFFFF]),
}


@pytest.mark.parametrize("output", sorted(WIDTH_CASES))
def test_key_width_rules(output, capacity):
    rng = random.Random(111 + output)
    script = Script(capacity)
    cases, ids = WIDTH_CASES[output]
    ids = sorted(ids)
    subscribe(script, ids)
    for item, raw, key, passes in cases:
        item = Field(**{**item.__dict__, "instrument": True})
        event, _ = data_event(rng, marked_field=item, raw=raw, fields=2)
        assert verdict(event) == (True, key) and (key in ids) == passes
        for fields in (1, 2, 6):
            script.send(*data_event(rng, marked_field=item, raw=raw, fields=fields), passes=passes)
    script.send(end_of_packet(rng, 3 * len(cases)))
    run(script, f"key_width{output}")


def test_first_marked_field_is_the_key(capacity):
    """Only field 0, which arrives in slot 0 of the first beat, can carry the key. A mark on any other field drops
    the event, with or without a mark on field 0."""
    rng = random.Random(112)
    script = Script(capacity)
    subscribe(script, [10, 20])
    script.send(*data_event(rng, 10, fields=4), passes=True)
    event, beats = data_event(rng, 10, fields=4)
    script.send(mark(event, 1), beats, passes=False)
    event, beats = data_event(rng, 20, fields=6)
    script.send(mark(event, 5), beats, passes=False)
    event, beats = data_event(rng, fields=4)
    script.send(mark(event, 1), beats, passes=False)
    event, beats = data_event(rng, fields=12)
    script.send(mark(event, 11), beats, passes=False)
    script.send(*data_event(rng, 20, fields=12), passes=True)
    script.send(end_of_packet(rng, 6))
    run(script, "first_marked")


def test_control_events_pass(capacity):
    """Every control event type passes unchanged with the filter on, the end of packet with the flag the filter
    gives it: clear after a passed data event, set when none passed."""
    rng = random.Random(113)
    script = Script(capacity)
    subscribe(script, [1])
    between = [GAP, SEQUENCE_RESET, SCHEMA_SWAP, LINE_DOWN, LINE_UP]
    for kind in between:
        script.send(control(rng, kind))
    script.send(*data_event(rng, 1, first=1), passes=True)
    script.send(control(rng, MESSAGE_ERROR))
    script.send(void(rng, 1))
    script.send(*data_event(rng, 2), passes=False)
    end = script.send(end_of_packet(rng, 2))
    assert marks(script, end) == (0, 0)
    for kind in between:
        script.send(control(rng, kind))
    script.send(control(rng, MESSAGE_ERROR))
    end = script.send(end_of_packet(rng, 0))
    assert marks(script, end) == (1, 0)
    kinds = [kind for kind, _ in script.output]
    assert kinds.count(END_OF_PACKET) == 2 and kinds.count(VOID) == 1 and kinds.count(MESSAGE_ERROR) == 2
    run(script, "control_events")


# FIRST EVENT AND ORDINALS
def test_packet_opening_with_unsubscribed_entry(capacity):
    rng = random.Random(114)
    script = Script(capacity)
    subscribe(script, [1, 2])
    script.send(*data_event(rng, 3, first=1), passes=False)
    second = script.send(*data_event(rng, 1), passes=True)
    third = script.send(*data_event(rng, 2), passes=True)
    end = script.send(end_of_packet(rng, 3))
    assert [marks(script, k) for k in (second, third, end)] == [(1, 1), (0, 2), (0, 0)]
    run(script, "opening_unsubscribed")


def test_fully_filtered_packet(capacity):
    rng = random.Random(115)
    script = Script(capacity)
    subscribe(script, [1, 2])
    script.send(*data_event(rng, 3, first=1), passes=False)
    for key in (4, 5, 0):
        script.send(*data_event(rng, key), passes=False)
    end = script.send(end_of_packet(rng, 4))
    assert marks(script, end) == (1, 0)
    following = script.send(*data_event(rng, 1, first=1), passes=True)
    script.send(end_of_packet(rng, 1))
    assert marks(script, following) == (1, 0)
    run(script, "fully_filtered")


VOID_CASES = {
    # void ordinal against the flagged one, keys before the void, keys re-sent after it, flag and ordinal expected
    # on every passed event and on the end of packet
    "at": (1, [3, 1, 2], [3, 2, 1], [(1, 1), (0, 2), (1, 2), (0, 3), (0, 0)]),
    "below": (0, [3, 3, 1], [3, 1], [(1, 2), (1, 1), (0, 0)]),
    "below_then_none": (0, [1, 2], [], [(1, 0), (0, 1), (1, 0)]),
    "above": (2, [1, 2, 3], [2, 3, 1], [(1, 0), (0, 1), (0, 2), (0, 4), (0, 0)]),
    "before_any_flag": (1, [3, 3], [3, 1], [(1, 2), (0, 0)]),
}


@pytest.mark.parametrize("case", list(VOID_CASES))
def test_void_and_first_event_flag(case, capacity):
    """A void at or below the flagged ordinal makes the flag owed again, one above it or before any flag changes
    nothing."""
    ordinal, before, after, expected = VOID_CASES[case]
    rng = random.Random(116)
    script = Script(capacity)
    subscribe(script, [1, 2])
    sent = []
    for k, key in enumerate(before):
        sent.append(script.send(*data_event(rng, key, first=int(k == 0)), passes=key in (1, 2)))
    sent.append(script.send(void(rng, ordinal)))
    # The first re-sent event carries the flattener's flag, which the filter must replace by its own.
    for k, key in enumerate(after):
        sent.append(script.send(*data_event(rng, key, first=int(k == 0)), passes=key in (1, 2)))
    sent.append(script.send(end_of_packet(rng, ordinal + len(after), word4=3 if case != "below_then_none" else 4)))
    passed = [k for k in sent if k is not None and script.output[k][0] != VOID]
    assert [marks(script, k) for k in passed] == expected
    assert marks(script, sent[len(before)]) == (0, 0)
    run(script, f"void_{case}")


def test_ordinals_with_filter_on(capacity):
    """Ordinals count every data event of the packet before the filter, restart at each end of packet, restart at
    a void's ordinal, and skip message errors."""
    rng = random.Random(117)
    script = Script(capacity)
    members = list(range(1, 2 * capacity, 2))
    subscribe(script, members)
    keys = [rng.randint(0, 2 * capacity + 1) for _ in range(30)]
    indexes = []
    for k, key in enumerate(keys[:20]):
        indexes.append((script.send(*data_event(rng, key, first=int(k == 0)), passes=key in members), k))
        if k == 6:
            script.send(control(rng, MESSAGE_ERROR))
    script.send(void(rng, 12))
    for k, key in enumerate(keys[20:]):
        indexes.append((script.send(*data_event(rng, key), passes=key in members), 12 + k))
    script.send(end_of_packet(rng, 22))
    for k in range(5):
        indexes.append((script.send(*data_event(rng, 2 * k + 1, first=int(k == 0)), passes=True), k))
    script.send(void(rng, 0))
    for k in range(3):
        indexes.append((script.send(*data_event(rng, 2 * k + 1), passes=True), k))
    script.send(end_of_packet(rng, 3))
    for index, ordinal in indexes:
        if index is not None:
            assert marks(script, index)[1] == ordinal
    run(script, "ordinals")


# CHANGES
def test_swap_requested_inside_packet(capacity):
    """The change waits for the end of the packet in flight, the swap event follows that end of packet, and the
    next packet is filtered by the new set. The burst buffer is throttled and the next packet follows the end of
    packet with no idle cycle, so the packer must make its own room for the swap event."""
    rng = random.Random(118)
    script = Script(capacity)
    old, new = [1, 2], [3, 4, 5]
    subscribe(script, old)                                     # bank 1, change 1
    script.load(new)
    script.busy(0, 40)
    for key in (1, 4, 3, 5):
        script.send(*data_event(rng, key, first=int(key == 1)), passes=key in old)
    script.request(True, swap=True)
    script.read_status(pending=True)
    script.command(IDLE_CONTROL, 80)
    script.read_status(pending=True)
    script.read(SHADOW_COUNT, 3, COUNT_MASK)
    for key in (2, 5, 4, 1):
        script.send(*data_event(rng, key), passes=key in old)
    end = script.send(end_of_packet(rng, 8))
    swap = end + 1
    assert script.output[swap][0] == SUBSCRIPTION_SWAP and word4(script, swap) == 2 | 0 << 8 | 1 << 9
    assert script.output[swap][1] == struct.pack("<12I", 0x0A | 1 << 8, 0, 0, 0, 2 | 1 << 9, *[0] * 7)
    packet(script, rng, [1, 2, 3, 4, 5, 6], new)
    script.read(SHADOW_COUNT, 2, COUNT_MASK)
    run(script, "swap_inside_packet")


def test_swap_requested_during_resend(capacity):
    """A failover whose void covers the flagged event, with a swap requested while the kept copy is awaited. The
    re-sent events are filtered by the old set, the flag goes on the first re-sent event that passes, and the
    swap event follows the end of packet."""
    rng = random.Random(119)
    script = Script(capacity)
    old, new = [1, 2], [2, 3]
    subscribe(script, old)
    script.load(new)
    flagged = script.send(*data_event(rng, 1, first=1), passes=True)
    script.send(*data_event(rng, 3), passes=False)
    script.send(*data_event(rng, 2), passes=True)
    script.request(True, swap=True)
    script.command(IDLE_CONTROL, 40)
    script.read_status(pending=True)
    voided = script.send(void(rng, 0))
    resent = [script.send(*data_event(rng, key), passes=key in old) for key in [3, 1, 3, 2]]
    end = script.send(end_of_packet(rng, 4, word4=3))
    assert marks(script, flagged) == (1, 0) and marks(script, voided) == (0, 0)
    assert [None if k is None else marks(script, k) for k in resent] == [None, (1, 1), None, (0, 3)]
    assert marks(script, end) == (0, 0) and script.output[end + 1][0] == SUBSCRIPTION_SWAP
    packet(script, rng, [1, 2, 3], new)
    run(script, "swap_during_resend")


@pytest.mark.parametrize("channel", [0, 1])
def test_filter_turned_on_and_off(channel, capacity):
    """A swap event for every change with the filter on before or after it, none for a change with the filter
    off before and after, and none for a write that requests nothing. The change count moves with every swap
    event, and the bank bit of 0x024 with every swap."""
    rng = random.Random(120)
    script = Script(capacity, channel=channel)
    script.read(FILTER_CONTROL, 0, CONTROL_MASK)
    script.read_status()
    script.load([1])
    steps = [(0, False), (0, True), (1, False), (1, False), (1, True), (0, False), (0, False), (0, True), (1, True),
             (0, False)]
    for enable, swap in steps:
        changes = script.changes
        script.request(enable, swap=swap)
        script.read(FILTER_CONTROL, enable, CONTROL_MASK)
        if script.changes == changes:
            script.command(IDLE_CONTROL, 20)
        script.read_status()
        packet(script, rng, [1, 2], [1] if script.enable else [1, 2])
        script.load([1])
    assert script.changes == 5
    swaps = [k for k, (kind, _) in enumerate(script.output) if kind == SUBSCRIPTION_SWAP]
    assert [word4(script, k) for k in swaps] == [1 | 1 << 8 | 1 << 9, 2 | 0 << 8 | 1 << 9, 3 | 0 << 8 | 0 << 9,
                                                4 | 0 << 8 | 1 << 9, 5 | 0 << 8 | 0 << 9]
    assert all(script.output[k][1][:2] == bytes([0x0A, channel]) for k in swaps)
    run(script, f"on_and_off_channel{channel}")


def test_shadow_write_while_change_pending(capacity):
    """Shadow writes during a pending change are refused with the error flag and leave the bank as it was, as
    lookups after the swap show."""
    rng = random.Random(121)
    script = Script(capacity)
    subscribe(script, [100])
    script.load([10, 20, 30, 40])
    script.send(*data_event(rng, 100, first=1), passes=True)
    script.request(True, swap=True)
    script.write_id(1, 25, refused=True)
    script.write_id(4, 50, refused=True)
    script.write_count(2, refused=True)
    script.write_count(5, refused=True)
    script.read(SHADOW_COUNT, 4, COUNT_MASK)
    script.read_status(pending=True)
    script.send(end_of_packet(rng, 1))
    packet(script, rng, [10, 20, 25, 30, 40, 50, 100], [10, 20, 30, 40])
    script.read(SHADOW_COUNT, 1, COUNT_MASK)
    script.write_id(0, 200)
    script.write_count(1)
    script.read(SHADOW_COUNT, 1, COUNT_MASK)
    script.request(True, swap=True)
    packet(script, rng, [10, 100, 200], [200])
    run(script, "shadow_write_pending")


def test_control_write_while_change_pending(capacity):
    """A second write to 0x020 during a pending change is refused, so the banks change once and the enable
    stays as first requested."""
    rng = random.Random(122)
    script = Script(capacity)
    subscribe(script, [1])
    script.load([2])
    script.send(*data_event(rng, 1, first=1), passes=True)
    script.request(True, swap=True)
    script.request(False, swap=True, refused=True)
    script.request(True, refused=True)
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    script.read_status(pending=True)
    script.send(end_of_packet(rng, 1))
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    assert script.changes == 2 and script.bank == 0 and script.enable == 1
    packet(script, rng, [1, 2], [2])
    run(script, "control_write_pending")


# RESETS
def bank_one_active(script, rng):
    """Bank 1 active with set S1, the filter on, and a packet filtered by it."""
    s1 = [11, 12, 13]
    subscribe(script, s1)
    packet(script, rng, [11, 12, 14], s1)
    assert script.bank == 1
    return s1


def test_core_reset_during_update(capacity):
    """Bank 1 active. A core reset while half of S2 is written keeps the active set and the enable, and refuses
    writes in the reset and in the first control cycle after it. A second core reset while a swap waits for the
    end of a packet makes the change once, with one swap event, as soon as the core runs. A third falls after the
    swap event of a change was handed over but before the burst buffer took it, so the change stands, the event
    is lost and the change count shows the loss."""
    rng = random.Random(123)
    script = Script(capacity)
    s1 = bank_one_active(script, rng)
    s2 = [21, 22, 23, 24, 25, 26]
    for slot, value in enumerate(s2[:3]):
        script.write_id(slot, value)
    script.send(*data_event(rng, 11, first=1), passes=True)
    script.core_reset_on()
    script.read_status()
    script.write_id(3, 99, refused=True)
    script.write_count(6, refused=True)
    script.request(True, swap=True, refused=True)
    script.core_reset_off(edge=1)
    script.write_id(3, 98, refused=True)
    script.core_running()
    script.read_status()
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    packet(script, rng, [11, 12, 13, 21, 22], s1)

    for slot, value in enumerate(s2[3:], start=3):
        script.write_id(slot, value)
    script.write_count(len(s2))
    script.send(*data_event(rng, 12, first=1), passes=True)
    script.request(True, swap=True)
    script.read_status(pending=True)
    changes = script.changes
    script.core_reset_on()
    script.read_status(pending=True)
    script.write_id(0, 97, refused=True)
    script.core_reset_off(edge=1)
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    script.core_running()
    assert script.changes == changes + 1 and script.bank == 0
    assert [kind for kind, _ in script.output[-1:]] == [SUBSCRIPTION_SWAP]
    first = script.send(*data_event(rng, 21), passes=True)
    packet(script, rng, [11, 22, 26, 97, 98, 99], s2)
    assert marks(script, first) == (1, 0)

    script.load(s1)
    script.drain()
    script.busy(0, 100)
    script.request(False, swap=True, lost=True)
    script.read_status()
    script.core_reset_on()
    script.busy(0, 0)
    script.core_reset_off(edge=1)
    script.core_running()
    script.read_status()
    assert script.changes == changes + 2 and script.output[-1][0] == END_OF_PACKET
    packet(script, rng, [11, 21, 0], [11, 21, 0])
    run(script, "core_reset_update")


def test_shadow_write_refused_for_two_cycles_after_core_reset(capacity):
    """Writes to the shadow count and to 0x020 sampled at the first and second control edge after the release
    are refused, and a write at the fifth is taken. Edges three and four are left open, because the status
    follows the core through synchronizers."""
    rng = random.Random(124)
    script = Script(capacity)
    subscribe(script, [1])
    script.load([2])
    for edge, count in ((1, 3), (2, 4), (5, 5)):
        script.core_reset_on()
        script.core_reset_off(edge=edge)
        script.write_count(count, refused=edge <= 2)
        script.core_running()
        script.read(SHADOW_COUNT, script.counts[script.shadow], COUNT_MASK)
    for edge in (1, 2):
        script.core_reset_on()
        script.core_reset_off(edge=edge)
        script.request(False, swap=True, refused=True)
        script.core_running()
        script.read(FILTER_CONTROL, 1, CONTROL_MASK)
        script.read_status()
    script.write_count(1)
    script.request(True, swap=True)
    packet(script, rng, [1, 2], [2])
    run(script, "two_cycles_after_core_reset")


def test_control_reset_during_update(capacity):
    """A reset of the control domain alone does not reach the packer, whose register slave and counters take
    the configuration reset. The packer sees only the bus master's hold-off of 256 control cycles, here in the
    middle of loading S2 and again while a swap waits for the end of a packet. The set written before each
    hold-off is kept, the first access after it is served, and the change goes ahead once."""
    rng = random.Random(125)
    script = Script(capacity)
    bank_one_active(script, rng)
    s2 = [31, 32, 33, 34]
    for slot, value in enumerate(s2[:2]):
        script.write_id(slot, value)
    script.command(IDLE_CONTROL, 256)
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    script.read_status()
    for slot, value in enumerate(s2[2:], start=2):
        script.write_id(slot, value)
    script.write_count(len(s2))
    script.send(*data_event(rng, 11, first=1), passes=True)
    script.request(True, swap=True)
    script.read_status(pending=True)
    script.command(IDLE_CONTROL, 256)
    script.write_id(0, 39, refused=True)
    script.read_status(pending=True)
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    script.send(*data_event(rng, 31), passes=False)
    changes = script.changes
    script.send(end_of_packet(rng, 2))
    assert script.changes == changes + 1 and script.output[-1][0] == SUBSCRIPTION_SWAP
    packet(script, rng, [11, 31, 32, 33, 34, 39], s2)
    script.read_status()
    script.read_counters()
    run(script, "control_reset_update")


def test_board_reset_clears_the_filter(capacity):
    """Both resets together, as the board reset and loss of lock give them, in the middle of an update with bank
    1 active. The filter is off again with bank 0 active, no change pending, both counts and the change count
    zero and the counters cleared, so every event leaves as the first release wrote it."""
    rng = random.Random(126)
    script = Script(capacity)
    bank_one_active(script, rng)
    script.load([1, 2])
    script.send(*data_event(rng, 1, first=1), passes=False)
    script.request(True, swap=True)
    script.read_status(pending=True)
    script.board_reset(8)
    script.read(FILTER_CONTROL, 0, CONTROL_MASK)
    script.read_status()
    script.read(SHADOW_COUNT, 0, COUNT_MASK)
    script.read_counters()
    for key in (11, 1, 0):
        script.send(*data_event(rng, key, first=int(key == 11)), passes=True)
    script.send(end_of_packet(rng, 3))
    script.request(True)
    packet(script, rng, [11, 1, 0], [])
    swaps = [k for k, (kind, _) in enumerate(script.output) if kind == SUBSCRIPTION_SWAP]
    assert word4(script, swaps[-1]) == 1 | 0 << 8 | 1 << 9
    script.read_counters()
    run(script, "board_reset")


# TIMING
def test_search_latency(capacity):
    """Events sent alone into an empty packer, each with its key in field 0 of its first beat. A search of p
    probes ends p + 1 cycles after that beat leaves stage 4, so with the filter on an event of n beats is handed
    over at most p + 1 - n cycles later than the same event with the filter off, and no later from p + 1 beats
    on (4 cycles for one beat and none for five or six with the 4 probes of a capacity of 8)."""
    rng = random.Random(127)
    events = [data_event(rng, 7, fields=fields) for fields in (1, 2, 3, 4, 6, 8, 9, 10, 11, 12)]
    script = Script(capacity)
    script.load([7])
    off = [script.isolated(*event, passes=True) for event in events]
    script.send(end_of_packet(rng, len(events)))
    script.request(True, swap=True)
    on = [script.isolated(*event, passes=True) for event in events]
    script.send(end_of_packet(rng, len(events)))
    for (_, beats), reference, measured in zip(events, off, on):
        script.latency(reference, measured, max(0, script.probes + 1 - len(beats)))
    result = run(script, "latency")
    assert result.log.count("INFO latency") == len(events), result.log[-2000:]


@pytest.mark.parametrize("fields", [12, 1])
def test_rate_with_filter_on(fields, capacity):
    """200 subscribed events back to back leave at one every 6 cycles, at six beats and at one beat each."""
    rng = random.Random(128)
    script = Script(capacity)
    members = sorted(rng.sample(range(1 << 32), capacity))
    subscribe(script, members)
    script.drain()
    indexes = [script.send(*data_event(rng, rng.choice(members), fields=fields, first=int(k == 0)), passes=True)
               for k in range(200)]
    script.rate(indexes[0], indexes[-1], 6 * 200 + 2)
    script.send(end_of_packet(rng, 200))
    run(script, f"rate{fields}")


# REGISTERS
def test_counters(capacity):
    """0x000 to 0x014 exact after traffic with stalls on both sides: passed and dropped data events, null fields
    of dropped events included, control events with the swap events, and stall cycles."""
    rng = random.Random(129)
    script = Script(capacity)
    script.busy(30, 30)
    members = [3, 5, 8]
    subscribe(script, members)
    for _ in range(6):
        keys = [rng.randint(0, 10) for _ in range(rng.randint(0, 10))]
        for key in keys:
            if rng.random() < 0.15:
                item, raw = instrument_field(rng.getrandbits(32), null=1)
                script.send(*data_event(rng, marked_field=item, raw=raw, absent=True, fields=5), passes=False)
            else:
                script.send(*data_event(rng, key, fields=rng.randint(1, 12)), passes=key in members)
        script.send(control(rng, GAP))
        script.send(end_of_packet(rng, len(keys)))
    script.read_counters()
    assert script.total["dropped"] > 10 and script.total["nulls"] > 10
    script.request(False)
    for _ in range(40):
        script.send(*data_event(rng, rng.randint(0, 10)), passes=True)
    script.send(end_of_packet(rng, 40))
    script.read_counters()
    script.write(DROPPED, 0)
    script.write(0x000, 0)
    script.read_counters()
    run(script, "counters")


def test_status_register(capacity):
    """0x020, 0x024 and 0x028 after the configuration reset, in a pending change and a core reset, writes to
    0x024 and unused offsets ignored, IDs reading zero, and the change count wrapping at 256 in the swap event."""
    rng = random.Random(130)
    script = Script(capacity)
    script.read(FILTER_CONTROL, 0, CONTROL_MASK)
    script.read(FILTER_STATUS, 0 | capacity << 16, STATUS_MASK)
    script.read(SHADOW_COUNT, 0, COUNT_MASK)
    script.write(FILTER_STATUS, 0xFFFFFFFF)
    script.write(0x018, 0xFFFFFFFF)
    script.write(0x7FC, 0xFFFFFFFF)
    for address in (0x018, 0x01C, 0x02C, 0x030, 0x0FC, 0x200, 0x7FC):
        script.read(address, 0)
    script.load([1, 2])
    for slot in (0, 1, capacity - 1):
        script.read(SHADOW_IDS + 4 * slot, 0)
    script.read(SHADOW_COUNT, 2, COUNT_MASK)
    script.request(True, swap=True)
    script.read(FILTER_CONTROL, 1, CONTROL_MASK)
    script.read(FILTER_STATUS, 1 | 0 << 1 | 1 << 2 | 0 << 3 | 1 << 8 | capacity << 16, STATUS_MASK)
    script.send(*data_event(rng, 1, first=1), passes=True)
    script.load([3])
    script.request(True, swap=True)
    script.read(FILTER_STATUS, 1 | 1 << 1 | 1 << 2 | 0 << 3 | 1 << 8 | capacity << 16, STATUS_MASK)
    script.core_reset_on()
    script.read(FILTER_STATUS, 1 | 1 << 1 | 1 << 2 | 1 << 3 | 1 << 8 | capacity << 16, STATUS_MASK)
    script.core_reset_off(edge=1)
    script.core_running()
    script.read(FILTER_STATUS, 0 | 0 << 1 | 1 << 2 | 0 << 3 | 2 << 8 | capacity << 16, STATUS_MASK)
    script.read(SHADOW_COUNT, 2, COUNT_MASK)
    script.request(False)
    script.read(FILTER_STATUS, 0 | 0 << 2 | 3 << 8 | capacity << 16, STATUS_MASK)
    script.request(False, swap=True)
    script.read(FILTER_STATUS, 1 | 0 << 2 | 3 << 8 | capacity << 16, STATUS_MASK)
    for k in range(253):
        script.request(k % 2 == 0)
    assert script.changes == 0 and script.output[-1][0] == SUBSCRIPTION_SWAP
    assert word4(script, len(script.output) - 1) == 0 | 1 << 8 | 1 << 9
    script.read(FILTER_STATUS, 1 | 1 << 2 | 0 << 8 | capacity << 16, STATUS_MASK)
    packet(script, rng, [1, 2, 3], [1, 2])
    run(script, "status")


# RANDOM TRAFFIC
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_packets_and_changes(seed, capacity):
    """Packets of subscribed, unsubscribed, unmarked, null-marked and wrongly marked entries, with voids, message
    errors and line events, while sets are loaded and changes requested between and inside packets, stalls on
    both sides."""
    rng = random.Random(140 + seed)
    script = Script(capacity)
    script.busy(25, 25)
    universe = sorted(rng.sample(range(1 << 32), 2 * capacity + 8))

    def new_set():
        script.load(sorted(rng.choice(universe) for _ in range(rng.randint(0, capacity))))

    for _ in range(40):
        if script.pending is None and rng.random() < 0.4:
            new_set()
            script.request(rng.random() < 0.8, swap=rng.random() < 0.8)
        if rng.random() < 0.2:
            script.send(control(rng, rng.choice([GAP, SEQUENCE_RESET, SCHEMA_SWAP, LINE_DOWN, LINE_UP])))
        ordinal = 0
        for k in range(rng.randint(0, 12)):
            draw = rng.random()
            if draw < 0.08:
                script.send(control(rng, MESSAGE_ERROR))
                continue
            if draw < 0.15 and ordinal:
                ordinal = rng.randint(0, ordinal)
                script.send(void(rng, ordinal))
            fields = rng.randint(1, 12)
            if draw < 0.2:
                event = data_event(rng, fields=fields, sparse=rng.random() < 0.3, first=int(k == 0))
            elif draw < 0.25:
                item, _ = instrument_field(rng.choice(universe), null=1)
                event = data_event(rng, marked_field=item, raw=0xFFFFFFFF, fields=fields, first=int(k == 0))
            elif draw < 0.28 and fields > 1:
                event = data_event(rng, rng.choice(universe), fields=fields, first=int(k == 0))
                mark(event[0], rng.randint(1, fields - 1))
            else:
                event = data_event(rng, rng.choice(universe), fields=fields, sparse=rng.random() < 0.3,
                                   first=int(k == 0))
            script.send(*event)
            ordinal += 1
            if script.pending is None and rng.random() < 0.05:
                new_set()
                script.request(rng.random() < 0.8, swap=True)
        script.send(end_of_packet(rng, ordinal))
    script.read_counters()
    run(script, f"random{seed}", seed=seed)


# PLANTED EXPECTATIONS
def planted_script(capacity):
    """Every kind of check once, on a short run that passes without a plant."""
    rng = random.Random(131)
    script = Script(capacity)
    script.busy(0, 20)
    script.load([5])
    off = script.isolated(*data_event(rng, 5, fields=2), passes=True)
    script.send(end_of_packet(rng, 1))
    script.request(True, swap=True)
    on = script.isolated(*data_event(rng, 5, fields=2, first=1), passes=True)
    script.write_id(capacity, 1, refused=True)
    script.latency(off, on, script.probes)
    script.busy(0, 0)
    script.drain()
    first = script.send(*data_event(rng, 5), passes=True)
    script.rate(first, first, 6)
    script.send(end_of_packet(rng, 2))
    script.read_counters()
    return script, on


PLANTS = [
    ("word", "word 0: got"),
    ("error", "error flag:"),
    ("read", "read 0x"),
    ("poll", "poll:"),
    ("latency", "latency:"),
    ("rate", "rate:"),
    ("stalls", "read 0x00c"),
]


def test_planted_script_passes_without_a_plant(capacity):
    script, _ = planted_script(capacity)
    run(script, "plant_none")


@pytest.mark.parametrize("plant, message", PLANTS)
def test_planted_bad_expectation_is_caught(plant, message, capacity):
    script, on = planted_script(capacity)
    extra = [f"plant={plant}"]
    if plant == "word":
        # the first-event flag of the first data event with the filter on
        assert marks(script, on) == (1, 0)
        extra += [f"plant_word={6 * on}", "plant_bit=10"]
        message = f"event {on} {message}"
    result = script.run(f"plant_{plant}", *extra)
    assert not result.passed and result.errors > 0, str(result)
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures[:5]}"
