import copy
from dataclasses import dataclass

from . import events as ev

# The packer's synthesis sets the capacity to 16 or 8 IDs a bank, and the RTL has 8.
CAPACITY = 8

# PACKER WINDOW
DROPPED = 0x014
CONTROL = 0x020
STATUS = 0x024
SHADOW_COUNT = 0x028
SHADOW_IDS = 0x100

# CHANGE WINDOW
# A control write reaches the packer 0.6 to 1.8 us after its request leaves the host, as the domain reset
# writes do. The request toggle then crosses into the core within a few cycles, and the change waits for
# the end of the packet in flight. A packet's last beat enters the packer within PIPELINE of its copy's
# last byte at the pins. Nominal times drift from the pins by up to 100 ppm on each side.
ACCESS_EARLIEST = 600_000
ACCESS_LATEST = 1_800_000
CROSSING = 200_000
PIPELINE = 1_500_000
DRIFT_FLOOR = 500_000
DRIFT_RATE = 200e-6


def search(ids, count, key, capacity=CAPACITY):
    """Count the IDs below the key a bit at a time from the top, then compare the key with the slot that
    the count points to. A slot at or past the count is never below the key nor equal to it. Returns
    whether the key was found and the slots probed, in order."""
    below = 0
    probes = []
    stride = capacity // 2
    while stride:
        slot = below + stride - 1
        probes.append(slot)
        if slot < count and ids[slot] < key:
            below += stride
        stride //= 2
    probes.append(below)
    return below < count and ids[below] == key, probes


@dataclass(frozen=True)
class FilterState:
    """What the core applies: the enable and the active bank's slots below its count."""
    enabled: bool = False
    ids: tuple = ()

    def passes(self, event):
        if not event.marked:
            return True
        if event.key is None:
            return False
        return search(self.ids, len(self.ids), event.key)[0]


@dataclass
class Change:
    old: FilterState
    new: FilterState
    event: object                 # subscription swap event, None when the filter stays off
    earliest: int = None          # nominal window of the control write, None before the traffic
    latest: int = None


class Subscription:
    """Banks, counts, enable and change count of one packer's filter, written as the host writes them."""

    def __init__(self, channel):
        self.channel = channel
        self.banks = [[0] * CAPACITY, [0] * CAPACITY]
        self.counts = [0, 0]
        self.bank = 0
        self.enabled = False
        self.changes = 0

    @property
    def shadow(self):
        return 1 - self.bank

    def write_ids(self, ids, first=0):
        if first + len(ids) > CAPACITY:
            raise ValueError("shadow IDs past the capacity are refused")
        self.banks[self.shadow][first:first + len(ids)] = [i & 0xFFFFFFFF for i in ids]

    def write_count(self, count):
        if count > CAPACITY:
            raise ValueError("a count above the capacity is refused")
        self.counts[self.shadow] = count

    def state(self):
        return FilterState(self.enabled, tuple(self.banks[self.bank][:self.counts[self.bank]]))

    def request(self, swap=True, enable=None):
        """A write to the control register. Returns the change it makes, or None when it makes none."""
        enable = self.enabled if enable is None else bool(enable)
        if not swap and enable == self.enabled:
            return None
        old = self.state()
        was_on = self.enabled
        self.bank ^= int(swap)
        self.enabled = enable
        # only changes that send an event are counted
        event = None
        if was_on or self.enabled:
            self.changes += 1
            event = ev.subscription_swap(self.channel, self.changes, self.bank, self.enabled)
        return Change(old, self.state(), event)

    def status(self):
        """Status register with no change pending and the core out of reset."""
        return self.bank | int(self.enabled) << 2 | (self.changes & 0xFF) << 8 | CAPACITY << 16


# PACKET FILTER
def _void_ordinal(event):
    return int.from_bytes(event.area[0:4], "little") & 0xFFFF


def filter_stream(events, state):
    """Events of one packet as the packer sends them, each with the index of the event it came from.

    With the filter off every event passes unchanged. With it on, every data event gets its ordinal in
    the packet, counted before the filter and taken up again from a void's ordinal, and a data event
    passes only as the state says. The first-event flag goes on the first data event that passes. A void
    at or below the flagged ordinal owes the flag again, and the end of packet takes it when it is owed."""
    if not state.enabled:
        return [(index, copy.deepcopy(event)) for index, event in enumerate(events)]
    sent = []
    ordinal = 0
    owed = True
    flagged = None
    for index, event in enumerate(events):
        event = copy.deepcopy(event)
        if event.type == ev.DATA:
            event.ordinal = ordinal
            event.labelled = True
            ordinal += 1
            if not state.passes(event):
                continue
            event.first = int(owed)
            if owed:
                flagged = event.ordinal
                owed = False
        elif event.type == ev.VOID:
            ordinal = _void_ordinal(event)
            if flagged is not None and ordinal <= flagged:
                owed = True
                flagged = None
        elif event.type == ev.END_OF_PACKET:
            event.first = int(owed)
            ordinal, owed, flagged = 0, True, None
        sent.append((index, event))
    return sent


# EXPECTATION ITEMS
@dataclass
class Span:
    """Items of one packet in a link's expectation, and the copies that carry it."""
    start: int
    end: int
    copies: dict
    release: int = None           # a ring or an outage holds the packet until then

    def first_beat(self):
        """Earliest nominal time at which the packet's first beat may reach the packer."""
        start = min(c.start for c in self.copies.values())
        return start - _margin(start)

    def last_beat(self):
        """Latest nominal time at which the packet's end of packet may reach the packer."""
        end = max([c.end for c in self.copies.values()] + [self.release or 0])
        return end + PIPELINE + _margin(end)


def _margin(time):
    return DRIFT_FLOOR + DRIFT_RATE * abs(time)


def filter_span(items, state):
    """A packet's items under one filter state. A failed-copy window is marked as filtered, so that the
    link monitor also checks the flag rule over everything the window receives."""
    if not state.enabled:
        return list(items)
    positions = [k for k, item in enumerate(items) if item[0] in "DCY"]
    sent = dict(filter_stream([items[k][1] for k in positions], state))
    result = []
    for k, item in enumerate(items):
        if item[0] in "DCY":
            index = positions.index(k)
            if index not in sent:
                continue
            event = sent[index]
            if item[0] == "D":
                event.mask[0] |= ev.FIRST_BIT
            result.append((item[0], event) + tuple(item[2:]))
        elif item[0] == "B":
            result.append(("B", item[1], item[2], 1))
        else:
            result.append(item)
    return result


def window(change, spans):
    """Spans low to high, which the change may filter either way. high is low - 1 when the change falls
    between two packets whatever the timing."""
    if change.earliest is None:
        return 0, -1
    opens = change.earliest - _margin(change.earliest)
    closes = change.latest + CROSSING + _margin(change.latest)
    low = next((i for i, span in enumerate(spans) if span.last_beat() >= opens), len(spans))
    high = max((i for i, span in enumerate(spans) if span.first_beat() <= closes), default=-1)
    if high < low - 1:
        raise ValueError("change window with no consistent packet boundary")
    return low, high


def apply(items, spans, changes):
    """Expectation items with the filter applied. A change that may fall at more than one packet boundary
    becomes a window: P items give the boundaries at which its event may come, the last one required, each
    followed by the packet under the old state, and N items open the same packets under the new state."""
    windows = []
    for change in changes:
        low, high = window(change, spans)
        if windows and low <= windows[-1][2]:
            raise ValueError("two filter changes may fall on the same packet")
        windows.append((change, low, high))

    starts = {span.start: span for span in spans}

    def plain(first, last, state):
        out = []
        index = first
        while index < last:
            span = starts.get(index)
            if span is not None and span.end <= last:
                out += filter_span(items[span.start:span.end], state)
                index = span.end
            else:
                out.append(items[index])
                index += 1
        return out

    result = []
    cursor = 0
    state = FilterState()
    for number, (change, low, high) in enumerate(windows):
        inside = spans[low:high + 1]
        boundary = spans[low].start if low < len(spans) else len(items)
        after = spans[high].end if inside else boundary
        before = spans[low - 1].end if low > 0 else 0
        following = spans[high + 1].start if high + 1 < len(spans) else len(items)
        gaps = list(range(before, boundary)) + list(range(after, following))
        gaps += [k for a, b in zip(inside, inside[1:]) for k in range(a.end, b.start)]
        if change.event is not None and gaps:
            raise ValueError("a control event or a link reset lies next to a filter change window")
        result += plain(cursor, boundary, state)
        if change.event is None:
            result += plain(boundary, after, change.new)
        else:
            for j, span in enumerate(inside):
                result.append(("P", change.event, number, j, 0))
                result += filter_span(items[span.start:span.end], change.old)
            result.append(("P", change.event, number, len(inside), 1))
            for j, span in enumerate(inside):
                result.append(("N", number, j))
                result += filter_span(items[span.start:span.end], change.new)
            result.append(("N", number, len(inside)))
        cursor = after
        state = change.new
    result += plain(cursor, len(items), state)
    return result


def counters(items, spans, changes):
    """Data events that the packer writes and drops over a case whose changes all fall between two
    packets. A failed or cut copy is refused, because how many of its events reached the filter
    depends on timing."""
    written = dropped = 0
    state = FilterState()
    pending = [(window(change, spans), change) for change in changes]
    for index, span in enumerate(spans):
        while pending and pending[0][0][0] <= index:
            (low, high), change = pending.pop(0)
            if high >= low:
                raise ValueError("a filter change may fall on either side of a packet")
            state = change.new
        chunk = items[span.start:span.end]
        if any(item[0] in "BY" for item in chunk):
            raise ValueError("a failed or cut copy makes the filter counters uncertain")
        events = [item[1] for item in chunk if item[0] in "DC"]
        arrived = sum(event.type == ev.DATA for event in events)
        sent = sum(event.type == ev.DATA for _, event in filter_stream(events, state))
        written += sent
        dropped += arrived - sent
    return written, dropped
