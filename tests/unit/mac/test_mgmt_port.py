import random
import struct
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import pytest

from util import sim

HERE = Path(__file__).resolve().parent
GAP = 12
MIN_BODY = 60          # frame bytes before the FCS of the shortest frame
COUNTERS = ["good", "fcs", "receive_error", "runt", "oversize", "dropped", "sent"]


def binary():
    return sim.build("mgmt_port", "tb_mgmt_port", HERE / "tb_mgmt_port.sv",
                     rtl_folders=["rtl/common", "rtl/mac", "sim/ecp5"], modules=["mgmt_port"],
                     extra_sources=[sim.UTIL / "tb_clock.sv"])


# FRAMES
@dataclass
class Received:
    body: bytes
    cause: str = "good"        # counter that the frame adds to
    bad_fcs: bool = False
    error_at: int = -1

    def cycles(self):
        fcs = zlib.crc32(self.body) ^ (1 if self.bad_fcs else 0)
        data = bytes([0x55] * 7 + [0xD5]) + self.body + struct.pack("<I", fcs)
        return [(1, int(i - 8 == self.error_at), b) for i, b in enumerate(data)]


def random_body(rng, size):
    return bytes(rng.getrandbits(8) for _ in range(size))


def words_of(body):
    """Frame words as written to the transmit port: first byte in bits 7:0, bytes less one with the last."""
    words = []
    for start in range(0, len(body), 4):
        chunk = body[start:start + 4]
        last = start + 4 >= len(body)
        words.append(int(last) << 34 | (len(chunk) - 1 if last else 3) << 32 | int.from_bytes(chunk, "little"))
    return words


def on_the_wire(body):
    padded = body + bytes(max(0, MIN_BODY - len(body)))
    return bytes([0x55] * 7 + [0xD5]) + padded + struct.pack("<I", zlib.crc32(padded))


# RUN
@dataclass
class Outcome:
    frames: list = field(default_factory=list)        # (body, error flag) per received frame
    transmissions: list = field(default_factory=list)  # (TX_ER seen, bytes)
    written: list = field(default_factory=list)        # frame numbers written whole
    abandoned: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    order: list = field(default_factory=list)          # S, A and R records in dump order
    counters: dict = field(default_factory=dict)
    freed_after_refusal: int = 0
    missing_words: int = 0


def run(name, stream, script=(), schedule=(), *extra):
    folder = sim.case_folder("mgmt_port", name)
    stream_words = [valid << 9 | error << 8 | data for valid, error, data in stream]
    args = [f"stream={sim.write_hex(folder / 'stream.hex', stream_words, 10)}", f"stream_length={len(stream_words)}",
            f"dump={folder / 'dump.txt'}"]
    if script:
        args += [f"script={sim.write_hex(folder / 'script.hex', script, 36)}", f"script_words={len(script)}"]
    if schedule:
        entries = [cycle << 20 | mode << 16 | count for cycle, mode, count in schedule]
        args += [f"schedule={sim.write_hex(folder / 'schedule.hex', entries, 48)}", f"schedule_length={len(entries)}"]
    result = sim.run(binary(), args + list(extra), log_name=name, timeout=600)
    assert result.passed, str(result)
    return parse(folder / "dump.txt", result.log)


def parse(dump, log):
    outcome = Outcome()
    body, error = bytearray(), False
    for line in dump.read_text().splitlines():
        parts = line.split()
        if parts[0] == "W":
            last, size, word_error, data = int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4], 16)
            if word_error:
                error = True
            else:
                body += data.to_bytes(4, "little")[:size + 1 if last else 4]
            if last:
                outcome.frames.append((bytes(body), error))
                body, error = bytearray(), False
        elif parts[0] == "T":
            outcome.transmissions.append((parts[1] == "1", bytes.fromhex(parts[2]) if len(parts) > 2 else b""))
        elif parts[0] == "S":
            outcome.written.append(int(parts[1]))
            outcome.order.append(("S", int(parts[1])))
        elif parts[0] == "A":
            outcome.abandoned.append(int(parts[1]))
            outcome.order.append(("A", int(parts[1])))
        elif parts[0] == "R":
            outcome.resets.append(parts[1])
            outcome.order.append(("R", int(parts[2])))
        elif parts[0] == "C":
            outcome.counters[COUNTERS[int(parts[1])]] = int(parts[2])
    assert not body, "received words after the last frame end"
    for line in log.splitlines():
        if line.startswith("INFO words read"):
            outcome.freed_after_refusal = int(line.split()[-1])
            outcome.missing_words = int(line.split()[11])
    return outcome


def stream_of(frames, gap=GAP):
    cycles = []
    for frame in frames:
        cycles += frame.cycles() + [(0, 0, 0)] * gap
    return cycles


def script_of(bodies, rng, pause=(0, 40)):
    script = []
    for body in bodies:
        script.append(1 << 35 | rng.randint(*pause))
        script += words_of(body)
    return script


def is_subsequence(part, whole):
    iterator = iter(whole)
    return all(any(item == other for other in iterator) for item in part)


def check_transmissions(outcome, bodies, cut_allowed=0):
    """Every transmission is a frame written whole, sent complete and in order, except that up to cut_allowed of
    them may end with TX_ER after a prefix of a written frame."""
    wires = [on_the_wire(body) for body in bodies]
    complete, cut = [], 0
    for error, data in outcome.transmissions:
        if error:
            cut += 1
            assert any(wire.startswith(data[:-1]) and len(data) > 9 for wire in wires), \
                f"a transmission of {len(data)} bytes ended with TX_ER and is no prefix of a frame: {data[:16].hex()}"
        else:
            assert data in wires, f"a transmission of {len(data)} bytes is no written frame: {data[:24].hex()}"
            complete.append(wires.index(data))
    assert cut <= cut_allowed, f"{cut} transmissions ended with TX_ER, at most {cut_allowed} expected"
    assert complete == sorted(set(complete)), f"frames sent out of order or twice: {complete}"
    return complete, cut


# CASES
def mixed_receive_frames(rng, count=40):
    frames = []
    for k in range(count):
        kind = k % 8
        if kind == 3:
            frames.append(Received(random_body(rng, rng.randint(60, 400)), "fcs", bad_fcs=True))
        elif kind == 5:
            frames.append(Received(random_body(rng, rng.randint(60, 400)), "receive_error", error_at=rng.randint(0, 50)))
        elif kind == 6 and k < 20:
            frames.append(Received(random_body(rng, rng.randint(20, 59)), "runt"))
        elif kind == 6:
            frames.append(Received(random_body(rng, rng.randint(1520, 1560)), "oversize"))
        else:
            frames.append(Received(random_body(rng, rng.choice([60, 61, 62, 63, rng.randint(64, 1518)]))))
    return frames


def test_frames_in_both_directions():
    """Good frames of 60 to 1,518 bytes among frames with a bad FCS, RX_ER, runts and oversize frames are
    received whole, in order, with a reader busy 30% of the time. Frames of 14 to 1,514 bytes written with
    random pauses leave on the pins padded to 60 bytes, with their FCS and the gap. Every counter matches."""
    rng = random.Random(1)
    received = mixed_receive_frames(rng)
    bodies = [random_body(rng, rng.choice([14, 15, 59, 60, 61, rng.randint(16, 1514)])) for _ in range(30)]
    outcome = run("both_directions", stream_of(received), script_of(bodies, rng), (), "read_busy=30")
    good = [f.body for f in received if f.cause == "good"]
    assert [body for body, _ in outcome.frames] == good
    assert not any(error for _, error in outcome.frames), "receive_error without a reset"
    complete, _ = check_transmissions(outcome, bodies)
    assert complete == list(range(len(bodies))), f"frames sent {complete}"
    expected = {name: sum(f.cause == name for f in received) for name in COUNTERS[:5]}
    expected.update(dropped=0, sent=len(bodies))
    assert outcome.counters == expected, f"counters {outcome.counters}, expected {expected}"


def test_full_receive_fifo_drops_whole_frames():
    """With the reader stalled, frames beyond the 512 words of the receive FIFO are dropped whole and counted,
    and every frame delivered is complete."""
    rng = random.Random(2)
    received = [Received(random_body(rng, rng.randint(300, 1518))) for _ in range(12)]
    stream = stream_of(received)
    outcome = run("fifo_full", stream, (), [(0, 0, 0), (len(stream) + 50, 1, 0)])
    delivered = [body for body, _ in outcome.frames]
    assert is_subsequence(delivered, [f.body for f in received]), "a delivered frame is not a sent frame"
    assert 1 <= len(delivered) < len(received)
    assert outcome.counters["dropped"] == len(received) - len(delivered)
    assert outcome.counters["good"] == len(received)


def refusal_sweep(rng, offsets):
    """Each round stalls the reader while a filler frame and a target frame of 4m + 1 bytes arrive. Together they
    fill the 512 words of the FIFO exactly at the word before the target's one-byte last word, so that word is
    refused. One word is read near that moment, at a receive cycle that moves by one from round to round, so
    that in some rounds its place is freed in the very cycle in which the one-byte last word is offered."""
    frames, schedule, stream = [], [], []
    for offset in offsets:
        filler = Received(random_body(rng, 4 * 313))
        target = Received(random_body(rng, 4 * 200 + 1))
        start = len(stream)
        schedule.append((start, 0, 0))
        stream += stream_of([filler, target])
        last_byte = len(stream) - GAP - 5
        schedule.append((last_byte + offset, 2, 1))
        schedule.append((len(stream) + 60, 1, 0))
        stream += [(0, 0, 0)] * 1900
        frames += [filler, target]
    return frames, schedule, stream


def test_refusal_before_a_one_byte_last_word():
    """The word before a one-byte last word is refused. Whether or not a place frees in the next cycle, the
    target frame must be dropped whole and counted, and nothing but whole frames may be delivered."""
    rng = random.Random(3)
    frames, schedule, stream = refusal_sweep(rng, [offset for _ in range(3) for offset in range(-4, 20)])
    outcome = run("refusal_sweep", stream, (), schedule)
    delivered = [body for body, _ in outcome.frames]
    assert outcome.freed_after_refusal >= 1, "no round freed a place in the cycle after the refusal"
    assert is_subsequence(delivered, [f.body for f in frames]), "a delivered frame is not a sent frame"
    targets = [f.body for f in frames[1::2]]
    assert not any(body in targets for body in delivered), "a target frame was delivered after its refusal"
    assert outcome.counters["dropped"] == len(frames) - len(delivered)


def test_control_reset_ends_a_frame_on_the_wire():
    """Control resets while frames are being sent end the frame on the wire with one TX_ER transmission, and
    nothing else is sent for it. The resets fall at every byte lane of a word, so that in some of them the MAC
    runs out of words before the abort word reaches it and must drain the rest of the frame. Frames written
    after the last reset are sent whole."""
    rng = random.Random(4)
    bodies = [random_body(rng, rng.randint(700, 1514)) for _ in range(60)]
    resets = 8
    outcome = run("control_reset_on_wire", [(0, 0, 0)] * 100, script_of(bodies, rng, pause=(0, 5)), (),
                  "control_reset_at=900", f"control_reset_count={resets}", "control_reset_spacing=4001",
                  "control_reset_cycles=10")
    assert outcome.resets.count("control") == resets
    complete, cut = check_transmissions(outcome, bodies, cut_allowed=resets)
    assert cut >= resets - 2, f"only {cut} transmissions cut by the resets"
    assert outcome.missing_words >= 1, "no reset left the MAC without a word"
    last_reset = max(i for i, (kind, _) in enumerate(outcome.order) if kind == "R")
    later = [k for kind, k in outcome.order[last_reset:] if kind == "S"]
    assert later and set(later) <= set(complete), f"frames written after the last reset and not sent: {later}"


def test_transmit_reset_while_a_frame_is_written():
    """A transmit reset while the writer is in a frame drops the rest of that frame. The wire carries only
    whole written frames, apart from one cut by the reset itself, and the frames after it leave whole."""
    rng = random.Random(5)
    bodies = [random_body(rng, rng.randint(200, 1514)) for _ in range(10)]
    script = script_of(bodies, rng, pause=(0, 5))
    words = sum(len(words_of(body)) for body in bodies[:4]) + 30
    outcome = run("transmit_reset", [(0, 0, 0)] * 100, script, (), f"tx_reset_at_word={words}")
    wires = [on_the_wire(body) for body in bodies]
    cut = [data for error, data in outcome.transmissions if data not in wires]
    # the byte in which the reset falls is cut in half on the pins
    assert len(cut) <= 1 and all(any(w.startswith(data[:-1]) for w in wires) for data in cut), "more than the cut frame"
    complete = [wires.index(data) for _, data in outcome.transmissions if data in wires]
    assert complete == sorted(set(complete)), f"frames sent {complete}"
    in_writing = next(value for kind, value in outcome.order if kind == "R")
    assert set(range(in_writing + 1, len(bodies))) <= set(complete), f"frames after the reset not sent: {complete}"


def test_receive_reset_while_a_frame_is_read():
    """A receive reset while the reader is inside a frame ends that frame with one word marked last and error,
    which the reader must discard. The frames after the reset are delivered whole."""
    rng = random.Random(6)
    long_frame = Received(random_body(rng, 1500))
    later = [Received(random_body(rng, rng.randint(60, 600))) for _ in range(6)]
    stream = stream_of([long_frame]) + [(0, 0, 0)] * 6000 + stream_of(later)
    reset_at = len(stream_of([long_frame])) + 2500
    outcome = run("receive_reset", stream, (), [(0, 1, 0)], "read_busy=85", f"rx_reset_at={reset_at}")
    (first, error), rest = outcome.frames[0], outcome.frames[1:]
    assert error, "the frame cut by the receive reset has no error word"
    assert long_frame.body.startswith(first) and 8 < len(first) < 1500, f"{len(first)} bytes before the error word"
    assert [body for body, _ in rest] == [f.body for f in later]
    assert not any(e for _, e in rest)


# PLANTED BAD EXPECTATION
def test_planted_bad_expectation_is_caught():
    """A frame body with one byte changed is no transmission of the run, and the check must say so."""
    rng = random.Random(1)
    received = mixed_receive_frames(rng)
    bodies = [random_body(rng, rng.choice([14, 15, 59, 60, 61, rng.randint(16, 1514)])) for _ in range(30)]
    outcome = run("planted", stream_of(received), script_of(bodies, rng), (), "read_busy=30")
    bodies[7] = bytes([bodies[7][0] ^ 1]) + bodies[7][1:]
    with pytest.raises(AssertionError):
        check_transmissions(outcome, bodies)
