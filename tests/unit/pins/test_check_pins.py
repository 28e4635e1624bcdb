import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[3]
LPF = REPO / "constraints" / "vihren_fh.lpf"
CHECK = REPO / "tools" / "check_pins.py"
BUILD = REPO / "build" / "io" / "pins"
SKELETON_SOURCES = [
    "rtl/common/sync_bit.sv", "rtl/common/reset_sync.sv", "rtl/top/clocks.sv",
    "rtl/top/clock_monitor.sv", "rtl/top/reset_control.sv", "rtl/top/skeleton_top.sv",
]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    """Port list of the skeleton top, which carries the real top-level ports."""
    output = tmp_path_factory.mktemp("pins") / "skeleton_ports.json"
    script = ("read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v --empty-blackboxes "
              + " ".join(SKELETON_SOURCES)
              + f" --top skeleton_top; hierarchy -top skeleton_top; write_json {output}")
    subprocess.run(["yosys", "-q", "-p", script], cwd=REPO, check=True)
    return output


def run_check(lpf, netlist):
    result = subprocess.run([sys.executable, str(CHECK), str(lpf), str(netlist)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def bad_copy(name, edit):
    text = LPF.read_text()
    changed = edit(text)
    assert changed != text, "the planted fault did not change the LPF"
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / name
    path.write_text(changed)
    return path


def test_real_lpf_passes(netlist):
    status, log = run_check(LPF, netlist)
    assert status == 0, log
    assert "PASS, 102 ports" in log


def test_pin_moved_into_another_bank(netlist):
    # feed_rxd[0] (bank 0, 2.5 V) moved onto a free bank 2 pin, which is a 3.3 V bank
    path = bad_copy("moved_bank.lpf", lambda t: re.sub(
        r'(LOCATE COMP "feed_rxd\[0\]" SITE )"\w+"', r'\1"F22"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "bank 2 needs more than one VCCIO" in log


def test_missing_io_type(netlist):
    path = bad_copy("missing_io_type.lpf", lambda t: re.sub(
        r'IOBUF PORT "led\[3\]" IO_TYPE=LVCMOS33;\n', "", t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "led[3] has no IO_TYPE" in log


def test_missing_locate(netlist):
    path = bad_copy("missing_locate.lpf", lambda t: re.sub(
        r'LOCATE COMP "mgmt_mdc" SITE "\w+";\n', "", t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "mgmt_mdc has no LOCATE" in log


def test_site_used_twice(netlist):
    site = re.search(r'LOCATE COMP "led\[0\]" SITE "(\w+)"', LPF.read_text()).group(1)
    path = bad_copy("used_twice.lpf", lambda t: re.sub(
        r'(LOCATE COMP "led\[1\]" SITE )"\w+"', rf'\1"{site}"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert f"{site} is used by both" in log


def test_lvds_on_b_pin(netlist):
    # the B pin of link0_data[0]'s pair, which is also its complement
    path = bad_copy("lvds_b_pin.lpf", lambda t: re.sub(
        r'(LOCATE COMP "link0_data\[0\]" SITE )"\w+"', r'\1"M1"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "needs an A pin" in log


def test_lvds_in_top_bank(netlist):
    path = bad_copy("lvds_top_bank.lpf", lambda t: re.sub(
        r'(LOCATE COMP "link1_clock" SITE )"\w+"', r'\1"B13"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "link1_clock: differential" in log


def test_site_not_in_package(netlist):
    path = bad_copy("no_such_pin.lpf", lambda t: re.sub(
        r'(LOCATE COMP "feed_mdc" SITE )"\w+"', r'\1"Z99"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "Z99 is not a pin of CABGA554" in log


def test_port_in_configuration_bank(netlist):
    path = bad_copy("config_bank.lpf", lambda t: re.sub(
        r'(LOCATE COMP "feed_mdc" SITE )"\w+"', r'\1"AA1"', t))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "configuration bank" in log


def test_declared_vccio_disagrees(netlist):
    path = bad_copy("declared_vccio.lpf", lambda t: t.replace("BANK 4 VCCIO 2.5 V;", "BANK 4 VCCIO 3.3 V;"))
    status, log = run_check(path, netlist)
    assert status != 0
    assert "bank 4 is declared 3.3 V" in log


def test_netlist_with_an_unplaced_port(netlist):
    design = json.loads(Path(netlist).read_text())
    top = design["modules"]["skeleton_top"]
    top["ports"]["spare_pin"] = {"direction": "output", "bits": [9999]}
    path = Path(netlist).with_name("extra_port.json")
    path.write_text(json.dumps(design))
    status, log = run_check(LPF, path)
    assert status != 0
    assert "spare_pin has no LOCATE" in log


def test_lpf_is_generated_by_pinplan(tmp_path):
    output = tmp_path / "regenerated.lpf"
    subprocess.run([sys.executable, str(REPO / "tools" / "pinplan.py"), "--output", str(output)],
                   check=True, capture_output=True)
    assert output.read_text() == LPF.read_text(), "the committed LPF differs from the pin plan"


# PULL-UPS
# Inputs that the board may leave floating: the board reset, the MDIO lines and the PHY interrupts.
PULLED_UP = ("board_reset_n", "feed_mdio", "mgmt_mdio", "feed_phy_interrupt_n", "mgmt_phy_interrupt_n")
IOBUF = re.compile(r'IOBUF PORT "([^"]+)"((?:\s+\w+=[^\s;]+)*);')


def pulled_up_bits(netlist):
    ports = json.loads(Path(netlist).read_text())["modules"]["skeleton_top"]["ports"]
    bits = []
    for name in PULLED_UP:
        port = ports[name]
        if len(port["bits"]) == 1 and "offset" not in port:
            bits.append(name)
        else:
            bits += [f"{name}[{port.get('offset', 0) + bit}]" for bit in range(len(port["bits"]))]
    return bits


def iobuf_settings(text):
    return {match.group(1): dict(item.split("=", 1) for item in match.group(2).split())
            for match in IOBUF.finditer(text)}


def test_floating_inputs_have_pull_ups(netlist):
    settings = iobuf_settings(LPF.read_text())
    bits = pulled_up_bits(netlist)
    assert len(bits) == 8, bits
    missing = [bit for bit in bits if settings.get(bit, {}).get("PULLMODE") != "UP"]
    assert not missing, f"no PULLMODE=UP in the committed LPF on {', '.join(missing)}"


@pytest.mark.parametrize("port", ["feed_phy_interrupt_n[2]", "board_reset_n"])
def test_missing_pull_up(netlist, tmp_path, port):
    # Every other pulled-up input keeps or gains its pull-up, so the one port left without is the only fault.
    bits = pulled_up_bits(netlist)

    def edit(match):
        name, settings = match.group(1), re.sub(r"\s+PULLMODE=\S+", "", match.group(2))
        if name not in bits:
            return match.group(0)
        return f'IOBUF PORT "{name}"{settings}{"" if name == port else " PULLMODE=UP"};'

    text = IOBUF.sub(edit, LPF.read_text())
    settings = iobuf_settings(text)
    assert "PULLMODE" not in settings[port]
    assert all(settings[bit].get("PULLMODE") == "UP" for bit in bits if bit != port)
    path = tmp_path / "missing_pull_up.lpf"
    path.write_text(text)

    status, log = run_check(path, netlist)
    assert status == 1, log
    assert any(port in line and "PULLMODE=UP" in line for line in log.splitlines()), log
    errors = [line for line in log.splitlines() if line.startswith("check_pins:") and "FAIL" not in line]
    assert all(port in line for line in errors), log
