import struct
from dataclasses import dataclass, field

# EVENT TYPES
DATA = 0x01
END_OF_PACKET = 0x02
VOID = 0x03
GAP = 0x04
SEQUENCE_RESET = 0x05
SCHEMA_SWAP = 0x06
MESSAGE_ERROR = 0x07
LINE_DOWN = 0x08
LINE_UP = 0x09
SUBSCRIPTION_SWAP = 0x0A

MASK64 = (1 << 64) - 1
ALL_WORDS = [0xFFFFFFFF] * 12
LINE_BIT = 1 << 9
FIRST_BIT = 1 << 10
ORDINAL_BITS = 0xFFF << 20


@dataclass
class Event:
    type: int = DATA
    channel: int = 0
    line: int = 0
    first: int = 0
    bank: int = 0
    leaf: int = 0
    template: int = 0
    sequence: int = 0
    message: int = 0
    nulls: int = 0
    index1: int = 0
    index2: int = 0
    index3: int = 0
    area: bytes = bytes(32)
    mask: list = field(default_factory=lambda: list(ALL_WORDS))
    end_offset: int = -1          # payload offset of the entry's last byte (data events)
    ordinal: int = 0              # written by the subscription filter while it is on
    labelled: bool = False        # word 3 bit 31, set with the ordinal
    marked: bool = False          # the template marks an instrument ID field
    key: int = None               # that field's key, None when it is null or absent

    def words(self):
        word0 = (self.type | self.channel << 8 | self.line << 9 | self.first << 10 | self.bank << 11
                 | self.leaf << 12 | self.template << 16)
        word2 = (self.message & 0xFF) | self.nulls << 8 | (self.ordinal & 0xFFF) << 20
        word3 = self.index1 | self.index2 << 10 | self.index3 << 20 | int(self.labelled) << 31
        head = [word0, self.sequence & 0xFFFFFFFF, word2, word3]
        return head + list(struct.unpack("<8I", self.area))

    def to_bytes(self):
        return struct.pack("<12I", *self.words())

    def matches(self, words):
        return all((a ^ b) & m == 0 for a, b, m in zip(self.words(), words, self.mask))


def control_event(kind, channel, word4=0, word5=0, **header):
    area = struct.pack("<II", word4 & 0xFFFFFFFF, word5 & 0xFFFFFFFF) + bytes(24)
    return Event(type=kind, channel=channel, area=area, **header)


def end_of_packet(channel, sequence, data_events, messages, fcs_good=True, took_over=False, no_good_copy=False):
    word4 = int(fcs_good) | int(took_over) << 1 | int(no_good_copy) << 2
    word5 = (data_events & 0xFFFF) | (messages & 0xFF) << 16
    return control_event(END_OF_PACKET, channel, word4, word5, sequence=sequence)


def void(channel, sequence, ordinal, message=0, index1=0, index2=0, index3=0):
    return control_event(VOID, channel, ordinal & 0xFFFF, sequence=sequence, message=message,
                         index1=index1, index2=index2, index3=index3)


def gap(channel, first, last):
    return control_event(GAP, channel, first, last, sequence=first)


def sequence_reset(channel, new, previous, one_line=False):
    return control_event(SEQUENCE_RESET, channel, previous, int(one_line), sequence=new)


def schema_swap(channel, bank, count):
    return control_event(SCHEMA_SWAP, channel, count, bank=bank)


def message_error(channel, sequence, template, message, code, offset):
    return control_event(MESSAGE_ERROR, channel, code | (offset & 0xFFFF) << 16, sequence=sequence,
                         template=template, message=message)


def line_down(channel, line, clock_stopped=True):
    return control_event(LINE_DOWN, channel, int(clock_stopped), line=line)


def line_up(channel, line):
    return control_event(LINE_UP, channel, line=line)


def subscription_swap(channel, count, bank, enabled):
    return control_event(SUBSCRIPTION_SWAP, channel, (count & 0xFF) | bank << 8 | int(enabled) << 9)


def decode(words):
    """Event from twelve received words, for reports."""
    word0, sequence, word2, word3 = words[:4]
    return Event(type=word0 & 0xFF, channel=word0 >> 8 & 1, line=word0 >> 9 & 1, first=word0 >> 10 & 1,
                 bank=word0 >> 11 & 1, leaf=word0 >> 12 & 0xF, template=word0 >> 16, sequence=sequence,
                 message=word2 & 0xFF, nulls=word2 >> 8 & 0xFFF, ordinal=word2 >> 20, index1=word3 & 0x3FF,
                 index2=word3 >> 10 & 0x3FF, index3=word3 >> 20 & 0x3FF, labelled=bool(word3 >> 31),
                 area=struct.pack("<8I", *words[4:12]))
