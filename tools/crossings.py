#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# CELL LIBRARY
# Registers: clock, captured inputs, launched outputs
# Pad-side inputs of the I/O registers (IDDR D, IOLOGIC PADDI) are left out on
# purpose, because what arrives there is interface timing, not a crossing.

DP16KD_A = [f"DIA{i}" for i in range(18)] + [f"ADA{i}" for i in range(14)] + \
    ["CEA", "OCEA", "WEA", "CSA0", "CSA1", "CSA2", "RSTA"]
DP16KD_B = [f"DIB{i}" for i in range(18)] + [f"ADB{i}" for i in range(14)] + \
    ["CEB", "OCEB", "WEB", "CSB0", "CSB1", "CSB2", "RSTB"]
PDPW16KD_W = [f"DI{i}" for i in range(36)] + [f"ADW{i}" for i in range(9)] + \
    [f"BE{i}" for i in range(4)] + ["CEW", "CSW0", "CSW1", "CSW2"]
PDPW16KD_R = [f"ADR{i}" for i in range(14)] + ["CER", "OCER", "CSR0", "CSR1", "CSR2", "RST"]

SEQUENTIAL = {
    "TRELLIS_FF": [("CLK", ["DI", "M", "CE", "LSR"], ["Q"])],
    "TRELLIS_DPR16X4": [("WCK", ["DI", "WAD", "WRE"], ["DO"])],
    "DPR16X4C": [("WCK", ["DI", "WAD", "WRE"], ["DO"])],
    "DP16KD": [("CLKA", DP16KD_A, [f"DOA{i}" for i in range(18)]),
               ("CLKB", DP16KD_B, [f"DOB{i}" for i in range(18)])],
    "PDPW16KD": [("CLKW", PDPW16KD_W, []),
                 ("CLKR", PDPW16KD_R, [f"DO{i}" for i in range(36)])],
    "IDDRX1F": [("SCLK", ["RST"], ["Q0", "Q1"])],
    "IDDRX2F": [("SCLK", ["RST", "ALIGNWD"], ["Q0", "Q1", "Q2", "Q3"])],
    "ODDRX1F": [("SCLK", ["D0", "D1", "RST"], [])],
    "ODDRX2F": [("SCLK", ["D0", "D1", "D2", "D3", "RST"], [])],
    "IOLOGIC": [("CLK", ["TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3", "TXDATA4", "TXDATA5",
                         "TXDATA6", "TSDATA0", "TSDATA1", "LSR", "CE"],
                 ["RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5", "RXDATA6"])],
    "SIOLOGIC": [("CLK", ["TXDATA0", "TXDATA1", "TSDATA0", "LSR", "CE"], ["RXDATA0", "RXDATA1"])],
}

# Clock buffers, input then output
CLOCK_BUFFERS = {
    "DCCA": ("CLKI", "CLKO"),
    "DCSC": ("CLK0", "DCSOUT"),
    "ECLKSYNCB": ("ECLKI", "ECLKO"),
    "ECLKBRIDGECS": ("CLK0", "ECSOUT"),
    "TRELLIS_ECLKBUF": ("A", "Z"),
    "TRELLIS_IO": ("B", "O"),
    "IB": ("I", "O"),
    "BB": ("B", "O"),
}
DIVIDERS = {"CLKDIVF": ("CLKI", "CDIVX")}
PLL_OUTPUTS = {"EHXPLLL": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"]}
ASYNC_OUTPUTS = {"EHXPLLL": ["LOCK", "INTLOCK"]}

# Edge clock start-up sinks
STARTUP_PINS = {("CLKDIVF", "RST"), ("ECLKSYNCB", "STOP"), ("ODDRX2F", "RST"),
                ("IDDRX2F", "RST"), ("ODDRX1F", "RST"), ("IDDRX1F", "RST"),
                ("IOLOGIC", "LSR"), ("SIOLOGIC", "LSR")}
STARTUP_SINK_TYPES = {"CLKDIVF", "ECLKSYNCB"}

KNOWN_COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB", "TRELLIS_RAMW",
                       "INV", "$_TBUF_", "DELAYF", "DELAYG", "OB", "OBZ", "VHI", "VLO",
                       "MULT18X18D", "ALU54B", "GSR", "SGSR", "PUR"}

# SANCTIONED CELLS
SANCTIONED = ["sync_bit", "reset_sync", "async_fifo", "async_frame_fifo",
              "config_crossing", "pulse_crossing", "count_crossing", "counter_bank", "subscription_store"]
FIFOS = {"async_fifo", "async_frame_fifo"}
# A cell whose RAM and registers are read from the other domain only while a
# change handshake holds them still, with its own synchronized request.
STATIC_STORES = {"subscription_store"}
LUT_RAMS = ("TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_COMB")
GRAY_CELLS = FIFOS | {"count_crossing", "counter_bank"}
CLOCK_MODULE = "clocks"

# Bounds in clock periods
ROLE_BOUNDS = {
    "gray": ("min", 1.0),
    "bit": ("destination", 1.0),
    "toggle": ("destination", 1.0),
    "reset": ("destination", 1.0),
    "held data": ("destination", 2.0),
    "static data": ("destination", 2.0),
    "memory": ("destination", 2.0),
    "start-up": ("source", 16.0),
}

# The LUT RAM write-clock-to-output delay is missing from nextpnr's timing data.
LUT_RAM_WRITE_ALLOWANCE_PS = 2000.0


class SignoffError(Exception):
    pass


def strip_paramod(cell_type):
    if cell_type.startswith("$paramod"):
        return cell_type.split("\\")[-1]
    return cell_type


def split_path(name):
    # Dots outside brackets
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def connected(bits):
    return bits is not None and any(isinstance(bit, int) for bit in bits)


# NETLIST
class Cell:
    __slots__ = ("name", "type", "params", "attrs", "conns", "dirs", "scope", "module")

    def __init__(self, name, cell_type, params, attrs, conns, dirs, scope=None, module=None):
        self.name = name
        self.type = cell_type
        self.params = params
        self.attrs = attrs
        self.conns = conns
        self.dirs = dirs
        self.scope = scope
        self.module = module

    def bit(self, port, index=0):
        bits = self.conns.get(port) or []
        return bits[index] if index < len(bits) else None

    def param(self, name, default=None):
        value = self.params.get(name, self.attrs.get(name, default))
        if isinstance(value, str):
            return value.strip()
        return value


class Netlist:
    def __init__(self, path, top=None, source_root=None):
        self.path = path
        self.source_root = Path(source_root) if source_root else Path.cwd()
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise SignoffError(f"cannot read netlist {path}: {error}")
        modules = data.get("modules")
        if not modules:
            raise SignoffError(f"{path} holds no modules")
        self.modules = modules
        self.top_name = self._find_top(top)
        self.cells = {}
        self.bit_names = defaultdict(list)   # bit -> [(path parts, attrs)]
        self.ports = {}                      # top port -> (direction, bits)
        self.scope_module = {}
        self._register_cache = {}
        self.flattened_here = False
        self._next_bit = 0
        self._load()
        self._index()
        self._resolve_scopes()

    def _find_top(self, top):
        if top:
            if top not in self.modules:
                raise SignoffError(f"top module {top} is not in {self.path}")
            return top
        tops = [name for name, module in self.modules.items()
                if attribute_true(module.get("attributes", {}).get("top", "0"))]
        if len(tops) == 1:
            return tops[0]
        candidates = [name for name, module in self.modules.items()
                      if module.get("cells") and not self._is_leaf_module(name)]
        if len(candidates) == 1:
            return candidates[0]
        raise SignoffError("cannot tell the top module, give --top")

    def _is_leaf_module(self, name):
        module = self.modules.get(name)
        if module is None:
            return True
        attrs = module.get("attributes", {})
        if any(key in attrs for key in ("blackbox", "whitebox", "abc9_box", "lib_whitebox")):
            return True
        base = strip_paramod(name)
        return base in SEQUENTIAL or base in KNOWN_COMBINATIONAL or base in CLOCK_BUFFERS \
            or base in DIVIDERS or base in PLL_OUTPUTS or name.startswith("$__")

    def _load(self):
        top = self.modules[self.top_name]
        for name, port in top.get("ports", {}).items():
            self.ports[name] = (port["direction"], port["bits"])
        all_bits = [bit for port in top.get("ports", {}).values() for bit in port["bits"]]
        all_bits += [bit for net in top.get("netnames", {}).values() for bit in net["bits"]]
        all_bits += [bit for cell in top.get("cells", {}).values()
                     for bits in cell.get("connections", {}).values() for bit in bits]
        self._next_bit = max([bit for bit in all_bits if isinstance(bit, int)], default=0) + 1
        self._instantiate(self.top_name, [], {}, top_level=True)

    def _instantiate(self, module_name, prefix, bit_map, top_level=False):
        module = self.modules[module_name]

        def remap(bit):
            if not isinstance(bit, int):
                return bit
            if top_level:
                return bit
            if bit not in bit_map:
                bit_map[bit] = self._next_bit
                self._next_bit += 1
            return bit_map[bit]

        for net_name, net in module.get("netnames", {}).items():
            attrs = net.get("attributes", {})
            hidden = net.get("hide_name", 0) or net_name.startswith("$")
            if hidden:
                continue
            parts = prefix + split_path(net_name)
            for index, bit in enumerate(net["bits"]):
                bit = remap(bit)
                if isinstance(bit, int):
                    width = len(net["bits"])
                    label = parts[:-1] + [parts[-1] + (f"[{index}]" if width > 1 else "")]
                    self.bit_names[bit].append((label, attrs))

        for cell_name, cell in module.get("cells", {}).items():
            cell_type = cell["type"]
            conns = {port: [remap(bit) for bit in bits] for port, bits in cell.get("connections", {}).items()}
            if not self._is_leaf_module(cell_type):
                self.flattened_here = True
                child_prefix = prefix + split_path(cell_name)
                child = self.modules[cell_type]
                child_map = {}
                for port_name, port in child.get("ports", {}).items():
                    outer = conns.get(port_name, [])
                    for index, bit in enumerate(port["bits"]):
                        if isinstance(bit, int) and index < len(outer):
                            child_map[bit] = outer[index]
                module_type = cell_type.split("$")[0] if not cell_type.startswith("$") else strip_paramod(cell_type)
                self.scope_module[".".join(child_prefix)] = module_type
                self._instantiate(cell_type, child_prefix, child_map)
                continue
            base = strip_paramod(cell_type)
            dirs = dict(cell.get("port_directions", {}))
            if not dirs and cell_type in self.modules:
                dirs = {name: port["direction"] for name, port in self.modules[cell_type].get("ports", {}).items()}
            full_name = ".".join(prefix + [cell_name]) if prefix else cell_name
            scope = ".".join(prefix) if not top_level else None
            self.cells[full_name] = Cell(full_name, base, cell.get("parameters", {}),
                                         cell.get("attributes", {}), conns, dirs, scope)

    def _index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell in self.cells.values():
            for port, bits in cell.conns.items():
                direction = cell.dirs.get(port) or guess_direction(cell.type, port)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell, port, index)
                    elif direction == "input":
                        self.sinks[bit].append((cell, port, index))
                    else:
                        self.driver.setdefault(bit, (cell, port, index))
                        self.sinks[bit].append((cell, port, index))
        self.input_bits = {}
        for name, (direction, bits) in self.ports.items():
            if direction in ("input", "inout"):
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.input_bits[bit] = name + (f"[{index}]" if len(bits) > 1 else "")

    def net_label(self, bit):
        names = self.bit_names.get(bit)
        if not names:
            return f"net {bit}"
        best = min(names, key=lambda item: (len(item[0]), len(".".join(item[0]))))
        return ".".join(best[0])

    def is_async_reg(self, bit):
        return any(str(attrs.get("async_reg", "")).lower() in ("true", "1", "yes")
                   for _, attrs in self.bit_names.get(bit, []))

    # SCOPES
    # A flattened netlist keeps instance paths only in names. A flop is named
    # after a net on its output, and that net may belong to the parent or to a
    # child, so the source file of the flop decides among the candidates.
    def _registers(self, cell):
        # Names assigned in the always block that a flop came from. A flop is
        # often named after a port of its parent or child as well, and only
        # these names tell its own scope.
        src = str(cell.attrs.get("src", "")).split("|")[0]
        match = re.match(r"(.+?):(\d+)", src)
        if not match:
            return None
        key = (match.group(1), int(match.group(2)))
        if key not in self._register_cache:
            names = None
            file = Path(key[0]) if Path(key[0]).is_absolute() else self.source_root / key[0]
            try:
                lines = file.read_text(errors="replace").splitlines()
                names = set()
                for line in lines[key[1] - 1:]:
                    if not line.strip() or line.strip().startswith("endmodule"):
                        break
                    names.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", line))
            except OSError:
                pass
            self._register_cache[key] = names
        return self._register_cache[key]

    def _own_scopes(self, cell):
        registers = self._registers(cell)
        labels = self.bit_names.get(cell.bit("Q"), [])
        bases = [re.sub(r"\[\d+\]$", "", label[-1]) for label, _ in labels]
        # A source file edited since synthesis no longer lines up with the
        # src line, and then the names are all that is left.
        if registers is not None and not registers.intersection(bases):
            registers = None
        return {".".join(label[:-1]) for (label, _), base in zip(labels, bases)
                if registers is None or base in registers}

    def _named_scope(self, cell):
        # Yosys names a flop after a net on its output. When that name is one
        # of the registers of the flop's always block, its prefix is the
        # flop's own instance path.
        parts = split_path(cell.name)
        base = re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)", parts[-1])[0]
        base = re.sub(r"\[\d+\]$", "", base)
        registers = self._registers(cell)
        if registers and base in registers:
            return ".".join(parts[:-1])
        return None

    def _source_module(self, cell):
        src = str(cell.attrs.get("src", ""))
        first = src.split("|")[0]
        path = first.rsplit(":", 1)[0] if ":" in first else first
        if not path or "share/yosys" in path or path.endswith("techmap.v"):
            return None
        file = Path(path)
        if not file.is_absolute():
            file = self.source_root / file
        try:
            text = file.read_text(errors="replace")
            found = re.findall(r"^\s*module\s+(\w+)", text, re.M)
            if len(found) == 1:
                return found[0]
        except OSError:
            pass
        return Path(path).stem

    def _candidate_scopes(self, cell):
        candidates = []
        if cell.type == "TRELLIS_FF":
            for label, _ in self.bit_names.get(cell.bit("Q"), []):
                candidates.append(".".join(label[:-1]))
        if "hdlname" in cell.attrs:
            candidates.append(".".join(cell.attrs["hdlname"].split(" ")[:-1]))
        candidates.append(".".join(split_path(cell.name)[:-1]))
        seen = []
        for scope in candidates:
            if scope not in seen:
                seen.append(scope)
        return seen

    def _resolve_scopes(self):
        source = {}
        for cell in self.cells.values():
            source[cell.name] = self._source_module(cell)
        if not self.flattened_here:
            votes = defaultdict(Counter)
            # Only flops whose output has names in one scope vote, because a
            # name in a second scope comes from a port of a parent or child.
            for cell in self.cells.values():
                module = source[cell.name]
                if module and cell.type == "TRELLIS_FF":
                    named = self._named_scope(cell)
                    if named is not None:
                        votes[named][module] += 1
                        continue
                    flop_scopes = self._own_scopes(cell)
                    if len(flop_scopes) == 1:
                        votes[next(iter(flop_scopes))][module] += 1
            # A flop of the parent named only after a child's input port votes
            # for the parent's module in the child's scope. A module does not
            # contain itself, so modules already given to an ancestor are dropped.
            self.scope_module[""] = self.top_name
            for scope in sorted(votes, key=lambda scope: len(split_path(scope)) if scope else 0):
                parts = split_path(scope) if scope else []
                ancestors = {self.scope_module.get(".".join(parts[:depth])) for depth in range(len(parts))}
                counter = Counter({module: count for module, count in votes[scope].items() if module not in ancestors})
                if counter:
                    self.scope_module[scope] = counter.most_common(1)[0][0]
        for cell in self.cells.values():
            module = source[cell.name]
            if cell.scope is None or not self.flattened_here:
                cell.scope = self._pick_scope(cell, module)
            cell.module = module or self.scope_module.get(cell.scope)

    def _pick_scope(self, cell, module):
        candidates = self._candidate_scopes(cell)
        if module:
            matching = [scope for scope in candidates if self.scope_module.get(scope) == module]
            if cell.type == "TRELLIS_FF":
                named = self._named_scope(cell)
                if named in matching:
                    return named
                owned = [scope for scope in matching if scope in self._own_scopes(cell)]
                if len(owned) == 1:
                    return owned[0]
            own = ".".join(split_path(cell.name)[:-1])
            if own in matching:
                return own
            if matching:
                return max(matching, key=lambda scope: len(split_path(scope)) if scope else 0)
            # Nearest ancestor of that module
            for scope in candidates:
                parts = split_path(scope) if scope else []
                while parts:
                    if self.scope_module.get(".".join(parts)) == module:
                        return ".".join(parts)
                    parts = parts[:-1]
        # Longest known name prefix
        parts = split_path(cell.name)[:-1]
        while parts:
            if ".".join(parts) in self.scope_module:
                return ".".join(parts)
            parts = parts[:-1]
        return candidates[-1] if candidates else ""

    def sanctioned_instances(self, scope):
        # Outermost first
        found = []
        parts = split_path(scope) if scope else []
        for depth in range(1, len(parts) + 1):
            prefix = ".".join(parts[:depth])
            module = self.scope_module.get(prefix)
            if module in SANCTIONED:
                found.append((prefix, module))
        return found

    def module_chain(self, scope):
        parts = split_path(scope) if scope else []
        return [self.scope_module.get(".".join(parts[:depth])) for depth in range(1, len(parts) + 1)]


def attribute_true(value):
    text = str(value).strip()
    try:
        return int(text, 2 if set(text) <= {"0", "1"} else 10) != 0
    except ValueError:
        return bool(text)


def guess_direction(cell_type, port):
    outputs = {"Q", "Z", "F", "OFX", "FCO", "S0", "S1", "COUT", "DO", "CLKO", "ECLKO", "CDIVX",
               "DCSOUT", "ECSOUT", "O", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB", "WDO", "WADO"}
    base = re.sub(r"\d+$", "", port)
    if port in outputs or base in outputs or port in PLL_OUTPUTS.get(cell_type, []) or \
            re.match(r"(DOA|DOB|DO|RXDATA|Q)\d+$", port) or re.match(r"P\d+$", port) and cell_type == "MULT18X18D":
        return "output"
    if cell_type in ("TRELLIS_IO", "BB") and port == "B":
        return "inout"
    return "input"


# SEQUENTIAL MODEL
def sequential_groups(cell):
    groups = SEQUENTIAL.get(cell.type)
    if cell.type == "TRELLIS_COMB" and connected(cell.conns.get("WCK")):
        return [("WCK", ["WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"], ["F", "OFX"])]
    if cell.type in ("MULT18X18D", "ALU54B"):
        registered = [value for key, value in cell.params.items()
                      if key.startswith("REG_") and key.endswith("_CLK") and str(value).strip() != "NONE"]
        if registered:
            outputs = [port for port in cell.conns if cell.dirs.get(port) == "output" or guess_direction(cell.type, port) == "output"]
            inputs = [port for port in cell.conns if port not in outputs and not port.startswith("CLK")]
            return [("CLK0", inputs, outputs)]
        return None
    if groups is None:
        return None
    if cell.type == "DP16KD" and 36 in (width_param(cell, "DATA_WIDTH_A"), width_param(cell, "DATA_WIDTH_B")):
        # In the 36-bit mode port A writes all 36 data bits and port B reads them. Both
        # halves of the output register load on CLKB, so OCEA and RSTA are read-side pins.
        read_pins = ["OCEA", "RSTA"]
        groups = [("CLKA", [port for port in DP16KD_A if port not in read_pins]
                   + [port for port in DP16KD_B if port.startswith("DIB")], []),
                  ("CLKB", read_pins + [port for port in DP16KD_B if not port.startswith("DIB")],
                   [f"DOA{i}" for i in range(18)] + [f"DOB{i}" for i in range(18)])]
    expanded = []
    for clock, inputs, outputs in groups:
        expanded.append((clock, expand_ports(cell, inputs), expand_ports(cell, outputs)))
    return expanded


def width_param(cell, name):
    try:
        return as_int(cell.param(name, 18))
    except ValueError:
        return 18


def expand_ports(cell, names):
    # Yosys keeps bus ports (DI[3:0]) while nextpnr splits them (DI0..DI3).
    ports = []
    for name in names:
        if name in cell.conns:
            ports.append(name)
        else:
            ports.extend(port for port in cell.conns if re.fullmatch(re.escape(name) + r"\d+", port))
    return ports


def is_async_reset_pin(cell, port):
    if cell.type == "TRELLIS_FF" and port == "LSR":
        return str(cell.param("SRMODE", "LSR_OVER_CE")).strip() == "ASYNC"
    return False


def is_inverted_clock(cell):
    return cell.type == "TRELLIS_FF" and str(cell.param("CLKMUX", "CLK")).strip() == "INV"


# CLOCK DOMAINS
class Domain:
    def __init__(self, key, name, frequency=None, parent=None):
        self.key = key
        self.name = name
        self.frequency = frequency   # MHz
        self.parent = parent         # domain divided by a CLKDIVF

    @property
    def period(self):
        return 1e6 / self.frequency if self.frequency else None   # ps

    def family(self):
        domain = self
        while domain.parent is not None:
            domain = domain.parent
        return domain.key


PIN_DOMAIN = "<pin>"
ASYNC_DOMAIN = "<async>"


class Clocks:
    def __init__(self, netlist, lpf=None, frequencies=None, aliases=None):
        self.netlist = netlist
        self.domains = {}
        self.bit_domain = {}
        self.warnings = []
        self.port_frequency = read_lpf_frequencies(lpf) if lpf else {}
        self.overrides = frequencies or {}
        self.aliases = aliases or {}

    def domain_of(self, bit):
        if bit in self.bit_domain:
            return self.bit_domain[bit]
        domain = self._trace(bit, set())
        self.bit_domain[bit] = domain
        return domain

    def _make(self, key, name, frequency=None, parent=None):
        if key not in self.domains:
            name = self.aliases.get(name, name)
            if name in self.overrides:
                frequency = self.overrides[name]
            self.domains[key] = Domain(key, name, frequency, parent)
        return self.domains[key]

    def _trace(self, bit, seen):
        netlist = self.netlist
        if not isinstance(bit, int):
            return self._make(("constant", str(bit)), f"constant {bit}")
        if bit in seen:
            return self._make(("loop", bit), netlist.net_label(bit))
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or (driver[0].type in ("TRELLIS_IO", "BB", "IB") and bit in netlist.input_bits):
            if bit in netlist.input_bits:
                port = netlist.input_bits[bit]
                return self._make(("port", port), port, self.port_frequency.get(port))
            return self._make(("undriven", bit), netlist.net_label(bit))
        cell, port, _ = driver
        if cell.type in CLOCK_BUFFERS and port == CLOCK_BUFFERS[cell.type][1]:
            return self._trace(cell.bit(CLOCK_BUFFERS[cell.type][0]), seen)
        if cell.type in DIVIDERS and port == DIVIDERS[cell.type][1]:
            parent = self._trace(cell.bit(DIVIDERS[cell.type][0]), seen)
            divide = float(str(cell.param("DIV", "2.0")).strip() or 2.0)
            frequency = parent.frequency / divide if parent.frequency else None
            return self._make(("divider", cell.name), f"{cell.name}.{port}", frequency, parent)
        if cell.type in PLL_OUTPUTS and port in PLL_OUTPUTS[cell.type]:
            return self._make(("pll", cell.name, port), f"{cell.name}.{port}",
                              self._pll_frequency(cell, port, seen))
        return self._make(("derived", cell.name, port), netlist.net_label(bit))

    def _pll_frequency(self, cell, port, seen):
        attr = cell.attrs.get(f"FREQUENCY_PIN_{port}")
        if attr:
            return float(attr)
        try:
            reference = cell.attrs.get("FREQUENCY_PIN_CLKI")
            reference = float(reference) if reference else self._trace(cell.bit("CLKI"), set(seen)).frequency
            feedback = str(cell.param("FEEDBK_PATH", "CLKOP")).strip()
            feedback_port = feedback if feedback in PLL_OUTPUTS[cell.type] else "CLKOP"
            input_divide = as_int(cell.param("CLKI_DIV", 1))
            feedback_divide = as_int(cell.param("CLKFB_DIV", 1))
            vco = reference / input_divide * feedback_divide * as_int(cell.param(f"{feedback_port}_DIV", 1))
            return vco / as_int(cell.param(f"{port}_DIV", 1))
        except (TypeError, ValueError, ZeroDivisionError):
            return None

    def related(self, first, second):
        return first.key == second.key or first.family() == second.family()


def as_int(value):
    text = str(value).strip()
    if set(text) <= {"0", "1"} and len(text) > 8:
        return int(text, 2)
    return int(text)


def read_lpf_frequencies(path):
    frequencies = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ|HZ)', line, re.I)
        if match:
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(3).upper()]
            frequencies[match.group(1)] = float(match.group(2)) * scale
    return frequencies


# STRUCTURE
class Endpoint:
    # One clock pin of a register
    __slots__ = ("cell", "clock_pin", "domain", "inputs", "outputs")

    def __init__(self, cell, clock_pin, domain, inputs, outputs):
        self.cell = cell
        self.clock_pin = clock_pin
        self.domain = domain
        self.inputs = inputs
        self.outputs = outputs


class Design:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.launch = {}        # output bit -> Endpoint (or pseudo)
        self.capture = defaultdict(list)   # input bit -> [(Endpoint, port)]
        self.endpoints = []
        self.comb_arcs = defaultdict(list)   # input bit -> [output bits]
        self.comb_in = defaultdict(list)     # output bit -> [(cell, input bits)]
        self._build()

    def _build(self):
        netlist = self.netlist
        for cell in netlist.cells.values():
            groups = sequential_groups(cell)
            if groups:
                for clock_pin, inputs, outputs in groups:
                    clock_bit = cell.bit(clock_pin)
                    if not isinstance(clock_bit, int):
                        continue
                    domain = self.clocks.domain_of(clock_bit)
                    endpoint = Endpoint(cell, clock_pin, domain, inputs, outputs)
                    self.endpoints.append(endpoint)
                    for port in inputs:
                        for bit in cell.conns.get(port, []):
                            if isinstance(bit, int):
                                self.capture[bit].append((endpoint, port))
                    for port in outputs:
                        for bit in cell.conns.get(port, []):
                            if isinstance(bit, int):
                                self.launch[bit] = endpoint
                # LUT RAM read port
                if cell.type in ("TRELLIS_DPR16X4", "DPR16X4C"):
                    self._add_comb(cell, expand_ports(cell, ["RAD"]), expand_ports(cell, ["DO"]))
                if cell.type == "TRELLIS_COMB":
                    self._add_comb(cell, [p for p in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "DI0", "DI1")
                                          if p in cell.conns], ["F", "OFX", "FCO"])
                continue
            if cell.type in CLOCK_BUFFERS or cell.type in DIVIDERS or cell.type in PLL_OUTPUTS:
                if cell.type in ASYNC_OUTPUTS:
                    for port in ASYNC_OUTPUTS[cell.type]:
                        bit = cell.bit(port)
                        if isinstance(bit, int):
                            self.launch[bit] = Endpoint(cell, None, self.clocks._make((ASYNC_DOMAIN,), ASYNC_DOMAIN), [], [port])
                if cell.type in ("TRELLIS_IO", "BB", "IB"):
                    self._add_comb(cell, [port for port in ("B",) if port in cell.conns], ["O"])
                    self._add_comb(cell, [port for port in ("I", "T") if port in cell.conns], ["B"])
                continue
            outputs = [port for port in cell.conns
                       if (cell.dirs.get(port) or guess_direction(cell.type, port)) == "output"]
            inputs = [port for port in cell.conns if port not in outputs]
            if cell.type not in KNOWN_COMBINATIONAL and not cell.type.startswith("$_"):
                self.clocks.warnings.append(f"cell type {cell.type} ({cell.name}) taken as combinational")
            self._add_comb(cell, inputs, outputs)
        for bit, port in netlist.input_bits.items():
            self.launch.setdefault(bit, Endpoint(None, None, self.clocks._make((PIN_DOMAIN,), PIN_DOMAIN), [], [port]))

    def _add_comb(self, cell, inputs, outputs):
        in_bits = [bit for port in inputs for bit in cell.conns.get(port, []) if isinstance(bit, int)]
        for port in outputs:
            for bit in cell.conns.get(port, []):
                if isinstance(bit, int):
                    self.comb_in[bit].append((cell, in_bits))
                    for source in in_bits:
                        self.comb_arcs[source].append(bit)

    def launch_domains(self):
        # Launch domains per bit
        reach = defaultdict(set)
        work = []
        for bit, endpoint in self.launch.items():
            reach[bit].add(endpoint.domain.key)
            work.append(bit)
        while work:
            bit = work.pop()
            for target in self.comb_arcs.get(bit, ()):
                before = len(reach[target])
                reach[target] |= reach[bit]
                if len(reach[target]) != before:
                    work.append(target)
        return reach

    def sources_in_cone(self, bit, domain_key):
        # Launch points in the cone
        found = {}
        stack = [(bit, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            endpoint = self.launch.get(current)
            if endpoint is not None and endpoint.domain.key == domain_key:
                key = (endpoint.cell.name if endpoint.cell else self.netlist.input_bits.get(current, str(current)))
                found.setdefault(key, (endpoint, current, depth))
                if endpoint.cell is not None and endpoint.cell.type not in ("TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_COMB"):
                    continue
            for _, inputs in self.comb_in.get(current, ()):
                for source in inputs:
                    stack.append((source, depth + 1))
        return found


class Crossing:
    def __init__(self, source, source_bit, sink, port, kind, instance, role, sanctioned, reason, logic_depth):
        self.source = source
        self.source_bit = source_bit
        self.sink = sink
        self.port = port
        self.kind = kind
        self.instance = instance
        self.role = role
        self.sanctioned = sanctioned
        self.reason = reason
        self.logic_depth = logic_depth
        self.delay = None
        self.bound = None
        self.fan_in = 1

    @property
    def source_name(self):
        return self.source.cell.name if self.source.cell else self.source.outputs[0]


def bank_counter(netlist, cell, bank):
    # A bank's tallies cross side by side, and skew only matters between the
    # bits of one tally, so each counter's generate block gets a row of its own.
    for name in (netlist.net_label(cell.bit("Q")), cell.name):
        rest = name[len(bank) + 1:] if name.startswith(bank + ".") else name
        match = re.match(r"(counter\[\d+\])\.", rest)
        if match:
            return f"{bank}.{match.group(1)}"
    return bank


def classify(design, source, source_bit, sink, port, depth):
    netlist = design.netlist
    cell = sink.cell
    sink_chain = netlist.sanctioned_instances(cell.scope)
    source_chain = netlist.sanctioned_instances(source.cell.scope) if source.cell else []
    q_bit = cell.bit("Q") if cell.type == "TRELLIS_FF" else None
    synchronizer = q_bit is not None and netlist.is_async_reg(q_bit)
    outer = sink_chain[0] if sink_chain else (None, None)
    inner = sink_chain[-1] if sink_chain else (None, None)

    def result(kind, instance, role, ok, reason=""):
        return Crossing(source, source_bit, sink, port, kind, instance, role, ok, reason, depth)

    if is_async_reset_pin(cell, port):
        if inner[1] == "reset_sync" and synchronizer:
            return result(outer[1], outer[0], "reset", True)
        return result(outer[1] or "none", outer[0] or cell.scope, "reset", False,
                      "asynchronous reset from another domain without a reset_sync")
    if synchronizer and inner[1] is not None:
        if inner[1] == "counter_bank":
            return result(inner[1], bank_counter(netlist, cell, inner[0]), "gray", True)
        if inner[1] in GRAY_CELLS:
            role = "gray"
        elif inner[1] in ("config_crossing", "pulse_crossing"):
            role = "toggle"
        elif inner[1] == "reset_sync":
            role = "reset"
        else:
            role = "bit"
        return result(outer[1], outer[0], role, True)
    if inner[1] == "config_crossing" and any(instance == inner for instance in source_chain):
        return result(outer[1], outer[0], "held data", True)
    store = [instance for instance in source_chain if instance[1] in STATIC_STORES]
    if store and not synchronizer:
        role = "memory" if source.cell.type in LUT_RAMS else "static data"
        return result(store[-1][1], store[-1][0], role, True)
    if source.cell is not None and source.cell.type in ("TRELLIS_DPR16X4", "DPR16X4C", "TRELLIS_COMB"):
        fifo = [instance for instance in sink_chain if instance[1] in FIFOS]
        if fifo and fifo[-1] in source_chain:
            return result(outer[1], outer[0], "memory", True)
        return result("none", cell.scope, "memory", False, "dual-clock memory outside a FIFO cell")
    if source.cell is not None and netlist.scope_module.get(source.cell.scope) == CLOCK_MODULE \
            and ((cell.type, port) in STARTUP_PINS or cell.type in STARTUP_SINK_TYPES):
        return result("edge start-up", source.cell.scope, "start-up", True)
    if synchronizer:
        return result("none", cell.scope, "bit", False, "async_reg flop outside a sanctioned cell")
    return result("none", cell.scope, "data", False, "no synchronizer on the path")


def find_crossings(design):
    netlist = design.netlist
    reach = design.launch_domains()
    crossings = []
    block_rams = []
    for bit, captures in design.capture.items():
        domains = reach.get(bit)
        if not domains:
            continue
        for sink, port in captures:
            for domain_key in domains:
                source_domain = design.clocks.domains[domain_key]
                if design.clocks.related(source_domain, sink.domain):
                    continue
                if sink.domain.key[0] == "constant" or source_domain.key[0] == "constant":
                    continue
                cone = design.sources_in_cone(bit, domain_key)
                for _, (source, source_bit, depth) in cone.items():
                    if source.cell is None and source.domain.name == PIN_DOMAIN:
                        if sink.cell.type in ("IDDRX1F", "IDDRX2F", "IOLOGIC", "SIOLOGIC") and port not in ("RST", "LSR"):
                            continue
                    crossing = classify(design, source, source_bit, sink, port, depth)
                    crossing.fan_in = len(cone)
                    crossings.append(crossing)

    # Dual-clock block RAMs
    for cell in netlist.cells.values():
        if cell.type not in ("DP16KD", "PDPW16KD"):
            continue
        groups = [endpoint for endpoint in design.endpoints if endpoint.cell is cell]
        if len(groups) != 2 or design.clocks.related(groups[0].domain, groups[1].domain):
            continue
        if cell.type == "PDPW16KD":
            directions = [(groups[0], groups[1])]
        else:
            directions = []
            if 36 in (width_param(cell, "DATA_WIDTH_A"), width_param(cell, "DATA_WIDTH_B")):
                pairs = [(groups[0], groups[1])]
            else:
                pairs = [(groups[0], groups[1]), (groups[1], groups[0])]
            for writer, reader in pairs:
                write_enable = cell.bit("WEA" if writer.clock_pin == "CLKA" else "WEB")
                if isinstance(write_enable, int) or str(write_enable) == "1":
                    directions.append((writer, reader))
        for writer, reader in directions:
            chain = netlist.sanctioned_instances(cell.scope)
            fifo = [instance for instance in chain if instance[1] in FIFOS]
            outer = chain[0] if chain else (None, None)
            ok = bool(fifo)
            item = Crossing(writer, None, reader, "block RAM", outer[1] if ok else "none",
                            outer[0] if ok else cell.scope, "memory", ok,
                            "" if ok else "dual-clock block RAM outside a FIFO cell", 0)
            block_rams.append(item)
    crossings.extend(block_rams)

    # A FIFO memory read is only safe when the same FIFO synchronizes a pointer
    # into the reading domain.
    pointer_into = {(crossing.instance, crossing.sink.domain.key) for crossing in crossings
                    if crossing.role == "gray" and crossing.sanctioned}
    for crossing in crossings:
        if crossing.role == "memory" and crossing.sanctioned and crossing.kind not in STATIC_STORES:
            if (crossing.instance, crossing.sink.domain.key) not in pointer_into:
                crossing.sanctioned = False
                crossing.reason = "FIFO memory read without a synchronized pointer into the reading domain"

    # A store's data is still only in a domain into which the same store
    # synchronizes a request launched inside it, and a launch point that
    # feeds a synchronizer is a toggle, which no other logic may read.
    request_into = {(crossing.instance, crossing.sink.domain.key) for crossing in crossings
                    if crossing.kind in STATIC_STORES and crossing.role == "bit" and crossing.sanctioned
                    and crossing.source.cell is not None
                    and any(instance[0] == crossing.instance
                            for instance in netlist.sanctioned_instances(crossing.source.cell.scope))}
    toggles = {crossing.source_name for crossing in crossings
               if crossing.role in ("bit", "toggle", "gray") and crossing.sanctioned}
    for crossing in crossings:
        if crossing.kind in STATIC_STORES and crossing.role in ("memory", "static data") and crossing.sanctioned:
            if crossing.source_name in toggles:
                crossing.sanctioned = False
                crossing.reason = "store toggle read without its synchronizer"
            elif (crossing.instance, crossing.sink.domain.key) not in request_into:
                crossing.sanctioned = False
                crossing.reason = "store read without a synchronized request into the reading domain"
    return crossings


# SDF
def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_triple(text):
    values = [float(value) if value else None for value in text.strip("()").split(":")]
    if len(values) == 1:
        values = values * 3
    low = min(value for value in values if value is not None)
    high = max(value for value in values if value is not None)
    return low, high


class Sdf:
    def __init__(self, path):
        self.path = path
        self.cell_type = {}
        self.interconnect = defaultdict(list)   # (inst, pin) -> [((inst, pin), low, high)]
        self.interconnect_in = defaultdict(list)
        self.iopath = defaultdict(list)         # (inst, in pin) -> [(out pin, low, high)]
        self.iopath_in = defaultdict(list)      # (inst, out pin) -> [(in pin, low, high)]
        self.checks = defaultdict(list)         # (inst, data pin) -> [(clock pin, edge, setup, hold)]
        self.timescale = 1.0
        self._parse()

    def _parse(self):
        try:
            text = Path(self.path).read_text()
        except OSError as error:
            raise SignoffError(f"cannot read SDF {self.path}: {error}")
        scale = re.search(r"\(TIMESCALE\s+([\d.]+)\s*(ps|ns|us)\)", text)
        if scale:
            self.timescale = float(scale.group(1)) * {"ps": 1.0, "ns": 1000.0, "us": 1e6}[scale.group(2)]
        instance = None
        pin = r"((?:\\.|[^\s()\\])+)"
        triple = r"\(([-\d.:]*)\)"
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("(CELLTYPE"):
                current_type = line.split('"')[1]
            elif line.startswith("(INSTANCE"):
                instance = sdf_unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                self.cell_type[instance] = current_type
            elif line.startswith("(INTERCONNECT"):
                match = re.match(r"\(INTERCONNECT\s+" + pin + r"\s+" + pin + r"\s+" + triple, line)
                if not match:
                    continue
                source = split_sdf_pin(match.group(1))
                target = split_sdf_pin(match.group(2))
                low, high = parse_triple(match.group(3))
                low, high = low * self.timescale, high * self.timescale
                self.interconnect[source].append((target, low, high))
                self.interconnect_in[target].append((source, low, high))
            elif line.startswith("(IOPATH"):
                match = re.match(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + triple, line)
                if not match:
                    continue
                source = re.sub(r"^\((?:posedge|negedge)\s+(\S+)\)$", r"\1", match.group(1))
                low, high = parse_triple(match.group(3))
                low, high = low * self.timescale, high * self.timescale
                self.iopath[(instance, source)].append((match.group(2), low, high))
                self.iopath_in[(instance, match.group(2))].append((source, low, high))
            elif line.startswith("(SETUPHOLD"):
                match = re.match(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                                 + triple + r"\s+" + triple, line)
                if not match:
                    continue
                setup = tuple(value * self.timescale for value in parse_triple(match.group(4)))
                hold = tuple(value * self.timescale for value in parse_triple(match.group(5)))
                self.checks[(instance, match.group(1))].append((match.group(3), match.group(2), setup, hold))
        if not self.cell_type:
            raise SignoffError(f"{self.path} holds no SDF cells")


def split_sdf_pin(text):
    text = sdf_unescape(text)
    instance, _, pin = text.rpartition("/")
    return instance, pin


CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "SCLK", "ECLK"}


def sdf_propagate(sdf, starts, latest=True):
    # Latest or earliest arrival
    arrival = dict(starts)
    work = list(starts)
    while work:
        node = work.pop()
        time = arrival[node]
        for target, low, high in sdf.interconnect.get(node, ()):
            value = time + (high if latest else low)
            old = arrival.get(target)
            if old is None or (value > old if latest else value < old):
                arrival[target] = value
                work.append(target)
        if node[1] in CLOCK_PINS:
            continue
        for out_pin, low, high in sdf.iopath.get(node, ()):
            target = (node[0], out_pin)
            value = time + (high if latest else low)
            old = arrival.get(target)
            if old is None or (value > old if latest else value < old):
                arrival[target] = value
                work.append(target)
    return arrival


# ROUTED DELAYS
class RoutedNames:
    # Maps pins of the synthesized netlist onto the routed one, by instance
    # name where nextpnr kept it and through net names where it renamed cells.
    def __init__(self, routed, sdf):
        self.routed = routed
        self.sdf = sdf
        self.by_name = {}
        if routed is not None:
            for bit, names in routed.bit_names.items():
                for label, _ in names:
                    self.by_name.setdefault(".".join(label), bit)

    def _routed_bit(self, netlist, bit):
        for label, _ in netlist.bit_names.get(bit, []):
            routed_bit = self.by_name.get(".".join(label))
            if routed_bit is not None:
                return routed_bit
        return None

    def sink_pins(self, netlist, cell, port, bit):
        if cell.type == "TRELLIS_FF" and cell.name in self.sdf.cell_type:
            group = ["LSR"] if port == "LSR" else ["DI", "M", "CE"]
            return [(cell.name, pin) for pin in group]
        if cell.name in self.sdf.cell_type:
            return [(cell.name, port)]
        routed_bit = self._routed_bit(netlist, bit) if self.routed is not None else None
        if routed_bit is None:
            return []
        return [(sink.name, sink_port) for sink, sink_port, _ in self.routed.sinks.get(routed_bit, ())]

    def clock_outputs(self, instance, ports=None):
        start = []
        for pin in CLOCK_PINS:
            for out_pin, _, high in self.sdf.iopath.get((instance, pin), ()):
                if ports is None or out_pin in ports:
                    start.append(((instance, out_pin), high))
        return start

    def source_pins(self, netlist, source, bit):
        cell = source.cell
        if cell is None:
            pad = f"{source.outputs[0]}$tr_io"
            return [((pad, "O"), 0.0)] if pad in self.sdf.cell_type else []
        if source.clock_pin is None:
            return [((cell.name, port), 0.0) for port in source.outputs]
        if cell.name in self.sdf.cell_type:
            return self.clock_outputs(cell.name)
        if cell.type in ("TRELLIS_DPR16X4", "DPR16X4C"):
            # The LUT RAM becomes slices named after it, and its
            # write-clock-to-output time is added as an allowance.
            prefix = cell.name + "$"
            return [((instance, pin), LUT_RAM_WRITE_ALLOWANCE_PS)
                    for instance in self.sdf.cell_type if instance.startswith(prefix)
                    for pin in ("F", "OFX")]
        routed_bit = self._routed_bit(netlist, bit) if self.routed is not None else None
        if routed_bit is None or routed_bit not in self.routed.driver:
            return []
        driver, driver_port, _ = self.routed.driver[routed_bit]
        return self.clock_outputs(driver.name, {driver_port})


def attach_delays(crossings, netlist, sdf, routed):
    names = RoutedNames(routed, sdf)
    by_source = defaultdict(list)
    for crossing in crossings:
        if crossing.port == "block RAM":
            continue
        by_source[crossing.source_name].append(crossing)
    missing = []
    for source_name, group in by_source.items():
        source = group[0].source
        starts = names.source_pins(netlist, source, group[0].source_bit)
        if not starts:
            missing.extend(group)
            continue
        initial = {}
        for pin, delay in starts:
            initial[pin] = max(delay, initial.get(pin, delay))
        arrival = sdf_propagate(sdf, initial)
        for crossing in group:
            pins = names.sink_pins(netlist, crossing.sink.cell, crossing.port,
                                   crossing.sink.cell.bit(crossing.port))
            times = [arrival[pin] for pin in pins if pin in arrival]
            if times:
                crossing.delay = max(times)
            else:
                missing.append(crossing)
    return missing


def bound_for(crossing):
    rule = ROLE_BOUNDS.get(crossing.role)
    if rule is None or crossing.source.domain.name in (PIN_DOMAIN, ASYNC_DOMAIN):
        return None
    which, factor = rule
    source = crossing.source.domain.period
    destination = crossing.sink.domain.period
    if which == "min":
        periods = [period for period in (source, destination) if period]
        if crossing.source.domain.name in (PIN_DOMAIN, ASYNC_DOMAIN):
            periods = [destination] if destination else []
        if len(periods) < (1 if crossing.source.domain.name in (PIN_DOMAIN, ASYNC_DOMAIN) else 2):
            return None
        return factor * min(periods)
    period = source if which == "source" else destination
    return factor * period if period else None


# REPORT
def summarize(crossings):
    rows = {}
    for crossing in crossings:
        key = (crossing.source.domain.name, crossing.sink.domain.name, crossing.kind,
               crossing.instance, crossing.role, crossing.sanctioned)
        row = rows.setdefault(key, {"count": 0, "delay": None, "low": None, "bound": crossing.bound,
                                    "reason": crossing.reason, "example": crossing, "over": 0})
        row["count"] += 1
        if crossing.delay is not None:
            row["delay"] = crossing.delay if row["delay"] is None else max(row["delay"], crossing.delay)
            row["low"] = crossing.delay if row["low"] is None else min(row["low"], crossing.delay)
            if crossing.bound is not None and crossing.delay > crossing.bound:
                row["over"] += 1
    return rows


def format_ns(value):
    return "" if value is None else f"{value / 1000:.2f}"


def table_rows(rows, routed=True):
    out = []
    for key in sorted(rows, key=lambda key: (not key[5], key[0], key[1], key[3], key[4])):
        source, destination, kind, instance, role, sanctioned = key
        row = rows[key]
        skew = "" if row["delay"] is None or row["count"] < 2 or role != "gray" else format_ns(row["delay"] - row["low"])
        if not sanctioned:
            status = "UNSANCTIONED"
        elif row["over"]:
            status = "OVER BOUND"
        elif row["example"].port == "block RAM":
            status = "inside RAM"
        elif not routed:
            status = "sanctioned"
        elif row["delay"] is None:
            status = "no delay"
        elif row["bound"] is None and source in (PIN_DOMAIN, ASYNC_DOMAIN):
            status = "ok, no clock"
        else:
            status = "ok"
        out.append([source, destination, kind, instance or "(top)", role, str(row["count"]),
                    format_ns(row["delay"]), skew, format_ns(row["bound"]), status])
    return out


HEADER = ["From", "To", "Cell", "Instance", "Path", "Count", "Worst (ns)", "Skew (ns)", "Bound (ns)", "Result"]


def print_table(rows, stream):
    widths = [max(len(HEADER[i]), *(len(row[i]) for row in rows)) if rows else len(HEADER[i]) for i in range(len(HEADER))]
    stream.write("  ".join(HEADER[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip() + "\n")
    for row in rows:
        stream.write("  ".join(row[i].ljust(widths[i]) for i in range(len(HEADER))).rstrip() + "\n")


def condense(rows):
    # Merge indexed copies
    merged = {}
    order = []
    for row in rows:
        pattern = re.sub(r"\[\d+\]", "[*]", row[3])
        direction = tuple(re.sub(r"\d+$", "", domain) for domain in row[:2])
        key = (pattern, row[2], row[4], row[9], direction)
        if key not in merged:
            merged[key] = {"from": [], "to": [], "count": 0, "delay": None, "skew": None, "bound": set()}
            order.append(key)
        entry = merged[key]
        for field, value in (("from", row[0]), ("to", row[1])):
            if value not in entry[field]:
                entry[field].append(value)
        entry["count"] += int(row[5])
        for field, value in (("delay", row[6]), ("skew", row[7])):
            if value:
                entry[field] = value if entry[field] is None else max(entry[field], value, key=float)
        if row[8]:
            entry["bound"].add(row[8])
    out = []
    for key in order:
        entry = merged[key]
        bounds = sorted(entry["bound"], key=float)
        out.append([", ".join(entry["from"]), ", ".join(entry["to"]), key[1], key[0], key[2], str(entry["count"]),
                    entry["delay"] or "", entry["skew"] or "", " to ".join([bounds[0], bounds[-1]]) if len(bounds) > 1 else "".join(bounds),
                    key[3]])
    out.sort(key=lambda row: (row[9] == "UNSANCTIONED", row[0], row[1], row[3], row[4]))
    return out


def write_rst(rows, path):
    # Empty columns dropped
    keep = [index for index in range(len(HEADER)) if index < 6 or any(row[index] for row in rows)]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for number, row in enumerate([HEADER] + rows):
        cells = [row[index] for index in keep]
        if number:
            cells[3] = f"``{cells[3]}``"
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    Path(path).write_text("\n".join(lines) + "\n")


def parse_assignments(items, convert=str):
    result = {}
    for item in items or []:
        name, _, value = item.rpartition("=")
        if not name:
            raise SignoffError(f"expected NAME=VALUE, got {item}")
        result[name] = convert(value)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Clock-domain crossings of a Yosys ECP5 netlist and their routed delays.")
    parser.add_argument("netlist", help="synthesized Yosys JSON, flattened or hierarchical")
    parser.add_argument("--top")
    parser.add_argument("--lpf", help="LPF with the FREQUENCY of each clock pin")
    parser.add_argument("--sdf", help="routed SDF from nextpnr --sdf")
    parser.add_argument("--routed", help="routed JSON from nextpnr --write, to map renamed I/O cells")
    parser.add_argument("--frequency", action="append", metavar="CLOCK=MHZ", help="frequency of a clock the tool cannot derive")
    parser.add_argument("--alias", action="append", metavar="NET=NAME", help="shorter name for a clock in the table")
    parser.add_argument("--rst", help="write the table as an RST list-table")
    parser.add_argument("--json", help="write every crossing path as JSON")
    parser.add_argument("--source-root", help="where the src paths of the netlist are relative to")
    parser.add_argument("--detail", action="store_true", help="list every failing path")
    parser.add_argument("--condense", action="store_true", help="merge rows of instances that differ only in their indices")
    args = parser.parse_args(argv)

    try:
        netlist = Netlist(args.netlist, args.top, args.source_root)
        clocks = Clocks(netlist, args.lpf, parse_assignments(args.frequency, float), parse_assignments(args.alias))
        design = Design(netlist, clocks)
        crossings = find_crossings(design)
        for crossing in crossings:
            crossing.bound = bound_for(crossing)
        missing = []
        sdf = None
        if args.sdf:
            sdf = Sdf(args.sdf)
            routed = Netlist(args.routed, source_root=args.source_root) if args.routed else None
            missing = attach_delays(crossings, netlist, sdf, routed)
    except SignoffError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    out = sys.stdout
    out.write(f"Clock domains of {netlist.top_name}:\n")
    used = {crossing.source.domain.key for crossing in crossings} | {crossing.sink.domain.key for crossing in crossings}
    used |= {endpoint.domain.key for endpoint in design.endpoints}
    for domain in sorted((clocks.domains[key] for key in used), key=lambda domain: domain.name):
        if domain.key[0] == "constant":
            continue
        frequency = f"{domain.frequency:.3f} MHz" if domain.frequency else "unknown frequency"
        family = "" if domain.parent is None else f", divided from {domain.parent.name}"
        out.write(f"  {domain.name}: {frequency}{family}\n")
    out.write("\n")
    rows = table_rows(summarize(crossings), routed=sdf is not None)
    if args.condense:
        rows = condense(rows)
    print_table(rows, out)

    errors = 0
    unsanctioned = [crossing for crossing in crossings if not crossing.sanctioned]
    if unsanctioned:
        out.write(f"\n{len(unsanctioned)} unsanctioned crossing paths:\n")
        for crossing in unsanctioned[: None if args.detail else 40]:
            out.write(f"  {crossing.source.domain.name} -> {crossing.sink.domain.name}: "
                      f"{crossing.source_name} -> {crossing.sink.cell.name}.{crossing.port} ({crossing.reason})\n")
        if len(unsanctioned) > 40 and not args.detail:
            out.write(f"  ... {len(unsanctioned) - 40} more, --detail lists them all\n")
        errors += len(unsanctioned)
    # Logic that combines several launch points in front of a synchronizer can
    # glitch, and the synchronizer may catch the glitch.
    glued = [crossing for crossing in crossings if crossing.sanctioned and crossing.role in ("bit", "toggle", "gray")
             and crossing.fan_in > 1]
    if glued:
        out.write(f"\nwarning: {len(glued)} synchronizer inputs combine several launch points of one domain:\n")
        for crossing in glued[:20]:
            out.write(f"  {crossing.source_name} -> {crossing.sink.cell.name} ({crossing.fan_in} sources)\n")
    if sdf is not None:
        unbounded = [crossing for crossing in crossings if crossing.sanctioned and crossing.port != "block RAM"
                     and crossing.bound is None and crossing.source.domain.name not in (PIN_DOMAIN, ASYNC_DOMAIN)]
        over = [crossing for crossing in crossings if crossing.delay is not None and crossing.bound is not None
                and crossing.delay > crossing.bound]
        if over:
            out.write(f"\n{len(over)} crossing paths exceed their bound:\n")
            for crossing in sorted(over, key=lambda item: item.bound - item.delay)[:40]:
                out.write(f"  {crossing.source_name} -> {crossing.sink.cell.name}.{crossing.port}: "
                          f"{crossing.delay / 1000:.2f} ns, bound {crossing.bound / 1000:.2f} ns ({crossing.role})\n")
            errors += len(over)
        checked = [crossing for crossing in missing if crossing.sanctioned]
        if checked:
            out.write(f"\n{len(checked)} crossing paths have no routed delay in the SDF:\n")
            for crossing in checked[:20]:
                out.write(f"  {crossing.source_name} -> {crossing.sink.cell.name}.{crossing.port}\n")
            errors += len(checked)
        if unbounded:
            out.write(f"\n{len(unbounded)} crossing paths have no bound because a clock frequency is unknown "
                      "(give --lpf or --frequency):\n")
            for crossing in unbounded[:20]:
                out.write(f"  {crossing.source.domain.name} -> {crossing.sink.domain.name}: {crossing.sink.cell.name}\n")
            errors += len(unbounded)
        if any(crossing.role == "memory" and crossing.port != "block RAM" for crossing in crossings):
            out.write(f"\nnote: LUT RAM reads include an assumed {LUT_RAM_WRITE_ALLOWANCE_PS / 1000:.1f} ns "
                      "write-clock-to-output time, which nextpnr's timing data lacks.\n")
        if any(crossing.port == "block RAM" for crossing in crossings):
            out.write("note: block RAM crossings lie inside the RAM and have no routed path to check.\n")
    else:
        out.write("\nnote: routed delays not checked (no --sdf).\n")
    for warning in sorted(set(clocks.warnings))[:20]:
        out.write(f"warning: {warning}\n")

    if args.rst:
        write_rst(rows, args.rst)
    if args.json:
        Path(args.json).write_text(json.dumps([{
            "source_domain": crossing.source.domain.name, "destination_domain": crossing.sink.domain.name,
            "kind": crossing.kind, "instance": crossing.instance, "role": crossing.role,
            "source": crossing.source_name, "sink": crossing.sink.cell.name, "port": crossing.port,
            "sanctioned": crossing.sanctioned, "reason": crossing.reason,
            "delay_ps": crossing.delay, "bound_ps": crossing.bound} for crossing in crossings], indent=1))

    total = len(crossings)
    if errors:
        out.write(f"\nFAIL: {total} crossing paths, {errors} errors\n")
        return 1
    out.write(f"\nPASS: {total} crossing paths, all sanctioned" + (", all within their bounds" if sdf else "") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
