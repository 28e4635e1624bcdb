#!/usr/bin/env python3
import argparse
import ast
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RECEIVE_CLOCKS = ["feed_rxc[0]", "feed_rxc[1]", "feed_rxc[2]", "feed_rxc[3]", "mgmt_rxc"]

# RECEIVE BUDGET FIGURES
# In ns and DELAYG steps, as the RGMII receive table and its derivation in the specification give them.
PHY_SETUP = 1.0               # TsetupR at our pins, PHY delay on
PHY_HOLD = 1.0                # TholdR
CELL_SETUP = 0.353            # IDDRX1F tsu
CELL_HOLD = 0.215             # IDDRX1F th
DELAY_STEP = 0.025
DELAY_SPREAD = 0.15           # DELAYG variation, a fraction of d
BOARD_SKEW = 0.10
CENTRED_PRESET = 39           # SCLK_CENTERED, the equal-margin setting
ZERO_HOLD_PRESET = 59         # SCLK_ZEROHOLD, d = D + th
DEDICATED_ROUTE_D = 0.10      # D as nextpnr models it on the dedicated route

INSERTION_LOW = CENTRED_PRESET * DELAY_STEP + (CELL_SETUP - CELL_HOLD) / 2
INSERTION_HIGH = ZERO_HOLD_PRESET * DELAY_STEP - CELL_HOLD

# DEDICATED PATH
# Pad, the pad's PCLK input, the PCLK wire, the DCC input choice and the DCC input, in this order.
DEDICATED = [
    ("pad", re.compile(r"JPADDI[A-D]_PIO$")),
    ("pad input", re.compile(r"JPADDI$")),
    ("clock input", re.compile(r"JINCK$")),
    ("PCLK", re.compile(r"G_JPCLK[TBLR]\d+$")),
    ("DCC choice", re.compile(r"G_[TBLR]DCC\d+CLKI$")),
    ("DCC input", re.compile(r"G_CLKI_[TBLR]DCC\d+$")),
]


class InputError(Exception):
    pass


def read_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {what} {path}: {error}")


def number(value, what):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and re.fullmatch(r"[01]+", value):
        return int(value, 2)
    if isinstance(value, str) and re.fullmatch(r"\d+", value.strip()):
        return int(value.strip())
    raise ValueError(f"{what} has the unreadable value {value!r}")


def text(value):
    return value.strip() if isinstance(value, str) else value


def bit(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if len(bits) == 1 else None


def port_names(module):
    names = {}
    for name, port in module.get("ports", {}).items():
        bits = port.get("bits", [])
        for index, net_bit in enumerate(bits):
            names[net_bit] = name if len(bits) == 1 else f"{name}[{index}]"
    return names


def top_module(netlist, path):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top modules")
    return modules[tops[0]]


# SYNTHESIZED NETLIST
def delay_settings(netlist_path, problems):
    # clock pin -> {data pin: (cell, mode, value)}
    module = top_module(read_json(netlist_path, "netlist"), netlist_path)
    pins = port_names(module)
    cells = module.get("cells", {})
    delays = {}
    for name, cell in cells.items():
        if cell["type"] == "DELAYG":
            z = bit(cell, "Z")
            delays[z] = (name, cell)
    captured = {}
    for name, cell in cells.items():
        if cell["type"] != "IDDRX1F":
            continue
        clock = pins.get(bit(cell, "SCLK"))
        found = delays.get(bit(cell, "D"))
        if clock is None or found is None:
            problems.append(f"{name} is not clocked by a pin or not fed by a DELAYG from a pin")
            continue
        delay_name, delay = found
        pin = pins.get(bit(delay, "A"))
        if pin is None:
            problems.append(f"{delay_name} is not fed by a pin")
            continue
        mode = text(delay["parameters"].get("DEL_MODE"))
        try:
            value = number(delay["parameters"].get("DEL_VALUE"), f"{delay_name} DEL_VALUE")
        except ValueError as error:
            problems.append(str(error))
            continue
        if mode != "USER_DEFINED":
            problems.append(f"{delay_name} has DEL_MODE {mode}, whose delay the budget does not give")
            continue
        captured.setdefault(clock, {})[pin] = (delay_name, mode, value)
    return captured


# ROUTED DESIGN
def split_wire(wire):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(.+)", wire)
    if not match:
        raise ValueError(f"unreadable wire {wire}")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def pip_source(pip):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)", pip)
    if not match:
        raise ValueError(f"unreadable pip {pip}")
    x, y = int(match.group(1)), int(match.group(2))
    return f"X{x + int(match.group(3))}/Y{y + int(match.group(4))}/{match.group(5)}"


def route_chain(routing):
    # Wires from the source to the single sink, with the pip into each
    fields = routing.split(";")
    if len(fields) % 3 or not routing.strip():
        raise ValueError("routing is not a list of wire, pip and strength")
    uphill = {}
    source = None
    for index in range(0, len(fields), 3):
        wire, pip = fields[index], fields[index + 1]
        split_wire(wire)
        if pip:
            uphill[wire] = (pip_source(pip), pip)
        elif source is None:
            source = wire
        else:
            raise ValueError("routing has two sources")
    if source is None:
        raise ValueError("routing has no source")
    downhill = {}
    for wire, (parent, _) in uphill.items():
        downhill.setdefault(parent, []).append(wire)
    chain = [(source, "")]
    while downhill.get(chain[-1][0]):
        children = downhill[chain[-1][0]]
        if len(children) != 1:
            raise ValueError(f"routing branches at {chain[-1][0]}")
        chain.append((children[0], uphill[children[0]][1]))
    if len(chain) != len(uphill) + 1:
        raise ValueError("routing has wires that do not join the source")
    return chain


def fixed_routes(floorplan):
    # The fixed clock routes as the floorplan script binds them
    try:
        tree = ast.parse(Path(floorplan).read_text())
    except (OSError, SyntaxError) as error:
        raise InputError(f"cannot read floorplan {floorplan}: {error}")
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "fixed_clock_routes"
                                                for target in node.targets):
            try:
                routes = ast.literal_eval(node.value)
                return {port: (bel, list(pips)) for port, (bel, pips) in routes.items()}
            except (ValueError, TypeError, AttributeError) as error:
                raise InputError(f"fixed_clock_routes in {floorplan} is not a table of DCC sites and pips: {error}")
    return {}


class Routed:
    def __init__(self, path):
        module = top_module(read_json(path, "routed design"), path)
        self.cells = module.get("cells", {})
        self.pins = port_names(module)
        self.port_bits = {name: net_bit for net_bit, name in self.pins.items()}
        self.routing = {}
        for net in module.get("netnames", {}).values():
            routing = net.get("attributes", {}).get("ROUTING", "")
            if len(net.get("bits", [])) == 1 and routing.strip():
                self.routing[net["bits"][0]] = routing
        self.pads = {}
        self.loads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                self.pads[bit(cell, "B")] = (name, cell)
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for net_bit in bits:
                    if directions.get(port) == "input":
                        self.loads.setdefault(net_bit, []).append((name, port))

    def pad(self, pin):
        return self.pads.get(self.port_bits.get(pin), (None, None))


# SDF
class Sdf:
    def __init__(self, path, wanted_arcs, wanted_cells):
        self.arcs = {}
        self.cell_paths = {}
        self.problems = []
        scale = None
        instance = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read SDF {path}: {error}")
        with handle:
            for line in handle:
                line = line.strip()
                if line.startswith("(INTERCONNECT"):
                    fields = line.split()
                    if len(fields) < 4:
                        self.problems.append(f"unparsed SDF line: {line}")
                        continue
                    key = (fields[1].replace("\\", ""), fields[2].replace("\\", ""))
                    if key in wanted_arcs:
                        self.arcs[key] = self._triple(line, key)
                elif line.startswith("(INSTANCE"):
                    instance = line[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                elif line.startswith("(IOPATH") and instance in wanted_cells:
                    fields = line.split()
                    if len(fields) >= 3:
                        self.cell_paths[(instance, fields[1], fields[2])] = self._triple(line, (instance,))
                elif line.startswith("(TIMESCALE"):
                    match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", line)
                    if not match:
                        raise InputError(f"unreadable timescale in {path}: {line}")
                    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
        if scale is None:
            raise InputError(f"{path} gives no timescale")
        self.scale = scale

    def _triple(self, line, key):
        match = re.search(r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)\s+\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)\)$", line)
        if not match:
            self.problems.append(f"unparsed SDF line for {' -> '.join(key)}: {line}")
            return None
        values = [float(value) for value in match.groups()]
        return min(values), max(values)

    def arc(self, source, target):
        found = self.arcs.get((source, target))
        return None if found is None else (found[0] * self.scale, found[1] * self.scale)

    def path(self, instance, start, end):
        found = self.cell_paths.get((instance, start, end))
        return None if found is None else (found[0] * self.scale, found[1] * self.scale)


# CHECK
class Line:
    def __init__(self, clock):
        self.clock = clock
        self.pin = self.dcc_bel = self.route_kind = ""
        self.chain = []
        self.failures = []
        self.clock_delay = None
        self.data_delay = None
        self.setup = self.hold = None
        self.worst_setup_pin = self.worst_hold_pin = ""
        self.values = set()


def check_route(line, routed, fixed):
    pad_name, pad = routed.pad(line.clock)
    if pad is None:
        line.failures.append("no pad cell in the routed design")
        return None
    line.pin = pad.get("attributes", {}).get("LOC", "?")
    pad_bit = bit(pad, "O")
    loads = routed.loads.get(pad_bit, [])
    if len(loads) != 1 or routed.cells[loads[0][0]]["type"] != "DCCA" or loads[0][1] != "CLKI":
        others = ", ".join(f"{name}.{port}" for name, port in loads) or "nothing"
        line.failures.append(f"the pad must feed one DCCA and nothing else, it feeds {others}")
        return None
    dcc_name = loads[0][0]
    line.dcc_bel = routed.cells[dcc_name].get("attributes", {}).get("NEXTPNR_BEL", "")
    routing = routed.routing.get(pad_bit)
    if routing is None:
        line.failures.append("the pad net has no routing")
        return None
    try:
        line.chain = route_chain(routing)
        _, _, dcc_site = split_wire(line.dcc_bel)
    except ValueError as error:
        line.failures.append(f"route not read: {error}")
        return None
    if split_wire(line.chain[-1][0])[2] != f"G_CLKI_{dcc_site}":
        line.failures.append(f"the route ends at {line.chain[-1][0]}, not at the input of {line.dcc_bel}")

    if line.clock in fixed:
        bel, pips = fixed[line.clock]
        taken = [pip for _, pip in line.chain[1:]]
        line.route_kind = "fixed" if taken == pips and line.dcc_bel == bel else "not the fixed route"
        if line.dcc_bel != bel:
            line.failures.append(f"DCC at {line.dcc_bel}, the floorplan fixes it at {bel}")
        if taken != pips:
            first = next((index for index, (one, two) in enumerate(zip(taken, pips)) if one != two),
                         min(len(taken), len(pips)))
            line.failures.append(f"the route leaves the floorplan's fixed route at pip {first + 1}")
    else:
        kinds = [split_wire(wire)[2] for wire, _ in line.chain]
        general = [wire for wire, _ in line.chain if not any(pattern.match(split_wire(wire)[2])
                                                             for _, pattern in DEDICATED)]
        shape = len(kinds) == len(DEDICATED) and all(pattern.match(kind)
                                                     for (_, pattern), kind in zip(DEDICATED, kinds))
        line.route_kind = "general" if general else ("dedicated" if shape else "irregular")
        if general:
            line.failures.append("general routing between the pad and the clock tree: " + ", ".join(general))
        elif not shape:
            line.failures.append(f"the route is not the dedicated path ({', '.join(name for name, _ in DEDICATED)}): "
                                 + ", ".join(wire for wire, _ in line.chain))
    return pad_name, dcc_name


def work_margins(line, routed, sdf, pad_name, dcc_name, settings):
    clock_arcs = [sdf.arc(f"{pad_name}/O", f"{dcc_name}/CLKI"), sdf.path(dcc_name, "CLKI", "CLKO")]
    if None in clock_arcs:
        line.failures.append(f"no SDF delay from {pad_name}/O through {dcc_name}")
        return
    global_bit = bit(routed.cells[dcc_name], "CLKO")
    setup_worst = hold_worst = None
    low_clock = high_clock = None
    low_data = high_data = None
    for data_pin, (delay_name, _, value) in sorted(settings.items()):
        data_pad, _ = routed.pad(data_pin)
        if data_pad is None:
            line.failures.append(f"{data_pin} has no pad cell in the routed design")
            continue
        data_bit = bit(routed.cells[data_pad], "O")
        logic = [name for name, port in routed.loads.get(data_bit, [])
                 if routed.cells[name]["type"] in ("IOLOGIC", "SIOLOGIC") and port == "PADDI"]
        if len(logic) != 1:
            line.failures.append(f"{data_pin} does not reach exactly one I/O logic cell")
            continue
        iologic = logic[0]
        cell = routed.cells[iologic]
        if cell["connections"].get("CLK") != [global_bit]:
            line.failures.append(f"{iologic} is not clocked by {dcc_name}")
            continue
        try:
            packed = number(cell["parameters"].get("DELAY.DEL_VALUE"), f"{iologic} DELAY.DEL_VALUE")
        except ValueError as error:
            line.failures.append(str(error))
            continue
        if packed != value:
            line.failures.append(f"{data_pin}: {delay_name} has DEL_VALUE {value}, the routed design {packed}")
            continue

        arcs = {
            "clock net": sdf.arc(f"{dcc_name}/CLKO", f"{iologic}/CLK"),
            "pad": sdf.arc(f"{data_pad}/O", f"{iologic}/PADDI"),
            "delay": sdf.arc(f"{iologic}/INDD", f"{iologic}/DI"),
        }
        missing = [name for name, arc in arcs.items() if arc is None]
        if missing:
            line.failures.append(f"{data_pin}: no SDF delay for the {' and '.join(missing)} arc")
            continue
        clock = [sum(arc[side] for arc in clock_arcs + [arcs["clock net"]]) for side in (0, 1)]
        data = [arcs["pad"][side] + arcs["delay"][side] for side in (0, 1)]
        setup_insertion = INSERTION_LOW + (clock[0] - data[1]) - DEDICATED_ROUTE_D
        hold_insertion = INSERTION_HIGH + (clock[1] - data[0]) - DEDICATED_ROUTE_D
        delay = value * DELAY_STEP
        setup = PHY_SETUP - BOARD_SKEW - CELL_SETUP + setup_insertion - delay * (1 + DELAY_SPREAD)
        hold = PHY_HOLD - BOARD_SKEW - CELL_HOLD - hold_insertion + delay * (1 - DELAY_SPREAD)

        line.values.add(value)
        low_clock = clock[0] if low_clock is None else min(low_clock, clock[0])
        high_clock = clock[1] if high_clock is None else max(high_clock, clock[1])
        low_data = data[0] if low_data is None else min(low_data, data[0])
        high_data = data[1] if high_data is None else max(high_data, data[1])
        if setup_worst is None or setup < setup_worst[0]:
            setup_worst = (setup, data_pin)
        if hold_worst is None or hold < hold_worst[0]:
            hold_worst = (hold, data_pin)
    if setup_worst is None:
        line.failures.append("no data pin could be timed")
        return
    line.clock_delay = (low_clock, high_clock)
    line.data_delay = (low_data, high_data)
    line.setup, line.worst_setup_pin = setup_worst
    line.hold, line.worst_hold_pin = hold_worst
    if line.setup < 0:
        line.failures.append(f"set-up margin {line.setup:.2f} ns at {line.worst_setup_pin}")
    if line.hold < 0:
        line.failures.append(f"hold margin {line.hold:.2f} ns at {line.worst_hold_pin}")


def span(pair):
    if pair is None:
        return "-"
    low, high = pair
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Route and margin check of the RGMII receive clocks of a routed design.")
    parser.add_argument("netlist", help="synthesized netlist (Yosys JSON), for the DELAYG settings")
    parser.add_argument("--routed", required=True, help="routed JSON from nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF from nextpnr --sdf")
    parser.add_argument("--floorplan", default=str(ROOT / "syn/floorplan.py"),
                        help="floorplan script whose fixed_clock_routes some clocks must follow")
    parser.add_argument("--clocks", default=",".join(RECEIVE_CLOCKS), help="receive clock pins, comma separated")
    args = parser.parse_args(argv)
    clocks = [name.strip() for name in args.clocks.split(",") if name.strip()]
    if not clocks:
        print("error: no receive clock to check", file=sys.stderr)
        return 2

    problems = []
    try:
        settings = delay_settings(args.netlist, problems)
        fixed = fixed_routes(args.floorplan)
        routed = Routed(args.routed)
        lines = [Line(clock) for clock in clocks]
        cells = {}
        for line in lines:
            cells[line.clock] = check_route(line, routed, fixed)
        wanted_arcs, wanted_cells = set(), set()
        for line in lines:
            if cells[line.clock] is None:
                continue
            pad_name, dcc_name = cells[line.clock]
            wanted_arcs.add((f"{pad_name}/O", f"{dcc_name}/CLKI"))
            wanted_cells.add(dcc_name)
            for data_pin in settings.get(line.clock, {}):
                data_pad, _ = routed.pad(data_pin)
                for name, port in routed.loads.get(bit(routed.cells.get(data_pad, {}), "O"), []):
                    wanted_arcs.update({(f"{data_pad}/O", f"{name}/{port}"), (f"{name}/INDD", f"{name}/DI"),
                                        (f"{dcc_name}/CLKO", f"{name}/CLK")})
        sdf = Sdf(args.sdf, wanted_arcs, wanted_cells)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    problems += sdf.problems

    for line in lines:
        if line.clock not in settings:
            line.failures.append("no IDDRX1F behind a DELAYG is clocked by this pin in the netlist")
        if cells[line.clock] is not None and line.clock in settings:
            work_margins(line, routed, sdf, *cells[line.clock], settings[line.clock])
    unchecked = sorted(set(settings) - set(clocks))
    for clock in unchecked:
        problems.append(f"{clock} clocks receive registers but is not among the checked clocks")
    for clock in fixed:
        if clock not in clocks:
            problems.append(f"the floorplan fixes the route of {clock}, which is not a checked clock")

    # REPORT
    out = sys.stdout
    out.write(f"Receive clock check of {args.routed}\n\n")
    out.write(f"Insertion delay D on the dedicated route {INSERTION_LOW:.3f} to {INSERTION_HIGH:.3f} ns "
              f"(DELAYG presets), shifted by the routed clock less data delay over nextpnr's "
              f"{DEDICATED_ROUTE_D:.2f} ns.\n")
    out.write(f"Set-up uses the smallest D and d x {1 + DELAY_SPREAD:.2f}, hold the largest D and "
              f"d x {1 - DELAY_SPREAD:.2f}, DELAYG step {DELAY_STEP:.3f} ns.\n\n")
    header = ["Clock", "Pin", "DCC", "Route", "RXC pad to IDDR (ns)", "Data pad to IDDR (ns)", "DELAYG", "Set-up (ns)",
              "Hold (ns)", "Result"]
    rows = []
    for line in lines:
        rows.append([line.clock, line.pin or "-", line.dcc_bel or "-",
                     f"{line.route_kind or '-'}, {len(line.chain)} wires" if line.chain else "-",
                     span(line.clock_delay), span(line.data_delay),
                     ",".join(str(value) for value in sorted(line.values)) or "-",
                     "-" if line.setup is None else f"{line.setup:.2f}",
                     "-" if line.hold is None else f"{line.hold:.2f}",
                     "FAIL" if line.failures else "ok"])
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    out.write("  ".join(header[index].ljust(widths[index]) for index in range(len(header))).rstrip() + "\n")
    for row in rows:
        out.write("  ".join(row[index].ljust(widths[index]) for index in range(len(header))).rstrip() + "\n")

    out.write("\nRoutes:\n")
    for line in lines:
        out.write(f"  {line.clock}: " + (" -> ".join(wire for wire, _ in line.chain) or "none") + "\n")

    failed = [line for line in lines if line.failures]
    for line in failed:
        for failure in line.failures:
            out.write(f"fail: {line.clock}: {failure}\n")
    for problem in problems:
        out.write(f"error: {problem}\n")
    if failed or problems:
        out.write(f"\nFAIL: {len(failed)} of {len(lines)} receive clocks fail"
                  + (f", {len(problems)} errors" if problems else "") + "\n")
        return 1
    setup = min(line.setup for line in lines)
    hold = min(line.hold for line in lines)
    out.write(f"\nPASS: {len(lines)} receive clocks on their routes, worst set-up margin {setup:.2f} ns, "
              f"worst hold margin {hold:.2f} ns\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
