import random

import top_cases as tc
from refmodel import events as ev
from refmodel import registers as rg
from refmodel import subscription as sub
from refmodel.scenario import Reset
from refmodel.wire import InstrumentBuilder, fill, packet

US = tc.US
DATA_EVENTS = 0x004            # packer window, data events written

# PLANTED EXPECTATIONS
PLANTS = {
    "subscribed_dropped": "filter_line_rate0: the model leaves the largest subscribed ID out of the set",
    "ordinals_after_filter": "filter_line_rate1: the model counts ordinals over the events that pass",
    "last_slot": "filter_full_set: the model searches one slot less than the full set",
    "window_before_write": "filter_swap: the model places channel 0's first swap window 150 us before its write",
    "flag_not_owed": "filter_failover: the model keeps no flag after the void that covers the flagged event",
    "core_shadow_lost": "filter_resets: the model takes the IDs written before the core reset as lost",
    "ctrl_shadow_lost": "filter_resets: the model takes the IDs written before the control reset as lost",
}


def planted(name):
    return tc.PLANT == name


def schema():
    found = tc.market()
    found.templates += tc.templates("subscription")[len(tc.market().templates):]
    return found


def builders(rng, pool, names, **options):
    return [InstrumentBuilder(schema().template(name), rng, pool, **options) for name in names]


def mixed(rng, sequence, chosen, limit=600):
    return fill(sequence, lambda: rng.choice(chosen).message(), limit=limit)


def turn_on(case, channel, ids):
    """Load a set before the traffic and turn the filter on with it, which makes the shadow bank active."""
    case.load_set(channel, ids)
    case.request_filter(channel, enable=True, swap=True)
    case.read_filter_status(channel)


def counter_reads(channel):
    written, dropped = channel.filter_counters()
    return [(rg.packer(channel.index, DATA_EVENTS), [written], None),
            (rg.packer(channel.index, sub.DROPPED), [dropped], None),
            (rg.packer(channel.index, sub.STATUS), [channel.subscription.status()], None)]


def scheduled(case, actions):
    """Management actions in time order, each a (time, function) pair."""
    for _, action in sorted(actions, key=lambda pair: pair[0]):
        action()


# LINE RATE WITH HALF OF THE INSTRUMENTS SUBSCRIBED
def line_rate(index, size):
    rng = random.Random(251 + index)
    pool = sorted(rng.sample(range(0x0100_0000, 0x0200_0000), 16))
    subscribed = sorted(rng.sample(pool, 8))

    def setup(case):
        channel = case.channels[index]
        case.load_set(channel, subscribed)
        if planted("subscribed_dropped"):
            channel.subscription.write_count(len(subscribed) - 1)
        case.request_filter(channel, enable=True, swap=True)
        case.read_filter_status(channel)

    case = tc.new_case(f"filter_line_rate{index}", 251 + index, before_go=setup)
    channel = case.channels[index]
    dense = InstrumentBuilder(tc.market().template("dense_levels"), rng, pool, counts=[90])
    count = 12 if size == "short" else 300
    start = tc.warm_up(channel, 9_999, 3 * US)
    for k in range(count):
        item = channel.add(packet(10_000 + k, [dense.message()]))
        channel.send(item, 0, at=start if k == 0 else None)
        channel.send(item, 1, at=start + 3 * US if k == 0 else None)
    if planted("ordinals_after_filter"):
        renumber(channel)
    return tc.finish(case, counter_reads(channel))


def renumber(channel):
    """Planted: ordinals counted over the data events that pass."""
    original = channel.filtered_expectation

    def wrong():
        items = original()
        ordinal = 0
        for item in items:
            if item[0] == "K":
                ordinal = 0
            elif item[0] == "D":
                item[1].ordinal = ordinal
                ordinal += 1
        return items

    channel.filtered_expectation = wrong


# FULL SET, SHORT SET OVER A LONG ONE, EMPTY SET, FILTER OFF
# Channel 0 goes through five sets, each change made while the lines are idle, so that it falls
# between two known packets. Its first set fills every slot, from 0 to 0xFFFFFFFF. The second fills
# them again without the extremes and holds the keys of two scaled fields and a truncated one. The
# third has 3 IDs written over the first, the fourth is empty, and then the filter goes off.
SPREAD = [0x0000_0000, 0x0000_0101, 0x0000_0202, 0x0001_0000, 0x0010_0007, 0x0100_0000, 0x0A0A_0A0A,
          0x1000_0000, 0x2000_0001, 0x3FFF_FFFF, 0x4000_0000, 0x7FFF_FFFF, 0x8000_0000, 0xC000_0000,
          0xFFFF_FFFE, 0xFFFF_FFFF]
FULL_SET = [SPREAD[round(k * 15 / (sub.CAPACITY - 1))] for k in range(sub.CAPACITY)]
NEIGHBOURS = [0x0000_0001, 0x0000_0100, 0x0000_0102, 0x0000_FFFF, 0x0001_0001, 0x7FFF_FFFE, 0x8000_0001,
              0xFFFF_FFFD] + [n for n in SPREAD if n not in FULL_SET]
SECOND = [0x0005_0000 + 0x1111 * k for k in range(sub.CAPACITY - 3)]
ORDERS, TRUNCATED, THOUSANDS = 0x0005_4321, 0x0AB5_1234, 0x0005_2468
SECOND_KEYS = sorted(SECOND + [ORDERS * 10 ** 9 & 0xFFFFFFFF, TRUNCATED & 0xFFFF, THOUSANDS * 1000 & 0xFFFFFFFF])
SECOND_POOL = SECOND + [ORDERS, TRUNCATED, THOUSANDS, 0x10, 0x0004_FFFF, 0x0005_0001, 0x0005_8888, 0x0006_0000,
                        0xFFFF_0000]
SHORT_SET = [0x0000_0150, 0x3000_0000, 0x9000_0000]
EVERY_TEMPLATE = ["book_refresh", "trade_summary", "incremental", "instrument_quotes", "option_chain",
                  "settlement", "short_instrument", "wide_instrument", "scaled_instrument", "misplaced_mark"]


def full_set(size):
    rng = random.Random(261)
    model_count = len(FULL_SET) - 1 if planted("last_slot") else len(FULL_SET)

    def setup(case):
        channel = case.channels[0]
        case.load_set(channel, FULL_SET)
        channel.subscription.write_count(model_count)
        case.request_filter(channel, enable=True, swap=True)
        case.read_filter_status(channel)

    case = tc.new_case("filter_full_set", 261, extra=("subscription",), before_go=setup)
    channel = case.channels[0]
    per_phase = 3 if size == "short" else 8
    spacing = 12 * US
    time = tc.warm_up(channel, 29_999, 3 * US)
    sequence = 30_000

    def burst(packets):
        nonlocal time, sequence
        for payload in packets:
            tc.send_both(channel, channel.add(payload), time, 3 * US)
            time += spacing
            sequence += 1
        time += 40 * US

    def phase_packets(pool, count):
        return [mixed(rng, sequence + k, builders(rng, pool, EVERY_TEMPLATE)) for k in range(count)]

    # first set: a packet that opens with unsubscribed entries, one in which nothing passes, and one
    # with null and absent instrument fields
    members = builders(rng, FULL_SET, ["book_refresh", "instrument_quotes"])
    others = builders(rng, NEIGHBOURS, ["book_refresh", "instrument_quotes", "incremental"])
    opening = packet(sequence, [others[0].message(), others[1].message(), members[0].message(), members[1].message()])
    filtered = packet(sequence + 1, [others[0].message(), others[1].message(), others[2].message()])
    nulls = packet(sequence + 2, [InstrumentBuilder(schema().template("short_instrument"), rng, [None]).message(),
                                  members[0].message(),
                                  InstrumentBuilder(schema().template("trade_summary"), rng, FULL_SET).message(2)])
    burst([opening, filtered, nulls])
    burst(phase_packets(FULL_SET + NEIGHBOURS, per_phase))

    mgmt = case.management
    # None turns the filter off
    phases = [(SECOND_KEYS, SECOND_POOL), (SHORT_SET, FULL_SET + SHORT_SET), ([], FULL_SET + SECOND_POOL),
              (None, FULL_SET + SECOND_POOL)]
    for ids, pool in phases:
        quiet = tc.traffic_end(case) + 20 * US
        if ids is not None:
            case.load_set(channel, ids, at=quiet)
            case.request_filter(channel, enable=True, swap=True, at=quiet + 30 * US)
        else:
            case.request_filter(channel, enable=False, swap=False, at=quiet)
        case.read_filter_status(channel)
        time = quiet + 80 * US
        burst(phase_packets(pool, per_phase))

    # channel 1 keeps the filter off and must send what the first release sent
    other = case.channels[1]
    start = tc.warm_up(other, 39_999, 3 * US)
    for k in range(per_phase):
        tc.send_both(other, other.add(mixed(rng, 40_000 + k, builders(rng, FULL_SET, EVERY_TEMPLATE))),
                     start + spacing * k, 3 * US)
    return tc.finish(case, counter_reads(channel) + counter_reads(other))


# SWAPS IN MID-TRAFFIC
# Both channels carry packets of about 1,400 bytes back to back on both lines. Channel 0 loads a second
# set while the first filters, swaps to it, swaps back to the first and swaps to a third. Channel 1
# turns the filter on with a swap, off, and on again without one. Every change is written while a
# packet is in flight, so its event may come at either boundary of that packet.
def swap(size):
    rng = random.Random(271)
    pool = sorted(rng.sample(range(0x0300_0000, 0x0400_0000), 16))
    first = sorted(pool[0:8])
    second = sorted(pool[4:12])
    third = sorted(pool[10:16])

    def setup(case):
        turn_on(case, case.channels[0], first)

    case = tc.new_case("filter_swap", 271, before_go=setup)
    count = 24 if size == "short" else 72
    spacing = 12_500_000
    names = ["book_refresh", "incremental", "instrument_quotes"]
    starts = [tc.warm_up(channel, 49_999 + 10_000 * channel.index, 3 * US) for channel in case.channels]
    for channel, start in zip(case.channels, starts):
        chosen = builders(rng, pool, names)
        for k in range(count):
            item = channel.add(mixed(rng, 50_000 + 10_000 * channel.index + k, chosen, limit=1400))
            tc.send_both(channel, item, start + spacing * k, 3 * US)

    zero, one = case.channels
    step = count // 4
    actions = []

    def at_packet(channel, k, fraction):
        return starts[channel.index] + spacing * k + int(spacing * fraction)

    def load(channel, ids, time):
        return time, lambda: case.load_set(channel, ids, at=time)

    def change(channel, time, enable, swap_banks, shift=0):
        def run():
            made = case.request_filter(channel, enable=enable, swap=swap_banks, at=time)
            if shift:
                made.earliest -= shift
                made.latest -= shift
        return time, run

    shift = 150 * US if planted("window_before_write") else 0
    actions += [load(zero, second, at_packet(zero, step - 2, 0.3)),
                change(zero, at_packet(zero, step, 0.45), True, True, shift),
                change(zero, at_packet(zero, 2 * step, 0.8), True, True),
                load(zero, third, at_packet(zero, 3 * step - 2, 0.3)),
                change(zero, at_packet(zero, 3 * step, 0.1), True, True)]
    actions += [load(one, second, at_packet(one, step - 1, 0.5)),
                change(one, at_packet(one, step + 1, 0.6), True, True),
                change(one, at_packet(one, 2 * step + 1, 0.6), False, False),
                change(one, at_packet(one, 3 * step + 1, 0.7), True, False)]
    scheduled(case, actions)
    return tc.finish(case, [(rg.packer(c.index, sub.STATUS), [c.subscription.status()], None) for c in case.channels])


# FAILOVER WITH THE FILTER ON
def message_offsets(payload):
    offsets = []
    position = 12
    while position + 2 <= len(payload):
        offsets.append(position)
        position += int.from_bytes(payload[position:position + 2], "little")
    return offsets


def failover(size):
    rng = random.Random(281)
    pool = sorted(rng.sample(range(0x0500_0000, 0x0600_0000), 12))
    subscribed = sorted(rng.sample(pool, 6))
    unsubscribed = [n for n in pool if n not in subscribed]
    state = sub.FilterState(True, tuple(subscribed))

    def setup(case):
        for channel in case.channels:
            turn_on(case, channel, subscribed)

    case = tc.new_case("filter_failover", 281, before_go=setup)
    count = 14 if size == "short" else 30
    names = ["book_refresh", "instrument_quotes"]
    planted_packets = []
    for index in (0, 1):
        channel = case.channels[index]
        skew = 20 * US if index == 0 else -3 * US
        start = tc.warm_up(channel, 59_999 + 10_000 * index, skew)
        mixed_builders = builders(rng, pool, names)
        for k in range(count):
            sequence = 60_000 + 10_000 * index + k
            if k == 8:
                payload = mixed(rng, sequence, builders(rng, unsubscribed, names), limit=1000)
            elif k == 9:
                payload = packet(sequence, [builders(rng, unsubscribed, names)[0].message()]
                                 + [b.message() for b in builders(rng, subscribed, names)])
            elif k == 5:
                payload = fill(sequence, builders(rng, pool, ["book_refresh"])[0].message, limit=1000)
            else:
                payload = mixed(rng, sequence, mixed_builders, limit=1000)
            item = channel.add(payload)
            data = [e for e in item.result.events if e.type == ev.DATA]
            passing = [e for _, e in sub.filter_stream(data, state)]
            faults = {}
            if k == 3 and passing:
                # the last byte of the first entry that passes, so the void covers the flagged event
                faults = {0: {"flip": 8 * passing[0].end_offset + 1}}
                planted_packets.append((index, sequence))
            elif k == 4 and len(passing) > 1:
                faults = {0: {"flip": 8 * passing[1].end_offset + 1}}          # a void above the flag
            elif k == 5 and passing:
                # the instrument ID of the first message that passes, at the start of its root block
                offset = message_offsets(item.payload)[passing[0].message] + 10
                faults = {0: {"flip": 8 * offset}}
            elif k == 6 and passing:
                faults = {0: {"truncate": passing[0].end_offset + 1}}          # prefix intact, no void
            elif k == 11:
                faults = {0: {"flip": 8 * 40}, 1: {"flip": 8 * 40 + 1}}      # no good copy
            elif k == 8:
                faults = {0: {"flip": 8 * data[-1].end_offset}}                # nothing passes
            elif k == 9:
                faults = {0: {"rx_error": data[-1].end_offset}}
            if index == 1:
                faults = {1 - side: fault for side, fault in faults.items()}
            tc.send_both(channel, item, start + 14 * US * k, skew, faults)
    if planted("flag_not_owed"):
        clear_flags(case, planted_packets)
    return tc.finish(case, [(rg.packer(c.index, sub.STATUS), [c.subscription.status()], None) for c in case.channels])


def clear_flags(case, chosen):
    """Planted: the failed copy's re-sent events keep no first-event flag."""
    for index, sequence in chosen:
        channel = case.channels[index]
        original = channel.filtered_expectation

        def wrong(original=original, sequence=sequence):
            items = original()
            for item in items:
                if item[0] == "D" and item[1].sequence == sequence:
                    item[1].first = 0
            return items

        channel.filtered_expectation = wrong


# RESETS DURING AN UPDATE
# Both channels start with the filter on and bank 1 active, and channel 0 loads two more sets. Five IDs
# of the second are written into bank 0 when the control domain is reset, and the other three by a
# request that starts at the management pins in the first receive cycle after the reset. Five IDs of
# the third are written into bank 1 when the core domain is reset, as in the core_reset case, and the
# other three by a request that starts in the first cycle after that reset. Each new set then takes
# over in mid-traffic. Before the filter is turned on, its registers must read as the board reset
# leaves them.
def resets(size):
    rng = random.Random(291)
    pool = sorted(rng.sample(range(0x0700_0000, 0x0800_0000), 16))
    first = sorted(pool[:8])
    second = sorted(pool[5:13])
    third = sorted(pool[8:16])

    def setup(case):
        mgmt = case.management
        for channel in case.channels:
            # control, status, shadow count and the unused 0x02C
            mgmt.read(rg.packer(channel.index, sub.CONTROL), [0, channel.subscription.status(), 0, 0])
            turn_on(case, channel, first)

    case = tc.new_case("filter_resets", 291, before_go=setup)
    count = 32 if size == "short" else 60
    spacing = 12 * US
    names = ["book_refresh", "incremental"]
    cut = 22
    mgmt = case.management

    channel = case.channels[0]
    chosen = builders(rng, pool, names)
    start = tc.warm_up(channel, 69_999, 3 * US)
    at = start + spacing * cut + 5 * US - (tc.RESET_WINDOW[0] + tc.RESET_WINDOW[1]) // 2
    reset = Reset("core", at + tc.RESET_WINDOW[0], at + tc.RESET_WINDOW[1], tc.RESET_LENGTH)
    for k in range(count):
        item = channel.add(mixed(rng, 70_000 + k, chosen, limit=1100))
        tc.send_both(channel, item, start + spacing * k, 3 * US)

    other = case.channels[1]
    start_other = tc.warm_up(other, 79_999, 3 * US)
    first_after = (reset.earliest - start_other - 14 * US) // spacing
    for k in range(count):
        item = other.add(mixed(rng, 80_000 + k, chosen, limit=1100))
        if k < first_after:
            tc.send_both(other, item, start_other + spacing * k, 3 * US)
        elif k == first_after:
            other.send(item, 0, after_reset=reset)
            other.send(item, 1, at=reset.release + 3 * US)
        else:
            tc.send_both(other, item, reset.release + 10 * US + spacing * (k - first_after), 3 * US)

    # CONTROL RESET
    case.load_set(channel, second[:5], at=start + 20 * US, count=False)
    if planted("ctrl_shadow_lost"):
        channel.subscription.write_ids([0] * 5)
    delayed = (tc.RESET_WINDOW[0] + tc.DELAYED_PULSE, tc.RESET_WINDOW[1] + tc.DELAYED_PULSE)
    case.reset("ctrl", start + 40 * US, delayed, tc.RESET_LENGTH)
    mgmt.await_reset("ctrl")
    case.load_set(channel, second[5:], first=5)
    case.read_filter_status(channel)
    mgmt.read(rg.packer(0, sub.CONTROL), [1])
    case.request_filter(channel, enable=True, swap=True, at=start + spacing * 15 + spacing // 3)
    mgmt.wait(start + spacing * 18)
    case.read_filter_status(channel)

    # CORE RESET
    case.load_set(channel, third[:5], at=at - 40 * US, count=False)
    if planted("core_shadow_lost"):
        channel.subscription.write_ids([0] * 5)
    case.resets.append(reset)
    mgmt.wait(at)
    request, written, written_mask = mgmt.write_frames(rg.DOMAIN_RESET, [1 << rg.RESET_BITS["core"]])
    mgmt.send_only(request)
    late, late_answer, late_mask = mgmt.write_frames(rg.packer(0, sub.SHADOW_IDS + 4 * 5), third[5:])
    mgmt.await_reset("core")
    mgmt.send_only(late)
    mgmt.expect_reply(written, written_mask)
    mgmt.expect_reply(late_answer, late_mask)
    channel.subscription.write_ids(third[5:], first=5)
    case.load_set(channel, [], at=reset.release + 20 * US, count=len(third))
    case.read_filter_status(channel)
    case.request_filter(channel, enable=True, swap=True, at=start + spacing * (cut + 4) + spacing // 2)

    # the core reset restarts both arbiters, and each line may report itself down and up again
    for each in case.channels:
        for side in (0, 1):
            down = ev.line_down(each.index, side)
            down.mask[4] = 0
            each.floating += [(down, 2), (ev.line_up(each.index, side), 2)]
    cut_frames = [0, 0, 0, 0]
    for each in case.channels:
        for item in each.data_packets():
            for side, copy_ in item.copies.items():
                cut_frames[2 * each.index + side] += copy_.start < reset.earliest and copy_.end > reset.release
    overflows = [(rg.line(line, rg.FIFO_OVERFLOWS), [number], None) for line, number in enumerate(cut_frames)]
    statuses = [(rg.packer(c.index, sub.STATUS), [c.subscription.status()], None) for c in case.channels]
    return tc.finish(case, tc.frames_sent(case) + overflows + statuses)


CASES = {
    "filter_line_rate0": lambda size: line_rate(0, size),
    "filter_line_rate1": lambda size: line_rate(1, size),
    "filter_full_set": full_set,
    "filter_swap": swap,
    "filter_failover": failover,
    "filter_resets": resets,
}
