#!/usr/bin/env python3
"""Check an LPF against the top-level ports of a Yosys JSON netlist and the package."""

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO_OF = {
    "LVCMOS33": "3.3", "LVCMOS33D": "3.3", "LVTTL33": "3.3",
    "LVCMOS25": "2.5", "LVCMOS25D": "2.5", "LVDS": "2.5", "LVDS25": "2.5",
    "LVCMOS18": "1.8", "LVCMOS18D": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2",
}
DIFFERENTIAL = {"LVDS", "LVDS25", "LVCMOS33D", "LVCMOS25D", "LVCMOS18D"}
DIFFERENTIAL_BANKS = {2, 3, 6, 7}

# Inputs that may float on the board, every bit pulled up
PULL_UP_PORTS = ("board_reset_n", "feed_mdio", "mgmt_mdio", "feed_phy_interrupt_n", "mgmt_phy_interrupt_n")
CONFIGURATION_BANK = 8


# INPUTS

def load_package(iodb_path):
    database = json.loads(Path(iodb_path).read_text())
    metadata = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        info = metadata[(location["col"], location["row"], location["pio"])]
        pins[name] = dict(location, bank=info["bank"], name=name)
    return pins


def load_ports(netlist_path, top):
    modules = json.loads(Path(netlist_path).read_text())["modules"]
    if top is None:
        tops = [name for name, module in modules.items()
                if "1" in str(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise SystemExit(f"check_pins: cannot tell the top module ({tops}), give --top")
        top = tops[0]
    if top not in modules:
        raise SystemExit(f"check_pins: module {top} is not in {netlist_path}")
    names = []
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and "offset" not in port and not port.get("upto"):
            names.append(name)
        else:
            names += [f"{name}[{offset + bit}]" for bit in range(width)]
    return top, names


def parse_lpf(path):
    text = Path(path).read_text()
    text = re.sub(r"(#|//)[^\n]*", "", text)
    locate, io_type, pull_mode, bank_vccio, frequency = {}, {}, {}, {}, []
    errors = []
    for statement in (s.strip() for s in text.split(";")):
        if not statement:
            continue
        words = statement.split()
        keyword = words[0].upper()
        if keyword == "LOCATE":
            match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
            if not match:
                errors.append(f"unreadable LOCATE: {statement}")
                continue
            if match.group(1) in locate:
                errors.append(f"{match.group(1)} is located twice")
            locate[match.group(1)] = match.group(2)
        elif keyword == "IOBUF":
            match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)*)', statement)
            if not match:
                errors.append(f"unreadable IOBUF: {statement}")
                continue
            settings = dict(item.split("=", 1) for item in match.group(2).split())
            if "IO_TYPE" in settings:
                io_type[match.group(1)] = settings["IO_TYPE"]
            if "PULLMODE" in settings:
                pull_mode[match.group(1)] = settings["PULLMODE"].upper()
        elif keyword == "BANK":
            match = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V", statement)
            if not match:
                errors.append(f"unreadable BANK: {statement}")
                continue
            bank_vccio[int(match.group(1))] = f"{float(match.group(2)):.1f}"
        elif keyword == "FREQUENCY":
            match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+[\d.]+\s+MHZ', statement,
                                 re.IGNORECASE)
            if not match:
                errors.append(f"unreadable FREQUENCY: {statement}")
                continue
            if match.group(1).upper() == "PORT":
                frequency.append(match.group(2))
        else:
            errors.append(f"unknown statement: {statement}")
    return locate, io_type, pull_mode, bank_vccio, frequency, errors


# CHECKS

def check(lpf_path, netlist_path, top, iodb_path):
    pins = load_package(iodb_path)
    top, ports = load_ports(netlist_path, top)
    locate, io_type, pull_mode, bank_vccio, frequency, errors = parse_lpf(lpf_path)

    port_set = set(ports)
    for port in ports:
        if port not in locate:
            errors.append(f"{port} has no LOCATE")
        if port not in io_type:
            errors.append(f"{port} has no IO_TYPE")
    for name in sorted((set(locate) | set(io_type) | set(frequency)) - port_set):
        errors.append(f"{name} is constrained but is not a port of {top}")

    for base in PULL_UP_PORTS:
        bits = [port for port in ports if port.split("[")[0] == base]
        if not bits:
            errors.append(f"{base} should be pulled up but is not a port of {top}")
        for port in bits:
            if pull_mode.get(port) != "UP":
                errors.append(f"{port} has no PULLMODE=UP")

    owner = {}
    supplies = {}
    for port, site in sorted(locate.items()):
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: {site} is not a pin of {PACKAGE}")
            continue
        claimed = [site]
        standard = io_type.get(port)
        if standard is not None and standard not in VCCIO_OF:
            errors.append(f"{port}: unknown I/O type {standard}")
        if standard in DIFFERENTIAL:
            if pin["bank"] not in DIFFERENTIAL_BANKS or pin["pio"] != "A":
                errors.append(f"{port}: differential {standard} on {site} "
                              f"(bank {pin['bank']}, pin {pin['pio']}), needs an A pin of banks 2, 3, 6 or 7")
            complement = [p["name"] for p in pins.values()
                          if (p["col"], p["row"], p["pio"]) == (pin["col"], pin["row"], "B")]
            if not complement:
                errors.append(f"{port}: {site} has no B pin for its complement")
            claimed += complement
        for used in claimed:
            if used in owner:
                errors.append(f"{used} is used by both {owner[used]} and {port}")
            owner[used] = port
        if pin["bank"] == CONFIGURATION_BANK:
            errors.append(f"{port}: {site} is in the configuration bank {CONFIGURATION_BANK}")
        if standard in VCCIO_OF:
            supplies.setdefault(pin["bank"], {}).setdefault(VCCIO_OF[standard], []).append(port)

    for bank, by_voltage in sorted(supplies.items()):
        if len(by_voltage) > 1:
            detail = ", ".join(f"{volts} V ({by_voltage[volts][0]})" for volts in sorted(by_voltage))
            errors.append(f"bank {bank} needs more than one VCCIO: {detail}")
        declared = bank_vccio.get(bank)
        if declared is not None and declared not in by_voltage:
            errors.append(f"bank {bank} is declared {declared} V but its ports need "
                          f"{', '.join(sorted(by_voltage))} V")
    return top, ports, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("netlist", help="Yosys JSON netlist holding the top module")
    parser.add_argument("--top", help="top module name (default: the module marked top)")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    top, ports, errors = check(args.lpf, args.netlist, args.top, args.iodb)
    for error in errors:
        print(f"check_pins: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors in {args.lpf} against {top}")
        return 1
    print(f"check_pins: PASS, {len(ports)} ports of {top} in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
