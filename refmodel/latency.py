from dataclasses import dataclass

BOUND_PS = 2_000_000                     # external bound, entry at the RGMII pins to event at the LVDS pins
EVENT_PS = 13 * 1_000_000 / 120          # one event on the link, 13 words at 120 MHz
GAP_TIMEOUT_PS = 115_000_000             # arbiter default, 8,625 core cycles
LINE_DOWN_PS = 1_000_000                 # clock monitor timeout
RESET_PULSE_PS = 320_000                 # software reset pulse, 16 control cycles
TRAINING_PS = 256 * 1_000_000 / 120      # training after a link reset
LINK_RESET_PS = RESET_PULSE_PS + TRAINING_PS + 100_000   # pulse, training, release and handshake


@dataclass
class Timing:
    """Nominal times of one packet, enough to replay the budgets' arithmetic for a hold."""
    item: int                     # index of the packet's K item
    start: int                    # reference copy's first byte, or the moment the packet became next
    end: int
    events: int                   # events the packet puts on the link
    release: int = None           # held in a ring or a link outage until this time
    spread: bool = False          # its held events arrived one by one during the wait
    extra: int = 0                # its reference copy may be refused and replaced by a later one


def derive(timings):
    """Bound per K item. A packet held in a ring leaves at its release behind every event released
    with it, so it may take the 2 us bound plus its wait past its reference and the link time of the
    events ahead of it and of its own. Fresh packets that meet the backlog wait for it to drain, and it
    drains at the link's spare rate because they keep arriving. Every other packet has the 2 us bound."""
    bounds = {}
    free = None                    # when the link has sent every event of the current backlog
    for timing in timings:
        if timing.release is not None:
            wait = max(0, timing.release - timing.start)
            ahead = max(0, (free or 0) - timing.release)
            own = timing.events * EVENT_PS
            free = timing.release + ahead + own
            # Events that came one by one during an outage queue behind those that came before them, so
            # the longest wait and the longest queue fall on different events.
            delay = max(wait, own) if timing.spread else wait + own
            bounds[timing.item] = BOUND_PS + ahead + delay
        elif free is not None and free > timing.start:
            bounds[timing.item] = BOUND_PS + (free - timing.start)
            free += timing.events * EVENT_PS
        else:
            free = None
            bounds[timing.item] = BOUND_PS
        bounds[timing.item] += timing.extra
    return {item: int(bound) for item, bound in bounds.items()}
