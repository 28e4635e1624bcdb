import re
from pathlib import Path

GLOBAL = 0x000000
MAC = 0x001000
MAC_STRIDE = 0x100
ARBITER = 0x002000
DECODER = 0x003000
FLATTENER = 0x003400
PACKER = 0x004000
LINK = 0x005000
CHANNEL_STRIDE = 0x800
SHADOW_BANK = 0x010000
SHADOW_STRIDE = 0x2000

# GLOBAL
IDENTITY = GLOBAL + 0x000
IDENTITY_VALUE = 0x56484631
VERSION = GLOBAL + 0x004
SCRATCH = GLOBAL + 0x008
LEDS = GLOBAL + 0x00C
DOMAIN_RESET = GLOBAL + 0x010
CLOCK_STATUS = GLOBAL + 0x014
CLOCK_LOSS = GLOBAL + 0x018
CARD_MAC_HIGH = GLOBAL + 0x020
CARD_MAC_LOW = GLOBAL + 0x024
CARD_IP = GLOBAL + 0x028
FRAMES_RECEIVED = GLOBAL + 0x080
REPLIES_SENT = GLOBAL + 0x0A8

MDIO_FEED_COMMAND = GLOBAL + 0x040
MDIO_FEED_STATUS = GLOBAL + 0x044
MDIO_MANAGEMENT_COMMAND = GLOBAL + 0x048
MDIO_MANAGEMENT_STATUS = GLOBAL + 0x04C
MDIO_BUSY = 1 << 31
CLOCKS_RUNNING = 0x0000071F      # every line up, upper and both link PLLs locked

# RELEASE
# The version register must give the release that the README names as current.
README = Path(__file__).resolve().parents[1] / "README.md"


def release_version(text):
    """Version register value of the sentence "Release X.Y is current.": X in bits 31:16, Y in 15:0."""
    found = set(re.findall(r"\bRelease\s+(\S+?)\s+is\s+current\.", text))
    if len(found) != 1:
        raise ValueError(f"the README must name one current release, found {sorted(found) or 'none'}")
    release = found.pop()
    match = re.fullmatch(r"(\d+)\.(\d+)", release)
    if not match or int(match.group(1)) > 0xFFFF or int(match.group(2)) > 0xFFFF:
        raise ValueError(f"unreadable current release in the README: {release}")
    return int(match.group(1)) << 16 | int(match.group(2))


VERSION_VALUE = release_version(README.read_text())

RESET_BITS = {"rx0": 0, "rx1": 1, "rx2": 2, "rx3": 3, "rx4": 4, "tx": 5, "core": 6, "ctrl": 7,
              "link0": 8, "link1": 9}

# LINE
ENTRY_GROUP = 0x00           # entry k at 0x00 + 8k, port at 0x04 + 8k
ENTRY_PORT = 0x04
ENTRY_ENABLES = 0x20
ENTRIES_LOADED = 0x24
FRAMES_GOOD = 0x40
FCS_ERRORS = 0x44
RECEIVE_ERRORS = 0x48
RUNTS = 0x4C
OVERSIZE = 0x50
FRAMES_ACCEPTED = 0x54
REJECTED_BY_ADDRESS = 0x58
REJECTED_BY_HEADER = 0x5C
FIFO_OVERFLOWS = 0x60

# DECODER
SWAP_REQUEST = 0x000
BANK_STATUS = 0x004
SWAP_COUNT = 0x008
WRITES_DROPPED = 0x00C       # shadow writes refused while a swap was pending
WRITES_REFUSED = 0x010       # shadow writes refused while the core domain was in reset
SWAPS_REFUSED = 0x014        # swap requests refused while a swap was pending

# BANK_STATUS bits
ACTIVE_BANK = 1 << 0
SWAP_PENDING = 1 << 1
WRITE_DROPPED = 1 << 2
CORE_IN_RESET = 1 << 3
MESSAGES = 0x020
UNKNOWN_TEMPLATES = 0x024
MESSAGE_ERRORS = 0x028
DATA_EVENTS = 0x02C


def line(index, offset):
    return MAC + MAC_STRIDE * index + offset


def filter_entry(index, entry):
    return line(index, ENTRY_GROUP + 8 * entry), line(index, ENTRY_PORT + 8 * entry)


# ARBITER, PER CHANNEL
ARBITER_CONTROL = 0x00
GAP_TIMEOUT = 0x04
GAP_TIMEOUT_DEFAULT = 8625
SHORT_PACKETS = 0x38         # good verdict, payload below the 12-byte packet header


def arbiter(channel, offset):
    return ARBITER + CHANNEL_STRIDE * channel + offset


def packer(channel, offset):
    return PACKER + CHANNEL_STRIDE * channel + offset


def decoder(channel, offset):
    return DECODER + CHANNEL_STRIDE * channel + offset


def shadow(channel, word):
    return SHADOW_BANK + SHADOW_STRIDE * channel + 4 * word


# REFUSED WRITES
# A write that a slave cannot carry out in its present state is refused, and the reply gives status 4.
# Writes to read-only registers and unused offsets are no refusal: they are ignored with status 0.
def shadow_write_refused(swap_pending, swap_requested, core_in_reset):
    """A shadow bank write is refused while a swap is pending, in the control cycle of a swap request,
    and while the core domain is in reset."""
    return swap_pending or swap_requested or core_in_reset


# EGRESS LINK
LINK_CONTROL = 0x000
LINK_STATUS = 0x004


def link(index, offset):
    return LINK + CHANNEL_STRIDE * index + offset
