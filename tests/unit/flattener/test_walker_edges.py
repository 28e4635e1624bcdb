import random

import pytest

from flattener import schemas
from flattener.stream import Packet, compare, packet_beats, packet_events
from flattener.test_flattener import CHANNEL, check_case, good_message, run
from util.spec import (DATA, END_OF_PACKET, MESSAGE_ERROR, VOID, Entry, Field, Group, Template, encode_bank,
                       encode_message, encode_packet)


def size_fixed(message):
    return len(message).to_bytes(2, "little") + message[2:]


def kinds(seen):
    return [e[0] & 0xFF for e in seen]


# MESSAGE HEADER CUT AT THE PACKET END
@pytest.mark.parametrize("left", [1, 2, 5, 6, 9])
def test_message_header_cut_at_the_packet_end(left):
    """The last message of a packet keeps only its first bytes. With fewer than 2 bytes its size cannot be read,
    otherwise the size runs past the packet, and the error's template ID is zero unless the template ID's bytes
    are in the packet. Both are code 2 and end the packet, and the next packet is walked."""
    rng = random.Random(100 + left)
    cut = good_message(rng)[:left]
    packets = [Packet(500, encode_packet(500, [good_message(rng), good_message(rng, 0)]) + cut),
               Packet(501, encode_packet(501, [good_message(rng, 2)]))]
    seen, expected = check_case(f"header_cut_{left}", packets)
    errors = [e for e in expected if e.type == MESSAGE_ERROR]
    assert len(errors) == 1 and errors[0].area[0] == 2 and errors[0].message == 2
    assert errors[0].template == (2 if left >= 6 else 0)


# ROOT BLOCK PAST ITS MESSAGE
def test_root_block_past_its_message():
    """A root length within the template's bound that runs past the message size is code 6, and the walk goes
    on at the next message."""
    rng = random.Random(110)
    one_level = schemas.templates()[1]
    root_past = encode_message(one_level, bytes(8), [[Entry(bytes(16))]], root_length=30)
    packets = [Packet(510, encode_packet(510, [good_message(rng), root_past, good_message(rng, 3)]))]
    seen, expected = check_case("root_past_message", packets)
    assert [e.area[0] for e in expected if e.type == MESSAGE_ERROR] == [6]


def test_root_only_block_past_its_message():
    """The same for a template without groups. The flattener section makes it code 6 at the root, with no data
    event for the message, which the unit test model does not follow for a root-only template, so the events of
    that message are checked here by hand."""
    rng = random.Random(111)
    root_only = schemas.templates()[0]
    root_past = encode_message(root_only, bytes(20), root_length=40)
    before, after = good_message(rng, 0), good_message(rng, 1)
    packets = [Packet(511, encode_packet(511, [before, root_past, after]))]
    bank = encode_bank(schemas.templates())
    beats = [b for p in packets for b in packet_beats(p)]
    result, seen, info = run("root_only_past_message", beats, [bank, bank])
    assert result.passed, str(result)
    expected = packet_events(bank, packets[0], CHANNEL, 0)
    position = next(i for i, e in enumerate(expected) if e.message == 1)
    error = expected[position]
    error.type, error.fields, error.leaf, error.first = MESSAGE_ERROR, {}, 0, 0
    error.line = error.bank = error.index1 = 0
    error.area = (6 | (12 + len(before)) << 16).to_bytes(4, "little") + bytes(28)
    data_events = sum(e.type == DATA for e in expected)
    expected[-1].area = (1).to_bytes(4, "little") + (data_events | 3 << 16).to_bytes(4, "little") + bytes(24)
    compare(seen, expected)


# GROUP HEADER OR ENTRY PAST THE PACKET END
def long_parent_template():
    leaf = Group(fields=[Field(2, 0, 4, 2, place=0), Field(1, 0, 2, 1, place=4)], header_length=3,
                 length_offset=0, length_width=1, count_offset=1, count_width=2)
    parent = Group(children=[leaf], header_length=4, length_offset=0, length_width=2, count_offset=2, count_width=2)
    return Template(12, schema=7, root_bound=16, groups=[parent])


def parent_past(template, block, count):
    """A message that announces a parent group of count entries of the given block, of which only the first
    entry is in the message."""
    first = Entry(bytes(range(block)), [[Entry(bytes(6))]])
    message = encode_message(template, bytes(8), [[first]])
    header_at = 18
    message = bytearray(message)
    message[header_at + 2:header_at + 4] = count.to_bytes(2, "little")
    return bytes(message)


@pytest.mark.parametrize("where", ["inside_the_packet",
                                   pytest.param("past_the_packet_end", marks=pytest.mark.rtl_finding)])
def test_next_parent_entry_past_its_message(where):
    """The next entry of a parent runs past the message. Its first nested header lies inside the packet, or, for
    a long block, past the packet's last byte. Either way it is code 6 for that message, and the walk goes on at
    the next message of the packet."""
    rng = random.Random(120)
    template = long_parent_template()
    templates = schemas.templates() + [template]
    block = 20 if where == "inside_the_packet" else 200
    body = [good_message(rng), parent_past(template, block, 2), good_message(rng, 0)]
    if where == "inside_the_packet":
        body.append(encode_message(templates[0], bytes(48)))
    packets = [Packet(520, encode_packet(520, body)), Packet(521, encode_packet(521, [good_message(rng, 2)]))]
    seen, expected = check_case(f"parent_past_{where}", packets, templates)
    assert [e.area[0] for e in expected if e.type == MESSAGE_ERROR] == [6]


def test_leaf_entries_past_the_packet_end():
    """A leaf group whose count reaches past the message and the packet: the entries that fit are sent, the
    first entry past the message is code 6, and the message after it is walked."""
    rng = random.Random(121)
    one_level = schemas.templates()[1]
    entries = [Entry(schemas.random_bytes(rng, 16)) for _ in range(3)]
    message = bytearray(encode_message(one_level, bytes(8), [entries]))
    message[20:22] = (40).to_bytes(2, "little")
    packets = [Packet(522, encode_packet(522, [good_message(rng), bytes(message), good_message(rng, 0)])),
               Packet(523, encode_packet(523, [good_message(rng)]))]
    seen, expected = check_case("leaf_past_packet", packets)
    assert [e.area[0] for e in expected if e.type == MESSAGE_ERROR] == [6]


def test_leaf_run_past_its_message_before_a_sibling():
    """A leaf run that overruns its message while the walk has a sibling group to go on to: the walk stops, the
    entries that fit are sent with code 6 after them, and the next message is walked."""
    rng = random.Random(122)
    two_leaves = Template(14, schema=7, root_bound=16,
                          groups=[Group(fields=[Field(1, 0, 4, 2, place=0)]), Group(fields=[Field(1, 0, 2, 1, place=0)])])
    message = bytearray(encode_message(two_leaves, bytes(8), [[Entry(schemas.random_bytes(rng, 8))] * 2, []]))
    message[20:22] = (30).to_bytes(2, "little")
    packets = [Packet(524, encode_packet(524, [bytes(message), good_message(rng, 0), good_message(rng)]))]
    seen, expected = check_case("leaf_past_before_sibling", packets, schemas.templates() + [two_leaves])
    assert [e.area[0] for e in expected if e.type == MESSAGE_ERROR] == [6]


# SIBLING GROUPS BELOW LEVEL 1
def sibling_template():
    """Level 1: a non-leaf group and its sibling, then a leaf. Below the first, a leaf, a non-leaf group with two
    level-3 leaves, and a level-2 leaf after it, so the walk returns to the sibling of a level-2 parent and of a
    level-1 parent."""
    leaf2 = lambda place: Group(fields=[Field(2, 0, 2, 1, place=place), Field(1, 0, 1, 0, place=place + 2)],
                                header_length=3, length_offset=0, length_width=1, count_offset=1, count_width=2)
    leaf3 = Group(fields=[Field(3, 0, 4, 2, place=0), Field(2, 0, 1, 0, place=4), Field(1, 1, 1, 0, place=5),
                          Field(0, 0, 2, 1, place=6)],
                  header_length=4, length_offset=2, length_width=2, count_offset=0, count_width=1)
    leaf3_second = Group(fields=[Field(3, 4, 8, 3, place=0)], header_length=6, length_offset=1, length_width=1,
                         count_offset=3, count_width=2)
    middle = Group(children=[leaf3, leaf3_second], header_length=5, length_offset=0, length_width=1,
                   count_offset=1, count_width=2)
    first = Group(children=[leaf2(0), middle, leaf2(8)], header_length=4)
    second = Group(children=[leaf2(16)], header_length=8, length_offset=4, length_width=2, count_offset=6,
                   count_width=2)
    last = Group(fields=[Field(1, 0, 8, 3, place=0), Field(0, 2, 2, 1, place=8)], header_length=4)
    return Template(13, schema=7, root_bound=16, groups=[first, second, last])


def sibling_message(rng, template, empty_rate=0.25):
    def entries(group, level):
        count = 0 if rng.random() < empty_rate else rng.randint(1, 3)
        size = rng.randint(1, 5) if group.children else {1: 16, 2: 4, 3: 12}[level]
        return [Entry(schemas.random_bytes(rng, size), [entries(child, level + 1) for child in group.children])
                for _ in range(count)]

    return encode_message(template, schemas.random_bytes(rng, 8), [entries(g, 1) for g in template.groups])


def test_sibling_groups_below_level_one():
    rng = random.Random(130)
    template = sibling_template()
    templates = schemas.templates() + [template]
    packets = [Packet(530 + k, encode_packet(530 + k, [sibling_message(rng, template) for _ in range(rng.randint(1, 4))]))
               for k in range(30)]
    seen, expected = check_case("siblings_below_level_1", packets, templates, "output_busy=20", "input_busy=20")
    leaves = {e.leaf for e in expected if e.type == DATA}
    assert {1, 3, 4, 5, 7, 8} <= leaves, f"leaf groups with events {sorted(leaves)}"


# PROMISED KEPT COPY THAT NEVER ARRIVES
def test_promised_kept_copy_never_arrives():
    """A forwarded copy ends with a replacement promised, and the next start beat is a new packet. The forwarded
    copy then ends with no good copy: its events are voided from ordinal 0 and its end of packet has bit 2 and
    no data event standing. The new packet follows whole."""
    rng = random.Random(140)
    templates = schemas.templates()
    bank = encode_bank(templates)
    forwarded = Packet(540, encode_packet(540, [good_message(rng), good_message(rng, 0)]), end_bits=0b010)
    after = Packet(541, encode_packet(541, [good_message(rng, 2)]))
    result, seen, info = run("kept_copy_missing", packet_beats(forwarded) + packet_beats(after), [bank, bank])
    assert result.passed, str(result)
    sent = [e for e in packet_events(bank, forwarded, CHANNEL, 0) if e.type == DATA]
    assert sent, "the forwarded copy has no data event, so the case shows nothing"
    compare(seen[:len(sent)], sent)
    void, end = seen[len(sent)], seen[len(sent) + 1]
    first = sent[0]
    assert void[0] & 0xFF == VOID and void[1] & 0xFFFFFFFF == 0, f"void {void[0]:032x} {void[1]:016x}"
    assert void[0] >> 32 & 0xFFFFFFFF == 540, "void sequence"
    assert (void[0] >> 64 & 0xFF, void[0] >> 96 & 0x3FFFFFFF) == \
        (first.message, first.index1 | first.index2 << 10 | first.index3 << 20), "void indexes of the first data event"
    assert end[0] & 0xFF == END_OF_PACKET and end[0] >> 32 & 0xFFFFFFFF == 540
    assert end[1] & 0b111 == 0b100 and end[1] >> 32 & 0xFFFF == 0 and end[1] >> 48 & 0xFF == 2, f"end {end[1]:016x}"
    compare(seen[len(sent) + 2:], packet_events(bank, after, CHANNEL, 0))
