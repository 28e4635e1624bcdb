from .frames import INTERFRAME_GAP

BYTE_PS = 8000
LINE_DOWN_PS = 1_000_000


def hex_string(data):
    return bytes(data).hex()


class LineStimulus:
    """Command list for one RGMII receive port, with a nominal time kept at 8 ns a byte."""

    def __init__(self, index, ppm=0.0, drift=0.0):
        self.index = index
        self.commands = [f"P {ppm:.3f} {drift:.3f}"]
        self.next_mark = 1
        self.time = 0
        self.stops = []
        self.started = False

    def mark(self):
        mark = self.next_mark
        self.next_mark += 1
        return mark

    def go(self):
        self.commands.append("G")
        self.started = True

    def wait(self, time):
        self.commands.append(f"W {int(time)}")
        self.time = max(self.time, int(time))

    def await_reset(self, domain, estimate):
        """Idle until the named domain leaves reset, then go on at once. The nominal time takes the
        latest release the case allows."""
        self.commands.append(f"A {domain}")
        self.time = max(self.time, int(estimate))

    def idle(self, count):
        self.commands.append(f"I {count}")
        self.time += count * BYTE_PS

    def send(self, data, marks=None, errors=(), hold=False, gap=INTERFRAME_GAP):
        """Queue one frame (preamble to FCS). Returns its nominal start and end times."""
        for byte_index, mark in sorted((marks or {}).items()):
            self.commands.append(f"M {byte_index} {mark}")
        for byte_index in errors:
            self.commands.append(f"R {byte_index}")
        self.commands.append(f"F {len(data)} {int(hold)} {hex_string(data)}")
        start = self.time
        self.time += len(data) * BYTE_PS
        end = self.time
        if not hold and gap:
            self.idle(gap)
        return start, end

    def stop(self, duration):
        self.commands.append(f"S {int(duration)}")
        self.stops.append((self.time, self.time + int(duration)))
        self.time += int(duration)

    def down(self, time):
        """True when the line is reported down at the given nominal time."""
        return any(start + LINE_DOWN_PS <= time < end + LINE_DOWN_PS for start, end in self.stops)

    def text(self):
        return "\n".join(self.commands + ["E"]) + "\n"
