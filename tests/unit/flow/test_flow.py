import os
import re
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[3]
MAKEFILE = (REPO / "Makefile").read_text()
SEEDS = re.search(r"^SEEDS \?= (.+)$", MAKEFILE, re.M).group(1).split()
SEED = re.search(r"^SEED \?= (\S+)$", MAKEFILE, re.M).group(1)
PNR_OUTPUTS = ["report.json", "summary.txt", "nextpnr.log", "placed.svg",
               "vihren_fh_top.config", "vihren_fh_top.sdf", "routed.json"]

# Drop the flags, job server and settings that an outer make (make test-unit) exports, so that every
# make run here sees only its own command line.
ENVIRONMENT = {name: value for name, value in os.environ.items()
               if not name.startswith("MAKE") and name not in ("MFLAGS", "BUILD", "SEED", "SEEDS")}


def fake_tools(folder, **scripts):
    folder.mkdir()
    for name, body in scripts.items():
        tool = folder / name
        tool.write_text("#!/bin/bash\n" + body)
        tool.chmod(0o755)
    return dict(ENVIRONMENT, PATH=f"{folder}{os.pathsep}{ENVIRONMENT['PATH']}")


def run(command, environment=ENVIRONMENT):
    return subprocess.run(command, cwd=REPO, env=environment, capture_output=True, text=True, timeout=60)


# PLANS ON AN EMPTY BUILD FOLDER
PLACED = r"\bbash syn/pnr\.sh \S+ \S+ {seed} {build}/pnr/seed{seed}$"
SYNTHESIZED = r"\byosys -q -l {build}/synth/yosys\.log "


def placements(seeds):
    return {f"pnr.sh for seed {seed}": PLACED.replace("{seed}", seed) for seed in seeds}


NEEDS = {
    "pnr-seeds": (placements(SEEDS), "tools/check_report.py --seeds"),
    "signoff": (placements(SEEDS), "tools/crossings.py"),
    "gate-smoke": ({"yosys": SYNTHESIZED}, "tests/top/run_top.py --gate"),
    "bitstream": (placements([SEED]), "ecppack "),
}


@pytest.mark.parametrize("target", NEEDS)
def test_target_makes_what_it_needs(tmp_path, target):
    steps, command = NEEDS[target]
    process = run(["make", "-n", target, f"BUILD={tmp_path}"])
    assert process.returncode == 0, process.stderr

    # Sub-makes print their own plans under -n, interleaved, so each step is taken at its first line.
    plan = process.stdout.splitlines()
    start = next((index for index, line in enumerate(plan) if command in line), None)
    assert start is not None, f"make -n {target} never runs {command}"
    for step, pattern in steps.items():
        pattern = pattern.replace("{build}", re.escape(str(tmp_path)))
        matches = [index for index, line in enumerate(plan) if re.search(pattern, line)]
        assert matches and matches[0] < start, f"make -n {target} has no {step} ahead of {command}"


# FULL-SIZE RUNS UNDER -j
RELEASE_ORDER = ["tools/check_report.py --seeds", "tools/crossings.py", "pytest -q tests/top -k full",
                 "tests/top/run_top.py --coverage", "tests/top/run_top.py --gate",
                 "tests/top/run_top.py --icarus", "ecppack"]


def test_full_runs_in_order_under_jobs(tmp_path):
    process = run(["make", "-n", "-j4", "full", f"BUILD={tmp_path}"])
    assert process.returncode == 0, process.stderr

    plan = process.stdout.splitlines()
    starts = [next((index for index, line in enumerate(plan) if command in line), None) for command in RELEASE_ORDER]
    missing = [command for command, start in zip(RELEASE_ORDER, starts) if start is None]
    assert not missing, "make -n -j4 full never runs " + ", ".join(missing)
    planned = [command for _, command in sorted(zip(starts, RELEASE_ORDER))]
    assert planned == RELEASE_ORDER, "make -n -j4 full starts them as " + " | ".join(planned)

    # The seeds' own makes place the committed seed ahead of the seeds' check. Any later placement of
    # it must be the bitstream's own, after the four-state run, or it overlaps the seeds' runs.
    pattern = PLACED.replace("{seed}", SEED).replace("{build}", re.escape(str(tmp_path)))
    seeds_checked, four_state = starts[0], starts[RELEASE_ORDER.index("tests/top/run_top.py --icarus")]
    late = [index for index, line in enumerate(plan) if index > seeds_checked and re.search(pattern, line)]
    assert late, f"make -n -j4 full has no pnr.sh for seed {SEED} after the seeds' check"
    early = [plan[index].strip() for index in late if index < four_state]
    assert not early, f"make -n -j4 full places seed {SEED} ahead of the four-state run: " + " | ".join(early)


# PLACE AND ROUTE SCRIPT
def test_pnr_clears_earlier_run(tmp_path):
    out = tmp_path / "seed1"
    out.mkdir()
    for name in PNR_OUTPUTS:
        (out / name).write_text("stale\n")
    seen = tmp_path / "seen.txt"
    environment = fake_tools(tmp_path / "bin", **{"nextpnr-ecp5": f'ls -A "{out}" > "{seen}"\nexit 1\n'})

    process = run(["bash", "syn/pnr.sh", str(tmp_path / "netlist.json"), "constraints/vihren_fh.lpf", "1", str(out)],
                  environment)
    assert seen.exists(), "nextpnr-ecp5 was never started\n" + process.stderr
    assert seen.read_text().split() == [], "left for nextpnr: " + " ".join(seen.read_text().split())
    assert process.returncode == 1, process.stdout + process.stderr


# SIGNOFF WITHOUT A ROUTED DESIGN
NO_ROUTED_DESIGN = """while [ $# -gt 0 ]; do
    case $1 in --textcfg|--sdf|--report) echo '{}' > "$2"; shift;; esac
    shift
done
"""


def test_signoff_needs_routed_design(tmp_path):
    netlist = tmp_path / "synth" / "vihren_fh_top.json"
    netlist.parent.mkdir()
    netlist.write_text("{}\n")
    newest = max(path.stat().st_mtime for folder in ("rtl", "syn") for path in (REPO / folder).rglob("*"))
    os.utime(netlist, (newest + 1, newest + 1))

    # A failing yosys stands guard, so a netlist taken for stale fails the test instead of starting synthesis.
    environment = fake_tools(tmp_path / "bin", **{"nextpnr-ecp5": NO_ROUTED_DESIGN, "yosys": "exit 1\n"})
    # Run silent, because the echoed recipe itself contains the message text.
    process = run(["make", "-s", "signoff", "SEEDS=1", f"BUILD={tmp_path}"], environment)
    log = process.stdout + process.stderr
    assert process.returncode != 0, log
    assert re.search(r"\bseed 1\b.*routed\.json", log), "no message names seed 1 and routed.json\n" + log
    seed = tmp_path / "pnr" / "seed1"
    assert not (seed / "crossings.txt").exists(), "crossings.py ran for seed 1\n" + log
    assert (seed / "vihren_fh_top.config").exists(), "seed 1 was never placed and routed\n" + log
