import struct

import pytest

from control import management as m
from control.test_control import BAD_LENGTH, BAD_OPERATION, BUS_TIMEOUT, DONE, READ, WRITE, reply_fields, run

COUNTER_NAMES = ["received", "receive_errors", "ignored", "ip_errors", "udp_errors", "request_errors", "arp",
                 "accepted", "dropped", "timeouts", "replies", "echoes"]


def ones_sum(data):
    data = data + b"\0" * (len(data) % 2)
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_sum(data) & 0xFFFF


def ipv4(protocol, payload, destination_ip=m.CARD_IP, destination_mac=m.CARD_MAC, total=None, flags=0,
         version=0x45, bad_checksum=False, options=b""):
    header = bytearray(struct.pack(">BBHHHBBH4s4s", version, 0, total if total is not None else 20 + len(options) + len(payload),
                                   7, flags, 64, protocol, 0, m.HOST_IP, destination_ip)) + options
    value = internet_checksum(bytes(header)) ^ (0x0100 if bad_checksum else 0)
    header[10:12] = value.to_bytes(2, "big")
    return destination_mac + m.HOST_MAC + b"\x08\x00" + bytes(header) + payload


def echo_request(total, identifier=0x1234, sequence=1, icmp_type=8, code=0, bad_checksum=False, **kwargs):
    data = bytes((7 * k + total) & 0xFF for k in range(total - 28))
    message = bytearray(struct.pack(">BBHHH", icmp_type, code, 0, identifier, sequence) + data)
    value = internet_checksum(bytes(message)) ^ (0x0040 if bad_checksum else 0)
    message[2:4] = value.to_bytes(2, "big")
    return ipv4(1, bytes(message), **kwargs)


def updated_checksum(old):
    """The request checksum updated for the type going from 8 to 0 (RFC 1624, equation 3)."""
    total = (~old & 0xFFFF) + (~0x0800 & 0xFFFF) + 0x0000
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def check_echo_reply(reply, request, padding=True):
    total = struct.unpack(">H", request[16:18])[0]
    assert reply[0:6] == m.HOST_MAC and reply[6:12] == m.CARD_MAC and reply[12:14] == b"\x08\x00"
    header = reply[14:34]
    version, tos, length, identification, flags, ttl, protocol = struct.unpack(">BBHHHBB", header[:10])
    assert (version, tos, length, identification, flags, ttl, protocol) == (0x45, 0, total, 0, 0x4000, 64, 1), \
        f"echo reply IP header {header.hex()}"
    assert internet_checksum(header) == 0 and header[12:16] == m.CARD_IP and header[16:20] == m.HOST_IP
    message, asked = reply[34:14 + total], request[34:14 + total]
    assert message[0:2] == b"\x00\x00" and message[4:] == asked[4:], "echo reply message"
    assert struct.unpack(">H", message[2:4])[0] == updated_checksum(struct.unpack(">H", asked[2:4])[0])
    assert len(reply) >= 60, f"echo reply of {len(reply)} bytes"
    if padding:
        assert not any(reply[14 + total:]), f"echo reply of total length {total} padded with {reply[14 + total:].hex()}"


ECHO_SIZES = [28, 29, 30, 31, 46, 100, 291, 292]


def test_echo_requests_are_answered():
    """Echo requests of total length 28 to 292, odd data lengths and a bad ICMP checksum included, are
    answered in order between register requests. The largest answered carries 264 data bytes. The padding of
    the shortest replies is checked in a case of its own."""
    requests = [echo_request(total, sequence=k) for k, total in enumerate(ECHO_SIZES)]
    requests.append(echo_request(64, sequence=9, bad_checksum=True))
    frames = []
    for k, request in enumerate(requests):
        frames += [request, m.udp_frame(m.request(200 + k, READ, 0x000008, 1))]
    replies, _ = run("echo", frames)
    assert len(replies) == 2 * len(requests), f"{len(replies)} replies"
    for k, request in enumerate(requests):
        check_echo_reply(replies[2 * k], request, padding=False)
        assert reply_fields(replies[2 * k + 1])[0] == 200 + k, "register reply out of order"


@pytest.mark.parametrize("total", [pytest.param(total, marks=pytest.mark.rtl_finding) for total in (28, 29, 30)] + [31])
def test_short_echo_reply_is_padded_with_zeros(total):
    """An echo reply shorter than 60 bytes is padded with zeros, also when a register request came before it."""
    request = echo_request(total)
    replies, _ = run(f"echo_padding_{total}", [m.udp_frame(m.request(210, READ, 0x000008, 1)), request])
    check_echo_reply(replies[1], request)


def outcome_frames():
    """Frames that each land under one counter row, with the row and the reply they must get."""
    good = m.udp_frame(m.request(1, READ, 0x000000, 1))
    udp_short = bytearray(good)
    udp_short[38:40] = (9).to_bytes(2, "big")   # UDP length not total length less 20
    cases = [
        (b"\x02" * 10, "receive_errors", None),
        (m.arp_request(), "arp", "arp"),
        (m.arp_request(target_ip=bytes([192, 168, 10, 77])), "ignored", None),
        (m.CARD_MAC + m.HOST_MAC + b"\x81\x00\x00\x05" + good[12:], "ignored", None),
        (m.CARD_MAC + m.HOST_MAC + b"\x86\xdd" + bytes(48), "ignored", None),
        (m.udp_frame(m.request(2, READ, 0, 1), destination_mac=bytes.fromhex("02aabbccddee")), "ignored", None),
        (ipv4(17, good[34:], version=0x46, options=bytes(4)), "ip_errors", None),
        (ipv4(17, good[34:], bad_checksum=True), "ip_errors", None),
        (ipv4(17, good[34:], flags=0x2000), "ip_errors", None),
        (ipv4(17, good[34:], flags=0x0001), "ip_errors", None),
        (ipv4(17, good[34:], total=20 + len(good[34:]) + 40), "ip_errors", None),
        (ipv4(17, b"")[:30], "ip_errors", None),
        (m.udp_frame(m.request(3, READ, 0, 1), destination_ip=bytes([192, 168, 10, 9])), "ignored", None),
        (ipv4(6, bytes(20)), "ignored", None),
        (echo_request(40, icmp_type=13), "ignored", None),
        (echo_request(40, code=1), "ignored", None),
        (echo_request(293), "ignored", None),
        (echo_request(60, sequence=5), "echoes", "echo"),
        (ipv4(17, struct.pack(">HHHH", m.HOST_PORT, m.REGISTER_PORT, 4, 0), total=24), "udp_errors", None),
        (bytes(udp_short), "udp_errors", None),
        (m.udp_frame(m.request(4, READ, 0, 1), udp_sum=0x1234), "udp_errors", None),
        (m.udp_frame(m.request(5, READ, 0, 1), port=22089), "ignored", None),
        (m.udp_frame(b"\x06\x00\x01\x01\x00"), "request_errors", None),
        (m.udp_frame(m.request(7, READ | 0x80, 0, 1)), "request_errors", None),
        (m.udp_frame(m.request(8, 3, 0, 1)), "accepted", (8, BAD_OPERATION)),
        (m.udp_frame(m.request(9, READ, 0, 0)), "accepted", (9, BAD_LENGTH)),
        (m.udp_frame(m.request(10, READ, 0, 65)), "accepted", (10, BAD_LENGTH)),
        (m.udp_frame(m.request(11, WRITE, 0x000008, 2, [1])), "accepted", (11, BAD_LENGTH)),
        (m.udp_frame(m.request(12, READ, 0x000000, 1) + b"\x00\x00\x00\x00"), "accepted", (12, BAD_LENGTH)),
        (m.udp_frame(m.request(13, READ, 0x00A000, 2)), "accepted", (13, BUS_TIMEOUT)),
        (m.udp_frame(m.request(14, READ, 0x000000, 1)), "accepted", (14, DONE)),
    ]
    return cases


def test_every_frame_lands_under_one_counter():
    """Frames for other addresses, ports, EtherTypes and protocols, IP and UDP header errors, short and reply-like
    requests, malformed requests of each status and a bus timeout, each followed by the engine counters. Every
    frame counts as received and under exactly one row, and only the frames due an answer get one."""
    cases = outcome_frames()
    frames = [frame for frame, _, _ in cases] + [m.udp_frame(m.request(99, READ, 0x000080, 12))]
    # A long gap between frames lets every reply leave before the counters are read.
    replies, _ = run("outcomes", frames, "gap=1500")
    expected_replies = [reply for _, _, reply in cases if reply is not None]
    assert len(replies) == len(expected_replies) + 1, f"{len(replies)} replies"
    for frame, want in zip(replies, expected_replies):
        if want == "arp":
            assert frame[12:14] == b"\x08\x06"
        elif want == "echo":
            assert frame[23] == 1, "echo reply expected"
        else:
            tag, operation, status, _, words = reply_fields(frame)
            assert (tag, status) == want, f"reply {tag} status {status}, expected {want}"
            assert operation & 0x80 and (words == [] or status == DONE)
    counters = dict(zip(COUNTER_NAMES, reply_fields(replies[-1])[4]))
    expected = {name: sum(row == name for _, row, _ in cases) for name in COUNTER_NAMES}
    expected["received"] = len(cases) + 1
    expected["accepted"] += 1
    expected["timeouts"] = 1
    expected["replies"] = len(expected_replies)
    expected["dropped"] = 0
    assert counters == expected, f"counters {counters}, expected {expected}"


def test_phy_control_and_leds():
    """The PHY control and LED registers drive their outputs and read back, and the interrupt bits read the
    inputs. The tb ties the interrupts low."""
    frames = [m.udp_frame(m.request(20, WRITE, 0x00001C, 1, [0xFFFF_FF15])),
              m.udp_frame(m.request(21, READ, 0x00001C, 1)),
              m.udp_frame(m.request(22, WRITE, 0x00000C, 1, [0x1A5])),
              m.udp_frame(m.request(23, READ, 0x00000C, 1)),
              m.udp_frame(m.request(24, WRITE, 0x00001C, 1, [0x0A])),
              m.udp_frame(m.request(25, READ, 0x00001C, 1))]
    log = []
    replies, _ = run("phy_control", frames, log=log)
    words = {reply_fields(f)[0]: reply_fields(f)[4] for f in replies}
    assert words[21] == [0x15] and words[23] == [0xA5] and words[25] == [0x0A], f"read back {words}"
    pins = [tuple(int(v, 16) for v in line.split()[3:5]) for line in log if line.startswith("INFO PINS")]
    assert (0x15, 0x00) in pins and (0x15, 0xA5) in pins and pins[-1] == (0x0A, 0xA5), f"pins {pins}"


def test_clock_loss_clear_and_time():
    """A write of ones to the clock loss register clears it and leaves it clear while no clock falls. The time
    counter's low word runs on, and a read of the low word latches the high word, which is zero this early."""
    frames = [m.udp_frame(m.request(30, WRITE, 0x000018, 1, [0x7FF])),
              m.udp_frame(m.request(31, READ, 0x000014, 2)),
              m.udp_frame(m.request(32, READ, 0x000030, 2)),
              m.udp_frame(m.request(33, READ, 0x000030, 1)),
              m.udp_frame(m.request(34, READ, 0x000034, 1))]
    replies, _ = run("clock_loss_and_time", frames)
    words = {reply_fields(f)[0]: reply_fields(f)[4] for f in replies}
    assert words[31] == [0x715, 0], f"clock status and loss {words[31]}"
    low, high = words[32]
    assert high == 0 and words[34] == [0] and words[33][0] > low, f"time {words[32]} {words[33]} {words[34]}"


def test_planted_bad_expectation_is_caught():
    """An echo reply checked against a request of another sequence number must fail."""
    requests = [echo_request(100, sequence=3)]
    replies, _ = run("echo_plant", requests)
    with pytest.raises(AssertionError):
        check_echo_reply(replies[0], echo_request(100, sequence=4))
