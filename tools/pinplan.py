#!/usr/bin/env python3
"""Pick the package sites of vihren_fh_top by rule and write the LPF."""

import argparse
import json
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "3.3", 3: "2.5", 4: "2.5", 6: "2.5", 7: "3.3"}
PIO_ORDER = "ABCD"

FIXED_SITES = {
    "osc_25m": "C2",          # ULC_GPLL0T_IN
    "feed_rxc[0]": "A12",     # PCLKT0_0
    "feed_rxc[1]": "E11",     # PCLKT0_1
    "feed_rxc[2]": "D13",     # PCLKT1_0
    "feed_rxc[3]": "E13",     # PCLKT1_1
    "mgmt_rxc": "N6",         # PCLKT7_0
}

# Pins that stay free although nothing else claims them. C1 is the
# complement of the oscillator input and is kept quiet next to the PLL pin.
KEEP_FREE = {"C1"}


# PACKAGE DATABASE

def load_pins(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        info = metadata[key]
        pins[name] = {
            "name": name,
            "bank": info["bank"],
            "col": location["col"],
            "row": location["row"],
            "pio": location["pio"],
            "function": info.get("function", ""),
        }
    return pins


def position(pin):
    """Distance along the bank edge, in tile units."""
    if pin["row"] == 0 or pin["bank"] in (4, 8):
        return float(pin["col"])
    return pin["row"] + PIO_ORDER.index(pin["pio"]) * 0.25


def partner(pins, pin):
    """The B pin of an A pin in the same PIO group, or None."""
    for other in pins.values():
        if (other["col"], other["row"], other["pio"]) == (pin["col"], pin["row"], "B"):
            return other
    return None


# PLAN

class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.sites = {}
        self.io_types = {}
        self.used = set(KEEP_FREE)

    def place(self, port, site, io_type):
        if site in self.used:
            raise SystemExit(f"pinplan: {site} is used twice ({port})")
        self.used.add(site)
        self.sites[port] = site
        self.io_types[port] = io_type

    def free_plain(self, bank):
        """Unused pins of a bank without a special function."""
        return [p for p in self.pins.values()
                if p["bank"] == bank and p["name"] not in self.used and not p["function"]]

    def nearest(self, bank, target):
        candidates = self.free_plain(bank)
        if not candidates:
            raise SystemExit(f"pinplan: bank {bank} is full")
        return min(candidates, key=lambda p: (abs(position(p) - target), p["name"]))["name"]


def rgmii_ports(prefix, line, bus):
    """Receive pins first, then transmit, so RXD and RX_CTL sit nearest RXC."""
    if bus:
        receive = [f"{prefix}_rx_ctl[{line}]"] + [f"{prefix}_rxd[{4 * line + bit}]" for bit in range(4)]
        transmit = ([f"{prefix}_txc[{line}]", f"{prefix}_tx_ctl[{line}]"]
                    + [f"{prefix}_txd[{4 * line + bit}]" for bit in range(4)])
    else:
        receive = [f"{prefix}_rx_ctl"] + [f"{prefix}_rxd[{bit}]" for bit in range(4)]
        transmit = [f"{prefix}_txc", f"{prefix}_tx_ctl"] + [f"{prefix}_txd[{bit}]" for bit in range(4)]
    return receive, transmit


def place_rgmii_pair(plan, bank, lines, io_type):
    """Two lines share a bank and pick pins in turn, each nearest its own RXC."""
    groups = []
    for line in lines:
        clock = plan.sites[f"feed_rxc[{line}]"]
        groups.append((position(plan.pins[clock]), rgmii_ports("feed", line, True)))
    for stage in (0, 1):
        queues = [list(ports[stage]) for _, ports in groups]
        while any(queues):
            for (target, _), queue in zip(groups, queues):
                if queue:
                    plan.place(queue.pop(0), plan.nearest(bank, target), io_type)


def place_lvds_link(plan, link, bank):
    pairs = []
    for pin in plan.pins.values():
        if pin["bank"] != bank or pin["pio"] != "A" or pin["function"]:
            continue
        complement = partner(plan.pins, pin)
        if complement is None or complement["function"]:
            continue
        pairs.append((pin, complement))
    rows = [p["row"] for p in plan.pins.values() if p["bank"] == bank]
    middle = (min(rows) + max(rows)) / 2
    pairs.sort(key=lambda pair: (abs(pair[0]["row"] - middle), pair[0]["row"]))
    if len(pairs) < 9:
        raise SystemExit(f"pinplan: bank {bank} has only {len(pairs)} free A/B pairs")
    chosen = sorted(pairs[:9], key=lambda pair: pair[0]["row"])

    # forwarded clock on the centre pair, data in row order around it
    clock_pair = chosen.pop(4)
    for pin, complement in [clock_pair] + chosen:
        plan.used.add(complement["name"])
    plan.place(f"link{link}_clock", clock_pair[0]["name"], "LVDS")
    for bit, (pin, _) in enumerate(chosen):
        plan.place(f"link{link}_data[{bit}]", pin["name"], "LVDS")


def build_plan(pins):
    plan = Plan(pins)

    # fixed clock pins
    for port, site in FIXED_SITES.items():
        io_type = "LVCMOS33" if pins[site]["bank"] in (2, 7) else "LVCMOS25"
        plan.place(port, site, io_type)

    # feed RGMII
    place_rgmii_pair(plan, 0, (0, 1), "LVCMOS25")
    place_rgmii_pair(plan, 1, (2, 3), "LVCMOS25")

    # management RGMII and sideband
    mgmt_target = position(pins[FIXED_SITES["mgmt_rxc"]])
    receive, transmit = rgmii_ports("mgmt", 0, False)
    sideband = ["mgmt_mdc", "mgmt_mdio", "mgmt_phy_reset_n", "mgmt_phy_interrupt_n"]
    for port in receive + transmit + sideband:
        plan.place(port, plan.nearest(7, mgmt_target), "LVCMOS33")

    # feed PHY sideband, bottom bank in column order
    sideband = (["feed_mdc", "feed_mdio"]
                + [f"feed_phy_reset_n[{line}]" for line in range(4)]
                + [f"feed_phy_interrupt_n[{line}]" for line in range(4)])
    for port in sideband:
        plan.place(port, min(plan.free_plain(4), key=position)["name"], "LVCMOS25")

    # board reset and status LEDs
    for port in ["board_reset_n"] + [f"led[{bit}]" for bit in range(8)]:
        plan.place(port, min(plan.free_plain(2), key=position)["name"], "LVCMOS33")

    # egress links
    place_lvds_link(plan, 0, 6)
    place_lvds_link(plan, 1, 3)
    return plan


# OUTPUT

PULL_UP = ("mdio", "interrupt_n", "board_reset_n")


def pulled_up(port):
    """Ports that may float on the board, matched on the name without its bit index."""
    return port.split("[")[0].endswith(PULL_UP)
FREQUENCIES = [("osc_25m", 25)] + [(f"feed_rxc[{line}]", 125) for line in range(4)] + [("mgmt_rxc", 125)]

SECTIONS = [
    ("OSCILLATOR AND BOARD", lambda p: p in ("osc_25m", "board_reset_n") or p.startswith("led[")),
    ("FEED LINE 0", lambda p: p.startswith("feed_") and line_of(p) == 0),
    ("FEED LINE 1", lambda p: p.startswith("feed_") and line_of(p) == 1),
    ("FEED LINE 2", lambda p: p.startswith("feed_") and line_of(p) == 2),
    ("FEED LINE 3", lambda p: p.startswith("feed_") and line_of(p) == 3),
    ("FEED PHY SIDEBAND", lambda p: p.startswith("feed_") and line_of(p) is None),
    ("MANAGEMENT PORT", lambda p: p.startswith("mgmt_")),
    ("EGRESS LINK 0", lambda p: p.startswith("link0_")),
    ("EGRESS LINK 1", lambda p: p.startswith("link1_")),
]


def line_of(port):
    """Feed line of an RGMII pin, None for the PHY sideband."""
    if "[" not in port or "phy" in port:
        return None
    index = int(port.split("[")[1].rstrip("]"))
    return index // 4 if port.startswith(("feed_rxd", "feed_txd")) else index


def write_lpf(plan, path):
    lines = ["# generated by tools/pinplan.py", ""]
    lines.append("# BANK SUPPLIES")
    for bank in sorted(BANK_VCCIO):
        lines.append(f"BANK {bank} VCCIO {BANK_VCCIO[bank]} V;")
    frequency = dict(FREQUENCIES)
    for title, member in SECTIONS:
        lines += ["", f"# {title}"]
        ports = [p for p in plan.sites if member(p)]
        for port in ports:
            if port in frequency:
                lines.append(f'FREQUENCY PORT "{port}" {frequency[port]} MHZ;')
        for port in ports:
            site = plan.sites[port]
            io_type = plan.io_types[port]
            extra = " PULLMODE=UP" if pulled_up(port) else ""
            lines.append(f'LOCATE COMP "{port}" SITE "{site}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={io_type}{extra};')
    Path(path).write_text("\n".join(lines) + "\n")


def write_tables(plan, path):
    """One table per bank of the used pins, for the pin document."""
    owners = {site: (port, plan.io_types[port] + (", pull-up" if pulled_up(port) else ""))
              for port, site in plan.sites.items()}
    for port, site in plan.sites.items():
        if plan.io_types[port] == "LVDS":
            complement = partner(plan.pins, plan.pins[site])
            owners[complement["name"]] = (f"{port} (complement)", "LVDS")
    for site in KEEP_FREE:
        owners[site] = ("kept free", "")

    out = []
    for bank in sorted({p["bank"] for p in plan.pins.values()}):
        bank_pins = sorted((p for p in plan.pins.values() if p["bank"] == bank), key=position)
        used = [p for p in bank_pins if p["name"] in owners]
        title = f"Bank {bank}"
        out += [title, "~" * len(title), ""]
        if not used:
            out += ["No user port is placed in this bank.", ""]
            continue
        out += [".. csv-table::", '   :header: "Pin", "Port", "I/O type", "Pin function"', ""]
        for pin in used:
            port, io_type = owners[pin["name"]]
            out.append(f'   "{pin["name"]}", "{port}", "{io_type}", "{pin["function"]}"')
        out.append("")
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent
                                                / "constraints" / "vihren_fh.lpf"))
    parser.add_argument("--tables", help="also write the per-bank pin tables (reST) here")
    args = parser.parse_args()

    plan = build_plan(load_pins(args.iodb))
    write_lpf(plan, args.output)
    if args.tables:
        write_tables(plan, args.tables)
    print(f"pinplan: {len(plan.sites)} ports placed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
