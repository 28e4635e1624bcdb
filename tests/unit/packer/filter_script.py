import struct
import sys
from dataclasses import replace
from pathlib import Path

from packer import vectors
from util import sim
from util.spec import (DATA, END_OF_PACKET, VOID, MESSAGE_ERROR, Event, Field, burst_words, control_event,
                       pack_data_event)

if str(sim.REPO) not in sys.path:
    sys.path.insert(0, str(sim.REPO))
from refmodel.walker import normalize  # noqa: E402

HERE = Path(__file__).resolve().parent

SUBSCRIPTION_SWAP = 0x0A
CAPACITY = 16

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
STATUS_MASK = 0xFF0F
CONTROL_MASK = 0x3
COUNT_MASK = 0x1F

# SCRIPT COMMANDS
END, RELEASE, WAIT_IN, WAIT_OUT, WRITE, READ, POLL, IDLE_CONTROL, IDLE_CORE = range(9)
CORE_RESET_ON, CORE_RESET_OFF, CONTROL_RESET, RATE, LATENCY, BUSY, READ_STALLS = range(9, 16)

NO_BEAT = 0xFFFFFFFF
SETTLE_CYCLES = 60   # control cycles for every increment to show, 3 x 7 + 4 with room


def binary(channel=1):
    name = "packer_filter" if channel == 1 else f"packer_filter_channel{channel}"
    return sim.build(name, "tb_packer_filter", HERE / "tb_packer_filter.sv", rtl_folders=["rtl/common", "rtl/packer"],
                     modules=["event_packer"], defines={"CHANNEL": channel},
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


def key_of(event, beats):
    """The filter's view of a data event: (marked, key), key None for a null or absent marked field."""
    for beat in beats:
        marked = [index for _, index in sorted(beat.items()) if event.fields[index][2] >> 31]
        assert len(marked) <= 1, "two marked fields in one beat"
        if marked:
            raw, absent, spec_word = event.fields[marked[0]]
            value, null = normalize(spec_word, raw, absent)
            return True, None if null else value & 0xFFFFFFFF
    return False, None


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


def arrange(rng, count, marked, marked_beat, sparse=False):
    """Beats for fields 0 to count - 1 with field `marked` in beat `marked_beat` (-1 for the last beat)."""
    others = [k for k in range(count) if k != marked]
    rng.shuffle(others)
    if sparse:
        slots = [[rng.randint(0, 1)] for _ in range(count)]
    else:
        slots = [[0, 1] for _ in range(count // 2)] + ([[rng.randint(0, 1)]] if count % 2 else [])
    if marked is not None:
        position = marked_beat % len(slots)
        chosen = rng.choice(slots[position])
    beats = []
    for b, beat_slots in enumerate(slots):
        beat = {}
        for slot in beat_slots:
            if marked is not None and b == position and slot == chosen:
                beat[slot] = marked
            else:
                beat[slot] = others.pop()
        beats.append(beat)
    assert not others
    return beats


def data_event(rng, key=None, fields=3, marked_beat=-1, marked_field=None, raw=None, absent=False, sparse=False,
               first=0, **header):
    """A data event whose marked field carries `key`, or a given marked field and raw value, or no marked field."""
    head = vectors.random_header(rng, DATA)
    head.update(first=first)
    head.update(header)
    event = Event(**head)
    if key is not None:
        marked_field, raw = instrument_field(key, big_endian=rng.random() < 0.5, signed=rng.random() < 0.5)
    if marked_field is None:
        room = set(range(32))
        for k, item in enumerate(other_fields(rng, fields, room)):
            event.fields[k] = (vectors.random_raw(rng, item), False, item.word())
        return event, arrange(rng, fields, None, 0, sparse)
    size = 1 << marked_field.output
    place = rng.choice(range(0, 32, size))
    marked_field = replace(marked_field, place=place)
    room = set(range(32)) - set(range(place, place + size))
    marked = rng.randrange(fields)
    others = other_fields(rng, fields - 1, room)
    for k in range(fields):
        if k == marked:
            event.fields[k] = (0 if absent else raw, absent, marked_field.word())
        else:
            item = others.pop()
            event.fields[k] = (vectors.random_raw(rng, item), rng.random() < 0.1, item.word())
    return event, arrange(rng, fields, marked, marked_beat, sparse)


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


def with_filter_marks(event_bytes, first, ordinal):
    words = list(struct.unpack("<12I", event_bytes))
    words[0] = words[0] & ~(1 << 10) | first << 10
    words[2] = words[2] & 0x000FFFFF | (ordinal & 0xFFF) << 20
    return struct.pack("<12I", *words)


# SCRIPT
class Script:
    """Traffic, register accesses and resets for one run, with the events and registers the filter must give.

    Each test states what it expects of a write (refused or not) and of a data event (passed or dropped), and the
    script checks that its own model of the specification agrees before it writes the expectation."""

    def __init__(self, channel=1):
        self.channel = channel
        self.beats, self.words, self.last_beats, self.commands = [], [], [], []
        self.released = 0
        self.wanted_enable = 0
        self.enable = 0
        self.bank = 0
        self.ids = [[None] * CAPACITY, [None] * CAPACITY]
        self.counts = [None, None]
        self.changes = 0
        self.pending = None
        self.core_in_reset = False
        self.in_packet = False
        self.ordinal = 0
        self.flagged = None
        self.owed = True
        self.total = dict(events=0, data=0, control=0, nulls=0, dropped=0)
        self.counts_known = True
        self.output = []   # (event type, bytes) of every expected event
        self.passed = []   # per data event sent: its output index or None

    # Registers
    @property
    def shadow(self):
        return 1 - self.bank

    def active_set(self):
        count = self.counts[self.bank]
        assert count is not None, "the active bank's count was never written"
        ids = self.ids[self.bank][:count]
        assert None not in ids, "the active set has a slot that was never written"
        return ids

    def command(self, op, a=0, b=0, c=0):
        self.commands.append(op << 96 | (a & 0xFFFFFFFF) << 64 | (b & 0xFFFFFFFF) << 32 | (c & 0xFFFFFFFF))

    def write(self, address, data, refused=False):
        self.command(WRITE, address, data, int(refused))

    def read(self, address, value, mask=0xFFFFFFFF):
        self.command(READ, address, value, mask)

    def shadow_writes_refused(self):
        return self.pending is not None or self.core_in_reset

    def write_id(self, slot, value, refused=False):
        model = self.shadow_writes_refused() or slot >= CAPACITY
        assert refused == model, f"model says refused={model} for ID slot {slot}"
        self.write(SHADOW_IDS + 4 * slot, value, refused)
        if not refused:
            self.ids[self.shadow][slot] = value

    def write_count(self, count, refused=False):
        model = self.shadow_writes_refused() or count > CAPACITY
        assert refused == model, f"model says refused={model} for count {count}"
        self.write(SHADOW_COUNT, count, refused)
        if not refused:
            self.counts[self.shadow] = count

    def load(self, ids):
        """Load the shadow bank, IDs in ascending order and then the count."""
        for slot, value in enumerate(ids):
            self.write_id(slot, value)
        self.write_count(len(ids))

    def read_status(self, pending=None):
        pending = self.pending is not None if pending is None else pending
        self.read(FILTER_STATUS, self.status(pending), STATUS_MASK)

    def status(self, pending=False):
        return self.bank | int(pending) << 1 | self.enable << 2 | int(self.core_in_reset) << 3 | self.changes << 8

    def poll_status(self):
        self.command(POLL, FILTER_STATUS, self.status(), STATUS_MASK)

    def request(self, enable, swap=False, refused=False):
        """Write 0x020. A change is applied at once between packets, else at the end of the packet."""
        model = self.pending is not None or self.core_in_reset
        assert refused == model, f"model says refused={model} for a change"
        self.flush()
        self.write(FILTER_CONTROL, int(enable) | int(swap) << 1, refused)
        if refused:
            return
        change = swap or int(enable) != self.wanted_enable
        self.wanted_enable = int(enable)
        if change:
            self.pending = (int(enable), swap)
            if not self.in_packet and not self.core_in_reset:
                self.apply()

    def apply(self):
        enable, swap = self.pending
        before = self.enable
        self.pending = None
        self.changes = (self.changes + 1) % 256
        self.bank ^= int(swap)
        self.enable = enable
        if before or enable:
            self.emit(SUBSCRIPTION_SWAP, swap_event(self.channel, self.changes, self.bank, enable).bytes(), None)
            self.total["events"] += 1
            self.total["control"] += 1
        self.drain()
        self.poll_status()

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
            return self.send_data(event, beats, last, passes)
        return self.send_control(event, last)

    def send_data(self, event, beats, last, passes):
        self.in_packet = True
        pack_data_event(event)
        self.total["nulls"] += bin(event.nulls).count("1")
        model = True
        if self.enable:
            marked, key = key_of(event, beats)
            model = not marked or (key is not None and key in self.active_set())
        assert passes is None or passes == model, f"model says passes={model}"
        ordinal = self.ordinal
        self.ordinal += 1
        if not model:
            self.total["dropped"] += 1
            self.passed.append(None)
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
        index = self.emit(DATA, event_bytes, last)
        self.passed.append(index)
        return index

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
                event_bytes = with_filter_marks(event_bytes, int(self.owed), 0)
        self.total["events"] += 1
        self.total["control"] += 1
        index = self.emit(event.type, event_bytes, last)
        if event.type == END_OF_PACKET:
            self.new_packet()
            if self.pending is not None and not self.core_in_reset:
                self.flush()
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
        self.drain()
        index = self.send(event, beats, passes)
        self.drain()
        return index

    # Resets
    def core_reset_on(self):
        self.drain()
        self.command(CORE_RESET_ON)
        self.core_in_reset = True
        self.new_packet()
        self.command(IDLE_CONTROL, 5)

    def core_reset_off(self, edge=1):
        """Release the core reset so that the next access is sampled at control edge `edge` after the release.

        Shadow writes stay refused for two control cycles after the release, so an access at edge 1 or 2 is
        refused and one from edge 5 on is not. Edges 3 and 4 are left open."""
        assert edge in (1, 2) or edge >= 5
        self.command(CORE_RESET_OFF, edge)
        if edge >= 5:
            assert self.pending is None
            self.core_in_reset = False

    def core_running(self):
        """Let the control side see the core out of reset, then apply a change that waited through the reset."""
        self.command(IDLE_CONTROL, 4)
        self.core_in_reset = False
        if self.pending is not None:
            self.apply()

    def control_reset(self, cycles):
        self.command(CONTROL_RESET, cycles)
        self.counts_known = False

    # Counters
    def read_counters(self):
        assert self.counts_known, "the counters are not modelled across a control reset"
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
        self.drain()
        self.command(END)
        folder = sim.case_folder("packer_filter", name)
        plusargs = [
            f"beats={sim.write_hex(folder / 'beats.hex', self.beats or [0], vectors.BEAT_BITS)}",
            f"words={sim.write_hex(folder / 'words.hex', self.words or [0], 72)}",
            f"events={sim.write_hex(folder / 'events.hex', self.last_beats or [0], 32)}",
            f"commands={sim.write_hex(folder / 'commands.hex', self.commands, 128)}",
            f"beat_count={len(self.beats)}", f"word_count={len(self.words)}",
            f"event_count={len(self.last_beats)}", f"command_count={len(self.commands)}",
        ]
        return sim.run(binary(self.channel), plusargs + list(extra), log_name=name, seed=seed, timeout=timeout)
