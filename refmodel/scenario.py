import random
from dataclasses import dataclass, field
from pathlib import Path

from . import events as ev
from . import latency
from . import management as mg
from . import registers as rg
from . import subscription as sub
from .frames import PAYLOAD_OFFSET, FeedLine, flip_bit, ip_bytes
from .schema import encode_bank, used_words
from .stimulus import BYTE_PS, LINE_DOWN_PS, LineStimulus
from .walker import PACKET_LEVEL, walk_packet

LATENCY_BOUND_PS = latency.BOUND_PS
AMBIGUOUS_PS = 2_000_000          # copies closer than this may be forwarded from either line
FIRST_BIT = 1 << 10
REJOIN_BYTES = 250                # 2 us of idle after a clock stop
SETTLE_PS = 3_000_000             # a packet's events have left the link this long after its copy ends
BURST_EVENTS = 343                # burst buffer, the event on the pins and the one the packer was writing


@dataclass
class Copy:
    side: int                     # 0 A, 1 B
    start: int
    end: int
    good: bool                    # arrives whole with a good FCS
    received: bytes = b""         # payload bytes that reach the arbiter, correct or not
    marks: dict = field(default_factory=dict)   # payload offset -> mark id
    end_mark: int = 0
    stopped: bool = False         # cut by its line's clock stopping
    after_reset: bool = False     # sent in the first receive cycle after a reset ends
    fault: int = None             # payload offset of the first byte that differs or is missing
    refusable: bool = False       # first frame after its own line's reset, which the filter may refuse
    earliest: int = None          # earliest start of a copy that waits for a reset, its start otherwise

    def byte_time(self, offset):
        """Nominal time of a payload byte at the pins."""
        return self.start + (PAYLOAD_OFFSET + offset) * BYTE_PS


@dataclass
class Reset:
    """A domain reset pulsed by register. The assertion falls between earliest and latest (nominal time
    after go), and the domain with its crossings is open again length after the assertion."""
    domain: str
    earliest: int
    latest: int
    length: int

    @property
    def release(self):
        return self.latest + self.length


@dataclass
class Packet:
    sequence: int
    payload: bytes
    result: object = None
    restart: bool = False
    copies: dict = field(default_factory=dict)


class Channel:
    """One exchange channel: its two lines, the packets sent on them and the events they must give."""

    def __init__(self, case, index, bank_words, bank_bit=1):
        self.case = case
        self.index = index
        self.lines = case.lines[2 * index:2 * index + 2]
        self.feeds = [FeedLine(group=f"239.10.{index}.{1 + side}", port=30001 + 2 * index + side,
                               source=f"10.20.{index}.{1 + side}") for side in (0, 1)]
        self.bank = bank_words
        self.bank_bit = bank_bit
        self.packets = []
        self.startup = []
        self.floating = []
        self.enforce_latency = True
        self.hold_bounds = True       # packets held by a ring, a restart or an outage get derived bounds
        self.relaxed = []
        self.swaps = 0
        self.subscription = sub.Subscription(index)
        self.filter_changes = []

    # PACKETS
    def swap(self, templates):
        """Load a new descriptor image and swap to it between two packets. Returns the image."""
        self.bank = encode_bank(templates)
        self.bank_bit ^= 1
        self.swaps += 1
        self.packets.append(ev.schema_swap(self.index, self.bank_bit, self.swaps))
        return self.bank

    def add(self, payload, restart=False):
        sequence = int.from_bytes(payload[:4], "little") if len(payload) >= 4 else 0
        packet = Packet(sequence, bytes(payload), restart=restart)
        packet.result = walk_packet(self.bank, packet.payload, self.index, self.bank_bit)
        self.packets.append(packet)
        return packet

    def send(self, packet, side, at=None, flip=None, fcs_flip=None, header_flip=None, stop=None, gap=12,
             rx_error=None, truncate=None, after_reset=None):
        """Put one copy on line A (side 0) or B (side 1).

        flip: payload bit to invert, fcs_flip: FCS bit to invert, header_flip: (frame byte, bit) in the
        Ethernet or IP header that makes the filter drop the frame, stop: (payload offset, duration) at
        which the line's clock stops in mid-frame, rx_error: payload offset of a byte sent with RX_ER,
        truncate: payload offset at which the frame ends early, after_reset: a Reset whose end the line
        waits for, so that the frame starts in the first receive cycle after it."""
        line = self.lines[side]
        if at is not None:
            line.wait(at)
        if after_reset is not None:
            line.await_reset(after_reset.domain, after_reset.release)
        data = bytearray(self.feeds[side].frame(packet.payload, identification=packet.sequence & 0xFFFF))
        received = packet.payload
        good = True
        if flip is not None:
            data[PAYLOAD_OFFSET + flip // 8] ^= 1 << (flip % 8)
            received = flip_bit(received, flip)
            good = False
        if fcs_flip is not None:
            data[len(data) - 4 + fcs_flip // 8] ^= 1 << (fcs_flip % 8)
            good = False
        if header_flip is not None:
            data[header_flip[0]] ^= 1 << header_flip[1]
        errors = []
        if rx_error is not None:
            errors.append(PAYLOAD_OFFSET + rx_error)
            good = False
        if truncate is not None:
            data = data[:PAYLOAD_OFFSET + truncate]
            received = received[:truncate]
            good = False
        faults = [flip // 8 if flip is not None else None, truncate, stop[0] if stop is not None else None,
                  len(packet.payload) if rx_error is not None or fcs_flip is not None else None]
        fault = min((f for f in faults if f is not None), default=None)
        hold = False
        if stop is not None:
            cut = PAYLOAD_OFFSET + stop[0]
            data = data[:cut]
            received = received[:stop[0]]
            good = False
            hold = True

        marks = {}
        frame_marks = {}
        offsets = {event.end_offset for event in packet.result.events if event.type == ev.DATA}
        offsets.add(len(packet.payload) - 1)
        for offset in sorted(offsets):
            if offset < len(received):
                mark = line.mark()
                marks[offset] = mark
                frame_marks[PAYLOAD_OFFSET + offset] = mark
        start, end = line.send(bytes(data), frame_marks, errors=errors, hold=hold, gap=0 if hold else gap)
        if stop is not None:
            self.stop(side, stop[1])
        # After a reset of its own receive domain the filter takes no frame until its entries have been
        # loaded again, which may or may not be done by the time a frame that starts at once needs them.
        refusable = after_reset is not None and after_reset.domain == f"rx{2 * self.index + side}"
        if header_flip is None:
            copy = Copy(side, start, end, good, received, marks, stopped=stop is not None,
                        after_reset=after_reset is not None, fault=fault, refusable=refusable,
                        earliest=after_reset.earliest if after_reset is not None else start)
            copy.end_mark = marks.get(len(packet.payload) - 1, 0) if good else 0
            packet.copies[side] = copy
        return packet

    def relax(self, start, end):
        """Packets whose copies start in this interval may fail over. Their end-of-packet takeover flag and
        line bits are left free."""
        self.relaxed.append((start, end))

    def stop(self, side, duration):
        """Stop a line's receive clock. Stops longer than the monitor's 1 us give a line-down and a
        line-up event, at no fixed place among the others."""
        self.lines[side].stop(duration)
        # the PHY sends idle while the receive domain leaves reset and the line rejoins
        self.lines[side].idle(REJOIN_BYTES)
        if duration >= 2 * LINE_DOWN_PS:
            self.floating.append((ev.line_down(self.index, side, True), True))
            self.floating.append((ev.line_up(self.index, side), True))
        elif duration > LINE_DOWN_PS // 2:
            raise ValueError("clock stop too close to the line-down threshold")

    # EXPECTATION
    def forwarded(self, packet, copies=None):
        """Copy forwarded first, and whether its line is certain."""
        copies = sorted((copies or packet.copies).values(), key=lambda c: c.start)
        if not copies:
            return None, True
        certain = len(copies) == 1 or copies[1].start - copies[0].start >= AMBIGUOUS_PS
        return copies[0], certain

    def _marks(self, packet, offset):
        """Marks of an entry's last byte on the copies that deliver it. A copy that fails has not
        delivered its bytes, so only good copies count."""
        marks = [0, 0]
        for side, copy in packet.copies.items():
            if copy.good and offset in copy.marks:
                marks[side] = copy.marks[offset]
        return marks

    def _data_items(self, packet, events, line, certain):
        items = []
        for event in events:
            if event.type == ev.DATA:
                event.line = line
                if not certain:
                    event.mask[0] &= ~ev.LINE_BIT
                items.append(("D", event, self._marks(packet, event.end_offset)))
            else:
                if event.area[0] in PACKET_LEVEL:
                    event.mask[0] &= 0x0000FFFF
                items.append(("C", event, 0))
        return items

    def _core_reset_plan(self, reset, packets):
        """Which packets a core reset cuts and which one the arbiter starts from again.

        A packet whose forwarded copy ended SETTLE_PS before the earliest assertion has left the link
        whole. Every other packet that began before the reset is lost, and the events it had already
        sent form a prefix that may be empty. After the reset each line offers its next start word, so
        the first packet with a copy starting after the release on either line is accepted as a restart
        from those copies. A copy that starts while the reset may be asserted could go either way, and
        the model refuses it."""
        before, cut = [], []
        firsts = {}
        for index, packet in enumerate(packets):
            copies = sorted(packet.copies.values(), key=lambda c: c.start)
            for copy in copies:
                late = copy.after_reset or copy.start >= reset.release
                if not late and copy.start >= reset.earliest:
                    raise ValueError(f"copy of packet {packet.sequence} on side {copy.side} starts while the core "
                                     f"reset may be asserted")
                if late and copy.side not in firsts:
                    firsts[copy.side] = index
            if not copies:
                continue
            forwarded = copies[0]
            if forwarded.end + SETTLE_PS < reset.earliest and not forwarded.after_reset:
                if cut:
                    raise ValueError(f"packet {packet.sequence} ends before the core reset but after a cut packet")
                before.append(index)
            elif forwarded.start < reset.earliest:
                if any(not c.good for c in copies):
                    raise ValueError(f"packet {packet.sequence} is cut by the core reset and has a fault")
                cut.append(index)
        if not firsts:
            raise ValueError("no packet after the core reset")
        first = min(firsts.values())
        # every line that shows a copy after the reset must have a good head before the restart is taken
        accept = max(min(c.end for c in packets[i].copies.values()
                         if c.side == side and (c.after_reset or c.start >= reset.release))
                     for side, i in firsts.items())
        return before, cut, first, len(firsts) == 1, accept

    def _plan(self):
        """Packets and events in link order, each with the copies that count for it and its role."""
        resets = [r for r in self.case.resets if r.domain == "core"]
        if len(resets) > 1:
            raise ValueError("the model takes one core reset per case")
        if not resets:
            return [(entry, None, None) for entry in self.packets]
        reset = resets[0]
        if any(isinstance(p, ev.Event) for p in self.packets):
            raise ValueError("the model takes no swap with a core reset")
        packets = list(self.packets)
        before, cut, first, one_line, accept = self._core_reset_plan(reset, packets)
        plan = [(packets[i], None, None) for i in before]
        plan += [(packets[i], None, "cut") for i in cut]
        plan.append((ev.sequence_reset(self.index, packets[first].sequence, 0, one_line), None, "reset"))
        for index in range(first, len(packets)):
            packet = packets[index]
            late = {s: c for s, c in packet.copies.items() if c.after_reset or c.start >= reset.release}
            if not late:
                raise ValueError(f"packet {packet.sequence} follows the core restart with no copy after it")
            plan.append((packet, late, "restart" if index == first else None))
        self.core_accept = accept
        return plan

    def line_resets(self):
        """A reset of a feed line's receive domain fails the copy on its pins, as a stopped clock does.
        A copy that starts while the domain may be in reset, or ends while the assertion may still be to
        come, could go either way, and the model refuses it. A copy that ends after the latest assertion
        is cut, also when it ends before the release."""
        for reset in self.case.resets:
            if not reset.domain.startswith("rx") or int(reset.domain[2:]) // 2 != self.index:
                continue
            side = int(reset.domain[2:]) % 2
            for packet in self.data_packets():
                copy = packet.copies.get(side)
                if copy is None or copy.after_reset or copy.end < reset.earliest or copy.start > reset.release:
                    continue
                if copy.start >= reset.earliest or copy.end <= reset.latest:
                    raise ValueError(f"copy of packet {packet.sequence} on side {side} starts or ends during the "
                                     f"{reset.domain} reset")
                copy.good = False
                copy.end_mark = 0

    def expectation(self):
        items = []
        lost = []
        self.timings = []
        self.spans = []           # each packet's items, for the subscription filter
        self.line_resets()

        def flush_gap():
            if lost:
                items.append(("C", ev.gap(self.index, lost[0], lost[-1]), 1))
                lost.clear()

        links = [r for r in self.case.resets if r.domain == f"link{self.index}"]
        placed = set()
        expected = None
        number = -1
        done = None               # the arbiter confirmed the previous packet, nominal
        available = 0             # the monitor's reference after the previous packet
        restarted = False
        for packet, chosen, role in self._plan():
            if isinstance(packet, ev.Event):
                flush_gap()
                items.append(("C", packet, 0))
                restarted = role == "reset"
                continue
            if role == "cut":
                # events already sent of a packet that the core reset cut, a prefix that may be empty
                result = packet.result
                first = len(items)
                for event in result.events:
                    if event.type == ev.DATA:
                        event.mask[0] &= ~ev.LINE_BIT
                    items.append(("Y", event))
                eop = ev.end_of_packet(self.index, packet.sequence, result.data_events, result.messages)
                eop.mask[4] &= ~2
                items.append(("Y", eop))
                self.spans.append(sub.Span(first, len(items), packet.copies))
                continue
            copies = chosen if chosen is not None else packet.copies
            number += 1
            forwarded = min(copies.values(), key=lambda c: c.start, default=None)
            for index, reset in enumerate(links):
                if index not in placed and forwarded is not None and forwarded.end + SETTLE_PS >= reset.earliest:
                    items.append(("R", BURST_EVENTS))
                    placed.add(index)
            restart_like = number == 0 or packet.restart or role == "restart" or bool(lost)
            expected_before = expected
            if packet.restart and expected is not None:
                flush_gap()
                # a restart that only one line carries, its partner down or silent, is accepted there alone
                one_line = len(copies) == 1
                items.append(("C", ev.sequence_reset(self.index, packet.sequence, expected, one_line), 0))
            expected = (packet.sequence + 1) & 0xFFFFFFFF
            copy, certain = self.forwarded(packet, copies)
            refusable = [c for c in copies.values() if c.refusable]
            if refusable:
                certain = False
            if lost:
                # a packet after a gap waits until both lines are past the gap, and either copy may go
                certain = False
            # The first packet and a restart wait until every live line has delivered their number in a
            # whole copy, and either copy may then be forwarded.
            restart_marks = [0, 0]
            if number == 0 or packet.restart or role == "restart":
                certain = False
                for side, line_copy in copies.items():
                    restart_marks[side] = line_copy.end_mark
            good = [c for c in copies.values() if c.good]
            if not good:
                if copy is None:
                    lost.append(packet.sequence)
                    continue
                flush_gap()
                first = len(items)
                items.append(("K", [0, 0], restart_marks))
                items.append(("B", packet.sequence, 1))
                eop = ev.end_of_packet(self.index, packet.sequence, 0, 0, fcs_good=False, no_good_copy=True)
                eop.mask[4] &= ~2
                eop.mask[5] = 0
                items.append(("C", eop, 0))
                items.append(("Z",))
                lost.append(packet.sequence)
                self.timings.append(latency.Timing(first, copy.start, copy.end, 2))
                self.spans.append(sub.Span(first, len(items), copies))
                done = copy.end
                continue
            # a gap or sequence reset event just before the packet leaves with it
            ahead = int(bool(lost)) + int(restarted) + int(packet.restart and expected_before is not None)
            restarted = False
            flush_gap()
            result = packet.result
            end_marks = [copies[s].end_mark if s in copies else 0 for s in (0, 1)]
            first = len(items)
            items.append(("K", end_marks, restart_marks))
            data = [e for e in result.events]
            eop = ev.end_of_packet(self.index, packet.sequence, result.data_events, result.messages,
                                   fcs_good=True, took_over=not copy.good)
            relaxed = any(a <= c.start <= b for c in copies.values() for a, b in self.relaxed)
            if relaxed or not copy.good or refusable:
                # whether the other copy counts as kept depends on whether it had arrived at the failure
                eop.mask[4] &= ~2
            failover = relaxed or not copy.good
            if not failover:
                items += self._data_items(packet, data, copy.side, certain)
                items.append(("C", eop, 0))
            else:
                keeper = good[0]
                items.append(("B", packet.sequence, 1))
                for item in self._data_items(packet, data, keeper.side, False):
                    if item[0] == "D":
                        # an event sent again after a void from ordinal 0 may or may not be marked first
                        item[1].mask[0] &= ~FIRST_BIT
                    items.append(item)
                items.append(("C", eop, 0))
                items.append(("Z",))
            count = sum(1 for item in items[first:] if item[0] in "DC") + ahead

            # TIMING
            # The reference is the earliest good copy that starts after the previous packet was complete
            # in sequence, else that moment, as the link monitor measures it.
            later = [c.start for c in good if c.start >= available]
            reference = min(later) if later else available
            if restart_like:
                accept = max(c.end for c in copies.values())
                if role == "restart":
                    accept = max(accept, self.core_accept)
                silent = [s for s in (0, 1) if s not in copies and not self.lines[s].down(accept)]
                # a live partner with nothing to show is waited for one gap timeout
                release = accept + (latency.GAP_TIMEOUT_PS if silent and not lost else 0)
                self.timings.append(latency.Timing(first, accept, accept, count, release))
                done = release
                available = max(available, accept)
            elif failover:
                keeper = good[0]
                start, failed, released = self._failover(packet, copy, keeper, available)
                # the kept copy's entries from the first byte that differs on, that came before the
                # failure was known, leave at once behind the void and the failed copy's end event
                held = failed > start
                self.timings.append(latency.Timing(first, start, keeper.end, released + 2 if held else count + 2,
                                                   failed if held else None))
                done = max(keeper.end, failed)
                available = max(available, min(c.end for c in good))
            else:
                held = done is not None and copy.start < done
                timing = latency.Timing(first, reference, copy.end, count, done if held else None)
                partners = [c.start for c in good if not c.refusable]
                if copy.refusable and partners:
                    # a refused copy is replaced by its partner, which comes that much later
                    timing.extra = max(0, min(partners) - copy.earliest)
                self.timings.append(timing)
                done = max(done, copy.end) if held else copy.end
                available = max(available, min(c.end for c in good))
            self.spans.append(sub.Span(first, len(items), copies, self.timings[-1].release))
        flush_gap()
        if len(placed) != len(links):
            raise ValueError("a link reset comes after the last packet")
        self._outages(links)
        return items

    def _failover(self, packet, failed_copy, keeper, available):
        """Reference of the kept copy's first entry that the failed copy did not deliver, the time the
        failure is known, and the data events of the kept copy that waited for it."""
        ends = sorted(e.end_offset for e in packet.result.events if e.type == ev.DATA)
        offset = failed_copy.fault
        if offset is None:
            # A copy cut by a reset of its line fails at the cut, wherever that falls. The kept copy's
            # bytes wait only if it leads the failed copy.
            lead = max(0, failed_copy.start - keeper.start)
            if lead == 0:
                return keeper.start, keeper.start, 0
            spans = [sum(1 for e in ends if keeper.byte_time(o) <= keeper.byte_time(e) <= keeper.byte_time(o) + lead)
                     for o in ends]
            start = max(keeper.start, available)
            return start, start + lead, max(spans, default=0)
        failed = failed_copy.end + (latency.LINE_DOWN_PS if failed_copy.stopped else 0)
        start = max(keeper.byte_time(offset), available)
        released = sum(1 for e in ends if e >= offset and keeper.byte_time(e) <= failed)
        return start, failed, released

    def _outages(self, links):
        """Packets whose entries arrive while a link reset and its training hold the link. Their events
        wait for the training to end, and those of the outage leave together."""
        for reset in links:
            release = reset.latest + latency.LINK_RESET_PS
            for timing in self.timings:
                if timing.end < reset.earliest or timing.start > release:
                    continue
                overlap = min(timing.end, release) - max(timing.start, reset.earliest)
                share = overlap / max(1, timing.end - timing.start)
                timing.events = min(timing.events, int(timing.events * share) + 1)
                timing.start = max(timing.start, reset.earliest)
                timing.release = max(timing.release or 0, release)
                timing.spread = True

    def bounds(self):
        return latency.derive(self.timings)

    def filtered_expectation(self):
        """Items with the derived bounds and the subscription filter applied."""
        items = self.expectation()
        for index, bound in self.bounds().items():
            if bound != LATENCY_BOUND_PS and self.hold_bounds:
                items[index] = items[index][:3] + (bound,)
        if self.filter_changes and any(r.domain == f"link{self.index}" for r in self.case.resets):
            raise ValueError("the model takes no filter change with a link reset")
        return sub.apply(items, self.spans, self.filter_changes)

    def write_expectation(self, path):
        write_items(path, self.filtered_expectation(), self.startup + self.floating, self.enforce_latency)

    def data_packets(self):
        return [p for p in self.packets if isinstance(p, Packet)]

    def data_event_count(self):
        """Data events on the link, counting a change window's packets under the new state."""
        count = 0
        old = False
        for item in self.filtered_expectation():
            if item[0] == "P":
                old = not item[4]
            elif item[0] == "N":
                old = False
            elif item[0] == "D" and not old:
                count += 1
        return count

    def filter_counters(self):
        """Data events the packer writes and drops, when every filter change falls between packets."""
        items = self.expectation()
        return sub.counters(items, self.spans, self.filter_changes)

    def change_filter(self, swap=True, enable=None, at=None):
        """The host's write to the filter control register, sent at the given nominal time or before the
        traffic. Returns the change, or None when the write changes nothing."""
        change = self.subscription.request(swap, enable)
        if change is None:
            return None
        if at is not None:
            change.earliest = at + sub.ACCESS_EARLIEST
            change.latest = at + sub.ACCESS_LATEST
        self.filter_changes.append(change)
        return change


def _words(event):
    return (" ".join(f"{w:08x}" for w in event.words()) + " "
            + " ".join(f"{m & 0xFFFFFFFF:08x}" for m in event.mask))


def write_items(path, items, floating=(), enforce=True, bound=LATENCY_BOUND_PS):
    """Expectation file of one link: floating events with their kind (1 required, 0 optional before the
    first data event, 2 optional), then the ordered items. A K item may carry its packet's latency
    bound (0 takes the file's), Y items are events of a packet cut by a core reset of which only a
    prefix may arrive, and an R item opens the place where a link reset may drop one run of events. A B
    item opens a failed-copy window, flagged when the subscription filter is on. P items are the packet
    boundaries at which a subscription swap event may come, and N items open the packets that follow
    it (subscription.apply)."""
    lines = [f"L {bound} {int(enforce)}"]
    for event, required in floating:
        lines.append(f"O {_words(event)} {int(required)}")
    for item in items:
        kind = item[0]
        if kind == "K":
            restart = item[2] if len(item) > 2 else [0, 0]
            bound = item[3] if len(item) > 3 else 0
            lines.append(f"K {item[1][0]} {item[1][1]} {restart[0]} {restart[1]} {bound}")
        elif kind == "D":
            lines.append(f"D {_words(item[1])} {item[2][0]} {item[2][1]}")
        elif kind == "C":
            lines.append(f"C {_words(item[1])} {item[2]}")
        elif kind == "B":
            lines.append(f"B {item[1]:08x} {item[2]} {item[3] if len(item) > 3 else 0}")
        elif kind == "P":
            lines.append(f"P {_words(item[1])} {item[2]} {item[3]} {item[4]}")
        elif kind == "N":
            lines.append(f"N {item[1]} {item[2]}")
        elif kind == "Y":
            lines.append(f"Y {_words(item[1])} 0")
        elif kind == "R":
            lines.append(f"R {item[1]}")
        elif kind == "Z":
            lines.append("Z")
    Path(path).write_text("\n".join(lines) + "\n")


class Management:
    """Request and reply script for the management port."""

    def __init__(self, ppm=0.0, drift=0.0):
        self.commands = [f"P {ppm:.3f} {drift:.3f}"]
        self.tag = 1
        self.identification = 1

    def _next(self):
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFFFF
        self.identification += 1
        return tag

    def transaction(self, request, expected, mask, timeout=200_000_000, retries=0, cut_allowed=False):
        self.commands.append(f"X {timeout} {retries} {int(cut_allowed)} {request.hex()} {expected.hex()} {mask.hex()}")

    def arp(self, retries=20, timeout=20_000_000):
        expected, mask = mg.arp_reply()
        self.transaction(mg.arp_request(), expected, mask, timeout, retries)

    def write(self, address, words, status=mg.DONE):
        for first in range(0, len(words), mg.MOST_WORDS):
            chunk = words[first:first + mg.MOST_WORDS]
            tag = self._next()
            request = mg.request(tag, mg.WRITE, address + 4 * first, len(chunk), chunk,
                                 identification=self.identification)
            expected, mask = mg.reply(tag, mg.WRITE, address + 4 * first, status)
            self.transaction(request, expected, mask)

    def read(self, address, words, masks=None, status=mg.DONE):
        tag = self._next()
        request = mg.request(tag, mg.READ, address, len(words), identification=self.identification)
        expected, mask = mg.reply(tag, mg.READ, address, status, words, masks)
        self.transaction(request, expected, mask)

    def read_retrying(self, address, words, retries=5, timeout=10_000_000):
        """A read that may meet a management reset, so a missing reply is sent again."""
        tag = self._next()
        request = mg.request(tag, mg.READ, address, len(words), identification=self.identification)
        expected, mask = mg.reply(tag, mg.READ, address, mg.DONE, words)
        self.transaction(request, expected, mask, timeout, retries, cut_allowed=True)

    def raw(self, request, expected, mask):
        self.transaction(request, expected, mask)

    def send_only(self, request):
        """Send a frame and go on at once. No reply to it may come."""
        self.commands.append(f"S {request.hex()}")

    def expect_reply(self, expected, mask, timeout=200_000_000):
        """Take the next reply, to a frame sent earlier with send_only."""
        self.commands.append(f"R {timeout} {expected.hex()} {mask.hex()}")

    def read_frames(self, address, words, padding=0):
        """Request frame and expected reply of a read, for send_only and expect_reply."""
        tag = self._next()
        request = mg.request(tag, mg.READ, address, len(words), identification=self.identification,
                             padding=padding)
        expected, mask = mg.reply(tag, mg.READ, address, mg.DONE, words)
        return request, expected, mask

    def write_frames(self, address, words):
        tag = self._next()
        request = mg.request(tag, mg.WRITE, address, len(words), words, identification=self.identification)
        expected, mask = mg.reply(tag, mg.WRITE, address, mg.DONE)
        return request, expected, mask

    def await_reset(self, domain):
        """Wait until the named domain leaves reset. The next frame sent then starts in its first
        receive cycle."""
        self.commands.append(f"A {domain}")

    def reset(self, domains, at=None):
        """Pulse the resets of the named domains through the domain reset register."""
        if at is not None:
            self.wait(at)
        self.write(rg.DOMAIN_RESET, [sum(1 << rg.RESET_BITS[name] for name in domains)])

    def go(self):
        self.commands.append("G")

    def delay(self, time):
        self.commands.append(f"D {int(time)}")

    def wait(self, time):
        self.commands.append(f"W {int(time)}")

    def settle(self, limit):
        """Wait until both links have delivered every expected event, or the limit after go."""
        self.commands.append(f"Q {int(limit)}")

    def text(self):
        return "\n".join(self.commands + ["E"]) + "\n"


class Case:
    def __init__(self, name, seed=1, limit=5_000_000_000):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = [LineStimulus(l, *self._clock()) for l in range(4)]
        self.management = Management(*self._clock())
        self.channels = []
        self.limit = limit
        self.plusargs = {}
        self.resets = []
        self.started = False

    def reset(self, domain, at, window, length):
        """Pulse one domain's reset through the register, the request sent at the given time. The case
        states the window after that time in which the assertion must fall and how long the domain then
        stays closed, and the testbench fails the run if the assertion falls outside the window."""
        self.management.reset([domain], at=at)
        reset = Reset(domain, at + window[0], at + window[1], length)
        self.resets.append(reset)
        return reset

    def _clock(self):
        return self.rng.uniform(-100, 100), self.rng.uniform(-40, 40)

    def add_channel(self, index, templates, swap=True):
        bank = encode_bank(templates)
        channel = Channel(self, index, bank, bank_bit=1 if swap else 0)
        channel.swaps = int(swap)
        for side in (0, 1):
            down = ev.line_down(index, side)
            down.mask[4] = 0
            channel.startup += [(down, False), (ev.line_up(index, side), False)]
        reset = ev.sequence_reset(index, 0, 0)
        reset.mask = [0x1FF] + [0] * 11
        channel.startup.append((reset, False))
        self.channels.append(channel)
        return channel

    # SETUP
    def setup(self, read_back=True, before_go=None):
        mgmt = self.management
        mgmt.arp()
        mgmt.read(rg.IDENTITY, [rg.IDENTITY_VALUE])
        mgmt.write(rg.SCRATCH, [0x5A5AA5A5])
        mgmt.read(rg.SCRATCH, [0x5A5AA5A5])
        for channel in self.channels:
            for side, feed in enumerate(channel.feeds):
                line = 2 * channel.index + side
                group_address, _ = rg.filter_entry(line, 0)
                mgmt.write(group_address, [int.from_bytes(ip_bytes(feed.group), "big"), feed.port])
                mgmt.write(rg.line(line, rg.ENTRY_ENABLES), [1])
        for channel in self.channels:
            for first, count in used_words(channel.bank):
                mgmt.write(rg.shadow(channel.index, first), channel.bank[first:first + count])
            if read_back:
                template_address = next(i for i in range(256) if channel.bank[i] >> 31)
                descriptor = channel.bank[template_address] & 0x7FF
                mgmt.read(rg.shadow(channel.index, descriptor), channel.bank[descriptor:descriptor + 4])
            if channel.bank_bit:
                mgmt.write(rg.decoder(channel.index, rg.SWAP_REQUEST), [1])
        for channel in self.channels:
            if channel.bank_bit:
                channel.startup.insert(0, (ev.schema_swap(channel.index, 1, 1), True))
        if before_go is not None:
            before_go(self)
        mgmt.delay(5_000_000)
        mgmt.go()
        self.started = True
        for line in self.lines:
            line.go()

    # SUBSCRIPTION FILTER
    def load_set(self, channel, ids, at=None, first=0, count=None):
        """Write IDs into a channel's shadow bank from the given slot on, then its count unless it is
        left out (count False). The model's bank follows the card's unless a plant edits it after."""
        mgmt = self.management
        if at is not None:
            mgmt.wait(at)
        if ids:
            mgmt.write(rg.packer(channel.index, sub.SHADOW_IDS + 4 * first), list(ids))
            channel.subscription.write_ids(ids, first)
        if count is not False:
            count = first + len(ids) if count is None else count
            mgmt.write(rg.packer(channel.index, sub.SHADOW_COUNT), [count])
            channel.subscription.write_count(count)

    def request_filter(self, channel, enable=True, swap=True, at=None):
        """Write the filter control register: bit 0 the wanted enable, bit 1 a swap of the banks."""
        mgmt = self.management
        if at is None and self.started:
            raise ValueError("a filter change in the traffic needs the time of its write")
        if at is not None:
            mgmt.wait(at)
        mgmt.write(rg.packer(channel.index, sub.CONTROL), [int(enable) | int(swap) << 1])
        return channel.change_filter(swap, enable, at)

    def read_filter_status(self, channel):
        self.management.read(rg.packer(channel.index, sub.STATUS), [channel.subscription.status()])

    def write(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        for line in self.lines:
            (folder / f"line{line.index}.txt").write_text(line.text())
        (folder / "management.txt").write_text(self.management.text())
        for index in (0, 1):
            path = folder / f"expect{index}.txt"
            channel = next((c for c in self.channels if c.index == index), None)
            if channel is None:
                path.write_text(f"L {LATENCY_BOUND_PS} 1\n")
            else:
                channel.write_expectation(path)
        (folder / "resets.txt").write_text("".join(f"{r.domain} {r.earliest} {r.latest}\n" for r in self.resets))
        summary = {c.index: c.data_event_count() for c in self.channels}
        (folder / "summary.txt").write_text("".join(f"channel {k}: {v} data events\n" for k, v in summary.items()))
        return folder
