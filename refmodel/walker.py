import struct
from dataclasses import dataclass, field

from . import events as ev
from .schema import BANK_WORDS, field_from_word

PACKET_HEADER = 12
MESSAGE_HEADER = 10

# MESSAGE ERROR CODES
SIZE_BELOW_HEADER = 1
PAST_PACKET = 2
ROOT_LENGTH_BOUND = 3
BLOCK_LENGTH_BOUND = 4
COUNT_BOUND = 5
PAST_MESSAGE = 6
MALFORMED = 7
SHORT_PAYLOAD = 8
PACKET_LEVEL = (SIZE_BELOW_HEADER, PAST_PACKET, SHORT_PAYLOAD)


class WalkError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def normalize(spec_word, raw, absent):
    """Output value and null flag of one field."""
    spec = field_from_word(spec_word)
    if absent:
        return 0, True
    bits = 8 * spec.width
    value = raw & ((1 << bits) - 1)
    if spec.big_endian:
        value = int.from_bytes(value.to_bytes(spec.width, "little"), "big")
    null_value = {1: (1 << bits) - 1, 2: 1 << (bits - 1), 3: (1 << (bits - 1)) - 1}.get(spec.null)
    if value == null_value:
        return 0, True
    if spec.signed and value >> (bits - 1):
        value -= 1 << bits
    value = (value * 10 ** spec.scale) & ev.MASK64
    return value & ((1 << (8 * spec.output)) - 1), False


def fill_fields(event, blocks, bank, list_address, count):
    area = bytearray(32)
    nulls = 0
    marks = []
    for k in range(count):
        spec_word = bank[list_address + k]
        spec = field_from_word(spec_word)
        block = blocks[spec.source]
        absent = spec.offset + spec.width > len(block)
        raw = 0 if absent else int.from_bytes(block[spec.offset:spec.offset + spec.width], "little")
        value, null = normalize(spec_word, raw, absent)
        if null:
            nulls |= 1 << k
        if spec.instrument:
            marks.append((k, spec.output, None if null else value))
        area[spec.place:spec.place + spec.output] = value.to_bytes(spec.output, "little")
    event.nulls = nulls
    event.area = bytes(area[:32])
    # Only field 0 can be the instrument ID, at an output width of at most 4 bytes. Any other mark
    # leaves the event with no key.
    event.marked = bool(marks)
    if len(marks) == 1 and marks[0][0] == 0 and marks[0][1] <= 4:
        event.key = marks[0][2]


@dataclass
class PacketResult:
    events: list = field(default_factory=list)     # data and message error events in order
    data_events: int = 0
    messages: int = 0
    unknown: int = 0
    errors: list = field(default_factory=list)     # (code, message offset)


def _little(data, offset, width):
    return int.from_bytes(data[offset:offset + width], "little")


def walk_message(bank, payload, start, size, header, result):
    """Append the data events of one message. Returns an error code, 0, or None for an unknown template."""
    _, root_length, template, schema, _ = struct.unpack_from("<HHHHH", payload, start)
    if template > 255 or not bank[template] >> 31:
        return None
    address = bank[template] & 0x7FF
    if bank[address] & 0xFFFF != schema:
        return None
    group_count = bank[address] >> 16 & 0xF
    if root_length > bank[address + 1] & 0xFFFF:
        return ROOT_LENGTH_BOUND
    end = start + size
    if start + MESSAGE_HEADER + root_length > end:
        return PAST_MESSAGE
    root = payload[start + MESSAGE_HEADER:start + MESSAGE_HEADER + root_length]

    def emit(leaf, blocks, indexes, list_address, count, last_byte):
        if not 1 <= count <= 12 or list_address + count > BANK_WORDS:
            raise WalkError(MALFORMED)
        for spec_word in bank[list_address:list_address + count]:
            if spec_word & 3 >= len(blocks):
                raise WalkError(MALFORMED)
        event = ev.Event(ev.DATA, template=template, leaf=leaf, **header)
        event.index1, event.index2, event.index3 = (list(indexes) + [0, 0, 0])[:3]
        event.first = int(result.data_events == 0)
        event.end_offset = last_byte
        fill_fields(event, blocks, bank, list_address, count)
        result.events.append(event)
        result.data_events += 1

    try:
        if group_count == 0:
            word1 = bank[address + 1]
            emit(0, [root], [], word1 >> 16 & 0x7FF, word1 >> 27 & 0xF, start + MESSAGE_HEADER + root_length - 1)
            return 0

        def walk_group(index, position, depth, blocks, indexes):
            while True:
                if index >= group_count:
                    raise WalkError(MALFORMED)
                word0 = bank[address + 2 + 2 * index]
                word1 = bank[address + 3 + 2 * index]
                leaf = word0 >> 2 & 1
                if depth > 3 or (word0 & 3) != depth or (not leaf and depth == 3):
                    raise WalkError(MALFORMED)
                header_length = (word0 >> 12 & 7) or 8
                if header_length < 3:
                    raise WalkError(MALFORMED)
                if position + header_length > end:
                    raise WalkError(PAST_MESSAGE)
                length = _little(payload, position + (word0 >> 15 & 7), 1 + (word0 >> 18 & 1))
                count = _little(payload, position + (word0 >> 19 & 7), 1 + (word0 >> 22 & 1))
                if length > word1 >> 21:
                    raise WalkError(BLOCK_LENGTH_BOUND)
                if count > (word1 >> 11 & 0x3FF):
                    raise WalkError(COUNT_BOUND)
                position += header_length
                for k in range(count):
                    if position + length > end:
                        raise WalkError(PAST_MESSAGE)
                    block = payload[position:position + length]
                    position += length
                    if leaf:
                        emit(index, blocks + [block], indexes + [k], word1 & 0x7FF, word0 >> 23 & 0xF, position - 1)
                    else:
                        position = walk_group(word0 >> 3 & 0xF, position, depth + 1, blocks + [block],
                                              indexes + [k])
                if not word0 >> 11 & 1:
                    return position
                index = word0 >> 7 & 0xF

        walk_group(0, start + MESSAGE_HEADER + root_length, 1, [root], [])
    except WalkError as error:
        return error.code
    return 0


def walk_packet(bank, payload, channel=0, bank_bit=0, line=0):
    """Data and message error events of one packet, as the decoder and flattener must produce them."""
    result = PacketResult()
    if len(payload) < PACKET_HEADER:
        sequence = _little(payload, 0, 4) if len(payload) >= 4 else 0
        result.events.append(ev.message_error(channel, sequence, 0, 0, SHORT_PAYLOAD, 0))
        result.errors.append((SHORT_PAYLOAD, 0))
        return result
    sequence = _little(payload, 0, 4)
    position = PACKET_HEADER
    index = 0
    while position < len(payload):
        if position + 2 > len(payload):
            code, size, template = PAST_PACKET, 0, 0
        else:
            size = _little(payload, position, 2)
            template = _little(payload, position + 4, 2) if position + 6 <= len(payload) else 0
            if size < MESSAGE_HEADER:
                code = SIZE_BELOW_HEADER
            elif position + size > len(payload):
                code = PAST_PACKET
            else:
                header = dict(channel=channel, bank=bank_bit, line=line, sequence=sequence, message=index & 0xFF)
                code = walk_message(bank, payload, position, size, header, result)
                if code is None:
                    result.unknown += 1
                    code = 0
        result.messages += 1
        if code:
            result.events.append(ev.message_error(channel, sequence, template, index & 0xFF, code, position))
            result.errors.append((code, position))
            if code in PACKET_LEVEL:
                break
        position += size
        index += 1
    return result
