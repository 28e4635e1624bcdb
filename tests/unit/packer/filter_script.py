import re
import struct
import sys
from dataclasses import replace
from pathlib import Path

from packer import vectors
from util import sim
from util.spec import (DATA, END_OF_PACKET, MESSAGE_ERROR, VOID, Event, Field, burst_words, control_event,
                       pack_data_event)

if str(sim.REPO) not in sys.path:
    sys.path.insert(0, str(sim.REPO))
from refmodel.walker import normalize  # noqa: E402

HERE = Path(__file__).resolve().parent

SUBSCRIPTION_SWAP = 0x0A

# REGISTERS
EVENTS = 0x000
DATA_EVENTS = 0x004
CONTROL_EVENTS = 0x008
NULL_FIELDS = 0x010
DROPPED = 0x014
FILTER_CONTROL = 0x020
FILTER_STATUS = 0x024
SHADOW_COUNT = 0x028
SHADOW_IDS = 0x100
STATUS_MASK = 0xFFFF0F
CONTROL_MASK = 0x3
COUNT_MASK = 0x3F

# SCRIPT COMMANDS
END, RELEASE, WAIT_IN, WAIT_OUT, WRITE, READ, POLL, IDLE_CONTROL, IDLE_CORE = range(9)
CORE_RESET_ON, CORE_RESET_OFF, CONTROL_RESET, RATE, LATENCY, BUSY, READ_STALLS, SHOW, BOARD_RESET = range(9, 18)

DESIGN_CAPACITY = 8   # the CAPACITY parameter the top level gives the packer
NO_BEAT = 0xFFFFFFFF
SETTLE_CYCLES = 60   # control cycles for every increment to show, 3 x 7 + 4 with room


def binary(channel=1):
    name = "packer_filter" if channel == 1 else f"packer_filter_channel{channel}"
    return sim.build(name, "tb_packer_filter", HERE / "tb_packer_filter.sv", rtl_folders=["rtl/common", "rtl/packer"],
                     modules=["event_packer"], defines={"CHANNEL": channel, "CAPACITY": DESIGN_CAPACITY},
                     extra_sources=[sim.UTIL / "tb_clock.sv"])


# EVENTS
def byte_swap(value, width):
    return int.from_bytes(value.to_bytes(width, "little"), "big")


def instrument_field(key, big_endian=False, signed=False, null=0):
    """A four-byte marked field whose key is the given ID, with the raw value that gives it."""
    item = Field(source=0, offset=4, width=4, output=2, big_endian=big_endian, signed=signed, null=null,
                 instrument=True)
    raw = byte_swap(key, 4) if big_endian else key
    return item, raw


def verdict(event):
    """The filter's view of a data event: (marked, key). The key is None when the event names no instrument,
    because field 0 is null, absent or 8 bytes wide, or because a field other than field 0 is marked."""
    marks = [index for index, (_, _, spec_word) in event.fields.items() if spec_word >> 31]
    if not marks:
        return False, None
    if marks != [0]:
        return True, None
    raw, absent, spec_word = event.fields[0]
    if spec_word >> 16 & 3 == 3:
        return True, None
    value, null = normalize(spec_word, raw, absent)
    return True, None if null else value


def other_fields(rng, count, room):
    """Unmarked fields for the bytes of the area left free, each at a place that is a multiple of its width."""
    fields = []
    for k in range(count):
        left = count - k - 1
        choices = {}
        for output in (0, 0, 1, 1, 2):
            size = 1 << output
            free = [place for place in range(0, 32, size) if room.issuperset(range(place, place + size))]
            if free and len(room) - size >= left:
                choices.setdefault(output, free)
        assert choices, "no room left in the field area"
        output = rng.choice([0, 0, 1, 1, 2])
        while output not in choices:
            output -= 1
        size = 1 << output
        place = rng.choice(choices[output])
        room.difference_update(range(place, place + size))
        width = rng.randint(1, 8)
        fields.append(Field(source=rng.randint(0, 3), offset=rng.randint(0, 2047), width=width, output=output,
                            big_endian=rng.random() < 0.4, signed=rng.random() < 0.5,
                            scale=rng.choice([0, 0, 1, 2, 9]), null=rng.randint(0, 3), place=place))
    return fields


def arrange(rng, count, sparse=False, lead=True):
    """Beats for fields 0 to count - 1 in random order, field 0 in slot 0 of the first beat when `lead` is set,
    two fields a beat or, when sparse, one in a random slot."""
    order = list(range(count))
    rng.shuffle(order)
    if lead:
        order.remove(0)
        order.insert(0, 0)
    beats = []
    while order:
        if sparse or len(order) == 1:
            slot = 0 if lead and not beats else rng.randint(0, 1)
            beats.append({slot: order.pop(0)})
        else:
            beats.append({0: order.pop(0), 1: order.pop(0)})
    return beats


def data_event(rng, key=None, fields=3, marked_field=None, raw=None, absent=False, sparse=False, first=0,
               **header):
    """A data event whose field 0 is marked and carries `key`, or is a given marked field with a given raw value,
    or a data event with no mark at all."""
    head = vectors.random_header(rng, DATA)
    head.update(first=first)
    head.update(header)
    event = Event(**head)
    if key is not None:
        marked_field, raw = instrument_field(key, big_endian=rng.random() < 0.5, signed=rng.random() < 0.5)
    room = set(range(32))
    if marked_field is not None:
        size = 1 << marked_field.output
        place = rng.choice(range(0, 32, size))
        event.fields[0] = (0 if absent else raw, absent, replace(marked_field, place=place).word())
        room -= set(range(place, place + size))
    others = other_fields(rng, fields - len(event.fields), room)
    for item in others:
        event.fields[len(event.fields)] = (vectors.random_raw(rng, item), rng.random() < 0.1, item.word())
    return event, arrange(rng, fields, sparse)


def mark(event, *indexes):
    """Set the instrument mark on more fields of an event."""
    for index in indexes:
        raw, absent, spec_word = event.fields[index]
        event.fields[index] = (raw, absent, spec_word | 1 << 31)
    return event


def control(rng, kind, word4=None, word5=None, **header):
    """A control event as the flattener makes it, first-event flag clear."""
    head = vectors.random_header(rng, kind)
    head.pop("type")
    head.update(first=0, leaf=0)
    head.update(header)
    return control_event(kind, rng.getrandbits(32) if word4 is None else word4,
                         rng.getrandbits(32) if word5 is None else word5, **head)


def end_of_packet(rng, data_events, word4=None, **header):
    word4 = rng.choice([1, 3]) if word4 is None else word4
    return control(rng, END_OF_PACKET, word4=word4, word5=data_events | rng.randint(1, 40) << 16, **header)


def void(rng, ordinal, **header):
    return control(rng, VOID, word4=ordinal, word5=0, **header)


def swap_event(channel, count, bank, enable):
    return control_event(SUBSCRIPTION_SWAP, count | bank << 8 | enable << 9, 0, channel=channel)


def with_filter_marks(event_bytes, first, ordinal=None):
    """Header of an event sent with the filter on: its first-event flag, and for a data event its ordinal with
    the ordinal's valid bit (word 3 bit 31)."""
    words = list(struct.unpack("<12I", event_bytes))
    words[0] = words[0] & ~(1 << 10) | first << 10
    if ordinal is not None:
        words[2] = words[2] & 0x000FFFFF | (ordinal & 0xFFF) << 20
        words[3] |= 1 << 31
    return struct.pack("<12I", *words)


# SCRIPT
class Script:
    """Traffic, register accesses and resets for one run, with the events and registers the filter must give.

    Each test states what it expects of a write (refused or not) and of a data event (passed or dropped), and the
    script checks that its own model of the specification agrees before it writes the expectation."""

    def __init__(self, capacity, channel=1):
        assert capacity in (8, 16, 32)
        self.capacity = capacity
        self.probes = capacity.bit_length()
        self.channel = channel
        self.beats, self.words, self.last_beats, self.commands = [], [], [], []
        self.released = 0
        self.ids = [[None] * capacity, [None] * capacity]
        self.clear_filter()
        self.core_in_reset = False
        self.unsettled = False
        self.new_packet()
        self.clear_counters()
        self.output = []   # (event type, bytes) of every expected event

    def clear_filter(self):
        self.wanted_enable = 0
        self.enable = 0
        self.bank = 0
        self.counts = [0, 0]
        self.changes = 0
        self.pending = None

    def clear_counters(self):
        self.total = dict(events=0, data=0, control=0, nulls=0, dropped=0)

    def command(self, op, a=0, b=0, c=0):
        self.commands.append(op << 96 | (a & 0xFFFFFFFF) << 64 | (b & 0xFFFFFFFF) << 32 | (c & 0xFFFFFFFF))

    # Registers
    @property
    def shadow(self):
        return 1 - self.bank

    def active_set(self):
        ids = self.ids[self.bank][:self.counts[self.bank]]
        assert None not in ids, "the active set has a slot that was never written"
        return ids

    def write(self, address, data, refused=False):
        self.settle()
        self.command(WRITE, address, data, int(refused))

    def read(self, address, value, mask=0xFFFFFFFF):
        self.settle()
        self.command(READ, address, value, mask)

    def show(self, address):
        self.settle()
        self.command(SHOW, address)

    def shadow_writes_refused(self):
        return self.pending is not None or self.core_in_reset

    def write_id(self, slot, value, refused=False):
        model = self.shadow_writes_refused() or slot >= self.capacity
        assert refused == model, f"model says refused={model} for ID slot {slot}"
        self.write(SHADOW_IDS + 4 * slot, value, refused)
        if not refused:
            self.ids[self.shadow][slot] = value

    def write_count(self, count, refused=False):
        model = self.shadow_writes_refused() or count > self.capacity
        assert refused == model, f"model says refused={model} for count {count}"
        self.write(SHADOW_COUNT, count, refused)
        if not refused:
            self.counts[self.shadow] = count

    def load(self, ids):
        """Load the shadow bank, IDs in ascending order and then the count."""
        for slot, value in enumerate(ids):
            self.write_id(slot, value)
        self.write_count(len(ids))

    def status(self, pending=False):
        return (self.bank | int(pending) << 1 | self.enable << 2 | int(self.core_in_reset) << 3 | self.changes << 8
                | self.capacity << 16)

    def read_status(self, pending=None):
        pending = self.pending is not None if pending is None else pending
        self.read(FILTER_STATUS, self.status(pending), STATUS_MASK)

    def settle(self):
        """After a change, wait for its events to leave and for 0x024 to show it done, as the host does."""
        if self.unsettled:
            self.unsettled = False
            self.drain()
            self.command(POLL, FILTER_STATUS, self.status(), STATUS_MASK)

    def request(self, enable, swap=False, refused=False, lost=False):
        """Write 0x020. A change waits for the end of the packet in flight, and on an idle channel it is made at
        once, and so is a change with the filter off before and after it. With `lost` the burst buffer holds the
        swap event until a core reset drops it."""
        model = self.pending is not None or self.core_in_reset
        assert refused == model, f"model says refused={model} for a change"
        self.flush()
        self.write(FILTER_CONTROL, int(enable) | int(swap) << 1, refused)
        if refused:
            return
        change = swap or int(enable) != self.wanted_enable
        self.wanted_enable = int(enable)
        if not change:
            return
        self.pending = (int(enable), swap)
        silent = not (self.enable or enable)
        if lost:
            assert not self.in_packet and not self.core_in_reset
            self.apply(lost=True)
        elif (silent or not self.in_packet) and not self.core_in_reset:
            self.apply()
            self.settle()
        else:
            # let the core see the request before more beats arrive, so it cannot count as made before them
            self.command(IDLE_CONTROL, 4)

    def apply(self, lost=False):
        enable, swap = self.pending
        before = self.enable
        self.pending = None
        self.bank ^= int(swap)
        self.enable = enable
        if before or enable:
            self.changes = (self.changes + 1) % 256
            if not lost:
                self.emit(SUBSCRIPTION_SWAP, swap_event(self.channel, self.changes, self.bank, enable).bytes(), None)
                self.total["events"] += 1
                self.total["control"] += 1
        if lost:
            self.command(POLL, FILTER_STATUS, self.status(), STATUS_MASK)
        else:
            self.unsettled = True

    # Traffic
    def emit(self, kind, event_bytes, last_beat):
        self.output.append((kind, event_bytes))
        self.words += burst_words(event_bytes)
        self.last_beats.append(NO_BEAT if last_beat is None else last_beat)
        return len(self.output) - 1

    def send(self, event, beats=None, passes=None):
        """Send one event. For a data event `passes` must state what the test expects of the filter."""
        if event.type != DATA:
            beats = [{}]
        for k, beat in enumerate(beats):
            self.beats.append(vectors.encode_beat(event, beat, int(k == len(beats) - 1)))
        last = len(self.beats) - 1
        if event.type == DATA:
            return self.send_data(event, last, passes)
        return self.send_control(event, last)

    def send_data(self, event, last, passes):
        self.in_packet = True
        pack_data_event(event)
        self.total["nulls"] += bin(event.nulls).count("1")
        model = True
        if self.enable:
            marked, key = verdict(event)
            model = not marked or key in self.active_set()
        assert passes is None or passes == model, f"model says passes={model}"
        ordinal = self.ordinal
        self.ordinal += 1
        if not model:
            self.total["dropped"] += 1
            return None
        event_bytes = event.bytes()
        if self.enable:
            first = int(self.owed)
            if self.owed:
                self.owed = False
                self.flagged = ordinal
            event_bytes = with_filter_marks(event_bytes, first, ordinal)
        self.total["events"] += 1
        self.total["data"] += 1
        return self.emit(DATA, event_bytes, last)

    def send_control(self, event, last):
        event_bytes = event.bytes()
        if event.type in (VOID, MESSAGE_ERROR):
            self.in_packet = True
        if self.enable:
            assert not event.first, "the flattener sets no first-event flag on a control event"
            if event.type == VOID:
                ordinal = int.from_bytes(event.area[:4], "little") & 0xFFFF
                self.ordinal = ordinal
                if self.flagged is not None and ordinal <= self.flagged:
                    self.owed = True
                    self.flagged = None
            if event.type == END_OF_PACKET:
                event_bytes = with_filter_marks(event_bytes, int(self.owed))
        self.total["events"] += 1
        self.total["control"] += 1
        index = self.emit(event.type, event_bytes, last)
        if event.type == END_OF_PACKET:
            self.new_packet()
            if self.pending is not None and not self.core_in_reset:
                self.apply()
        return index

    def new_packet(self):
        self.in_packet = False
        self.ordinal = 0
        self.flagged = None
        self.owed = True

    def flush(self):
        """Release every beat written so far and wait until the packer has taken them."""
        if self.released < len(self.beats):
            self.command(RELEASE, len(self.beats))
            self.released = len(self.beats)
        self.command(WAIT_IN)

    def drain(self):
        self.flush()
        self.command(WAIT_OUT, len(self.words))

    def isolated(self, event, beats, passes=None):
        """Send an event into an empty packer and wait for it to leave."""
        self.settle()
        self.drain()
        index = self.send(event, beats, passes)
        self.drain()
        return index

    # Resets
    def core_reset_on(self):
        self.settle()
        self.drain()
        self.command(CORE_RESET_ON)
        self.core_in_reset = True
        self.new_packet()
        self.command(IDLE_CONTROL, 5)

    def core_reset_off(self, edge=1):
        """Release the core reset so that the next access is sampled at control edge `edge` after the release.

        The core counts as in reset until two control cycles after its reset ends, so a write at edge 1 or 2 is
        refused and one from edge 5 on is not. Edges 3 and 4 are left open."""
        assert edge in (1, 2) or edge >= 5
        self.command(CORE_RESET_OFF, edge)
        if edge >= 5:
            assert self.pending is None
            self.core_in_reset = False

    def core_running(self):
        """Let the control side see the core out of reset, then make a change that waited through the reset."""
        self.command(IDLE_CONTROL, 4)
        self.core_in_reset = False
        if self.pending is not None:
            self.apply()
            self.settle()

    def board_reset(self, cycles):
        """Both resets at once, as the board reset and loss of lock assert them. The IDs have no reset."""
        self.settle()
        self.drain()
        self.command(BOARD_RESET, cycles)
        self.clear_filter()
        self.clear_counters()
        self.new_packet()
        self.command(IDLE_CONTROL, 10)

    # Counters
    def read_counters(self):
        self.settle()
        self.drain()
        self.command(IDLE_CONTROL, SETTLE_CYCLES)
        self.read(EVENTS, self.total["events"])
        self.read(DATA_EVENTS, self.total["data"])
        self.read(CONTROL_EVENTS, self.total["control"])
        self.read(NULL_FIELDS, self.total["nulls"])
        self.read(DROPPED, self.total["dropped"])
        self.command(READ_STALLS)

    def busy(self, input_busy, output_busy):
        self.command(BUSY, input_busy, output_busy)

    def rate(self, first_event, last_event, limit):
        self.flush()
        self.command(RATE, 6 * first_event, 6 * last_event + 5, limit)

    def latency(self, reference, measured, limit):
        self.command(LATENCY, reference, measured, limit)

    # Run
    def run(self, name, *extra, seed=1, timeout=600):
        self.settle()
        self.drain()
        self.command(END)
        folder = sim.case_folder("packer_filter", name)
        plusargs = [
            f"beats={sim.write_hex(folder / 'beats.hex', self.beats or [0], vectors.BEAT_BITS)}",
            f"words={sim.write_hex(folder / 'words.hex', self.words or [0], 72)}",
            f"events={sim.write_hex(folder / 'events.hex', self.last_beats or [0], 32)}",
            f"commands={sim.write_hex(folder / 'commands.hex', self.commands, 128)}",
            f"beat_count={len(self.beats)}", f"word_count={len(self.words)}",
            f"event_count={len(self.last_beats)}", f"command_count={len(self.commands)}", "drift=0.01",
        ]
        return sim.run(binary(self.channel), plusargs + list(extra), log_name=name, seed=seed, timeout=timeout)


def capacity_of_packer():
    """The capacity the packer reports in 0x024 bits 23:16, from a run of its own."""
    script = Script(DESIGN_CAPACITY)
    script.show(FILTER_STATUS)
    result = script.run("capacity")
    values = re.findall(r"^INFO read 0x024 ([0-9a-f]{8})$", result.log, re.M)
    assert result.passed and len(values) == 1, str(result)
    return int(values[0], 16) >> 16 & 0xFF
