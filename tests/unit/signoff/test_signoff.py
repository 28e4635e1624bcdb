import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests/cases/signoff"
CELLS = ["async_fifo", "async_frame_fifo", "block_ram", "config_crossing", "count_crossing", "counter_bank",
         "pulse_crossing", "reset_sync", "sync_bit"]


def run(command, cwd=ROOT):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True)


def synthesize(out, defines=()):
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    sources = " ".join(f"rtl/common/{cell}.sv" for cell in CELLS)
    # DP16KD is declared only in cells_sim.v, whose other cells clash with cells_bb.v.
    cells = Path(datdir, "ecp5", "cells_sim.v").read_text()
    (out / "dp16kd.v").write_text(re.search(r"\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule", cells, re.S).group(0))
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v -v {out / 'dp16kd.v'} --empty-blackboxes --keep-hierarchy "
              f"{' '.join('-D ' + name for name in defines)} {sources} {CASE / 'crossing_case.sv'} "
              f"--top crossing_case; synth_ecp5 -top crossing_case -noflatten; write_json {out / 'hier.json'}; "
              f"flatten; opt_clean -purge; write_json {out / 'flat.json'}")
    result = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture(scope="module")
def clean(tmp_path_factory):
    out = tmp_path_factory.mktemp("clean")
    synthesize(out)
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                  "--json", str(out / "flat.json"), "--lpf", str(CASE / "crossing_case.lpf"),
                  "--seed", "1", "--placer", "static", "--router", "router2",
                  "--sdf", str(out / "routed.sdf"), "--write", str(out / "routed.json"),
                  "-l", str(out / "nextpnr.log"), "-q"])
    assert result.returncode == 0, result.stderr
    return out


@pytest.fixture(scope="module")
def planted(tmp_path_factory):
    out = tmp_path_factory.mktemp("planted")
    synthesize(out, ["PLANT_UNSANCTIONED"])
    return out


def crossings(netlist, *extra):
    return run([sys.executable, "tools/crossings.py", str(netlist), "--lpf", str(CASE / "crossing_case.lpf"), *extra])


def hold(out, sdf=None, *extra):
    return run([sys.executable, "tools/hold_check.py", str(sdf or out / "routed.sdf"), str(out / "routed.json"),
                "--lpf", str(CASE / "crossing_case.lpf"), *extra])


def edit_sdf(out, name, pattern, replace, count=1):
    text = (out / "routed.sdf").read_text()
    edited, found = re.subn(pattern, replace, text, count=count, flags=re.M)
    assert found == count, f"pattern {pattern} matched {found} times"
    path = out / name
    path.write_text(edited)
    return path


def rows(output):
    table = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[5].isdigit() and fields[0] != "From":
            table[tuple(fields[:5])] = line
    return table


# CROSSINGS IN THE NETLIST
def test_every_cell_of_the_clean_design_is_found_and_sanctioned(clean):
    result = crossings(clean / "flat.json", "--json", str(clean / "paths.json"))
    assert result.returncode == 0, result.stdout
    paths = json.loads((clean / "paths.json").read_text())
    found = {(path["kind"], path["instance"], path["role"]) for path in paths}
    expected = {
        ("sync_bit", "bit_sync", "bit"),
        ("reset_sync", "reset_b_sync", "reset"),
        ("async_fifo", "small_fifo", "gray"),
        ("async_fifo", "small_fifo", "memory"),
        ("async_fifo", "small_fifo", "reset"),
        ("async_fifo", "block_fifo", "gray"),
        ("async_fifo", "block_fifo", "memory"),
        ("async_frame_fifo", "frame_fifo", "gray"),
        ("async_frame_fifo", "frame_fifo", "memory"),
        ("config_crossing", "setting_crossing", "toggle"),
        ("config_crossing", "setting_crossing", "held data"),
        ("pulse_crossing", "alarm_crossing", "toggle"),
        ("count_crossing", "pulse_counter", "gray"),
        ("counter_bank", "event_bank.counter[0]", "gray"),
        ("counter_bank", "event_bank.counter[1]", "gray"),
        ("counter_bank", "event_bank.counter[2]", "gray"),
    }
    assert expected <= found, expected - found
    assert all(path["sanctioned"] for path in paths)
    directions = {(path["source_domain"], path["destination_domain"]) for path in paths if path["instance"] == "small_fifo"
                  and path["role"] == "gray"}
    assert directions == {("clock_a", "clock_b"), ("clock_b", "clock_a")}
    gray = [path for path in paths if path["instance"] == "small_fifo" and path["role"] == "gray"
            and path["source_domain"] == "clock_a"]
    assert len(gray) == 5


def test_hierarchical_and_flattened_netlists_agree(clean):
    flat = crossings(clean / "flat.json", "--json", str(clean / "flat_paths.json"))
    hierarchical = crossings(clean / "hier.json", "--json", str(clean / "hier_paths.json"))
    assert flat.returncode == 0 and hierarchical.returncode == 0

    def key_set(name):
        return {(path["source_domain"], path["destination_domain"], path["kind"], path["instance"], path["role"])
                for path in json.loads((clean / name).read_text())}

    assert key_set("flat_paths.json") == key_set("hier_paths.json")


def test_planted_unsanctioned_crossing_fails(planted):
    result = crossings(planted / "flat.json")
    assert result.returncode == 1, result.stdout
    assert "UNSANCTIONED" in result.stdout
    assert re.search(r"clock_a -> clock_b: count_a\S* -> stray_b\S*\.DI \(no synchronizer on the path\)", result.stdout), \
        result.stdout
    assert "FAIL" in result.stdout


def test_planted_crossing_is_the_only_fault(planted):
    result = crossings(planted / "hier.json", "--json", str(planted / "paths.json"))
    assert result.returncode == 1
    bad = [path for path in json.loads((planted / "paths.json").read_text()) if not path["sanctioned"]]
    assert bad and all(path["sink"].startswith("stray_b") for path in bad)


def test_missing_netlist_is_an_error(tmp_path):
    result = crossings(tmp_path / "absent.json")
    assert result.returncode == 2
    assert "cannot read netlist" in result.stderr


# ROUTED DELAYS OF THE CROSSINGS
def test_routed_crossings_are_within_their_bounds(clean):
    result = crossings(clean / "flat.json", "--sdf", str(clean / "routed.sdf"), "--routed", str(clean / "routed.json"),
                       "--json", str(clean / "routed_paths.json"))
    assert result.returncode == 0, result.stdout
    assert "all within their bounds" in result.stdout
    paths = json.loads((clean / "routed_paths.json").read_text())
    fabric = [path for path in paths if path["port"] != "block RAM"]
    assert all(path["delay_ps"] is not None for path in fabric)
    assert all(path["delay_ps"] <= path["bound_ps"] for path in fabric if path["bound_ps"] is not None)
    gray = [path for path in fabric if path["role"] == "gray"]
    assert gray and all(path["bound_ps"] == 10000 for path in gray)
    held = [path for path in fabric if path["role"] == "held data"]
    assert held and all(path["bound_ps"] == 20000 for path in held)


def crossing_sinks(clean, instance, role):
    # Names of the first synchronizer stages, from the tool's own path list,
    # so the planted delay lands on a crossing path whatever Yosys names it.
    result = crossings(clean / "flat.json", "--json", str(clean / "sinks.json"))
    assert result.returncode == 0
    paths = json.loads((clean / "sinks.json").read_text())
    return sorted({path["sink"] for path in paths if path["instance"] == instance and path["role"] == role})


def slow_route(clean, name, sink, delay):
    return edit_sdf(clean, name, rf"(\(INTERCONNECT \S+ {re.escape(sink)}/(?:M|DI) )\([\d:]+\) \([\d:]+\)",
                    rf"\g<1>({delay}:{delay}:{delay}) ({delay}:{delay}:{delay})")


def test_slow_synchronizer_path_fails_its_bound(clean):
    # The route into the first stage of bit_sync made 11 ns, over the 10 ns of clock_b.
    sink = crossing_sinks(clean, "bit_sync", "bit")[0]
    sdf = slow_route(clean, "slow.sdf", sink, 11000)
    result = crossings(clean / "flat.json", "--sdf", str(sdf), "--routed", str(clean / "routed.json"))
    assert result.returncode == 1, result.stdout
    assert re.search(rf"-> {re.escape(sink)}\.DI: 11\.\d\d ns, bound 10\.00 ns \(bit\)", result.stdout), result.stdout
    assert "OVER BOUND" in result.stdout


def test_slow_gray_pointer_bit_fails_its_bound(clean):
    sink = crossing_sinks(clean, "small_fifo", "gray")[0]
    sdf = slow_route(clean, "slow_gray.sdf", sink, 10500)
    result = crossings(clean / "flat.json", "--sdf", str(sdf), "--routed", str(clean / "routed.json"))
    assert result.returncode == 1, result.stdout
    assert re.search(rf"-> {re.escape(sink)}\.DI: 1\d\.\d\d ns, bound 10\.00 ns \(gray\)", result.stdout), result.stdout


def test_bank_rows_are_kept_per_counter(clean):
    # Six gray bits per counter, two counters from clock_a and one from clock_b,
    # each counter on a row of its own with the skew between its bits.
    result = crossings(clean / "flat.json", "--sdf", str(clean / "routed.sdf"), "--routed", str(clean / "routed.json"),
                       "--json", str(clean / "bank_paths.json"))
    assert result.returncode == 0, result.stdout
    paths = [path for path in json.loads((clean / "bank_paths.json").read_text()) if path["kind"] == "counter_bank"]
    per_counter = {}
    for path in paths:
        per_counter.setdefault((path["instance"], path["source_domain"]), []).append(path)
    assert sorted(per_counter) == [("event_bank.counter[0]", "clock_a"), ("event_bank.counter[1]", "clock_a"),
                                   ("event_bank.counter[2]", "clock_b")]
    assert all(len(group) == 6 and all(path["role"] == "gray" for path in group) for group in per_counter.values())
    table = rows(result.stdout)
    for counter in range(3):
        line = next(line for key, line in table.items() if key[3] == f"event_bank.counter[{counter}]")
        assert re.search(r"\s6\s+\d+\.\d\d\s+\d+\.\d\d\s+10\.00\s+ok$", line), line


def test_slow_bank_tally_bit_fails_on_its_counter_row(clean):
    # One bit of counter 1 made 10.5 ns, over the 10 ns bound. Only that
    # counter's row may show it.
    sink = crossing_sinks(clean, "event_bank.counter[1]", "gray")[0]
    sdf = slow_route(clean, "slow_bank.sdf", re.sub(r"([\[\]])", r"\\\1", sink), 10500)   # SDF escapes brackets
    result = crossings(clean / "flat.json", "--sdf", str(sdf), "--routed", str(clean / "routed.json"))
    assert result.returncode == 1, result.stdout
    assert re.search(rf"-> {re.escape(sink)}\.DI: 1\d\.\d\d ns, bound 10\.00 ns \(gray\)", result.stdout), result.stdout
    table = rows(result.stdout)
    over = sorted(key[3] for key, line in table.items() if line.rstrip().endswith("OVER BOUND"))
    assert over == ["event_bank.counter[1]"], over


def test_crossing_without_a_routed_delay_fails(clean):
    # An SDF that has lost the route into a synchronizer cannot show its bound.
    sink = crossing_sinks(clean, "bit_sync", "bit")[0]
    sdf = edit_sdf(clean, "gap.sdf", rf"^\s*\(INTERCONNECT \S+ {re.escape(sink)}/(?:M|DI) .*\n", "")
    result = crossings(clean / "flat.json", "--sdf", str(sdf), "--routed", str(clean / "routed.json"))
    assert result.returncode == 1
    assert "have no routed delay in the SDF" in result.stdout


# HOLD
def test_clean_design_meets_hold(clean):
    result = hold(clean)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout
    for clock in ("clock_a", "clock_b", "pll.CLKOP"):
        assert re.search(rf"^{re.escape(clock)}\s+\d+\s+\d+", result.stdout, re.M), result.stdout
    assert re.search(r"^clock_b \(I/O registers\)\s+\d+\s+\S+\s+output_cell|^clock_b \(I/O registers\)", result.stdout, re.M)
    assert re.search(r"^clock_a \(I/O registers\)", result.stdout, re.M)


def test_late_capture_clock_fails_hold(clean):
    # A capture flop whose clock arrives 1.5 ns late, a planted skew.
    text = (clean / "routed.sdf").read_text()
    match = re.search(r"\(INTERCONNECT (\S+) (word_b_TRELLIS_FF_Q_\d+)/CLK \([\d:]+\) \([\d:]+\)", text)
    assert match
    sdf = edit_sdf(clean, "skew.sdf", re.escape(match.group(0)),
                   f"(INTERCONNECT {match.group(1)} {match.group(2)}/CLK (1500:1500:1500) (1500:1500:1500))")
    result = hold(clean, sdf)
    assert result.returncode == 1, result.stdout
    assert re.search(rf"-\d+ ps  clock_b: \S+ -> {re.escape(match.group(2))}\.", result.stdout), result.stdout


def test_long_hold_time_fails_hold(clean):
    sdf = edit_sdf(clean, "hold.sdf",
                   r"(\(SETUPHOLD \(posedge M\) \(posedge CLK\) \([\d:]+\) )\([\d:]+\)(\)\n\s*\(SETUPHOLD \(negedge M\) \(posedge CLK\) \([\d:]+\) )\([\d:]+\)",
                   r"\1(2000:2000:2000)\2(2000:2000:2000)")
    result = hold(clean, sdf)
    assert result.returncode == 1, result.stdout
    assert "negative hold slacks" in result.stdout


def test_io_register_hold_is_checked(clean):
    sdf = edit_sdf(clean, "io.sdf",
                   r"(\(SETUPHOLD \(posedge TXDATA0\) \(posedge CLK\) \([\d:]+\) )\([\d:]+\)",
                   r"\1(9000:9000:9000)")
    result = hold(clean, sdf)
    assert result.returncode == 1, result.stdout
    assert re.search(r"-\d+ ps  clock_b: pins_b\S* -> status\[0\]\$tr_io\$IOL\.TXDATA0", result.stdout), result.stdout


def test_uncertainty_eats_the_margin(clean):
    passing = hold(clean)
    tolerated = int(re.search(r"tolerates (\d+) ps", passing.stdout).group(1))
    assert hold(clean, None, "--uncertainty", str(tolerated - 5)).returncode == 0
    assert hold(clean, None, "--uncertainty", str(tolerated + 5)).returncode == 1


def test_missing_sdf_is_an_error(clean, tmp_path):
    result = hold(clean, tmp_path / "absent.sdf")
    assert result.returncode == 2
    assert "cannot read SDF" in result.stderr
