import struct
from dataclasses import dataclass, field
from pathlib import Path

import pytest

from control import management as m
from util import sim

HERE = Path(__file__).resolve().parent
READ, WRITE = 1, 2
FEED, MANAGEMENT = 0, 1
COMMAND = {FEED: 0x040, MANAGEMENT: 0x048}
STATUS = {FEED: 0x044, MANAGEMENT: 0x04C}
BUSY, NO_RESPONSE = 1 << 31, 1 << 16
COMMAND_BITS = (1 << 27) - 1

BIT_NS = 440.0
BUSY_NS = 65 * BIT_NS
CYCLE_NS = 20.0
FRAME_CYCLES = 1600         # a pause that outlasts one transaction
PRESENT = {FEED: {1, 2, 3, 4}, MANAGEMENT: {1}}   # PHY addresses that answer


def binary():
    return sim.build("mdio", "tb_mdio", HERE / "tb_mdio.sv", rtl_folders=["rtl/common", "rtl/control"],
                     modules=["control_block", "mdio_master"], extra_sources=[sim.UTIL / "tb_clock.sv"])


def command(phy, register, data=0, write=True):
    return int(write) << 26 | phy << 21 | register << 16 | data


def initial_value(line, phy, register):
    return line << 15 | phy << 10 | register << 5 | 0b10101


@dataclass
class Frame:
    operation: str
    phy: int
    register: int
    data: int
    turnaround: int
    start: float
    end: float


@dataclass
class Outcome:
    replies: dict
    sent: list
    answered: list
    frames: dict
    cuts: dict
    log: list


@dataclass
class Script:
    """Register requests, each followed by a wait for its reply (unless no_wait) and a pause in cycles."""
    words: list = field(default_factory=list)
    count: int = 0

    def add(self, payload, pause=0, wait=True, reset=False):
        self.words += m.frame_words(m.udp_frame(payload))
        self.words.append(1 << 35 | int(not wait) << 34 | int(reset) << 33 | pause)
        self.count += 1
        return self.count - 1

    def write(self, address, words, **kwargs):
        return self.add(m.request(self.count, WRITE, address, len(words), words), **kwargs)

    def read(self, address, words=1, **kwargs):
        return self.add(m.request(self.count, READ, address, words), **kwargs)

    def transaction(self, line, phy, register, data=0, write=True, pause=FRAME_CYCLES, **kwargs):
        return self.write(COMMAND[line], [command(phy, register, data, write)], pause=pause, **kwargs)


def run(name, script, *extra, present=PRESENT):
    folder = sim.case_folder("mdio", name)
    script_file = sim.write_hex(folder / "script.hex", script.words, 36)
    reply_file = folder / "replies.txt"
    masks = [f"{prefix}_present={sum(1 << a for a in present[line]):08x}"
             for line, prefix in ((FEED, "feed"), (MANAGEMENT, "management"))]
    result = sim.run(binary(), [f"script={script_file}", f"script_words={len(script.words)}",
                                f"replies={reply_file}"] + masks + list(extra), log_name=name)
    return result, folder


def outcome(result, folder):
    replies = {}
    for frame in m.parse_replies((folder / "replies.txt").read_text().splitlines()):
        payload = m.parse_reply(frame)
        tag, operation, status, address = struct.unpack_from("<HBBI", payload)
        words = [struct.unpack_from("<I", payload, 8 + 4 * i)[0] for i in range((len(payload) - 8) // 4)]
        replies[tag] = (operation, status, address, words)
    sent, answered, frames, cuts = {}, {}, {FEED: [], MANAGEMENT: []}, {FEED: [], MANAGEMENT: []}
    for line in result.log.splitlines():
        fields = line.split()
        if line.startswith("INFO SENT"):
            sent[int(fields[2])] = float(fields[3])
        elif line.startswith("INFO REPLY"):
            answered[int(fields[2])] = float(fields[3])
        elif line.startswith("INFO FRAME"):
            frames[int(fields[2])].append(Frame(fields[3], int(fields[4]), int(fields[5]), int(fields[6], 16),
                                                int(fields[7]), float(fields[8]), float(fields[9])))
        elif line.startswith("INFO CUT"):
            cuts[int(fields[2])].append(int(fields[3]))
    return Outcome(replies, sent, answered, frames, cuts, result.log.splitlines())


REFUSED = 4


def simulate(name, script, *extra, present=PRESENT, refused=()):
    """Run a script whose requests must all end with status 0, except those named in refused with status 4."""
    result, folder = run(name, script, *extra, present=present)
    assert result.passed, str(result)
    seen = outcome(result, folder)
    assert sorted(seen.replies) == list(range(script.count)), f"replies {sorted(seen.replies)}"
    statuses = {tag: reply[1] for tag, reply in seen.replies.items()}
    expected = {tag: REFUSED if tag in refused else 0 for tag in statuses}
    assert statuses == expected, f"status {statuses}, expected {expected}"
    return seen


def word(seen, tag, index=0):
    return seen.replies[tag][3][index]


def transactions(seen, line):
    return [(f.operation, f.phy, f.register, f.data) for f in seen.frames[line]]


def expect_status(seen, tag, data, no_response=False):
    status = word(seen, tag)
    expected = data | (NO_RESPONSE if no_response else 0)
    assert status == expected, f"status {status:08x}, expected {expected:08x}"


# CASES

def write_script():
    script = Script()
    script.transaction(FEED, 1, 0, 0x1140)
    script.transaction(FEED, 4, 31, 0xFFFF)
    script.transaction(FEED, 2, 10, 0x0000)
    script.transaction(FEED, 21, 5, 0x8001)
    script.transaction(MANAGEMENT, 1, 4, 0x01E1)
    script.transaction(MANAGEMENT, 10, 21, 0x5AA5)
    script.read(STATUS[FEED])
    script.read(STATUS[MANAGEMENT])
    return script


def check_writes(seen):
    assert transactions(seen, FEED) == [("W", 1, 0, 0x1140), ("W", 4, 31, 0xFFFF), ("W", 2, 10, 0x0000),
                                        ("W", 21, 5, 0x8001)], f"feed PHYs saw {transactions(seen, FEED)}"
    assert transactions(seen, MANAGEMENT) == [("W", 1, 4, 0x01E1), ("W", 10, 21, 0x5AA5)], \
        f"management PHY saw {transactions(seen, MANAGEMENT)}"
    assert word(seen, 6) & BUSY == 0 and word(seen, 7) & BUSY == 0, "busy after the writes"


def test_writes_reach_the_phy():
    """Each command write sends one write frame with its PHY address, register and data on its own line,
    including a frame to an address with no PHY."""
    check_writes(simulate("writes", write_script()))


def read_script():
    script = Script()
    script.transaction(FEED, 3, 2, write=False)
    script.read(STATUS[FEED])
    script.transaction(FEED, 2, 17, 0xBEEF)
    script.transaction(FEED, 2, 17, write=False)
    script.read(STATUS[FEED])
    script.transaction(FEED, 9, 1, write=False)
    script.read(STATUS[FEED])
    script.transaction(FEED, 4, 31, write=False)
    script.read(STATUS[FEED])
    script.transaction(MANAGEMENT, 1, 7, write=False)
    script.read(STATUS[MANAGEMENT])
    return script


def check_reads(seen):
    expect_status(seen, 1, initial_value(FEED, 3, 2))
    expect_status(seen, 4, 0xBEEF)
    expect_status(seen, 6, 0xFFFF, no_response=True)
    expect_status(seen, 8, initial_value(FEED, 4, 31))
    expect_status(seen, 10, initial_value(MANAGEMENT, 1, 7))
    assert transactions(seen, FEED) == [("R", 3, 2, initial_value(FEED, 3, 2)), ("W", 2, 17, 0xBEEF),
                                        ("R", 2, 17, 0xBEEF), ("R", 9, 1, 0xFFFF),
                                        ("R", 4, 31, initial_value(FEED, 4, 31))], f"feed frames {seen.frames[FEED]}"
    assert [f.turnaround for f in seen.frames[FEED] if f.operation == "R"] == [0, 0, 1, 0]
    assert transactions(seen, MANAGEMENT) == [("R", 1, 7, initial_value(MANAGEMENT, 1, 7))]


@pytest.mark.parametrize("phy_delay", [300, 150, 0])
def test_reads_return_the_phy_value(phy_delay):
    """A read returns the PHY's register in the status, including one just written, and an absent PHY reads
    0xFFFF with the no-response bit, which the next answered read clears. The PHY drives each bit
    phy_delay ns after the MDC rise and the complement of the previous bit before that."""
    check_reads(simulate(f"reads_{phy_delay}", read_script(), f"phy_delay={phy_delay}"))


def busy_script(line, polls=48):
    script = Script()
    script.write(COMMAND[line], [command(3, 12, write=False)])
    first = script.count
    for _ in range(polls):
        script.read(STATUS[line])
    script.read(COMMAND[line], pause=FRAME_CYCLES)
    script.read(STATUS[line])
    return script, first


def check_busy(seen, line, first, polls=48):
    """Every status read made inside the transaction shows busy and every one made after it does not. A read is
    made between the acceptance of its request and the start of its reply."""
    frame = seen.frames[line][0]
    start = frame.start - BIT_NS / 2          # the master drives MDIO half a bit before the first rise
    end = start + BUSY_NS
    inside = after = 0
    for tag in range(first, first + polls):
        status = word(seen, tag)
        made_from, made_by = seen.sent[tag], seen.answered[tag]
        if made_by < end - 2 * CYCLE_NS:
            inside += 1
            assert status & BUSY, f"status {status:08x} read before {made_by:.0f} ns, transaction ends at {end:.0f} ns"
        elif made_from > end + 2 * CYCLE_NS:
            after += 1
            assert not status & BUSY, f"status {status:08x} read after {made_from:.0f} ns, transaction ends at {end:.0f} ns"
    assert inside >= 10 and after >= 2, f"{inside} polls inside the transaction and {after} after it"
    assert word(seen, first) & BUSY, "no busy in the first read after the command"
    assert word(seen, first + polls) & COMMAND_BITS == command(3, 12, write=False), "command register"
    assert word(seen, first + polls + 1) == initial_value(line, 3, 12), f"status {word(seen, first + polls + 1):08x}"


@pytest.mark.parametrize("line", [FEED, MANAGEMENT])
def test_busy_while_a_command_runs(line):
    """Status reads sent back to back from the command onwards see busy for 65 bit times (28.6 us) from the
    start of the frame and clear after it."""
    script, first = busy_script(line)
    seen = simulate(f"busy_{line}", script, present={FEED: {3}, MANAGEMENT: {3}})
    assert len(seen.frames[line]) == 1 and not seen.frames[1 - line]
    check_busy(seen, line, first)


def test_masters_are_independent():
    """A command on one master starts while the other is busy, both frames run at once on their own lines,
    and each status and command register follows its own master."""
    script = Script()
    script.transaction(FEED, 3, 3, write=False)
    script.transaction(FEED, 2, 5, 0x1234, pause=0)
    script.transaction(MANAGEMENT, 1, 6, write=False, pause=0)
    script.read(COMMAND[FEED], 4, pause=FRAME_CYCLES)
    script.read(COMMAND[FEED], 4)
    script.transaction(MANAGEMENT, 1, 8, 0x0808, pause=300)
    script.transaction(FEED, 4, 9, write=False)
    script.read(COMMAND[FEED], 4)
    seen = simulate("independent", script)

    feed, management = seen.frames[FEED], seen.frames[MANAGEMENT]
    assert transactions(seen, FEED) == [("R", 3, 3, initial_value(FEED, 3, 3)), ("W", 2, 5, 0x1234),
                                        ("R", 4, 9, initial_value(FEED, 4, 9))]
    assert transactions(seen, MANAGEMENT) == [("R", 1, 6, initial_value(MANAGEMENT, 1, 6)), ("W", 1, 8, 0x0808)]
    assert feed[1].start < management[0].end and management[0].start < feed[1].end, "frames did not overlap"
    assert management[1].start < feed[2].end and feed[2].start < management[1].end, "frames did not overlap"

    during, after, last = seen.replies[3][3], seen.replies[4][3], seen.replies[7][3]
    assert during[1] & BUSY and during[3] & BUSY, f"status during both commands {during[1]:08x} {during[3]:08x}"
    assert [w & COMMAND_BITS for w in (during[0], during[2])] == [command(2, 5, 0x1234), command(1, 6, write=False)]
    assert after[1] == initial_value(FEED, 3, 3), f"feed status {after[1]:08x} after a write"
    assert after[3] == initial_value(MANAGEMENT, 1, 6), f"management status {after[3]:08x}"
    assert last[1] == initial_value(FEED, 4, 9) and last[3] == initial_value(MANAGEMENT, 1, 6)
    assert [w & COMMAND_BITS for w in (last[0], last[2])] == [command(4, 9, write=False), command(1, 8, 0x0808)]


def test_command_while_busy_is_refused():
    """Command writes made while the master is busy are refused with status 4. No frame is sent, the command
    register keeps the running command, and the status keeps the data of the last read. The next command after
    the transaction runs."""
    script = Script()
    script.transaction(FEED, 3, 1, write=False)
    script.transaction(FEED, 1, 1, 0x1111, pause=0)
    script.transaction(FEED, 2, 2, 0x2222, pause=0)
    script.transaction(FEED, 4, 4, write=False, pause=0)
    script.read(COMMAND[FEED], 2, pause=FRAME_CYCLES)
    script.transaction(FEED, 3, 3, 0x3333)
    script.read(COMMAND[FEED], 2)
    seen = simulate("while_busy", script, refused={2, 3})
    assert transactions(seen, FEED) == [("R", 3, 1, initial_value(FEED, 3, 1)), ("W", 1, 1, 0x1111),
                                        ("W", 3, 3, 0x3333)], f"feed PHYs saw {transactions(seen, FEED)}"
    assert seen.replies[4][3][0] & COMMAND_BITS == command(1, 1, 0x1111), "command register changed while busy"
    assert seen.replies[4][3][1] == BUSY | initial_value(FEED, 3, 1), f"status {seen.replies[4][3][1]:08x}"
    assert seen.replies[6][3][0] & COMMAND_BITS == command(3, 3, 0x3333)


def test_control_reset_cuts_a_transaction():
    """A control domain reset cuts a running frame and clears busy, the command register keeps its value, and
    the next command runs a whole frame."""
    script = Script()
    script.transaction(FEED, 3, 3, 0x3333, pause=500, reset=True)
    script.read(COMMAND[FEED], 2)
    script.transaction(FEED, 4, 4, 0x4444)
    seen = simulate("control_reset", script, "feed_cuts=1")
    assert len(seen.cuts[FEED]) == 1 and 10 < seen.cuts[FEED][0] < 64, f"cut frames {seen.cuts[FEED]}"
    assert transactions(seen, FEED) == [("W", 4, 4, 0x4444)]
    command_word, status = seen.replies[1][3]
    assert command_word & COMMAND_BITS == command(3, 3, 0x3333), "command register lost in a control reset"
    assert not status & BUSY, f"status {status:08x} after the reset"


def test_control_reset_keeps_the_status():
    """Global registers are reset only by the board reset, so the status of the last read outlives a control
    domain reset."""
    script = Script()
    script.transaction(FEED, 9, 2, write=False, reset=True)
    script.read(STATUS[FEED])
    seen = simulate("status_after_reset", script)
    expect_status(seen, 1, 0xFFFF, no_response=True)


# PLANTED FAULTS

PLANTS = [
    ("plant=1", "after the rising edge of MDC"),
    ("plant=6", "set up"),
    ("plant=2", "MDC high"),
    ("plant=3", "MDC low for 240.0 ns in bit 10"),
    ("plant=13", "MDC period 400.0 ns in bit 12"),
    ("plant=4", "both drive"),
    ("plant=5", "frame of 63 bits"),
    ("plant=8", "idle bit"),
    ("plant=9", "between frames"),
    ("plant=11", "drove MDIO in bit 46 of a read"),
    ("plant=12", "released MDIO in bit 20"),
    ("flip_bit=0", "preamble"),
    ("flip_bit=33", "start bits"),
    ("flip_bit=34", "operation 11"),
    ("flip_bit=47", "turnaround 11 in a write"),
]


@pytest.mark.parametrize("plusarg, message", PLANTS, ids=[f"{p}-{i}" for i, (p, _) in enumerate(PLANTS)])
def test_planted_timing_faults_are_caught(plusarg, message):
    """Each plant corrupts what the PHY model sees, and the check named by the message must fail."""
    script = Script()
    script.transaction(FEED, 1, 2, 0x0F0F)
    script.transaction(FEED, 2, 3, write=False)
    result, _ = run(f"plant_{plusarg.replace('=', '_')}", script, plusarg)
    assert not result.passed, f"{plusarg} passed"
    assert any(message in line for line in result.failures), f"no failure on '{message}': {result.failures}"


def test_planted_bad_expectations_are_caught():
    """A frame seen with a corrupt address or data fails the write checks, a PHY that drives 420 ns after the MDC rise is misread
    and fails the read checks, and a wrong expected value fails a correct run."""
    for flip in (38, 43, 52):
        with pytest.raises(AssertionError):
            check_writes(simulate(f"bad_write_{flip}", write_script(), f"flip_bit={flip}"))
    with pytest.raises(AssertionError):
        check_reads(simulate("bad_read", read_script(), "phy_delay=420"))
    seen = simulate("bad_status", read_script())
    with pytest.raises(AssertionError):
        expect_status(seen, 1, initial_value(FEED, 3, 3))


def test_planted_busy_refusal_expectation_is_caught():
    """The script of the busy case, expected with the second refused command taken as done."""
    script = Script()
    script.transaction(FEED, 3, 1, write=False)
    script.transaction(FEED, 1, 1, 0x1111, pause=0)
    script.transaction(FEED, 2, 2, 0x2222, pause=0)
    script.transaction(FEED, 4, 4, write=False, pause=0)
    with pytest.raises(AssertionError, match="status"):
        simulate("bad_busy", script, refused={2})
