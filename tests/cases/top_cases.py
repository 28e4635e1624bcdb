import random
from pathlib import Path

from refmodel import events as ev
from refmodel import management as mg
from refmodel import registers as rg
from refmodel.frames import PAYLOAD_OFFSET
from refmodel.scenario import Case, Reset
from refmodel.schema import encode_bank, load_schema, used_words
from refmodel.wire import FixedBuilder, MessageBuilder, fill, group_header, packet, raw_message

SCHEMAS = Path(__file__).resolve().parent / "schemas"
US = 1_000_000
FRAME_TIME = 8000          # ps per byte

# PLANTED EXPECTATIONS
# A run names one of these to check that the testbench fails when the model is wrong.
PLANTS = {
    "no_core_loss": "core_reset: the model expects no loss at the core reset",
    "no_link_loss": "link_reset: the model expects no loss at the link resets",
    "no_line_loss": "resets: the model takes line 0's copy during its reset as good",
    "reply_to_cut": "management_reset: the model expects a reply to the frame cut by the reset",
    "early_window": "core_reset: the model states a reset window that ends before the assertion",
    "plain_bounds": "ab_loss: the model holds every entry to 2 us",
    "idle_link_reset": "link_reset: link 0 is reset while its channel is idle, so no event waits for the first cycle",
    "no_rx1_loss": "resets: the model takes line 1's copy during its reset as good",
    "stopped_reason": "resets: the model expects the line resets' line-down events to give a stopped clock",
    "reset_reason": "ab_clock_stop: the model expects the clock stops' line-down events to give a reset",
    "late_rx2_access": "resets: line 2's first frame after its reset starts 1 us late",
    "refused_done": "refused_writes: the model expects status 0 for the shadow write behind the swap request",
}
PLANT = None


def market():
    return load_schema(SCHEMAS / "market.json")


def templates(*extra):
    found = market().templates
    for name in extra:
        found += load_schema(SCHEMAS / f"{name}.json").templates
    return found


def new_case(name, seed, extra=(), before_go=None):
    from refmodel.scenario import Case
    case = Case(name, seed)
    chosen = templates(*extra)
    for index in (0, 1):
        case.add_channel(index, chosen)
    case.setup(before_go=before_go)
    return case


def mixed_packet(rng, schema, sequence, names, limit=600, sending_time=0):
    builders = [MessageBuilder(schema.template(n), rng) for n in names]
    return fill(sequence, lambda: rng.choice(builders).message(), limit=limit, sending_time=sending_time)


def send_both(channel, packet_, at, skew, faults=None):
    """Send one packet on A at the given time and on B skew later (B earlier when skew is negative)."""
    a_time, b_time = (at, at + skew) if skew >= 0 else (at - skew, at)
    order = sorted([(a_time, 0), (b_time, 1)])
    for time, side in order:
        channel.send(packet_, side, at=time, **(faults or {}).get(side, {}))


def warm_up(channel, sequence, skew):
    """One short packet that opens the channel. The first packet waits until every live line has
    delivered it, so a full one would leave as a burst and delay the traffic behind it. Returns the
    time after which the case's own traffic may start."""
    rng = random.Random(sequence)
    message = FixedBuilder(market().template("book_refresh"), rng, [1]).message()
    send_both(channel, channel.add(packet(sequence, [message])), 2 * US, skew)
    return 2 * US + abs(skew) + 30 * US


def traffic_end(case):
    return max(line.time for line in case.lines)


def finish(case, extra_reads=()):
    mgmt = case.management
    mgmt.settle(traffic_end(case) + 200 * US)
    # the lagging line may still be sending when the last event leaves
    mgmt.wait(traffic_end(case) + 20 * US)
    for address, words, masks in extra_reads:
        mgmt.read(address, words, masks)
    # every line counter, unchecked, for the run's report
    for line in range(4):
        mgmt.read(rg.line(line, rg.FRAMES_GOOD), [0] * 9, [0] * 9)
    return case


# SMOKE
def smoke(size):
    case = new_case("smoke", 11, before_go=registers)
    schema = market()
    rng = random.Random(5)
    names = ["trade_summary", "book_refresh", "incremental", "instrument_quotes", "option_chain"]
    frames = [1, 1, 1, 1]
    for index, skew in ((0, 5 * US), (1, -5 * US)):
        channel = case.channels[index]
        start = warm_up(channel, 999 + 10 * index, skew)
        for k in range(3):
            item = channel.add(mixed_packet(rng, schema, 1000 + 10 * index + k, names))
            send_both(channel, item, start + 20 * US * k, skew)
            frames[2 * index] += 1
            frames[2 * index + 1] += 1
    case.plusargs["link1_start"] = 30 * US
    return finish(case, [(rg.line(0, rg.FRAMES_GOOD), [frames[0]], None), (rg.line(0, rg.FRAMES_ACCEPTED), [frames[0]], None)])


def registers(case):
    """Known register values, an MDIO read of an absent PHY, training on command before the traffic,
    and every other register of each window read once unchecked."""
    mgmt = case.management
    mgmt.read(rg.VERSION, [rg.VERSION_VALUE])
    mgmt.read(rg.CLOCK_STATUS, [rg.CLOCKS_RUNNING])
    mgmt.write(rg.LEDS, [0xA5])
    mgmt.read(rg.LEDS, [0xA5])
    for channel in (0, 1):
        mgmt.read(rg.arbiter(channel, rg.ARBITER_CONTROL), [1, rg.GAP_TIMEOUT_DEFAULT])
    # clause 22 read of register 1 of PHY 0, which no PHY answers, so the pull-up reads all ones
    mgmt.write(rg.MDIO_FEED_COMMAND, [1 << 16])
    mgmt.delay(40 * US)
    mgmt.read(rg.MDIO_FEED_STATUS, [0x0001FFFF])
    mgmt.write(rg.link(0, rg.LINK_CONTROL), [1])
    for channel in (0, 1):
        for address, count in ((rg.arbiter(channel, 0), 16), (rg.decoder(channel, 0), 15), (rg.packer(channel, 0), 6),
                               (rg.link(channel, 0), 8)):
            mgmt.read(address, [0] * count, [0] * count)
    mgmt.read(rg.GLOBAL, [0] * 44, [0] * 44)
    mgmt.read(rg.line(4, rg.FRAMES_GOOD), [0] * 11, [0] * 11)


# MALFORMED MESSAGES (R2)
def malformed(size):
    case = new_case("malformed", 21, extra=("malformed",))
    schema = market()
    rng = random.Random(21)
    book = schema.template("book_refresh")
    good = MessageBuilder(book, rng)
    quotes = MessageBuilder(schema.template("instrument_quotes"), rng)

    def book_message(count, length=16, size=None, root_length=12, body_length=None):
        root = rng.randbytes(root_length)
        entries = rng.randbytes(length * count if body_length is None else body_length)
        body = root + group_header(book.groups[0], length, count) + entries
        return raw_message(book.id, 1, body, root_length=root_length, size=size)

    deep = templates("malformed")[-1]
    deep_message = FixedBuilder(deep, rng, [1, 1, 1, 2]).message()
    zero_incremental = FixedBuilder(schema.template("incremental"), rng, [0]).message()
    zero_quotes = FixedBuilder(schema.template("instrument_quotes"), rng, [2, 0]).message()

    bodies = [
        [good.message(), raw_message(book.id, 1, b"", size=0), good.message()],                  # size zero
        [good.message(), raw_message(book.id, 1, rng.randbytes(20), size=5)],                   # below header
        [good.message(), good.message()[:-8] + bytes(0)],                                        # past packet
        [book_message(3, body_length=20), good.message()],                                       # entry past message
        [book_message(2, length=65, body_length=130), good.message()],                           # block length bound
        [book_message(201, length=1, body_length=201), good.message()],                          # count bound
        [book_message(1, root_length=40), good.message()],                                       # root length bound
        [deep_message, good.message()],                                                          # four levels
        [zero_incremental, zero_quotes, good.message()],                                         # zero counts
        [raw_message(99, 1, rng.randbytes(30)), raw_message(book.id, 7, rng.randbytes(30)), quotes.message()],
    ]
    # the third body claims its last message runs 8 bytes past the packet
    past = bodies[2][1]
    bodies[2][1] = (len(past) + 8).to_bytes(2, "little") + past[2:]

    repeat = 1 if size == "short" else 4
    for index in (0, 1):
        channel = case.channels[index]
        sequence = 500 + 100 * index
        start = warm_up(channel, sequence - 1, 3 * US)
        first = True
        for _ in range(repeat):
            for messages in bodies:
                for payload in (packet(sequence, messages), mixed_packet(rng, schema, sequence + 1, ["book_refresh"])):
                    item = channel.add(payload)
                    channel.send(item, 0, at=start if first else None)
                    channel.send(item, 1, at=start + 3 * US if first else None)
                    first = False
                    sequence += 1
    errors = rg.decoder(0, rg.MESSAGE_ERRORS)
    # the warm-up packet has no error
    count = sum(len(p.result.errors) for p in case.channels[0].data_packets())
    return finish(case, [(errors, [count], None)])


# UNKNOWN TEMPLATE TAIL (R6)
def unknown_tail(size):
    case = new_case("unknown_tail", 31)
    schema = market()
    rng = random.Random(31)
    book = MessageBuilder(schema.template("book_refresh"), rng)
    count = 3 if size == "short" else 12
    for index in (0, 1):
        channel = case.channels[index]
        skew = 4 * US if index == 0 else -4 * US
        start = warm_up(channel, 699, skew)
        for k in range(count):
            tail = [raw_message(200 + (k % 40), 1, rng.randbytes(30)) for _ in range(30)]
            item = channel.add(packet(700 + k, [book.message()] + tail))
            send_both(channel, item, start + 15 * US * k, skew)
    return finish(case)


# DEGENERATE NESTING AT LINE RATE (R7)
def degenerate(size):
    case = new_case("degenerate", 41)
    schema = market()
    rng = random.Random(41)
    sides = FixedBuilder(schema.template("sparse_book"), rng, [200, 0])
    tree = FixedBuilder(schema.template("sparse_tree"), rng, [20, 4, 0])
    probe = FixedBuilder(schema.template("book_refresh"), rng, [1])
    count = 8 if size == "short" else 60
    for index in (0, 1):
        channel = case.channels[index]
        start = warm_up(channel, 899, 3 * US)
        for k in range(count):
            body = [sides.message(), probe.message()] if k % 2 == 0 else [tree.message()] * 4 + [probe.message()]
            item = channel.add(packet(900 + k, body))
            channel.send(item, 0, at=start if k == 0 else None)
            channel.send(item, 1, at=start + 3 * US if k == 0 else None)
    return finish(case)


# LINE RATE, ONE CHANNEL AT A TIME
def line_rate(index, size):
    case = new_case(f"line_rate{index}", 51 + index)
    schema = market()
    rng = random.Random(51 + index)
    dense = FixedBuilder(schema.template("dense_levels"), rng, [90])
    count = 12 if size == "short" else 300
    channel = case.channels[index]
    start = warm_up(channel, 9_999, 3 * US)
    for k in range(count):
        item = channel.add(packet(10_000 + k, [dense.message()]))
        channel.send(item, 0, at=start if k == 0 else None)
        channel.send(item, 1, at=start + 3 * US if k == 0 else None)
    return finish(case)


# A/B ARBITRATION
def ab_skew(size):
    case = new_case("ab_skew", 61)
    schema = market()
    rng = random.Random(61)
    count = 6 if size == "short" else 30
    for index, skew in ((0, 100 * US), (1, -60 * US)):
        channel = case.channels[index]
        start = warm_up(channel, 2999, skew)
        for k in range(count):
            item = channel.add(mixed_packet(rng, schema, 3000 + k, ["book_refresh", "incremental"], limit=1400))
            send_both(channel, item, start + 12 * US * k, skew)
    return finish(case)


def ab_loss(size):
    # Losses are spaced further apart than the skew, so a packet held in the leading line's ring always
    # has a later copy on the lagging line to be measured from. The held packets still leave as a burst
    # that delays the next fresh packets by 108 ns an event, and their bounds add that burst.
    case = new_case("ab_loss", 71)
    schema = market()
    rng = random.Random(71)
    count = 16 if size == "short" else 40
    lost_lead = {2, 20, 33}
    lost_lag = {8, 26}
    lost_both = {12}
    for index, skew in ((0, 50 * US), (1, -20 * US)):
        channel = case.channels[index]
        channel.hold_bounds = PLANT != "plain_bounds"
        lead = 0 if skew > 0 else 1
        begin = warm_up(channel, 3999, skew)
        for k in range(count):
            item = channel.add(mixed_packet(rng, schema, 4000 + k, ["book_refresh", "option_chain"], limit=900))
            start = begin + 10 * US * k
            for side, time in ((lead, start), (1 - lead, start + abs(skew))):
                lost = lost_lead if side == lead else lost_lag
                if k not in lost and k not in lost_both:
                    channel.send(item, side, at=time)
    return finish(case)


def ab_fcs(size):
    case = new_case("ab_fcs", 81)
    schema = market()
    rng = random.Random(81)
    count = 12 if size == "short" else 30
    for index in (0, 1):
        channel = case.channels[index]
        # Channel 0's partner copy lags by 20 us, so it arrives after the failure. Channel 1's leads the
        # forwarded copy's end, so the kept copy is compared and resumed from.
        skew = 20 * US if index == 0 else -3 * US
        start = warm_up(channel, 4999, skew)
        for k in range(count):
            item = channel.add(mixed_packet(rng, schema, 5000 + k, ["book_refresh", "instrument_quotes"], limit=1000))
            leaf = next((e.end_offset for e in item.result.events if e.type == 1), 20)
            faults = {}
            if k == 3:
                faults = {0: {"flip": 8 * leaf - 3}}                 # a leaf field byte
            elif k == 4:
                faults = {0: {"rx_error": leaf + 5}}                 # RX_ER on one payload byte
            elif k == 5:
                faults = {0: {"truncate": leaf + 40}}                # frame ends early, prefix intact
            elif k == 6:
                faults = {0: {"flip": 8 * (12 + 10 + 12) + 9}}       # the first group header of the packet
            elif k == 8:
                faults = {0: {"fcs_flip": 5}}                        # FCS alone, payload intact
            elif k == 9:
                faults = {0: {"header_flip": (8 + 14 + 19, 0)}}      # group address, the filter drops it
            elif k == 10:
                faults = {0: {"flip": 8 * 40}, 1: {"flip": 8 * 40 + 1}}   # no good copy
            if index == 1:
                faults = {1 - side: fault for side, fault in faults.items()}
            send_both(channel, item, start + 14 * US * k, skew, faults)

    # A late copy of packet N whose sequence number reads N + 1 arrives while N + 1 is expected. It is
    # forwarded, fails, and the real N + 1 must still come through.
    channel = case.channels[0]
    base = start + 14 * US * count + 20 * US
    first = channel.add(mixed_packet(rng, schema, 5000 + count, ["book_refresh"], limit=600))
    second = channel.add(mixed_packet(rng, schema, 5000 + count + 1, ["book_refresh"], limit=600))
    channel.send(first, 0, at=base)
    channel.send(first, 1, at=base + 12 * US, flip=0)
    channel.send(second, 0, at=base + 30 * US)
    channel.send(second, 1, at=base + 33 * US)
    channel.relax(base + 29 * US, base + 34 * US)
    return finish(case)


def ab_clock_stop(size):
    case = new_case("ab_clock_stop", 91)
    schema = market()
    rng = random.Random(91)
    count = 10 if size == "short" else 30
    for index in (0, 1):
        channel = case.channels[index]
        lead, lag = (0, 1) if index == 0 else (1, 0)
        start = warm_up(channel, 5999, 30 * US if index == 0 else -30 * US)
        for k in range(count):
            item = channel.add(mixed_packet(rng, schema, 6000 + k, ["book_refresh", "incremental"], limit=1200))
            time = start + 14 * US * k
            if index == 0 and k == 4:
                channel.send(item, lead, at=time, stop=(300, 40 * US))
            else:
                channel.send(item, lead, at=time)
            if index == 1 and k == 5:
                channel.stop(lead, 25 * US)
            channel.send(item, lag, at=time + 30 * US)
    if PLANT == "reset_reason":
        for channel in case.channels:
            channel.floating = [(ev.line_down(event.channel, event.line, False), required)
                                if event.type == ev.LINE_DOWN else (event, required)
                                for event, required in channel.floating]
    return finish(case)


def ab_restart(size):
    # Channel 0 restarts from 8,000,001 to 1 on both lines, then at 900,000 on line A alone while B is
    # silent. Channel 1 wraps through 2^32-1 on both lines, then line B stops and the exchange restarts
    # at 500,000 while only line A is live.
    case = new_case("ab_restart", 101)
    schema = market()
    rng = random.Random(101)
    count = 6 if size == "short" else 20
    spacing = 8 * US

    channel = case.channels[0]
    # line A's packets after the restart wait in its ring for B's copy, so they leave as a burst
    numbers = [8_000_001 + k for k in range(count)] + [1 + k for k in range(count)]
    start = warm_up(channel, numbers[0] - 1, 10 * US)
    for k, sequence in enumerate(numbers):
        item = channel.add(mixed_packet(rng, schema, sequence, ["book_refresh"], limit=500), restart=k == count)
        send_both(channel, item, start + spacing * k, 10 * US)

    # Line B stays clocked but sends nothing, and the exchange restarts at 900,000 on line A. The
    # restart is taken from A alone once the gap timeout has passed.
    silent = start + spacing * len(numbers) + 40 * US
    for k in range(count):
        item = channel.add(mixed_packet(rng, schema, 900_000 + k, ["book_refresh"], limit=500), restart=k == 0)
        channel.send(item, 0, at=silent + spacing * k)

    channel = case.channels[1]
    wrap = [(0xFFFFFFFF - count + 1 + k) & 0xFFFFFFFF for k in range(2 * count)]
    start = warm_up(channel, wrap[0] - 1, 10 * US)
    for k, sequence in enumerate(wrap):
        item = channel.add(mixed_packet(rng, schema, sequence, ["book_refresh"], limit=500))
        send_both(channel, item, start + spacing * k, 10 * US)
    alone = start + spacing * len(wrap) + 40 * US
    channel.stop(1, alone + spacing * count + 20 * US - case.lines[3].time)
    for k in range(count):
        item = channel.add(mixed_packet(rng, schema, 500_000 + k, ["book_refresh"], limit=500), restart=k == 0)
        channel.send(item, 0, at=alone + spacing * k)

    # Both lines again, then the exchange starts a new session three numbers back, inside the window,
    # which only its later sending time tells from a stale copy.
    again = case.lines[3].time + 40 * US
    numbers = [500_000 + count + k for k in range(count)] + [500_000 + 2 * count - 3 + k for k in range(count)]
    for k, sequence in enumerate(numbers):
        time = again + spacing * k
        item = channel.add(mixed_packet(rng, schema, sequence, ["book_refresh"], limit=500, sending_time=time // 1000),
                           restart=k == count)
        send_both(channel, item, time, 10 * US)
    return finish(case)


# DOMAIN RESETS ALONE
# A reset pulsed through the register has asserted 1.09 to 1.13 us after the request was sent in every
# run so far, and the window leaves room on both sides. The domain with every crossing into it is open again
# within RESET_LENGTH of the assertion.
RESET_WINDOW = (600_000, 1_800_000)
RESET_LENGTH = 2 * US
DELAYED_PULSE = 4096 * 20_000    # tx and ctrl pulses start 4,096 control cycles after the write


def frames_sent(case):
    """Good frames each feed line sent, for the counters that no domain reset may clear. A copy that a
    reset of its own line cuts is not counted."""
    counts = [0, 0, 0, 0]
    for channel in case.channels:
        channel.line_resets()
        for item in channel.data_packets():
            for side, copy in item.copies.items():
                counts[2 * channel.index + side] += copy.good
    return [(rg.line(line, rg.FRAMES_GOOD), [count], None) for line, count in enumerate(counts)]


# Line 1's reset cuts a short frame that ends after the latest assertion and before the domain leaves
# reset, so that its next frame can start in the first cycle after the reset. The release has come
# 1.95 us after the request, so this reset states a narrower window than RESET_WINDOW.
CUT_WINDOW = (600_000, 1_400_000)
CUT_END = 1_600_000              # the cut frame ends this long after the request


def resets(size):
    # Each feed line is reset once in mid-traffic, then the control and transmit domains. Data must flow
    # through all of it, the scratch register and the frame counters must keep their values, every line
    # reset must give a line-down event for a reset (reason 0) and a line-up event, and a request that
    # starts at the pins in the first receive cycle after each management reset ends must be answered.
    case = new_case("resets", 111)
    schema = market()
    rng = random.Random(111)
    count = 28 if size == "short" else 60
    spacing = 12 * US
    skews = (3 * US, -3 * US)
    names = ["book_refresh", "incremental"]
    start = max(warm_up(channel, 6999, skew) for channel, skew in zip(case.channels, skews))

    # The copy on line 0's pins during its reset fails, and its packet fails over to line B. Line 3
    # (channel 1 B, leading) is reset between packets 6 and 7 and starts 7 in its first cycle after the
    # reset, which the filter may refuse because its entries are not loaded again yet.
    line_resets = [case.reset("rx0", start + 60 * US, RESET_WINDOW, RESET_LENGTH),
                   case.reset("rx3", start + spacing * 6 + 9_500_000, RESET_WINDOW, RESET_LENGTH)]
    if PLANT == "no_line_loss":
        case.resets.remove(line_resets[0])

    # LINE 1
    # Packet 8 leads on line B with a short frame that the reset cuts while it is forwarded, so the
    # packet must be taken from line A, 3 us behind. Line B starts packet 9 in its first cycle after
    # the reset, two numbers ahead of the partner, and it must wait for packet 8 from line A.
    channel = case.channels[0]
    book = FixedBuilder(schema.template("book_refresh"), rng, [8])
    for k in range(count):
        at = start + spacing * k
        if k == 8:
            item = channel.add(packet(7000 + k, [book.message()]))
            channel.send(item, 1, at=at)
            cut = case.reset("rx1", item.copies[1].end - CUT_END, CUT_WINDOW, RESET_LENGTH)
            line_resets.append(cut)
            if PLANT == "no_rx1_loss":
                case.resets.remove(cut)
            channel.send(item, 0, at=at + 3 * US)
            continue
        item = channel.add(mixed_packet(rng, schema, 7000 + k, names, limit=1100))
        if k == 9:
            channel.send(item, 1, after_reset=cut)
            channel.send(item, 0, at=at)
        else:
            send_both(channel, item, at, skews[0])

    # LINE 2
    # Line A (channel 1, lagging) is reset between packets 9 and 10 and then leads packet 10, which
    # starts in its first cycle after the reset. The packet is short, so line B's copy 3 us later does
    # not push back line B's next frame.
    channel = case.channels[1]
    for k in range(count):
        at = start + spacing * k
        if k == 7:
            item = channel.add(mixed_packet(rng, schema, 7000 + k, names, limit=1100))
            channel.send(item, 1, after_reset=line_resets[1])
            channel.send(item, 0, at=at + 3 * US)
        elif k == 10:
            idle = case.reset("rx2", case.lines[2].time + 200_000, RESET_WINDOW, RESET_LENGTH)
            line_resets.append(idle)
            item = channel.add(mixed_packet(rng, schema, 7000 + k, names, limit=400))
            if PLANT == "late_rx2_access":
                case.lines[2].await_reset("rx2", idle.release)
                case.lines[2].idle(125)
                channel.send(item, 0)
            else:
                channel.send(item, 0, after_reset=idle)
            channel.send(item, 1, at=item.copies[0].start + 3 * US)
        else:
            item = channel.add(mixed_packet(rng, schema, 7000 + k, names, limit=1100))
            send_both(channel, item, at, skews[1])

    # A line reset reports the line down for a reset of its domain, not a stopped clock.
    for reset in line_resets:
        line = int(reset.domain[2:])
        down = ev.line_down(line // 2, line % 2, clock_stopped=PLANT == "stopped_reason")
        case.channels[line // 2].floating += [(down, 1), (ev.line_up(line // 2, line % 2), 1)]

    mgmt = case.management
    for domain, time in (("ctrl", start + 130 * US), ("tx", start + 230 * US)):
        case.reset(domain, time, (RESET_WINDOW[0] + DELAYED_PULSE, RESET_WINDOW[1] + DELAYED_PULSE), RESET_LENGTH)
        mgmt.await_reset(domain)
        mgmt.read(rg.SCRATCH, [0x5A5AA5A5])
    return finish(case, frames_sent(case) + [(rg.SCRATCH, [0x5A5AA5A5], None)])


def core_reset(size):
    # The core domain is reset while channel 0 forwards packet k from line A, its copy on line B 3 us
    # behind, so both copies are cut and k is lost. Channel 1 is idle then, and its line A starts a frame
    # in the first cycle after the reset ends. Each channel starts again with a sequence reset.
    case = new_case("core_reset", 131)
    schema = market()
    rng = random.Random(131)
    count = 10 if size == "short" else 40
    spacing = 12 * US
    names = ["book_refresh", "incremental"]
    cut = count // 2

    channel = case.channels[0]
    start = warm_up(channel, 12_999, 3 * US)
    at = start + spacing * cut + 5 * US - (RESET_WINDOW[0] + RESET_WINDOW[1]) // 2
    window = (RESET_WINDOW[0] - 1 * US, RESET_WINDOW[0] - 500_000) if PLANT == "early_window" else RESET_WINDOW
    reset = case.reset("core", at, window, RESET_LENGTH)
    for k in range(count):
        item = channel.add(mixed_packet(rng, schema, 13_000 + k, names, limit=1100))
        send_both(channel, item, start + spacing * k, 3 * US)

    channel = case.channels[1]
    start = warm_up(channel, 22_999, 3 * US)
    first = (reset.earliest - start - 14 * US) // spacing
    for k in range(count):
        item = channel.add(mixed_packet(rng, schema, 23_000 + k, names, limit=1100))
        if k < first:
            send_both(channel, item, start + spacing * k, 3 * US)
        elif k == first:
            channel.send(item, 0, after_reset=reset)
            channel.send(item, 1, at=reset.release + 3 * US)
        else:
            send_both(channel, item, reset.release + 10 * US + spacing * (k - first), 3 * US)

    # the core reset restarts both arbiters, and each line may report itself down and up again
    for channel in case.channels:
        for side in (0, 1):
            down = ev.line_down(channel.index, side)
            down.mask[4] = 0
            channel.floating += [(down, 2), (ev.line_up(channel.index, side), 2)]

    # a frame that the feed FIFO refuses while the core is in reset counts as an overflow
    cut_frames = [0, 0, 0, 0]
    for channel in case.channels:
        for item in channel.data_packets():
            for side, copy in item.copies.items():
                cut_frames[2 * channel.index + side] += copy.start < reset.earliest and copy.end > reset.release
    overflows = [(rg.line(line, rg.FIFO_OVERFLOWS), [count], None) for line, count in enumerate(cut_frames)]
    if PLANT == "no_core_loss":
        case.resets.remove(reset)
    return finish(case, frames_sent(case) + overflows)


def link_reset(size):
    # Each link is reset while its channel carries dense packets at line rate, link 0 first and link 1
    # later, so that the packer has events waiting when the burst buffer opens again. The other channel
    # carries the same traffic throughout and must see nothing of it.
    case = new_case("link_reset", 141)
    schema = market()
    rng = random.Random(141)
    dense = FixedBuilder(schema.template("dense_levels"), rng, [90])
    count = 8 if size == "short" else 30
    spacing = 14 * US
    starts = [warm_up(channel, 14_999 + 10_000 * channel.index, 3 * US) for channel in case.channels]
    for index in (0, 1):
        channel = case.channels[index]
        at = starts[index] + spacing * (count // 2 - 1 + index) + 6 * US - (RESET_WINDOW[0] + RESET_WINDOW[1]) // 2
        if PLANT == "idle_link_reset" and index == 0:
            at = starts[index] - 20 * US
        case.reset(f"link{index}", at, RESET_WINDOW, RESET_LENGTH)
        for k in range(count):
            item = channel.add(packet(15_000 + 10_000 * index + k, [dense.message()]))
            send_both(channel, item, starts[index] + spacing * k, 3 * US)
    if PLANT == "no_link_loss":
        case.resets.clear()
    return finish(case)


def management_reset(size):
    # The management receive domain is reset twice while both channels carry traffic. The first reset
    # falls inside a long request frame, which must get no reply. The second is followed by a request
    # that starts at the pins in the first cycle after the reset ends, and it must be answered.
    case = new_case("management_reset", 151)
    schema = market()
    rng = random.Random(151)
    count = 12 if size == "short" else 40
    spacing = 12 * US
    for index, skew in ((0, 3 * US), (1, -3 * US)):
        channel = case.channels[index]
        start = warm_up(channel, 16_999 + 10_000 * index, skew)
        for k in range(count):
            item = channel.add(mixed_packet(rng, schema, 17_000 + 10_000 * index + k, ["book_refresh", "incremental"],
                                            limit=1100))
            send_both(channel, item, start + spacing * k, skew)

    mgmt = case.management
    request = rg.RESET_BITS["rx4"]
    for number, at in enumerate((start + 30 * US, start + 80 * US)):
        mgmt.wait(at)
        write, written, written_mask = mgmt.write_frames(rg.DOMAIN_RESET, [1 << request])
        mgmt.send_only(write)
        case.resets.append(Reset("rx4", at + RESET_WINDOW[0], at + RESET_WINDOW[1], RESET_LENGTH))
        if number == 0:
            # a read padded to a long frame, cut by the reset
            cut, cut_answer, cut_mask = mgmt.read_frames(rg.SCRATCH, [0x5A5AA5A5], padding=1000)
            mgmt.send_only(cut)
            mgmt.expect_reply(written, written_mask)
            if PLANT == "reply_to_cut":
                mgmt.expect_reply(cut_answer, cut_mask, timeout=20 * US)
        else:
            read, answer, answer_mask = mgmt.read_frames(rg.SCRATCH, [0x5A5AA5A5])
            mgmt.await_reset("rx4")
            mgmt.send_only(read)
            mgmt.expect_reply(written, written_mask)
            mgmt.expect_reply(answer, answer_mask)
    return finish(case, [(rg.SCRATCH, [0x5A5AA5A5], None)])


def swap(size):
    # Channel 0 changes its descriptors between two bursts of traffic: book_refresh gains a root field
    # and a new template appears. The swap event must come between the bursts, and every event after it
    # must carry bank 0 and follow the new descriptors.
    import copy
    from refmodel.schema import Field, Template
    case = new_case("swap", 121)
    schema = market()
    rng = random.Random(121)
    count = 4 if size == "short" else 12
    channel = case.channels[0]
    start = warm_up(channel, 7999, 3 * US)
    for k in range(count):
        send_both(channel, channel.add(mixed_packet(rng, schema, 8000 + k, ["book_refresh", "trade_summary"])),
                  start + 10 * US * k, 3 * US)
    first_end = traffic_end(case)

    templates = copy.deepcopy(schema.templates)
    book = next(t for t in templates if t.name == "book_refresh")
    book.groups[0].fields.append(Field(source=0, offset=8, width=4, output=4, place=28))
    fresh = Template(id=30, name="settlement", root_length=12,
                     root_fields=[Field(offset=0, width=8, output=8, signed=True, scale=2, place=0),
                                  Field(offset=8, width=4, output=4, big_endian=True, place=8)])
    templates.append(fresh)
    image = channel.swap(templates)

    mgmt = case.management
    mgmt.wait(first_end + 20 * US)
    mgmt.write(rg.shadow(0, 0), image[:max(i for i, w in enumerate(image) if w) + 1])
    mgmt.write(rg.decoder(0, rg.SWAP_REQUEST), [1])
    mgmt.read_retrying(rg.decoder(0, rg.SWAP_COUNT), [2], retries=20, timeout=10 * US)

    later = first_end + 400 * US
    for k in range(count):
        names = ["book_refresh", "trade_summary"]
        builders = [MessageBuilder(book, rng), MessageBuilder(fresh, rng)]
        messages = [b.message() for b in builders] + [MessageBuilder(schema.template(n), rng).message() for n in names]
        send_both(channel, channel.add(packet(8000 + count + k, messages)), later + 10 * US * k, 3 * US)
    return finish(case)


# REFUSED SHADOW WRITES
def write_frames(mgmt, address, words, status):
    """Request frame and expected reply of a write whose reply gives the status."""
    tag = mgmt._next()
    request = mg.request(tag, mg.WRITE, address, len(words), words, identification=mgmt.identification)
    expected, mask = mg.reply(tag, mg.WRITE, address, status)
    return request, expected, mask


def refused_writes(size):
    # Channel 0's shadow bank is loaded before the traffic, and the swap is requested 3 us into a long
    # packet, so it stays pending until that packet ends. The shadow write queued right behind the swap
    # request reaches the bus two control cycles after it, and a second one follows a frame later. Each
    # clears the directory word of a template that the packets after the swap use, so a write that
    # landed would turn their messages into unknown templates. Both must be refused with status 4, and
    # the packets after the swap must follow the loaded image from bank 0.
    schema = market()
    chosen = templates()
    image = encode_bank(chosen)
    names = ["book_refresh", "trade_summary"]

    def load(case):
        mgmt = case.management
        # the setup's swap has been made, so the shadow window addresses bank 0
        mgmt.read(rg.decoder(0, rg.BANK_STATUS), [rg.ACTIVE_BANK])
        for first, count in used_words(image):
            mgmt.write(rg.shadow(0, first), image[first:first + count])

    case = new_case("refused_writes", 161, before_go=load)
    rng = random.Random(161)
    count = 4 if size == "short" else 12
    spacing = 20 * US
    held = count // 2
    channel = case.channels[0]
    start = warm_up(channel, 19_999, 3 * US)
    for k in range(count):
        if k == held + 1:
            channel.swap(chosen)
        item = channel.add(mixed_packet(rng, schema, 20_000 + k, names, limit=1400))
        send_both(channel, item, start + spacing * k, 3 * US)

    mgmt = case.management
    at = start + spacing * held + 3 * US
    mgmt.wait(at)
    frames = [write_frames(mgmt, rg.decoder(0, rg.SWAP_REQUEST), [1], mg.DONE)]
    for number, name in enumerate(names):
        refused = rg.shadow_write_refused(swap_pending=True, swap_requested=False, core_in_reset=False)
        if PLANT == "refused_done" and number == 0:
            refused = False
        frames.append(write_frames(mgmt, rg.shadow(0, schema.template(name).id), [0],
                                   mg.REFUSED if refused else mg.DONE))
    for request, _, _ in frames:
        mgmt.send_only(request)
    for _, expected, mask in frames:
        mgmt.expect_reply(expected, mask)

    # the held packet has left the pins 12 us after it started
    mgmt.wait(at + 14 * US)
    mgmt.read(rg.decoder(0, rg.SWAP_COUNT), [2])
    mgmt.read(rg.decoder(0, rg.BANK_STATUS), [rg.WRITE_DROPPED])
    mgmt.read(rg.decoder(0, rg.WRITES_DROPPED), [2, 0, 0])
    return finish(case)


# VERSION REGISTER
def version(size):
    # One read of the version register after the board reset, before any other request. The ARP
    # exchange ahead of it only waits until the card answers.
    case = Case("version", 171)
    for index in (0, 1):
        case.add_channel(index, templates(), swap=False)
    mgmt = case.management
    mgmt.arp()
    mgmt.read(rg.VERSION, [rg.VERSION_VALUE])
    mgmt.go()
    for line in case.lines:
        line.go()
    return case


# PAYLOADS SHORTER THAN THE PACKET HEADER
def empty_payload(size):
    # Good frames whose payload is shorter than the 12-byte packet header go on channel 0, line A and
    # 3 us later line B, between packets of ordinary traffic. The first pair has an empty payload (UDP
    # length 8, padded to a 64-byte frame), and pairs of 11, 5 and 1 bytes follow at 10 us steps. Each
    # short payload is the head of the next packet, so it carries the expected number where it can.
    # Every frame is accepted by the filter, every short one is dropped and counted by the arbiter, and
    # the traffic goes on.
    case = new_case("empty_payload", 181)
    schema = market()
    rng = random.Random(181)
    names = ["book_refresh", "incremental"]
    count = 3 if size == "short" else 12
    channel = case.channels[0]
    start = warm_up(channel, 26_999, 3 * US)
    send_both(channel, channel.add(mixed_packet(rng, schema, 27_000, names)), start, 3 * US)

    lengths = [0, 11, 5, 1]
    first = start + 20 * US
    short = [0, 0]
    for number, length in enumerate(lengths):
        payload = packet(27_001, [])[:length]
        for side in (0, 1):
            frame = channel.feeds[side].frame(payload)
            udp_length = int.from_bytes(frame[PAYLOAD_OFFSET - 4:PAYLOAD_OFFSET - 2], "big")
            if udp_length != 8 + length or len(frame) != 8 + 64:
                raise ValueError(f"a {length}-byte payload gives UDP length {udp_length} in {len(frame)} bytes")
            line = channel.lines[side]
            line.wait(first + 10 * US * number + 3 * US * side)
            line.send(frame)
            short[side] += 1

    later = first + 10 * US * len(lengths) + 10 * US
    for k in range(count):
        send_both(channel, channel.add(mixed_packet(rng, schema, 27_001 + k, names)), later + 12 * US * k, 3 * US)

    reads = [(rg.arbiter(0, rg.SHORT_PACKETS), [2 * len(lengths)], None)]
    for side in (0, 1):
        frames = short[side] + sum(side in item.copies for item in channel.data_packets())
        reads += [(rg.line(side, rg.FRAMES_GOOD), [frames], None), (rg.line(side, rg.FRAMES_ACCEPTED), [frames], None)]
    return finish(case, reads)


CASES = {
    "smoke": smoke,
    "malformed": malformed,
    "unknown_tail": unknown_tail,
    "degenerate": degenerate,
    "line_rate0": lambda size: line_rate(0, size),
    "line_rate1": lambda size: line_rate(1, size),
    "ab_skew": ab_skew,
    "ab_loss": ab_loss,
    "ab_fcs": ab_fcs,
    "ab_clock_stop": ab_clock_stop,
    "ab_restart": ab_restart,
    "resets": resets,
    "core_reset": core_reset,
    "link_reset": link_reset,
    "management_reset": management_reset,
    "swap": swap,
    "refused_writes": refused_writes,
    "version": version,
    "empty_payload": empty_payload,
}

SHORT = ["smoke", "malformed", "ab_clock_stop", "core_reset", "refused_writes", "version", "empty_payload"]

# SUBSCRIPTION FILTER
# The filter's cases are kept in filter_cases, which takes its helpers from this module.
from filter_cases import CASES as FILTER_CASES, PLANTS as FILTER_PLANTS  # noqa: E402

CASES.update(FILTER_CASES)
PLANTS.update(FILTER_PLANTS)
SHORT += ["filter_failover", "filter_resets"]
