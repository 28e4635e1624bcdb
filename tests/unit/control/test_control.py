import struct
import sys
from pathlib import Path

import pytest

from control import management as m
from util import sim

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from refmodel.registers import VERSION_VALUE  # noqa: E402

HERE = Path(__file__).resolve().parent
READ, WRITE = 1, 2
DONE, BAD_OPERATION, BAD_LENGTH, BUS_TIMEOUT, REFUSED = range(5)
GAP = 0xFFFFFFFFF


def binary():
    return sim.build("control", "tb_control", HERE / "tb_control.sv", rtl_folders=["rtl/common", "rtl/control"],
                     modules=["control_block"], extra_sources=[sim.UTIL / "tb_clock.sv"])


def run(name, frames, *extra, log=None):
    words = []
    for frame in frames:
        words += m.frame_words(frame) + [GAP]
    folder = sim.case_folder("control", name)
    frame_file = sim.write_hex(folder / "frames.hex", words, 35)
    replies, accesses = folder / "replies.txt", folder / "accesses.txt"
    result = sim.run(binary(), [f"frames={frame_file}", f"frame_words={len(words)}", f"replies={replies}",
                                f"accesses={accesses}"] + list(extra), log_name=name)
    assert result.passed, str(result)
    if log is not None:
        log.extend(result.log.splitlines())
    reply_frames = m.parse_replies(replies.read_text().splitlines())
    access_list = [line.split() for line in accesses.read_text().splitlines()]
    return reply_frames, [(int(s), int(w), int(a, 16), int(d, 16)) for s, w, a, d in access_list]


def reply_fields(frame):
    payload = m.parse_reply(frame)
    tag, operation, status, address = struct.unpack_from("<HBBI", payload)
    words = [struct.unpack_from("<I", payload, 8 + 4 * i)[0] for i in range((len(payload) - 8) // 4)]
    return tag, operation, status, address, words


def test_arp_reply_for_the_card_only():
    replies, _ = run("arp", [m.arp_request(), m.arp_request(bytes([192, 168, 10, 3])), m.arp_request()])
    assert len(replies) == 2, f"{len(replies)} ARP replies"
    for frame in replies:
        assert frame[0:6] == m.HOST_MAC and frame[6:12] == m.CARD_MAC and frame[12:14] == b"\x08\x06"
        hardware, protocol, sizes, operation = struct.unpack_from(">HHHH", frame, 14)
        assert (hardware, protocol, sizes, operation) == (1, 0x0800, 0x0604, 2)
        assert frame[22:28] == m.CARD_MAC and frame[28:32] == m.CARD_IP
        assert frame[32:38] == m.HOST_MAC and frame[38:42] == m.HOST_IP


def test_register_writes_and_reads_reach_the_right_slave():
    data = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
    frames = [m.udp_frame(m.request(1, WRITE, 0x004800, 4, data)),
              m.udp_frame(m.request(2, READ, 0x004800, 4)),
              m.udp_frame(m.request(3, WRITE, 0x012100, 2, [0xA5A5A5A5, 0x5A5A5A5A])),
              m.udp_frame(m.request(4, READ, 0x012100, 2)),
              m.udp_frame(m.request(5, READ, 0x001300, 1)),
              m.udp_frame(m.request(6, WRITE, 0x003C04, 1, [0x77])),
              m.udp_frame(m.request(7, READ, 0x003C04, 1))]
    replies, accesses = run("registers", frames)
    fields = [reply_fields(f) for f in replies]
    assert [f[0] for f in fields] == [1, 2, 3, 4, 5, 6, 7], "replies out of order or missing"
    assert all(f[2] == DONE for f in fields), f"status {[f[2] for f in fields]}"
    assert [f[1] for f in fields] == [0x82, 0x81, 0x82, 0x81, 0x81, 0x82, 0x81]
    assert fields[0][4] == [] and fields[1][4] == data
    assert fields[3][4] == [0xA5A5A5A5, 0x5A5A5A5A] and fields[6][4] == [0x77]
    assert [f[3] for f in fields] == [0x004800, 0x004800, 0x012100, 0x012100, 0x001300, 0x003C04, 0x003C04]
    assert accesses[:4] == [(13, 1, 0, data[0]), (13, 1, 4, data[1]), (13, 1, 8, data[2]), (13, 1, 12, data[3])]
    assert [(s, w, a) for s, w, a, _ in accesses[4:8]] == [(13, 0, 0), (13, 0, 4), (13, 0, 8), (13, 0, 12)]
    assert [(s, a) for s, _, a, _ in accesses[8:12]] == [(17, 0x100), (17, 0x104), (17, 0x100), (17, 0x104)]
    assert [(s, a) for s, _, a, _ in accesses[12:]] == [(4, 0), (11, 4), (11, 4)]


def test_bad_requests_get_their_status():
    frames = [m.udp_frame(m.request(10, 3, 0x004000, 1)),
              m.udp_frame(m.request(11, READ, 0x004000, 0)),
              m.udp_frame(m.request(12, READ, 0x004000, 65)),
              m.udp_frame(m.request(13, WRITE, 0x004000, 4, [1, 2, 3])),
              m.udp_frame(m.request(14, READ, 0x004002, 1)),
              m.udp_frame(m.request(15, READ, 0x004000, 64))]
    replies, accesses = run("bad", frames)
    fields = [reply_fields(f) for f in replies]
    assert [f[0] for f in fields] == [10, 11, 12, 13, 14, 15]
    assert [f[2] for f in fields[:4]] == [BAD_OPERATION, BAD_LENGTH, BAD_LENGTH, BAD_LENGTH]
    assert fields[5][2] == DONE and len(fields[5][4]) == 64
    assert all(s == 12 for s, *_ in accesses) and len([a for a in accesses if a[1] == 1]) == 0, \
        "a refused request reached the bus"


def test_silent_slave_times_out():
    frames = [m.udp_frame(m.request(20, READ, 0x005800, 1)), m.udp_frame(m.request(21, READ, 0x004000, 1))]
    replies, _ = run("timeout", frames)
    fields = [reply_fields(f) for f in replies]
    assert [(f[0], f[2]) for f in fields] == [(20, BUS_TIMEOUT), (21, DONE)]


def test_frames_for_others_are_ignored():
    frames = [m.udp_frame(m.request(30, READ, 0x004000, 1), port=22089),
              m.udp_frame(m.request(31, READ, 0x004000, 1), destination_ip=bytes([192, 168, 10, 9])),
              m.udp_frame(m.request(32, READ, 0x004000, 1), destination_mac=bytes.fromhex("025648000002")),
              m.udp_frame(m.request(33, READ, 0x004000, 1))]
    replies, _ = run("others", frames)
    assert [reply_fields(f)[0] for f in replies] == [33]


def longer_ip_packet(frame, extra):
    """The IP packet carries bytes after the UDP datagram, which the UDP length leaves out."""
    header = bytearray(frame[14:34])
    header[2:4] = (struct.unpack(">H", header[2:4])[0] + len(extra)).to_bytes(2, "big")
    header[10:12] = b"\0\0"
    header[10:12] = m.checksum(bytes(header)).to_bytes(2, "big")
    return frame[:14] + bytes(header) + frame[34:] + extra


def test_udp_checksum_checked_when_present():
    """A request with a correct UDP checksum is answered and one with a wrong checksum is dropped, for payloads
    of odd and even length and for a tag whose bytes are small when read big-endian. Padding after the IP
    packet (here not zero) is outside the checksum, and a UDP length short of the IP payload is a header error."""
    frames = [m.udp_frame(m.request(40, READ, 0x004000, 1), udp_sum="good"),
              m.udp_frame(m.request(41, READ, 0x004000, 1), udp_sum=0x1234),
              m.udp_frame(m.request(42, WRITE, 0x004000, 1, [0x0BADF00D]), udp_sum="good"),
              m.udp_frame(m.request(43, READ, 0x004000, 1) + b"\x55", udp_sum="good"),
              m.udp_frame(m.request(44, READ, 0x004000, 1) + b"\x55", udp_sum=0x8001),
              m.udp_frame(m.request(45, READ, 0x004000, 1), udp_sum="good") + bytes([0xA5, 0x3C] * 5),
              longer_ip_packet(m.udp_frame(m.request(46, READ, 0x004000, 1), udp_sum="good"), b"\x12\x34\x56\x78"),
              m.udp_frame(m.request(0x0100, READ, 0x004000, 1), udp_sum="good")]
    replies, _ = run("udp_checksum", frames)
    assert [reply_fields(f)[0] for f in replies] == [40, 42, 43, 45, 0x0100]


def test_many_requests_answered_in_order():
    frames = [m.udp_frame(m.request(100 + i, WRITE if i % 2 else READ, 0x004000 + 4 * ((i + i % 2) % 8), 1,
                                    [i] if i % 2 else []))
              for i in range(60)]
    replies, _ = run("order", frames, "gap=2", "transmit_busy=0")
    fields = [reply_fields(f) for f in replies]
    assert [f[0] for f in fields] == [100 + i for i in range(60)]
    assert [f[4] for f in fields[2::2]] == [[i - 1] for i in range(2, 60, 2)], "read data does not follow the writes"


def test_full_reply_queue_drops_requests():
    """With the transmitter mostly stalled the eight-slot queue fills, later requests are dropped,
    and the replies that are sent keep their order."""
    frames = [m.udp_frame(m.request(200 + i, READ, 0x004000, 1)) for i in range(60)]
    replies, _ = run("queue_full", frames, "gap=2", "transmit_busy=95")
    tags = [reply_fields(f)[0] for f in replies]
    assert tags == sorted(tags) and len(set(tags)) == len(tags), f"replies out of order: {tags}"
    assert 8 <= len(tags) < 60, f"{len(tags)} replies"


def test_global_registers_and_card_address_change():
    new_mac, new_ip = bytes.fromhex("02aabbccddee"), bytes([10, 0, 0, 7])
    frames = [m.udp_frame(m.request(40, READ, 0x000000, 3)),
              m.udp_frame(m.request(41, WRITE, 0x000008, 1, [0xCAFEF00D])),
              m.udp_frame(m.request(42, READ, 0x000008, 1)),
              m.udp_frame(m.request(43, READ, 0x000020, 3)),
              m.udp_frame(m.request(44, READ, 0x0000FC, 1)),
              m.udp_frame(m.request(45, WRITE, 0x000028, 1, [int.from_bytes(new_ip, "big")])),
              m.udp_frame(m.request(46, READ, 0x000008, 1)),
              m.udp_frame(m.request(47, READ, 0x000008, 1), destination_ip=new_ip),
              m.udp_frame(m.request(48, WRITE, 0x000020, 2, [0x02AA, 0xBBCCDDEE]), destination_ip=new_ip),
              m.udp_frame(m.request(49, READ, 0x000008, 1), destination_ip=new_ip),
              m.udp_frame(m.request(50, READ, 0x000008, 1), destination_mac=new_mac, destination_ip=new_ip)]
    replies, _ = run("globals", frames)
    tags = []
    for frame in replies:
        payload_start = 42
        tag, operation, status, address = struct.unpack_from("<HBBI", frame, payload_start)
        tags.append(tag)
        if tag in (47, 48):
            assert frame[26:30] == new_ip and frame[6:12] == m.CARD_MAC, f"reply {tag} source addresses"
        if tag == 50:
            assert frame[26:30] == new_ip and frame[6:12] == new_mac, "reply 50 source addresses"
    assert tags == [40, 41, 42, 43, 44, 45, 47, 48, 50], f"replies {tags}"
    fields = {tag: reply_fields(f) for f, tag in zip(replies, tags) if tag < 47}
    assert fields[40][4] == [0x56484631, VERSION_VALUE, 0], f"identity, version, scratch {fields[40][4]}"
    assert fields[42][4] == [0xCAFEF00D]
    assert fields[43][4] == [0x0256, 0x48000001, 0xC0A80A02], f"card addresses {fields[43][4]}"
    assert fields[44][4] == [0] and fields[44][2] == DONE


def test_reply_header_fields_and_padding():
    replies, _ = run("header", [m.udp_frame(m.request(60, READ, 0x004000, 1)),
                                m.udp_frame(m.request(61, READ, 0x004000, 8))])
    for frame, words in zip(replies, (1, 8)):
        header = frame[14:34]
        assert header[1] == 0 and header[4:6] == b"\0\0" and header[6] & 0x40 and header[8] == 64, header.hex()
        assert frame[40:42] == b"\0\0", "UDP checksum not zero"
        size = 50 + 4 * words
        assert len(frame) >= size and not any(frame[size:]), f"reply of {len(frame)} bytes"


def test_unanswered_and_unmapped_requests():
    frames = [m.udp_frame(m.request(70, READ | 0x80, 0x004000, 1)),   # looks like a reply: never answered
              m.udp_frame(m.request(71, READ, 0x00A000, 1)),          # outside every window
              m.udp_frame(m.request(72, WRITE, 0x0057F8, 4, [1, 2, 3, 4])),  # runs from link 0 into link 1
              m.udp_frame(b"\x01\x00\x01")]                           # shorter than the request header
    replies, accesses = run("unmapped", frames)
    fields = [reply_fields(f) for f in replies]
    assert [(f[0], f[2]) for f in fields] == [(71, BUS_TIMEOUT), (72, BUS_TIMEOUT)], f"{[(f[0], f[2]) for f in fields]}"
    assert [(s, a) for s, w, a, _ in accesses] == [(14, 0x7F8), (14, 0x7FC), (15, 0)], f"accesses {accesses}"


def refusal_frames():
    """A write and a read each refused at their third access, a single refused write, a request after them,
    and the engine counters. The testbench's slaves refuse writes at offsets 0x200 to 0x2FF and reads at 0x280
    to 0x2FF of their window."""
    return [m.udp_frame(m.request(110, WRITE, 0x0041F8, 4, [0xA1, 0xA2, 0xA3, 0xA4])),
            m.udp_frame(m.request(111, READ, 0x0041F8, 2)),
            m.udp_frame(m.request(112, READ, 0x004278, 4)),
            m.udp_frame(m.request(113, WRITE, 0x004A10, 1, [0xB1])),
            m.udp_frame(m.request(114, WRITE, 0x00480C, 1, [0xC1])),
            m.udp_frame(m.request(115, READ, 0x00480C, 1)),
            m.udp_frame(m.request(116, READ, 0x000080, 11))]


def check_refusals(replies, accesses, status=REFUSED):
    fields = {f[0]: f for f in (reply_fields(frame) for frame in replies)}
    assert sorted(fields) == list(range(110, 117)), f"replies {sorted(fields)}"
    assert [fields[tag][2] for tag in range(110, 117)] == [status, DONE, status, status, DONE, DONE, DONE], \
        f"status {[fields[tag][2] for tag in range(110, 117)]}"
    assert fields[110][4] == [] and fields[112][4] == [] and fields[113][4] == [], "a refused request carries data"
    assert fields[111][4] == [0xA1, 0xA2], f"words written before the refusal {fields[111][4]}"
    assert fields[115][4] == [0xC1]
    made = [(s, w, a) for s, w, a, _ in accesses]
    assert made[:3] == [(12, 1, 0x1F8), (12, 1, 0x1FC), (12, 1, 0x200)], f"write accesses {made[:3]}"
    assert made[5:8] == [(12, 0, 0x278), (12, 0, 0x27C), (12, 0, 0x280)], f"read accesses {made[5:8]}"
    assert made[8] == (13, 1, 0x210), f"accesses after the refused read {made[8:]}"
    counters = fields[116][4]
    assert counters[7] == 7 and counters[9] == 0, f"counters {counters}"


def test_refused_access_ends_the_request():
    """An access acknowledged with the slave's error flag ends its request with status 4. The writes before it
    stay done, the later words are not accessed, the reply carries no data, and the bus timeout count is
    unchanged."""
    replies, accesses = run("refused", refusal_frames())
    check_refusals(replies, accesses)


def test_planted_refusal_expectation_is_caught():
    replies, accesses = run("refused_plant", refusal_frames())
    with pytest.raises(AssertionError, match="status"):
        check_refusals(replies, accesses, status=DONE)


def test_domain_reset_pulses():
    log = []
    run("domain_reset", [m.udp_frame(m.request(80, WRITE, 0x000010, 1, [0x21]))], "tail=6000", log=log)
    edges = {}
    for line in log:
        if line.startswith("INFO RESET"):
            _, _, domain, level, cycle = line.split()
            edges.setdefault(int(domain), []).append((int(level), int(cycle)))
    assert sorted(edges) == [0, 5], f"pulsed domains {sorted(edges)}"
    (rise0, start0), (fall0, end0) = edges[0]
    (rise5, start5), (fall5, end5) = edges[5]
    assert (rise0, fall0, rise5, fall5) == (1, 0, 1, 0)
    assert end0 - start0 == 16 and end5 - start5 == 16, f"pulse widths {end0 - start0} {end5 - start5}"
    assert start5 - start0 == 4096, f"tx pulse {start5 - start0} cycles after rx0"


def test_control_reset_keeps_registers_and_counters():
    """Scratch and the engine counters survive a control reset between requests, and requests
    after it are answered."""
    frames = [m.udp_frame(m.request(90, WRITE, 0x000008, 1, [0x600DF00D])),
              m.arp_request(),
              m.udp_frame(m.request(91, READ, 0x004000, 1)),
              m.udp_frame(m.request(92, READ, 0x000008, 1)),
              m.udp_frame(m.request(93, READ, 0x000080, 11))]
    replies, _ = run("control_reset", frames, "reset_after_frame=3")
    fields = [reply_fields(f) for f in replies if f[12:14] == b"\x08\x00"]
    assert [f[0] for f in fields] == [90, 91, 92, 93], f"replies {[f[0] for f in fields]}"
    assert fields[2][4] == [0x600DF00D], "scratch lost in a control reset"
    counters = fields[3][4]
    assert counters[0] == 5 and counters[6] == 1 and counters[7] == 4, f"counters {counters}"


def test_planted_bad_expectation_is_caught():
    replies, _ = run("plant", [m.udp_frame(m.request(1, READ, 0x004000, 1))])
    with pytest.raises(AssertionError):
        assert [reply_fields(f)[2] for f in replies] == [BAD_OPERATION]
