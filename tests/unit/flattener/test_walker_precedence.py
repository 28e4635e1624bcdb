import json
import random
from pathlib import Path

import pytest

from flattener import schemas
from flattener.stream import Packet, compare, packet_beats, packet_events
from flattener.test_flattener import CHANNEL, run
from util.spec import (DATA, END_OF_PACKET, MESSAGE_ERROR, Field, Group, Template, encode_bank, encode_group,
                       encode_message, encode_packet)

CASE_FILE = Path(__file__).resolve().parents[2] / "cases" / "flattener" / "parent_entry_precedence.json"
CASES = json.loads(CASE_FILE.read_text())
TEMPLATE = CASES["template"]
MESSAGE_OFFSET = CASES["message_offset"]
MESSAGE_SIZE = CASES["message_size"]
ROOT_LENGTH = 8


def parent_template():
    leaf = Group(fields=[Field(2, 0, 4, 2, place=0), Field(1, 0, 2, 1, place=4)], header_length=3,
                 length_offset=0, length_width=1, count_offset=1, count_width=2)
    parent = Group(children=[leaf], header_length=4, length_offset=0, length_width=2, count_offset=2, count_width=2)
    return Template(TEMPLATE, schema=7, root_bound=16, groups=[parent])


# DESCRIPTOR FAULTS
# The parent is group 0 and its leaf group 1, so the template has two group entries.
def fault_bank(templates, fault):
    bank = encode_bank(templates)
    base = bank[TEMPLATE] & 0x7FF
    before = list(bank)
    if fault == "child_index":
        bank[base + 2] = bank[base + 2] & ~(0xF << 3) | 2 << 3
    elif fault == "level":
        bank[base + 4] = bank[base + 4] & ~3 | 1
    assert (bank != before) == (fault != "good"), f"descriptor fault {fault} not planted"
    return bank


# STREAM
def root_only(rng):
    return encode_message(schemas.templates()[0], schemas.random_bytes(rng, 16))


def parent_message(template, block):
    """One entry of the parent announced with the given block length, of which the message holds its first bytes."""
    held = MESSAGE_SIZE - 10 - ROOT_LENGTH - template.groups[0].header_length
    header = encode_group(template.groups[0], [], length=block, count=1)
    return encode_message(template, bytes(range(1, ROOT_LENGTH + 1)), tail=header + bytes(range(0xA0, 0xA0 + held)))


def case_packets(case, seed):
    rng = random.Random(seed)
    template = parent_template()
    body = [root_only(rng), parent_message(template, case["block"])] + [root_only(rng) for _ in range(case["after"])]
    first = Packet(700, encode_packet(700, body))
    assert len(body[1]) == MESSAGE_SIZE and len(body[0]) + 12 == MESSAGE_OFFSET
    assert len(first.payload) == case["packet_length"], "packet length differs from the case table"
    nested = MESSAGE_OFFSET + 10 + ROOT_LENGTH + template.groups[0].header_length + case["block"]
    assert nested == case["header_at"], "nested header differs from the case table"
    return [first, Packet(701, encode_packet(701, [root_only(rng)]))]


def expected_events(packets, good_bank, code):
    """The test code's walk with a good descriptor stops at the nested header with code 6 and no data event of the
    message, and a descriptor fault changes nothing before that header, so only the code of the case is put in."""
    expected = []
    for packet in packets:
        expected += packet_events(good_bank, packet, CHANNEL, 0)
    errors = [e for e in expected if e.type == MESSAGE_ERROR]
    assert [(e.sequence, e.message) for e in errors] == [(700, 1)], f"test code's errors {errors}"
    word4 = int.from_bytes(errors[0].area[:4], "little")
    assert word4 == 6 | MESSAGE_OFFSET << 16, f"test code's error word {word4:08x}"
    errors[0].area = (code | MESSAGE_OFFSET << 16).to_bytes(4, "little") + errors[0].area[4:]
    assert not any(e.type == DATA and e.message == 1 and e.sequence == 700 for e in expected)
    return expected


# EVENT OUTLINE
# The type, packet and message of each event, with the code and offset of an error and the counts of an end
# of packet, so that a lost or changed error is named in the failure.
def outline_seen(seen):
    return [describe(h & 0xFF, h >> 32 & 0xFFFFFFFF, h >> 64 & 0xFF, control) for h, control, _ in seen]


def outline_expected(expected):
    return [describe(e.type, e.sequence, e.message, int.from_bytes(e.area[:8], "little")) for e in expected]


def describe(kind, sequence, message, control):
    if kind == MESSAGE_ERROR:
        return f"error {sequence}/{message} code {control & 0xFF} at {control >> 16 & 0xFFFF}"
    if kind == END_OF_PACKET:
        return f"end {sequence} data {control >> 32 & 0xFFFF} messages {control >> 48 & 0xFF}"
    if kind == DATA:
        return f"data {sequence}/{message}"
    return f"type {kind} {sequence}"


def check_events(seen, expected):
    assert outline_seen(seen) == outline_expected(expected), \
        f"seen {outline_seen(seen)}, expected {outline_expected(expected)}"
    compare(seen, expected)


# CYCLE BOUND
# Costs from the walker's state and step tables and the extractor's work table, with the bench's lookup.
LOOKUP_CYCLES = 3                  # the bench answers lookup_delay + 1 cycles after the request
READ_LATENCY = 2
ROOT_ONLY_MESSAGE = LOOKUP_CYCLES + 3
PARENT_MESSAGE = LOOKUP_CYCLES + 2 + READ_LATENCY + 3     # two group entries, up to the first step
HEADER_STEP = 2 + 1 + 3            # STEP with DESCEND or LEAF, an exact test, a fetch restart after a jump
ERROR_STATES = 2                   # ERROR and NEXT_MESSAGE
ROOT_ONLY_EVENT = 2 + 3 + 2 + READ_LATENCY                 # four fields, the field list missed
ERROR_EVENT = 1
END_EVENT = 2
AVAILABLE_DELAY = 4
OUTPUT_DELAY = 5
# The specification gives no cost for taking a start item or for queueing the end of packet, so each packet is
# allowed four cycles for both.
PACKET_ALLOWANCE = 4


def cycle_bound(case):
    """Cycles from the last beat to the last event, if the whole walk and every event came after the last beat."""
    root_only_messages = 2 + case["after"]
    walk = (root_only_messages * ROOT_ONLY_MESSAGE + PARENT_MESSAGE + 2 * HEADER_STEP + ERROR_STATES
            + 2 * PACKET_ALLOWANCE)
    extract = root_only_messages * ROOT_ONLY_EVENT + ERROR_EVENT + 2 * END_EVENT
    return AVAILABLE_DELAY + walk + extract + OUTPUT_DELAY


def check_bound(info, bound):
    assert info, "no timing line from the testbench"
    late = info["last_event"] - info["last_beat"]
    assert late <= bound, f"last event {late} cycles after the last beat, bound {bound}"
    return late


def run_case(name, case, fault, code, seed):
    templates = schemas.templates() + [parent_template()]
    packets = case_packets(case, seed)
    bank = fault_bank(templates, fault)
    beats = [b for p in packets for b in packet_beats(p)]
    result, seen, info = run(name, beats, [bank, bank])
    assert result.passed, str(result)
    expected = expected_events(packets, fault_bank(templates, "good"), code)
    check_events(seen, expected)
    check_bound(info, cycle_bound(case))
    return seen, expected, info


def cases(table, prefix=""):
    return [pytest.param(case, fault, code, id=f"{prefix}{case['name']}-{fault}")
            for case in CASES[table] for fault, code in case["codes"].items()]


# PARENT ENTRY PAST ITS MESSAGE
@pytest.mark.parametrize("case, fault, code", cases("entry_past_message"))
def test_parent_entry_past_its_message(case, fault, code):
    """The parent's only entry runs past its message, so the first nested header lies past the message end, inside
    the packet, at its end or past it. The entry is checked before the walk goes below it, so the message gives
    code 6 whether or not the nested group's descriptor is malformed (its child index equal to the group count, or
    its level field 1 at depth 2). The error is sent without waiting for bytes past the packet, the two messages
    after it and the next packet are walked, and the end of packet counts every message."""
    run_case(f"precedence_past_{case['name']}_{fault}", case, fault, code, 710)


# PARENT ENTRY ENDING AT THE MESSAGE END
@pytest.mark.parametrize("case, fault, code", cases("entry_at_message_end"))
def test_parent_entry_ending_at_the_message_end(case, fault, code):
    """The parent's entry ends exactly at the message end, so the walk reaches the nested group, whose header lies
    past the message. The descriptor check of a group comes before its header test, so a malformed nested group
    gives code 7, also when its header starts at the packet's end."""
    run_case(f"precedence_end_{case['name']}_{fault}", case, fault, code, 720)


# REFERENCE MODEL
@pytest.mark.parametrize("case, fault, code", cases("entry_past_message", "past-")
                         + cases("entry_at_message_end", "end-"))
def test_reference_model_gives_the_same_errors(case, fault, code):
    """The reference model gives each case of the table the same code at the same message offset, and no error in
    the next packet. The flattener cases take their expectations from the test code, not from the model."""
    from refmodel import walker
    templates = schemas.templates() + [parent_template()]
    packets = case_packets(case, 730)
    bank = fault_bank(templates, fault)
    assert walker.walk_packet(bank, packets[0].payload).errors == [(code, MESSAGE_OFFSET)]
    assert walker.walk_packet(bank, packets[1].payload).errors == []


# PLANTED BAD EXPECTATIONS
def test_planted_bad_expectations_are_caught():
    """A passing case of the table, with a wrong code, a wrong message offset, a wrong message count in the end of
    packet and a bound one cycle below the measured delay, each fails."""
    case = CASES["entry_past_message"][0]
    seen, expected, info = run_case("precedence_plant", case, "good", 6, 710)
    error = next(e for e in expected if e.type == MESSAGE_ERROR)
    right = error.area
    for wrong in [(7 | MESSAGE_OFFSET << 16), (6 | (MESSAGE_OFFSET + 26) << 16)]:
        error.area = wrong.to_bytes(4, "little") + right[4:]
        with pytest.raises(AssertionError):
            check_events(seen, expected)
    error.area = right
    end = next(e for e in expected if e.type == END_OF_PACKET)
    end_area = end.area
    end.area = end_area[:6] + (int.from_bytes(end_area[6:8], "little") + 1).to_bytes(2, "little") + end_area[8:]
    with pytest.raises(AssertionError):
        check_events(seen, expected)
    end.area = end_area
    check_events(seen, expected)
    late = check_bound(info, cycle_bound(case))
    with pytest.raises(AssertionError):
        check_bound(info, late - 1)
