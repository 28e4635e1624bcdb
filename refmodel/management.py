import struct
from dataclasses import dataclass, field

from .frames import (ETHERNET_HEADER, IPV4_HEADER, MINIMUM_FRAME, PREAMBLE, UDP_HEADER, ethernet, ip_bytes,
                     mac_bytes, udp_frame, wire)
from .crc import crc32_ethernet, ipv4_checksum

CARD_MAC = "02:56:48:00:00:01"
CARD_IP = "192.168.10.2"
CARD_PORT = 22088
HOST_MAC = "02:00:00:00:00:10"
HOST_IP = "192.168.10.1"
HOST_PORT = 40000

READ = 1
WRITE = 2
MOST_WORDS = 64

# The protocol section gives no byte order, so the general little-endian rule of the formats is used.
ORDER = "<"

# REPLY STATUS
DONE = 0
BAD_OPERATION = 1
BAD_COUNT = 2
BUS_TIMEOUT = 3
REFUSED = 4         # a slave refused an access, as a timeout the request ends there


def arp_request(target_ip=CARD_IP, host_mac=HOST_MAC, host_ip=HOST_IP):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 1, mac_bytes(host_mac), ip_bytes(host_ip),
                       bytes(6), ip_bytes(target_ip))
    return wire(ethernet(b"\xff" * 6, mac_bytes(host_mac), 0x0806, body))


def arp_reply(card_mac=CARD_MAC, card_ip=CARD_IP, host_mac=HOST_MAC, host_ip=HOST_IP):
    """Expected reply frame without FCS, and its mask (padding is free)."""
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, mac_bytes(card_mac), ip_bytes(card_ip),
                       mac_bytes(host_mac), ip_bytes(host_ip))
    frame = ethernet(mac_bytes(host_mac), mac_bytes(card_mac), 0x0806, body)
    return frame, bytes([0xFF] * len(frame))


def request_payload(tag, operation, address, count, words=()):
    return struct.pack(ORDER + "HBBI", tag, operation, count, address) + b"".join(struct.pack(ORDER + "I", w) for w in words)


def request(tag, operation, address, count, words=(), card_mac=CARD_MAC, card_ip=CARD_IP, identification=0,
            padding=0):
    """Request frame at the pins. Padding adds Ethernet bytes after the IP datagram, which every
    check ignores, so a request can be made as long as a frame may be."""
    payload = request_payload(tag, operation, address, count, words)
    return wire(udp_frame(mac_bytes(card_mac), mac_bytes(HOST_MAC), ip_bytes(HOST_IP), ip_bytes(card_ip),
                          HOST_PORT, CARD_PORT, payload, identification) + bytes(padding))


def reply(tag, operation, address, status=DONE, words=(), word_mask=None, card_mac=CARD_MAC, card_ip=CARD_IP):
    """Expected reply frame without FCS and its mask, which frees only the words the caller marks."""
    if status != DONE and words:
        raise ValueError("a reply with a non-zero status carries no data words")
    payload = struct.pack(ORDER + "HBBI", tag, operation | 0x80, status, address)
    payload += b"".join(struct.pack(ORDER + "I", w) for w in words)
    frame = udp_frame(mac_bytes(HOST_MAC), mac_bytes(card_mac), ip_bytes(card_ip), ip_bytes(HOST_IP),
                      CARD_PORT, HOST_PORT, payload, checksum=False)
    mask = bytearray([0xFF] * len(frame))
    start = ETHERNET_HEADER + IPV4_HEADER + UDP_HEADER + 8
    for i, word_bits in enumerate(word_mask or []):
        for k in range(4):
            shift = 8 * k if ORDER == "<" else 24 - 8 * k
            mask[start + 4 * i + k] &= word_bits >> shift & 0xFF
    return frame, bytes(mask)


@dataclass
class Reply:
    tag: int
    operation: int
    status: int
    address: int
    words: list = field(default_factory=list)


def decode_frame(data):
    """Strip preamble and check FCS of a frame seen at the TX pins. Returns the frame without FCS."""
    data = bytes(data)
    if not data.startswith(PREAMBLE):
        raise ValueError("no preamble")
    frame = data[len(PREAMBLE):]
    if len(frame) < MINIMUM_FRAME + 4:
        raise ValueError("runt frame")
    if crc32_ethernet(frame[:-4]) != int.from_bytes(frame[-4:], "little"):
        raise ValueError("bad FCS")
    return frame[:-4]


def decode_reply(frame):
    """Register reply from a frame without preamble and FCS."""
    if frame[12:14] != b"\x08\x00":
        raise ValueError("not IPv4")
    ip = frame[ETHERNET_HEADER:ETHERNET_HEADER + IPV4_HEADER]
    if ipv4_checksum(ip) != 0:
        raise ValueError("bad IPv4 header checksum")
    if ip[9] != 17:
        raise ValueError("not UDP")
    total = struct.unpack_from(">H", ip, 2)[0]
    udp = frame[ETHERNET_HEADER + IPV4_HEADER:ETHERNET_HEADER + total]
    source_port, _, length, _ = struct.unpack_from(">HHHH", udp)
    if source_port != CARD_PORT:
        raise ValueError("not from the register port")
    payload = udp[UDP_HEADER:length]
    tag, operation, status, address = struct.unpack_from(ORDER + "HBBI", payload)
    words = [struct.unpack_from(ORDER + "I", payload, 8 + 4 * i)[0] for i in range((len(payload) - 8) // 4)]
    return Reply(tag, operation, status, address, words)
