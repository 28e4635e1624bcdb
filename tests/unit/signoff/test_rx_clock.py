import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests/cases/signoff"
sys.path.insert(0, str(ROOT / "tools"))

import rx_clock_check  # noqa: E402

PORTS = r'"(feed_rxc|feed_rxd|feed_rx_ctl|mgmt_rxc|mgmt_rxd|mgmt_rx_ctl|led\[[0-4]\])'


def run(command):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def place_and_route(out, name, floorplan=None):
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
               "--json", str(out / "flat.json"), "--lpf", str(out / "case.lpf"),
               "--seed", "1", "--placer", "static", "--router", "router2",
               "--sdf", str(out / f"{name}.sdf"), "--write", str(out / f"{name}.json"),
               "-l", str(out / f"{name}.log"), "-q"]
    if floorplan:
        command += ["--pre-place", str(floorplan)]
    return run(command)


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    # The receive pins of the card's own LPF, so the case has the pinout of the design.
    out = tmp_path_factory.mktemp("rx_clock")
    lines = (ROOT / "constraints/vihren_fh.lpf").read_text().splitlines()
    (out / "case.lpf").write_text("\n".join(line for line in lines
                                            if line.startswith("BANK") or re.search(PORTS, line)) + "\n")
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v --empty-blackboxes rtl/mac/rgmii_rx.sv "
              f"{CASE / 'rx_clock_case.sv'} --top rx_clock_case; synth_ecp5 -top rx_clock_case; "
              f"write_json {out / 'flat.json'}")
    result = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    assert result.returncode == 0, result.stdout + result.stderr
    locked = place_and_route(out, "locked", ROOT / "syn/floorplan.py")
    assert locked.returncode == 0, locked.stdout + locked.stderr
    assert "feed_rxc[3] routed to X67/Y0/TDCC8 through 9 fixed pips" in locked.stdout
    free = place_and_route(out, "free")
    assert free.returncode == 0, free.stderr
    return out


def check(out, name="locked", netlist=None, routed=None, sdf=None, *extra):
    return run([sys.executable, "tools/rx_clock_check.py", str(netlist or out / "flat.json"),
                "--routed", str(routed or out / f"{name}.json"), "--sdf", str(sdf or out / f"{name}.sdf"), *extra])


def row(output, clock):
    found = re.search(rf"^{re.escape(clock)}\s.*$", output, re.M)
    assert found, output
    return found.group(0).split()


def edit_text(out, source, name, pattern, replace, count=1):
    text = (out / source).read_text()
    edited, found = re.subn(pattern, replace, text, count=count, flags=re.M)
    assert found == count, f"pattern {pattern} matched {found} times"
    (out / name).write_text(edited)
    return out / name


def set_delay_values(document, pins, value):
    # DEL_VALUE of the DELAYG cells on the pins (netlist) or of their I/O logic (routed design)
    module = next(module for module in document["modules"].values() if module.get("attributes", {}).get("top"))
    port_bits = {}
    for port, data in module["ports"].items():
        for index, bit in enumerate(data["bits"]):
            port_bits[f"{port}[{index}]" if len(data["bits"]) > 1 else port] = bit
    bits = {port_bits[pin] for pin in pins}
    pads = {cell["connections"]["O"][0] for cell in module["cells"].values()
            if cell["type"] == "TRELLIS_IO" and cell["connections"]["B"][0] in bits}
    changed = 0
    for cell in module["cells"].values():
        if cell["type"] == "DELAYG" and cell["connections"]["A"][0] in bits:
            cell["parameters"]["DEL_VALUE"] = format(value, "032b")
            changed += 1
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and cell["connections"]["PADDI"][0] in pads:
            cell["parameters"]["DELAY.DEL_VALUE"] = format(value, "032b")
            changed += 1
    assert changed == len(pins)


LINE0_PINS = ["feed_rxd[0]", "feed_rxd[1]", "feed_rxd[2]", "feed_rxd[3]", "feed_rx_ctl[0]"]


# ROUTES AND MARGINS OF THE CASE
def test_fixed_route_and_dedicated_paths_pass(case):
    result = check(case)
    assert result.returncode == 0, result.stdout
    assert "PASS: 5 receive clocks" in result.stdout
    for clock in ("feed_rxc[0]", "feed_rxc[1]", "feed_rxc[2]", "mgmt_rxc"):
        fields = row(result.stdout, clock)
        assert fields[3:6] == ["dedicated,", "6", "wires"], fields
        assert fields[6] == "0.250" and fields[7] == "0.150" and fields[8] == "43", fields
        assert fields[9:] == ["0.35", "0.34", "ok"], fields


def test_line3_takes_its_fixed_route_and_own_setting(case):
    result = check(case)
    fields = row(result.stdout, "feed_rxc[3]")
    assert fields[1:6] == ["E13", "X67/Y0/TDCC8", "fixed,", "10", "wires"], fields
    assert fields[6:10] == ["0.557", "to", "0.605", "0.150"], fields
    assert fields[10:] == ["56", "0.29", "0.26", "ok"], fields
    assert ("feed_rxc[3]: X69/Y0/JPADDIA_PIO -> X69/Y0/JDIA -> X69/Y1/JQ0 -> X69/Y1/H01W0100 -> X65/Y1/H06W0303 "
            "-> X62/Y1/H01W0100 -> X61/Y1/JD7 -> X0/Y0/G_JTLQPCLKCIB0") in result.stdout


def test_route_left_to_the_router_fails(case):
    # Without the floorplan's fixed route, line 3 goes to the first free DCC through the fabric.
    result = check(case, "free")
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[3\]: DCC at X67/Y0/TDCC\d+, the floorplan fixes it at X67/Y0/TDCC8$",
                     result.stdout, re.M), result.stdout
    assert "fail: feed_rxc[3]: the route leaves the floorplan's fixed route at pip" in result.stdout
    assert "FAIL: 1 of 5 receive clocks fail" in result.stdout


def test_general_routing_fails_where_the_dedicated_path_is_required(case, tmp_path):
    floorplan = tmp_path / "floorplan.py"
    floorplan.write_text("fixed_clock_routes = {}\n")
    result = check(case, "locked", None, None, None, "--floorplan", str(floorplan))
    assert result.returncode == 1, result.stdout
    assert ("fail: feed_rxc[3]: general routing between the pad and the clock tree: X69/Y0/JDIA, X69/Y1/JQ0"
            in result.stdout), result.stdout
    assert row(result.stdout, "feed_rxc[3]")[3] == "general,"


def test_slow_clock_route_fails_hold(case):
    # The pad of line 0 reaches its DCCA 1.0 ns late: D grows by 0.75 ns.
    sdf = edit_text(case, "locked.sdf", "slow_clock.sdf",
                    r"(\(INTERCONNECT feed_rxc\\\[0\\\]\\\$tr_io/O \S+/CLKI )\(250:250:250\) \(250:250:250\)",
                    r"\g<1>(1000:1000:1000) (1000:1000:1000)")
    result = check(case, sdf=sdf)
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[0\]: hold margin -0\.41 ns at ", result.stdout, re.M), result.stdout
    assert row(result.stdout, "feed_rxc[1]")[-1] == "ok"


def test_slow_data_pad_fails_setup(case):
    sdf = edit_text(case, "locked.sdf", "slow_data.sdf",
                    r"(\(INTERCONNECT feed_rxd\\\[5\\\]\\\$tr_io/O \S+/PADDI )\(50:50:50\) \(50:50:50\)",
                    r"\g<1>(750:750:750) (750:750:750)")
    result = check(case, sdf=sdf)
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[1\]: set-up margin -0\.3\d ns at feed_rxd\[5\]$", result.stdout, re.M), \
        result.stdout


def test_zero_delay_setting_fails_hold(case):
    for name in ("flat", "locked"):
        document = json.loads((case / f"{name}.json").read_text())
        set_delay_values(document, LINE0_PINS, 0)
        (case / f"{name}_zero.json").write_text(json.dumps(document))
    result = check(case, "locked", case / "flat_zero.json", case / "locked_zero.json")
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[0\]: hold margin -0\.5\d ns", result.stdout, re.M), result.stdout
    fields = row(result.stdout, "feed_rxc[0]")
    assert fields[-4:] == ["0", "1.59", fields[-2], "FAIL"], fields


def test_setting_that_differs_from_the_routed_design_fails(case):
    document = json.loads((case / "flat.json").read_text())
    set_delay_values(document, ["feed_rxd[13]"], 43)
    (case / "flat_line3_43.json").write_text(json.dumps(document))
    result = check(case, netlist=case / "flat_line3_43.json")
    assert result.returncode == 1, result.stdout
    assert re.search(r"fail: feed_rxc\[3\]: feed_rxd\[13\]: \S+ has DEL_VALUE 43, the routed design 56", result.stdout)


def test_pad_with_a_second_load_fails(case):
    document = json.loads((case / "locked.json").read_text())
    module = document["modules"]["top"]
    pad = next(cell for cell in module["cells"].values()
               if cell["type"] == "TRELLIS_IO" and cell["attributes"].get("LOC") == "E11")
    monitor = next(cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF")
    monitor["connections"]["MONITOR"] = pad["connections"]["O"]
    monitor["port_directions"]["MONITOR"] = "input"
    (case / "second_load.json").write_text(json.dumps(document))
    result = check(case, routed=case / "second_load.json")
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[1\]: the pad must feed one DCCA and nothing else, it feeds .*\.MONITOR",
                     result.stdout, re.M), result.stdout


# MISSING AND UNREADABLE ITEMS
def test_missing_clock_arc_fails(case):
    sdf = edit_text(case, "locked.sdf", "no_arc.sdf", r"^\s*\(INTERCONNECT feed_rxc\\\[2\\\]\\\$tr_io/O .*\n", "")
    result = check(case, sdf=sdf)
    assert result.returncode == 1, result.stdout
    assert re.search(r"^fail: feed_rxc\[2\]: no SDF delay from feed_rxc\[2\]\$tr_io/O", result.stdout, re.M)


def test_unparsed_sdf_line_fails(case):
    sdf = edit_text(case, "locked.sdf", "bad_line.sdf",
                    r"(\(INTERCONNECT mgmt_rxc\\\$tr_io/O \S+/CLKI )\(250:250:250\)", r"\g<1>(250:250)")
    result = check(case, sdf=sdf)
    assert result.returncode == 1, result.stdout
    assert "error: unparsed SDF line for mgmt_rxc$tr_io/O" in result.stdout


def test_sdf_without_timescale_fails(case):
    sdf = edit_text(case, "locked.sdf", "no_scale.sdf", r"^\s*\(TIMESCALE .*\n", "")
    result = check(case, sdf=sdf)
    assert result.returncode == 2
    assert "gives no timescale" in result.stderr


def test_receive_clock_left_out_of_the_list_fails(case):
    result = check(case, "locked", None, None, None, "--clocks", "feed_rxc[0],feed_rxc[1],feed_rxc[2],feed_rxc[3]")
    assert result.returncode == 1, result.stdout
    assert "error: mgmt_rxc clocks receive registers but is not among the checked clocks" in result.stdout


def test_clock_absent_from_the_design_fails(case):
    result = check(case, "locked", None, None, None, "--clocks", ",".join(rx_clock_check.RECEIVE_CLOCKS + ["led[0]"]))
    assert result.returncode == 1, result.stdout
    assert "fail: led[0]: the pad must feed one DCCA" in result.stdout
    assert "fail: led[0]: no IDDRX1F behind a DELAYG is clocked by this pin in the netlist" in result.stdout


def test_missing_inputs_are_errors(case, tmp_path):
    result = check(case, sdf=tmp_path / "absent.sdf")
    assert result.returncode == 2
    assert "cannot read SDF" in result.stderr
    result = check(case, netlist=tmp_path / "absent.json")
    assert result.returncode == 2
    assert "cannot read netlist" in result.stderr


# FLOORPLAN
def test_broken_fixed_route_stops_the_floorplan(case, tmp_path):
    text = (ROOT / "syn/floorplan.py").read_text()
    broken = text.replace('        "X69/Y1/0_0_JQ0->0_0_H01W0100",\n', "", 1)
    assert broken != text
    (tmp_path / "floorplan.py").write_text(broken)
    result = place_and_route(case, "broken", tmp_path / "floorplan.py")
    assert result.returncode != 0
    assert "fixed route of feed_rxc[3] breaks at X68/Y1/1_0_H01W0100->-3_0_H06W0303" in result.stdout + result.stderr


# FIGURES
def spec_figures(text):
    # Figure, value pairs of the RGMII receive table
    section = text.split("RGMII receive\n~~~~~~~~~~~~~", 1)[1].split("\nLine 3\n", 1)[0]
    rows = re.findall(r"^   \* - (.+)\n     - (.+)\n     - (.+)$", section, re.M)
    return {figure.strip(): value.strip() for figure, value, _ in rows}, section


def figure_mismatches(text):
    table, section = spec_figures(text)
    expected = {
        "TsetupR and TholdR at the receiver, PHY delay on": f"{rx_clock_check.PHY_SETUP:.1f} min each",
        "IDDRX1F tsu and th at the cell": f"{rx_clock_check.CELL_SETUP:.3f} and {rx_clock_check.CELL_HOLD:.3f}",
        "DELAYG step": f"{rx_clock_check.DELAY_STEP:.3f}",
        "DELAYG variation over process, voltage and temperature": f"+-{rx_clock_check.DELAY_SPREAD * 100:.0f} % of d",
        "Board skew s, data against RXC": f"+-{rx_clock_check.BOARD_SKEW:.2f}",
        "Insertion delay D as nextpnr models it on a dedicated route": f"{rx_clock_check.DEDICATED_ROUTE_D:.2f}",
    }
    mismatches = [f"{figure}: {table.get(figure)!r} against {value!r}" for figure, value in expected.items()
                  if table.get(figure) != value]
    if rx_clock_check.PHY_HOLD != rx_clock_check.PHY_SETUP:
        mismatches.append("TholdR differs from TsetupR")
    presets = (f'"SCLK_ZEROHOLD" into {rx_clock_check.ZERO_HOLD_PRESET} steps and '
               f'"SCLK_CENTERED" into {rx_clock_check.CENTRED_PRESET}')
    if presets not in section:
        mismatches.append(f"presets: {presets!r} not in the text")
    return mismatches


def test_tool_figures_are_the_specification_figures():
    assert figure_mismatches((ROOT / "doc/spec/io_timing.rst").read_text()) == []


def test_changed_specification_figure_is_found():
    text = (ROOT / "doc/spec/io_timing.rst").read_text()
    changed = text.replace("0.353 and 0.215", "0.360 and 0.215", 1)
    changed = changed.replace('"SCLK_CENTERED" into 39', '"SCLK_CENTERED" into 40', 1)
    assert changed != text
    mismatches = figure_mismatches(changed)
    assert len(mismatches) == 2, mismatches
