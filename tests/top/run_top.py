#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))
sys.path.insert(0, str(REPO / "tests" / "cases"))

import top_cases  # noqa: E402

TOP_DIR = REPO / "tests" / "top"
TESTBENCH = [TOP_DIR / name for name in ("tb_pkg.sv", "tb_rgmii_source.sv", "tb_management_host.sv",
                                         "tb_link_source.sv", "tb_link_monitor.sv", "tb_top.sv")]
SETUP_ALLOWANCE_PS = 3_000_000_000
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                   "--timescale", "1ps/1fs", "-O2", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "tb_top"]


def design_sources(root=REPO):
    listing = root / "rtl" / "files.f"
    if not listing.exists():
        raise SystemExit("rtl/files.f is missing, so the design cannot be built")
    files = []
    for line in listing.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            files.append(root / line)
    models = sorted((root / "sim" / "ecp5").glob("*.v")) + sorted((root / "sim" / "ecp5").glob("*.sv"))
    text = "\n".join(p.read_text(errors="replace") for p in files if p.exists())
    if not re.search(r"^\s*module\s+vihren_fh_top\b", text, re.M):
        raise SystemExit("no module vihren_fh_top in the files of rtl/files.f")
    missing = [str(p) for p in files if not p.exists()]
    if missing:
        raise SystemExit("missing design files: " + ", ".join(missing))
    return models + files


def gate_sources(netlist_json, folder):
    netlist = folder / "netlist.v"
    subprocess.run(["yosys", "-q", "-p", f"read_json {netlist_json}; write_verilog -noattr {netlist}"], check=True)
    share = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()) / "ecp5"

    # cells_sim.v declares DP16KD as an empty black box, so its other parts are read
    # alone and the block RAM comes from sim/ecp5.
    cells = folder / "gate_cells.v"
    cells.write_text("".join(f'`include "{name}"\n' for name in
                             ("common_sim.vh", "ccu2c_sim.vh", "cells_ff.vh", "cells_io.vh")))

    # MDIO is left as a generic tristate cell, which nextpnr packs into its I/O cell.
    tristate = folder / "tristate.v"
    tristate.write_text("module \\$_TBUF_ (input A, input E, output Y);\n"
                        "  assign Y = E ? A : 1'bz;\n"
                        "endmodule\n")

    models = sorted((REPO / "sim" / "ecp5").glob("*.v")) + sorted((REPO / "sim" / "ecp5").glob("*.sv"))
    return [cells, tristate] + models + [netlist], [share]


def committed_tree(commit, folder):
    """rtl/ and sim/ of a commit, so that a run does not take edits in the working tree."""
    tree = folder / f"tree_{commit}"
    if not (tree / "rtl" / "files.f").exists():
        tree.mkdir(parents=True, exist_ok=True)
        archive = subprocess.run(["git", "-C", str(REPO), "archive", commit, "rtl", "sim"], capture_output=True,
                                 check=True).stdout
        subprocess.run(["tar", "-x", "-C", str(tree)], input=archive, check=True)
    return tree


def build(folder, sources, coverage=False, jobs=2, includes=(), defines=()):
    flags = list(VERILATOR_FLAGS) + [f"-I{TOP_DIR}", f"-I{REPO / 'sim' / 'ecp5'}"] + [f"-I{i}" for i in includes]
    flags += [f"+define+{name}" for name in defines]
    if coverage:
        flags.append("--coverage-line")
    digest = hashlib.sha256(" ".join(flags).encode())
    for source in list(sources) + TESTBENCH:
        digest.update(str(source).encode())
        digest.update(Path(source).read_bytes())
    stamp = digest.hexdigest()
    objects = folder / "obj"
    binary = objects / "Vtb_top"
    stamp_file = folder / "stamp"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator"] + flags + ["-j", str(jobs), "-Mdir", str(objects)] + [str(s) for s in sources] + \
        [str(s) for s in TESTBENCH]
    started = time.time()
    process = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(process.stdout + process.stderr)
    if process.returncode != 0 or not binary.exists():
        print(process.stderr[-5000:])
        raise SystemExit(f"testbench build failed, see {folder / 'build.log'}")
    stamp_file.write_text(stamp)
    print(f"built {binary} in {time.time() - started:.0f} s")
    return binary


def run_case(binary, name, size, out, timeout, seed=7):
    case = top_cases.CASES[name](size)
    folder = case.write(out / name)
    limit = SETUP_ALLOWANCE_PS + top_cases.traffic_end(case) + 1_000_000_000
    plusargs = {f"line{i}": folder / f"line{i}.txt" for i in range(4)}
    plusargs.update(management=folder / "management.txt", management_log=folder / "management.log",
                    expect0=folder / "expect0.txt", expect1=folder / "expect1.txt",
                    events0=folder / "events0.log", events1=folder / "events1.log", latency0=folder / "latency0.log",
                    latency1=folder / "latency1.log", resets=folder / "resets.txt",
                    limit_ps=limit)
    plusargs.update(case.plusargs)
    command = [str(binary)] + [f"+{key}={value}" for key, value in plusargs.items()]
    command += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    started = time.time()
    try:
        process = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=folder)
        log = process.stdout + process.stderr
        code = process.returncode
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode(errors="replace") + "\nFAIL: wall-clock timeout\n"
        code = -1
    (folder / "run.log").write_text(log)
    if (Path(folder) / "coverage.dat").exists():
        shutil.move(str(folder / "coverage.dat"), str(folder / f"coverage_{name}.dat"))
    result = re.search(r"^TB_RESULT (PASS|FAIL) checks=(\d+) errors=(\d+)", log, re.M)
    passed = code == 0 and result is not None and result.group(1) == "PASS" and int(result.group(2)) > 0
    summary = [line for line in log.splitlines() if line.startswith(("LATENCY", "LINK", "FAIL"))][:16]
    summary += [line for line in log.splitlines() if line.startswith(("RESET", "ACCESS"))][:24]
    summary += [line for line in log.splitlines() if line.startswith("SWAP")][:12]
    summary += counter_lines(folder / "management.log")
    verdict = "PASS" if passed else "FAIL"
    checks = f"checks={result.group(2)} errors={result.group(3)}" if result else "no result line"
    print(f"{name}: {verdict} ({checks}, {time.time() - started:.0f} s wall)")
    for line in summary:
        print("    " + line)
    return passed


def four_state(out, dut=None, extra=None):
    """Icarus run of the design with idle inputs: no output pin may be unknown after reset."""
    out.mkdir(parents=True, exist_ok=True)
    sources = [p.resolve() for p in dut] if dut else design_sources()
    sources += [p.resolve() for p in extra or []]
    binary = out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "tb_four_state", "-o", str(binary), f"-I{REPO / 'sim' / 'ecp5'}"] + \
        [str(s) for s in sources] + [str(TOP_DIR / "tb_four_state.sv")]
    process = subprocess.run(command, capture_output=True, text=True)
    (out / "four_state_build.log").write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        print(process.stderr[-4000:])
        print("four_state: FAIL (Icarus could not compile the design)")
        print("0 passed, 1 failed")
        return 1
    process = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=out)
    log = process.stdout + process.stderr
    (out / "four_state.log").write_text(log)
    passed = re.search(r"^TB_RESULT PASS", log, re.M) is not None
    print(f"four_state: {'PASS' if passed else 'FAIL'}")
    for line in log.splitlines():
        if line.startswith(("FAIL", "TB_RESULT")):
            print("    " + line)
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


COUNTER_NAMES = ["good", "FCS", "RX_ER", "runt", "oversize", "accepted", "address", "header", "overflow"]


def counter_lines(log_path):
    """Line counters from the unchecked reads at the end of a case."""
    from refmodel import management as mg
    from refmodel import registers as rg
    lines = []
    if not Path(log_path).exists():
        return lines
    for record in Path(log_path).read_text().splitlines():
        try:
            reply = mg.decode_reply(mg.decode_frame(bytes.fromhex(record.split()[2])))
        except (ValueError, IndexError):
            continue
        for line in range(4):
            if reply.address == rg.line(line, rg.FRAMES_GOOD) and len(reply.words) == len(COUNTER_NAMES):
                pairs = " ".join(f"{n} {v}" for n, v in zip(COUNTER_NAMES, reply.words))
                lines.append(f"COUNTERS line {line}: {pairs}")
    return lines


def coverage_report(out, names):
    data = [str(p) for name in names for p in (out / name).glob("coverage_*.dat")]
    if not data:
        print("no coverage data")
        return False
    info = out / "coverage.info"
    subprocess.run(["verilator_coverage", "--write-info", str(info)] + data, check=True)
    hit = total = 0
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
        elif line.startswith("DA:") and current and "/rtl/" in current:
            total += 1
            hit += int(line.split(",")[1]) > 0
    share = 100.0 * hit / total if total else 0.0
    (out / "coverage.txt").write_text(f"RTL line coverage {hit}/{total} = {share:.1f}%\n")
    print(f"RTL line coverage {hit}/{total} = {share:.1f}% (target 90%)")
    return share >= 90.0


def main():
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    parser.add_argument("--short", action="store_true", help="CI cases at their short size")
    parser.add_argument("--full", action="store_true", help="every case at full size")
    parser.add_argument("--case", action="append", help="run only the named case (repeatable)")
    parser.add_argument("--size", choices=("short", "full"), help="size of the cases named with --case")
    parser.add_argument("--out", type=Path, default=REPO / "build" / "top")
    parser.add_argument("--coverage", action="store_true", help="line coverage over the full cases")
    parser.add_argument("--gate", type=Path, help="run the smoke case on this synthesized netlist (Yosys JSON)")
    parser.add_argument("--icarus", action="store_true", help="four-state run of the smoke case in Icarus")
    parser.add_argument("--dut", type=Path, action="append", help="design sources instead of rtl/files.f")
    parser.add_argument("--commit", help="take rtl/ and sim/ from this commit instead of the working tree")
    parser.add_argument("--plant", choices=sorted(top_cases.PLANTS), help="run with a planted bad expectation")
    parser.add_argument("--extra", type=Path, action="append", help="sources added to the design's, for a unit not yet in rtl/files.f")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock seconds per case")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random initial values")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name in top_cases.CASES:
            print(name + (" (short)" if name in top_cases.SHORT else ""))
        return 0
    if args.plant:
        top_cases.PLANT = args.plant
        print(f"planted: {top_cases.PLANTS[args.plant]}")
    if args.icarus:
        return four_state(args.out.resolve(), args.dut, args.extra)

    if args.case:
        names, size = args.case, args.size or ("full" if args.full else "short")
    elif args.full or args.coverage:
        names, size = list(top_cases.CASES), "full"
    else:
        names, size = list(top_cases.SHORT), "short"
    unknown = [n for n in names if n not in top_cases.CASES]
    if unknown:
        raise SystemExit("unknown case: " + ", ".join(unknown))

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    includes = []
    defines = []
    if args.gate:
        sources, includes = gate_sources(args.gate.resolve(), out)
        names, size = ["smoke"], "short"
        defines.append("GATE_LEVEL")
    elif args.dut:
        sources = [p.resolve() for p in args.dut]
    elif args.commit:
        commit = subprocess.run(["git", "-C", str(REPO), "rev-parse", "--short", args.commit], capture_output=True,
                                text=True, check=True).stdout.strip()
        sources = design_sources(committed_tree(commit, out))
        print(f"design sources from commit {commit}")
    else:
        sources = design_sources()
    sources += [p.resolve() for p in args.extra or []]
    binary = build(out / ("coverage_build" if args.coverage else "build"), sources, args.coverage, args.jobs, includes,
                   defines)

    passed = failed = 0
    for name in names:
        if run_case(binary, name, size, out, args.timeout, args.seed):
            passed += 1
        else:
            failed += 1
    if args.coverage and not coverage_report(out, names):
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
