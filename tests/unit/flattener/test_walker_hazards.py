import random

import pytest

from flattener import schemas
from flattener.stream import Packet, compare
from flattener.test_flattener import check_case, good_message, run, stream_of
from util.spec import Entry, Field, Group, Template, encode_bank, encode_message, encode_packet


def size_fixed(message):
    return len(message).to_bytes(2, "little") + message[2:]


# LOOKUP OUTSTANDING AFTER CHECKS 1 AND 2
def failed_check_packets(rng):
    """Packets whose last message fails check 1 or 2, each followed at once by a packet of good messages, so
    that the next message header is ready while the failed message's lookup is still outstanding."""
    packets = []
    for k in range(6):
        bad = b"\x08\x00" + bytes(8) if k % 2 == 0 else (60).to_bytes(2, "little") + good_message(rng)[2:12]
        packets.append(Packet(100 + 2 * k, encode_packet(100 + 2 * k, [good_message(rng, 0), bad])))
        packets.append(Packet(101 + 2 * k, encode_packet(101 + 2 * k, [good_message(rng, 1), good_message(rng, 0)])))
    packets.append(Packet(200, encode_packet(200, [b"\x04\x00" + bytes(8)])))
    packets.append(Packet(201, encode_packet(201, [good_message(rng, 2)])))
    return packets


@pytest.mark.parametrize("delay", [2, 6, 12])
def test_next_message_waits_for_an_outstanding_lookup(delay):
    """A message that fails check 1 or 2 leaves its lookup outstanding. With the answer 3, 7 and 13 cycles
    after the request, the next packet's first message must wait for it, so the testbench never sees a
    second request while one is outstanding, and every message is decoded with its own answer."""
    rng = random.Random(70 + delay)
    check_case(f"outstanding_lookup_{delay}", failed_check_packets(rng), None, f"lookup_delay={delay}")


# BOUND ERROR AT THE END OF A MESSAGE
def bound_error_packets(rng):
    """A count-zero header that ends its message with a block length above its bound. The step has already
    gone on to the next message when the check fails, and the error must carry its own message's index."""
    templates = schemas.templates()
    one_level, two_levels = templates[1], templates[2]
    last_header = bytearray(encode_message(one_level, bytes(8), [[]]))
    last_header[18:20] = (65).to_bytes(2, "little")
    # the sibling group of the two-level template is the last header, block length at offset 5, bound 2047
    nested = bytearray(encode_message(two_levels, bytes(8), [[Entry(b"ab", [[]])], []]))
    sibling_at = len(nested) - 8
    nested[sibling_at + 5:sibling_at + 7] = (3000).to_bytes(2, "little")
    bounded_leaf = Template(11, schema=7, root_bound=16,
                            groups=[Group(fields=[Field(1, 0, 2, 1, place=0)], length_bound=30)])
    leaf_bound = bytearray(encode_message(bounded_leaf, bytes(4), [[]]))
    leaf_bound[14:16] = (31).to_bytes(2, "little")
    packets = [
        Packet(300, encode_packet(300, [good_message(rng), bytes(last_header), good_message(rng, 0)])),
        Packet(301, encode_packet(301, [good_message(rng, 0), good_message(rng), bytes(last_header)])),
        Packet(302, encode_packet(302, [bytes(last_header), bytes(last_header), good_message(rng, 3)])),
        Packet(303, encode_packet(303, [good_message(rng, 2), bytes(nested), bytes(leaf_bound), good_message(rng)])),
    ]
    return packets, templates + [bounded_leaf]


def test_bound_error_of_the_last_header_keeps_its_message_index():
    rng = random.Random(80)
    packets, templates = bound_error_packets(rng)
    seen, expected = check_case("bound_at_message_end", packets, templates)
    errors = [e for e in expected if e.type == 7]
    assert len(errors) >= 5 and {int.from_bytes(e.area[:1], "little") for e in errors} == {4}


# FAST TEST AFTER LONG PARENT BLOCKS
def long_parent_template():
    leaf = Group(fields=[Field(2, 0, 4, 2, place=0), Field(1, 0, 2, 1, place=4), Field(1, 36, 4, 2, place=8)],
                 header_length=3, length_offset=0, length_width=1, count_offset=1, count_width=2)
    parent = Group(children=[leaf], header_length=4, length_offset=0, length_width=2, count_offset=2, count_width=2)
    return Template(12, schema=7, root_bound=16, groups=[parent])


def long_parent_packets(rng, template):
    """Short root-only messages put the walker behind the writer, so that the bytes of the next parent entry
    are written but not yet fetched into the byte window when the walk reaches them. A slow packer keeps the
    run queue full, so that the walker waits at a leaf header with its window fetched well ahead. Parent blocks of 40 to
    280 bytes, most of them a little over a multiple of 64, then place the next entry's first header past the
    fetched words, where a readiness test that is off by a multiple of 64 would let the step read stale bytes."""
    root_only = schemas.templates()[0]
    packets = []
    for k in range(16):
        body = [encode_message(root_only, schemas.random_bytes(rng, 16)) for _ in range(rng.randint(24, 36))]
        block = rng.randint(40, 63) if k % 5 == 0 else 64 * rng.randint(1, 4) + rng.randint(0, 24)
        entries = [Entry(schemas.random_bytes(rng, block),
                         [[Entry(schemas.random_bytes(rng, 6)) for _ in range(rng.randint(0, 2))]])
                   for _ in range(rng.randint(2, 4))]
        body.append(encode_message(template, bytes(8), [entries]))
        body.append(good_message(rng, 0))
        packets.append(Packet(400 + k, encode_packet(400 + k, body)))
    return packets


def test_next_parent_entry_past_the_fetched_words():
    rng = random.Random(90)
    template = long_parent_template()
    templates = schemas.templates() + [template]
    check_case("long_parent_blocks", long_parent_packets(rng, template), templates, "output_busy=95")


# PLANTED BAD EXPECTATION
def test_planted_bad_expectation_is_caught():
    """A wrong message index on the first error of the bound case fails the comparison."""
    rng = random.Random(80)
    packets, templates = bound_error_packets(rng)
    bank = encode_bank(templates)
    beats, expected = stream_of(bank, packets)
    result, seen, info = run("bound_plant", beats, [bank, bank])
    assert result.passed, str(result)
    error = next(e for e in expected if e.type == 7)
    error.message += 1
    with pytest.raises(AssertionError):
        compare(seen, expected)
