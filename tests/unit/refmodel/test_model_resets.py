import random

import pytest

from refmodel import events as ev
from refmodel import latency
from refmodel.scenario import Case, Reset
from refmodel.schema import Field, Group, Template
from refmodel.wire import FixedBuilder, packet

US = 1_000_000
T_E = latency.EVENT_PS


def tiny_case(entries=2):
    levels = Group("levels", header_length=4, block=4, counts=(entries, entries),
                   fields=[Field(source=1, width=4, output=4)])
    template = Template(id=2, groups=[levels])
    case = Case("unit", 1)
    channel = case.add_channel(0, [template])
    builder = FixedBuilder(template, random.Random(1), [entries])
    return case, channel, builder


def send_packets(channel, builder, count, spacing=10 * US, lag=3 * US, first=10):
    for k in range(count):
        item = channel.add(packet(first + k, [builder.message()]))
        channel.send(item, 0, at=spacing * k)
        channel.send(item, 1, at=spacing * k + lag)


def kinds(items):
    return "".join(item[0] for item in items)


# CORE RESET
def test_core_reset_cuts_the_packet_in_progress_and_restarts():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 5)
    # packet 12 starts at 20 us on A and 23 us on B, both copies about 0.7 us long, so the reset
    # cuts B's copy while A's events may still be on their way
    case.resets.append(Reset("core", 23_300_000, 23_500_000, 1 * US))
    items = channel.expectation()
    assert kinds(items) == "KDDC" * 2 + "YYY" + "C" + "KDDC" * 2
    restart = items[11][1]
    assert restart.type == ev.SEQUENCE_RESET and restart.sequence == 13 and restart.words()[4:6] == [0, 0]
    assert all(item[1].sequence == 12 for item in items[8:11])
    assert all(items[12][2]), "the restart waits for both lines"


def test_core_reset_restarts_from_the_first_copy_after_it_on_either_line():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 4, lag=5 * US)
    # A's copy of 12 is cut, B's copy of 12 starts after the release and is taken as the restart
    case.resets.append(Reset("core", 20_300_000, 20_500_000, 1 * US))
    items = channel.expectation()
    restart = next(item[1] for item in items if item[0] == "C" and item[1].type == ev.SEQUENCE_RESET)
    assert restart.sequence == 12
    assert kinds(items) == "KDDC" * 2 + "YYY" + "C" + "KDDC" * 2


def test_copy_starting_during_a_core_reset_is_refused():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 4)
    case.resets.append(Reset("core", 19_500_000, 20_500_000, 1 * US))
    with pytest.raises(ValueError, match="starts while the core reset"):
        channel.expectation()


# LINE AND LINK RESETS
def test_line_reset_fails_the_copy_on_its_pins():
    case, channel, builder = tiny_case(entries=40)
    send_packets(channel, builder, 3)
    case.resets.append(Reset("rx0", 10_200_000, 10_400_000, 1 * US))
    items = channel.expectation()
    assert not channel.packets[1].copies[0].good and channel.packets[1].copies[1].good
    assert kinds(items).count("B") == 1
    with pytest.raises(ValueError, match="starts or ends during the rx0 reset"):
        case.resets[0] = Reset("rx0", 9_900_000, 10_100_000, 1 * US)
        channel.packets[1].copies[0].good = True
        channel.expectation()


def test_link_reset_opens_a_hole_before_the_packet_in_flight():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 4)
    case.resets.append(Reset("link0", 20_300_000, 20_500_000, 1 * US))
    items = channel.expectation()
    # packet 11 left 3 us before the reset and stays exact, packet 12 may lose events
    assert kinds(items) == "KDDC" * 2 + "R" + "KDDC" * 2
    bounds = channel.bounds()
    outage = 20_500_000 + latency.LINK_RESET_PS - 20_300_000
    assert bounds[9] == int(latency.BOUND_PS + outage)


# DERIVED BOUNDS
def test_loss_on_the_leading_line_holds_the_packets_behind_it():
    case, channel, builder = tiny_case(entries=40)
    lag = 25 * US
    for k in range(8):
        item = channel.add(packet(10 + k, [builder.message()]))
        if k != 2:
            channel.send(item, 0, at=10 * US * k)
        channel.send(item, 1, at=10 * US * k + lag)
    items = channel.expectation()
    bounds = channel.bounds()
    heads = [i for i, item in enumerate(items) if item[0] == "K"]
    per_packet = 40 + 1
    release = channel.packets[2].copies[1].end
    # packets 13 and 14 arrived on A before B delivered 12, and leave one after the other
    assert bounds[heads[3]] == int(latency.BOUND_PS + per_packet * T_E)
    assert bounds[heads[4]] == int(latency.BOUND_PS + 2 * per_packet * T_E)
    # packet 15 meets what is left of that burst
    backlog = release + 2 * per_packet * T_E - channel.packets[5].copies[0].start
    assert backlog > 0 and bounds[heads[5]] == int(latency.BOUND_PS + backlog)
    assert bounds[heads[7]] == latency.BOUND_PS


def test_silent_partner_restart_waits_one_gap_timeout():
    case, channel, builder = tiny_case()
    first = channel.add(packet(10, [builder.message()]))
    channel.send(first, 0, at=0)
    channel.send(first, 1, at=3 * US)
    restart = channel.add(packet(900, [builder.message()]), restart=True)
    channel.send(restart, 0, at=20 * US)
    heads = [i for i, item in enumerate(channel.expectation()) if item[0] == "K"]
    bounds = channel.bounds()
    assert bounds[heads[1]] == int(latency.BOUND_PS + latency.GAP_TIMEOUT_PS + 4 * T_E)


def test_plain_traffic_keeps_the_external_bound():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 4)
    heads = [i for i, item in enumerate(channel.expectation()) if item[0] == "K"]
    bounds = channel.bounds()
    # the first packet leaves once both lines have delivered it, two data events and its end together
    assert bounds[heads[0]] == int(latency.BOUND_PS + 3 * T_E)
    assert [bounds[i] for i in heads[1:]] == [latency.BOUND_PS] * 3


def test_first_frame_after_its_line_reset_may_be_refused():
    case, channel, builder = tiny_case()
    send_packets(channel, builder, 1)
    reset = Reset("rx1", 5 * US, 6 * US, 1 * US)
    case.resets.append(reset)
    item = channel.add(packet(11, [builder.message()]))
    channel.send(item, 1, after_reset=reset)
    channel.send(item, 0, at=12 * US)
    assert "A rx1" in case.lines[1].commands
    items = channel.expectation()
    heads = [i for i, item in enumerate(items) if item[0] == "K"]
    assert all(not item[1].mask[0] & ev.LINE_BIT for item in items[heads[1]:] if item[0] == "D")
    # line A's copy follows the earliest start of B's by 7 us
    assert channel.bounds()[heads[1]] == int(latency.BOUND_PS + 7 * US)
