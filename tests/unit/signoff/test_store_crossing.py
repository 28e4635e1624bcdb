import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests/cases/signoff"
CELLS = ["config_crossing", "reset_sync", "sync_bit"]
STORE = ROOT / "rtl/packer/subscription_store.sv"


def run(command, cwd=ROOT):
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True)


def synthesize(out, defines=(), store=STORE):
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    sources = " ".join(f"rtl/common/{cell}.sv" for cell in CELLS)
    script = (f"read_slang -v {datdir}/ecp5/cells_bb.v --empty-blackboxes --keep-hierarchy "
              f"{' '.join('-D ' + name for name in defines)} {sources} {store} {CASE / 'store_case.sv'} "
              f"--top store_case; synth_ecp5 -top store_case -noflatten; write_json {out / 'hier.json'}; "
              f"flatten; opt_clean -purge; write_json {out / 'flat.json'}")
    result = run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script])
    assert result.returncode == 0, result.stdout + result.stderr


def crossings(netlist, *extra):
    return run([sys.executable, "tools/crossings.py", str(netlist), "--lpf", str(CASE / "crossing_case.lpf"), *extra])


def paths_of(out, netlist="flat.json", *extra):
    result = crossings(out / netlist, "--json", str(out / "paths.json"), *extra)
    return result, json.loads((out / "paths.json").read_text())


@pytest.fixture(scope="module")
def clean(tmp_path_factory):
    out = tmp_path_factory.mktemp("store_clean")
    synthesize(out)
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                  "--json", str(out / "flat.json"), "--lpf", str(CASE / "crossing_case.lpf"),
                  "--seed", "1", "--placer", "static", "--router", "router2",
                  "--sdf", str(out / "routed.sdf"), "--write", str(out / "routed.json"),
                  "-l", str(out / "nextpnr.log"), "-q"])
    assert result.returncode == 0, result.stderr
    return out


def planted(tmp_path_factory, name, store=STORE):
    out = tmp_path_factory.mktemp(name.lower())
    synthesize(out, [name], store)
    return out


def test_store_reads_are_sanctioned_as_static_data(clean):
    result, paths = paths_of(clean)
    assert result.returncode == 0, result.stdout
    store = {(path["source_domain"], path["destination_domain"], path["role"]) for path in paths
             if path["kind"] == "subscription_store" and path["instance"] == "store"}
    assert {("clock_a", "clock_b", "memory"), ("clock_a", "clock_b", "static data"), ("clock_a", "clock_b", "bit"),
            ("clock_b", "clock_a", "bit")} <= store, store
    assert all(path["sanctioned"] for path in paths)
    memory = [path for path in paths if path["role"] == "memory" and path["kind"] == "subscription_store"]
    assert memory and all("TRELLIS_DPR16X4" in path["source"] or "ids" in path["source"] for path in memory), memory[:3]


def test_hierarchical_and_flattened_store_netlists_agree(clean):
    _, flat = paths_of(clean)
    _, hierarchical = paths_of(clean, "hier.json")

    def keys(paths):
        return {(path["source_domain"], path["destination_domain"], path["kind"], path["instance"], path["role"])
                for path in paths}

    assert keys(flat) == keys(hierarchical)


def test_routed_store_reads_are_within_two_reader_periods(clean):
    result, paths = paths_of(clean, "flat.json", "--sdf", str(clean / "routed.sdf"), "--routed",
                             str(clean / "routed.json"))
    assert result.returncode == 0, result.stdout
    checked = [path for path in paths
               if path["kind"] == "subscription_store" and path["role"] in ("memory", "static data")]
    assert checked and all(path["delay_ps"] is not None and path["bound_ps"] == 20000.0 for path in checked)
    assert all(path["delay_ps"] <= path["bound_ps"] for path in checked)


def test_store_read_over_its_bound_fails(clean):
    # At 1 GHz two reader periods are 2 ns, which the LUT RAM allowance alone fills.
    result, paths = paths_of(clean, "flat.json", "--sdf", str(clean / "routed.sdf"), "--routed",
                             str(clean / "routed.json"), "--frequency", "clock_b=1000")
    assert result.returncode == 1, result.stdout
    assert re.search(r"clock_a\s+clock_b\s+subscription_store\s+store\s+memory\s+\d+.*OVER BOUND", result.stdout), \
        result.stdout


def test_ram_outside_the_store_fails(tmp_path_factory):
    out = planted(tmp_path_factory, "PLANT_RAM_OUTSIDE")
    result, paths = paths_of(out)
    assert result.returncode == 1, result.stdout
    bad = [path for path in paths if not path["sanctioned"]]
    assert bad and all(path["reason"] == "dual-clock memory outside a FIFO cell" for path in bad), bad[:3]
    assert all("stray" in path["source"] or "stray" in path["sink"] for path in bad), bad[:3]
    assert all(path["sanctioned"] for path in paths if path["kind"] == "subscription_store")


def test_store_read_in_a_third_domain_fails(tmp_path_factory):
    out = planted(tmp_path_factory, "PLANT_THIRD_DOMAIN")
    result, paths = paths_of(out)
    assert result.returncode == 1, result.stdout
    # The reader's slot counter reaches clock_c as well, through no cell at all.
    bad = [path for path in paths if not path["sanctioned"]]
    assert bad and all(path["destination_domain"] == "pll.CLKOP" for path in bad), bad[:3]
    store = [path for path in bad if path["source_domain"] == "clock_a"]
    assert store and all(path["kind"] == "subscription_store"
                         and path["reason"] == "store read without a synchronized request into the reading domain"
                         for path in store), store[:3]


def test_store_toggle_read_without_its_synchronizer_fails(tmp_path_factory):
    # A copy of the store whose request toggle is also an output, read straight by the other clock.
    folder = tmp_path_factory.mktemp("toggle_store")
    text = STORE.read_text()
    text, ports = re.subn(r"(output logic \[31:0\]\s+read_id)\n", r"\1,\n  output logic request_out\n", text)
    text, assigns = re.subn(r"\nendmodule", "\n  assign request_out = request;\n\nendmodule", text)
    assert ports == 1 and assigns == 1
    store = folder / "subscription_store.sv"
    store.write_text(text)
    out = planted(tmp_path_factory, "PLANT_TOGGLE_READ", store)
    result, paths = paths_of(out)
    assert result.returncode == 1, result.stdout
    bad = [path for path in paths if not path["sanctioned"]]
    assert bad and all(path["reason"] == "store toggle read without its synchronizer"
                       and "request" in path["source"] for path in bad), bad[:3]
