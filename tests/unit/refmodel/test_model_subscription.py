import random

import pytest

from refmodel import events as ev
from refmodel import subscription as sub
from refmodel.scenario import Case
from refmodel.schema import Field, Group, Template, encode_bank
from refmodel.walker import walk_packet
from refmodel.wire import FixedBuilder, packet, raw_message

SUBSCRIBED = 0x0000_0107
OTHER = 0x0000_0108
ON = sub.FilterState(True, (0x0000_0100, SUBSCRIBED, 0x0000_0200))


def data(key, marked=True):
    return ev.Event(ev.DATA, sequence=9, marked=marked, key=key)


def end(count):
    return ev.end_of_packet(0, 9, count, 1)


def outcome(events, state=ON):
    """Type, ordinal and first-event flag of every event sent, with the index of its source."""
    return [(index, event.type, event.ordinal, event.first) for index, event in sub.filter_stream(events, state)]


D, E, V = ev.DATA, ev.END_OF_PACKET, ev.VOID

# HAND-WORKED PACKETS
# Each case gives the packer's input and what it must send: (input index, type, ordinal, first flag).
CASES = {
    # the packet opens with an unsubscribed entry, so the flag moves to the second
    "opens_unsubscribed": ([data(OTHER), data(SUBSCRIBED), data(OTHER), data(SUBSCRIBED), end(4)],
                           [(1, D, 1, 1), (3, D, 3, 0), (4, E, 0, 0)]),
    # nothing passes, so the end of packet takes the flag and keeps the count before the filter
    "fully_filtered": ([data(OTHER), data(OTHER), data(None), end(3)],
                       [(3, E, 0, 1)]),
    # the void at ordinal 1 covers the flagged event 1, so the flag goes again to the first re-sent one
    "void_covers_flag": ([data(OTHER), data(SUBSCRIBED), data(SUBSCRIBED), ev.void(0, 9, 1), data(SUBSCRIBED),
                          data(SUBSCRIBED), end(3)],
                         [(1, D, 1, 1), (2, D, 2, 0), (3, V, 0, 0), (4, D, 1, 1), (5, D, 2, 0), (6, E, 0, 0)]),
    # the void is above the flagged event, so the flag stays where it is
    "void_above_flag": ([data(SUBSCRIBED), data(SUBSCRIBED), ev.void(0, 9, 1), data(SUBSCRIBED), end(2)],
                        [(0, D, 0, 1), (1, D, 1, 0), (2, V, 0, 0), (3, D, 1, 0), (4, E, 0, 0)]),
    # ordinals count every data event before the filter and start again from the void's ordinal
    "ordinals_across_void": ([data(OTHER), data(SUBSCRIBED), data(OTHER), data(SUBSCRIBED), ev.void(0, 9, 2),
                              data(OTHER), data(SUBSCRIBED), data(SUBSCRIBED), end(5)],
                             [(1, D, 1, 1), (3, D, 3, 0), (4, V, 0, 0), (6, D, 3, 0), (7, D, 4, 0), (8, E, 0, 0)]),
    # a void before anything passed changes nothing, and the re-sent events that pass take the flag
    "void_before_any_pass": ([data(OTHER), ev.void(0, 9, 0), data(OTHER), data(SUBSCRIBED), end(2)],
                             [(1, V, 0, 0), (3, D, 1, 1), (4, E, 0, 0)]),
    # no good copy: the void from 0 owes the flag again and the end of packet takes it
    "no_good_copy": ([data(SUBSCRIBED), data(OTHER), ev.void(0, 9, 0), end(0)],
                     [(0, D, 0, 1), (2, V, 0, 0), (3, E, 0, 1)]),
    # unmarked templates pass, null or absent keys never do, message errors keep no flag
    "unmarked_and_null": ([data(None), ev.message_error(0, 9, 2, 0, 6, 12), data(None, marked=False),
                           data(SUBSCRIBED), end(3)],
                          [(1, ev.MESSAGE_ERROR, 0, 0), (2, D, 1, 1), (3, D, 2, 0), (4, E, 0, 0)]),
    # the flag rule starts again after an end of packet
    "two_packets": ([data(SUBSCRIBED), end(1), data(OTHER), data(SUBSCRIBED), end(2)],
                    [(0, D, 0, 1), (1, E, 0, 0), (3, D, 1, 1), (4, E, 0, 0)]),
}

# The same cases with one wrong expectation each, which the comparison must reject.
WRONG = {
    "opens_unsubscribed": [(1, D, 0, 1), (3, D, 1, 0), (4, E, 0, 0)],               # ordinals after the filter
    "fully_filtered": [(3, E, 0, 0)],                                                # flag filtered away
    "void_covers_flag": [(1, D, 1, 1), (2, D, 2, 0), (3, V, 0, 0), (4, D, 1, 0), (5, D, 2, 0), (6, E, 0, 0)],
    "void_above_flag": [(0, D, 0, 1), (1, D, 1, 0), (2, V, 0, 0), (3, D, 1, 1), (4, E, 0, 0)],
    "ordinals_across_void": [(1, D, 1, 1), (3, D, 3, 0), (4, V, 0, 0), (6, D, 5, 0), (7, D, 6, 0), (8, E, 0, 0)],
    "void_before_any_pass": [(1, V, 0, 0), (3, D, 1, 0), (4, E, 0, 1)],
    "no_good_copy": [(0, D, 0, 1), (2, V, 0, 0), (3, E, 0, 0)],
    "unmarked_and_null": [(0, D, 0, 1), (1, ev.MESSAGE_ERROR, 0, 0), (2, D, 1, 0), (3, D, 2, 0), (4, E, 0, 0)],
    "two_packets": [(0, D, 0, 1), (1, E, 0, 0), (3, D, 1, 0), (4, E, 0, 0)],
}


@pytest.mark.parametrize("name", sorted(CASES))
def test_packet_by_hand(name):
    events, expected = CASES[name]
    assert outcome(events) == expected


@pytest.mark.parametrize("name", sorted(WRONG))
def test_wrong_expectation_is_rejected(name):
    events, expected = CASES[name]
    assert WRONG[name] != expected and outcome(events) != WRONG[name]


def test_void_and_end_words_are_kept():
    events, _ = CASES["void_covers_flag"]
    sent = dict(sub.filter_stream(events, ON))
    assert sent[3].words()[4] == 1 and sent[6].words()[5] == 3 | 1 << 16
    assert sent[4].words()[2] >> 20 == 1 and sent[4].words()[0] >> 10 & 1 == 1


def test_filter_off_is_the_first_release():
    events = [data(OTHER), data(SUBSCRIBED, marked=True), end(2)]
    events[0].first = 1
    sent = sub.filter_stream(events, sub.FilterState(False, ON.ids))
    assert [e.words() for _, e in sent] == [e.words() for e in events]


def test_ordinal_is_written_at_bits_31_to_20_with_its_label():
    event = data(SUBSCRIBED)
    event.ordinal = 0x1ABC
    assert event.words()[2] >> 20 == 0xABC and ev.decode(event.words()).ordinal == 0xABC
    assert event.words()[3] >> 31 == 0
    sent = dict(sub.filter_stream([event, end(1)], ON))
    assert sent[0].words()[3] >> 31 == 1 and sent[1].words()[3] >> 31 == 0
    assert all(e.words()[3] >> 31 == 0 for _, e in sub.filter_stream([event], sub.FilterState(False, ON.ids)))


# KEYS FROM THE WALKER
def keyed_bank(fields, root_length=16):
    template = Template(id=3, root_bound=64, root_length=root_length, root_fields=fields)
    return encode_bank([template])


def key_of(fields, root, root_length=None):
    bank = keyed_bank(fields)
    length = len(root) if root_length is None else root_length
    result = walk_packet(bank, packet(1, [raw_message(3, 1, root[:length], root_length=length)]))
    event = result.events[0]
    return event.marked, event.key


def test_key_is_truncated_to_its_output_width_and_zero_extended():
    # a signed 2-byte field of -2 normalizes to 0xFFFE at output width 2
    fields = [Field(offset=0, width=2, output=2, signed=True, instrument=True)]
    assert key_of(fields, bytes([0xFE, 0xFF]) + bytes(14)) == (True, 0xFFFE)


def test_marked_field_of_eight_bytes_has_no_key():
    fields = [Field(offset=0, width=8, output=8, instrument=True)]
    assert key_of(fields, (0x1122334455667788).to_bytes(8, "little") + bytes(8)) == (True, None)
    fields = [Field(offset=0, width=8, output=4, instrument=True)]
    assert key_of(fields, (0x1122334455667788).to_bytes(8, "little") + bytes(8)) == (True, 0x55667788)


def test_key_is_taken_after_scaling_and_byte_order():
    fields = [Field(offset=0, width=4, output=4, big_endian=True, scale=2, instrument=True)]
    assert key_of(fields, bytes([0, 0, 1, 2]) + bytes(12)) == (True, 0x0102 * 100)


def test_null_and_absent_marked_fields_have_no_key():
    fields = [Field(offset=0, width=4, output=4, null=1, instrument=True)]
    assert key_of(fields, bytes([0xFF] * 4) + bytes(12)) == (True, None)
    fields = [Field(offset=8, width=4, output=4, instrument=True)]
    assert key_of(fields, bytes(16), root_length=10) == (True, None)


def test_only_field_0_can_be_the_key():
    root = bytes([1, 0, 2, 0, 3, 0]) + bytes(10)
    plain = [Field(offset=0, width=2, output=2, place=0), Field(offset=2, width=2, output=2, place=2),
             Field(offset=4, width=2, output=2, place=4)]
    marked = lambda *indexes: [Field(**{**f.__dict__, "instrument": k in indexes}) for k, f in enumerate(plain)]
    assert key_of(marked(0), root) == (True, 1)
    assert key_of(marked(1), root) == (True, None)
    assert key_of(marked(0, 2), root) == (True, None)
    assert key_of(plain, root) == (False, None)


# SEARCH
FULL = [5 * k + 10 for k in range(16)]


def test_probes_of_a_full_set_of_eight():
    assert sub.search(FULL[:8], 8, 1000) == (False, [3, 5, 6, 7])
    assert sub.search(FULL[:8], 8, 0) == (False, [3, 1, 0, 0])
    assert sub.search(FULL[:8], 8, FULL[7]) == (True, [3, 5, 6, 7])
    assert sub.search(FULL[:8], 8, FULL[0]) == (True, [3, 1, 0, 0])


def test_probes_of_a_full_set_of_sixteen():
    assert sub.search(FULL, 16, 1000, capacity=16) == (False, [7, 11, 13, 14, 15])
    assert sub.search(FULL, 16, 0, capacity=16) == (False, [7, 3, 1, 0, 0])


def test_search_finds_exactly_the_members_of_an_ascending_set():
    rng = random.Random(5)
    for capacity in (8, 16):
        for count in range(capacity + 1):
            ids = sorted(rng.choices(range(0, 200), k=count))
            for key in range(0, 202):
                found, probes = sub.search(ids + [0] * (capacity - count), count, key, capacity)
                # ceil(log2(capacity + 1)) probes, whatever the key
                assert found == (key in ids) and len(probes) == capacity.bit_length()


def test_extreme_ids_and_the_count():
    ids = [0] + FULL[1:7] + [0xFFFFFFFF]
    assert sub.search(ids, 8, 0)[0] and sub.search(ids, 8, 0xFFFFFFFF)[0]
    # entries at or past the count are never compared
    assert not sub.search(FULL, 3, FULL[5])[0] and sub.search(FULL, 3, FULL[2])[0]
    assert not sub.search(FULL, 0, FULL[0])[0]


# REGISTERS AND CHANGES
def test_changes_and_their_events():
    filters = sub.Subscription(1)
    filters.write_ids([3, 4, 9])
    filters.write_count(3)
    change = filters.request(swap=True, enable=True)
    assert change.old == sub.FilterState() and change.new == sub.FilterState(True, (3, 4, 9))
    assert change.event.words()[0] == 0x0A | 1 << 8 and change.event.words()[4] == 1 | 1 << 8 | 1 << 9
    assert filters.status() == 1 | 1 << 2 | 1 << 8 | sub.CAPACITY << 16
    # the shadow is bank 0 now, and a short count leaves its old slots unread
    filters.write_ids([7])
    filters.write_count(1)
    change = filters.request(swap=True, enable=True)
    assert change.new.ids == (7,) and change.event.words()[4] == 2 | 1 << 9
    change = filters.request(swap=False, enable=False)
    assert change.new == sub.FilterState(False, (7,)) and change.event.words()[4] == 3
    # off and staying off: applied without an event and not counted
    change = filters.request(swap=True, enable=False)
    assert change.event is None and change.new.ids == (3, 4, 9) and filters.status() == 1 | 3 << 8 | sub.CAPACITY << 16
    assert filters.request(swap=False, enable=False) is None
    with pytest.raises(ValueError):
        filters.write_count(17)
    with pytest.raises(ValueError):
        filters.write_ids([1, 2], first=15)


# CHANGE WINDOWS IN A CHANNEL
def tiny_case(instruments):
    levels = Group("levels", header_length=4, block=4, counts=(2, 2),
                   fields=[Field(source=1, width=4, output=4, instrument=True)])
    template = Template(id=2, groups=[levels])
    case = Case("unit", 1)
    channel = case.add_channel(0, [template])
    builder = FixedBuilder(template, random.Random(1), [2])
    messages = []
    for pair in instruments:
        message = bytearray(builder.message())
        for k, key in enumerate(pair):
            entry = 10 + template.root_length + 4 + 4 * k
            message[entry:entry + 4] = key.to_bytes(4, "little")
        messages.append(bytes(message))
    return case, channel, messages


def send_all(channel, messages):
    """Packet k on line A at 20k us and on line B 3 us later."""
    for k, message in enumerate(messages):
        item = channel.add(packet(10 + k, [message]))
        channel.send(item, 0, at=20_000_000 * k)
        channel.send(item, 1, at=20_000_000 * k + 3_000_000)


def kinds(items):
    return [item[0] if item[0] not in "DC" else item[0] + str(item[1].ordinal) for item in items]


def test_change_before_the_traffic_and_between_packets():
    case, channel, messages = tiny_case([(1, 2), (2, 3), (1, 3), (2, 2)])
    channel.subscription.write_ids([1])
    channel.subscription.write_count(1)
    channel.change_filter(True, True)
    send_all(channel, messages)
    # written at 30 us, the change reaches the packer from 30.6 to 32.0 us, between packets 1 and 2
    channel.subscription.write_ids([2, 3])
    channel.subscription.write_count(2)
    channel.change_filter(True, True, at=30_000_000)
    items = channel.filtered_expectation()
    assert kinds(items) == ["P", "N", "K", "D0", "C0", "K", "C0",
                            "P", "N", "K", "D1", "C0", "K", "D0", "D1", "C0"]
    swaps = [item for item in items if item[0] == "P"]
    assert [s[4] for s in swaps] == [1, 1] and swaps[1][1].words()[4] == 2 | 1 << 9
    assert items[9 + 1][1].first == 1 and items[6][1].first == 1


def test_change_that_may_fall_on_either_side_of_a_packet():
    case, channel, messages = tiny_case([(1, 2), (2, 3), (1, 3), (2, 2)])
    channel.subscription.write_ids([1])
    channel.subscription.write_count(1)
    channel.change_filter(True, True)
    send_all(channel, messages)
    channel.subscription.write_ids([2, 3])
    channel.subscription.write_count(2)
    # written at 38.3 us, the change may reach the packer as late as 40.1 us, so packet 2 (40 us) may be
    # filtered by either set
    channel.change_filter(True, True, at=38_300_000)
    items = channel.filtered_expectation()
    assert kinds(items)[7:] == ["P", "K", "D0", "C0", "P", "N", "K", "D1", "C0", "N", "K", "D0", "D1", "C0"]
    assert [(item[2], item[3], item[4]) for item in items if item[0] == "P"][1:] == [(1, 0, 0), (1, 1, 1)]
    assert channel.data_event_count() == 1 + 0 + 1 + 2


def test_failed_copy_window_under_the_filter():
    case, channel, messages = tiny_case([(2, 1)])
    channel.subscription.write_ids([1])
    channel.subscription.write_count(1)
    channel.change_filter(True, True)
    item = channel.add(packet(10, [messages[0]]))
    channel.send(item, 0, at=0, flip=8 * 30)
    channel.send(item, 1, at=5_000_000)
    items = channel.filtered_expectation()
    assert [i[0] for i in items] == ["P", "N", "K", "B", "D", "C", "Z"]
    window = items[3]
    data_item = items[4][1]
    assert window[3] == 1 and data_item.ordinal == 1 and data_item.first == 1
    assert data_item.mask[0] & ev.FIRST_BIT


def test_changes_too_close_are_refused():
    case, channel, messages = tiny_case([(1, 2), (2, 3)])
    send_all(channel, messages)
    channel.change_filter(True, True, at=19_000_000)
    channel.change_filter(True, True, at=19_500_000)
    with pytest.raises(ValueError):
        channel.filtered_expectation()
