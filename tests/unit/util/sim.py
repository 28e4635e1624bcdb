import fcntl
import hashlib
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
BUILD = REPO / "build" / "unit"
UTIL = Path(__file__).resolve().parent

VERILATOR_FLAGS = [
    "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--timescale", "1ns/1ps", "-O2", "--x-assign", "unique", "--x-initial", "unique",
]


class RtlMissing(AssertionError):
    pass


@dataclass
class Result:
    passed: bool
    log: str
    checks: int = 0
    errors: int = 0
    failures: list = field(default_factory=list)

    def __str__(self):
        head = "\n".join(self.failures[:20])
        return f"passed={self.passed} checks={self.checks} errors={self.errors}\n{head}\n--- log tail ---\n{self.log[-3000:]}"


def rtl_files(*folders):
    files = []
    for folder in folders:
        path = REPO / folder
        files += sorted(path.glob("*.sv")) + sorted(path.glob("*.v"))
    # packages first so that importers see them
    return sorted(files, key=lambda p: (not p.stem.endswith("_pkg"), str(p)))


def require_modules(modules, files):
    text = "\n".join(p.read_text(errors="replace") for p in files)
    missing = [m for m in modules if not re.search(rf"^\s*module\s+{m}\b", text, re.M)]
    if missing:
        raise RtlMissing("RTL has not landed: no module " + ", ".join(missing))


def build(name, top, testbench, rtl_folders=(), modules=(), defines=None, extra_sources=()):
    """Build a Verilator binary once per source set and return its path."""
    sources = rtl_files(*rtl_folders)
    # block_ram instantiates DP16KD, so every build of the shared cells needs its model, once.
    model = REPO / "sim" / "ecp5" / "DP16KD.v"
    if "rtl/common" in rtl_folders and all(Path(s).name != model.name for s in [*sources, *extra_sources]):
        sources.append(model)
    require_modules(modules, sources)
    sources = sources + [Path(s) for s in extra_sources] + [Path(testbench)]
    args = VERILATOR_FLAGS + ["--top-module", top, f"-I{UTIL}", f"-I{Path(testbench).parent}"]
    for key, value in sorted((defines or {}).items()):
        args.append(f"+define+{key}={value}")

    digest = hashlib.sha256()
    for arg in args:
        digest.update(arg.encode())
    for source in sources:
        digest.update(str(source).encode())
        digest.update(source.read_bytes())
    for header in sorted(UTIL.glob("*.svh")) + sorted(Path(testbench).parent.glob("*.svh")):
        digest.update(header.read_bytes())
    stamp = digest.hexdigest()

    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj" / f"V{top}"
    with open(folder / ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        stamp_file = folder / "stamp"
        if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
            return binary
        command = ["verilator"] + args + ["-j", "2", "-Mdir", str(folder / "obj")] + [str(s) for s in sources]
        process = subprocess.run(command, cwd=folder, capture_output=True, text=True)
        (folder / "build.log").write_text(process.stdout + process.stderr)
        if process.returncode != 0 or not binary.exists():
            raise AssertionError(f"build of {name} failed:\n{process.stderr[-6000:]}")
        stamp_file.write_text(stamp)
    return binary


def run(binary, plusargs=(), timeout=300, log_name=None, min_checks=1, seed=1):
    """Run a testbench binary and judge it by its own report lines."""
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"] + [f"+{p}" for p in plusargs]
    try:
        process = subprocess.run(command, cwd=binary.parent.parent, capture_output=True,
                                 text=True, timeout=timeout)
        log = process.stdout + process.stderr
        code = process.returncode
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode(errors="replace") + "\nTIMEOUT"
        code = -1
    if log_name:
        (binary.parent.parent / f"{log_name}.log").write_text(log)

    failures = [line for line in log.splitlines() if line.startswith("FAIL")]
    match = re.search(r"^TB_RESULT (PASS|FAIL) checks=(\d+) errors=(\d+)", log, re.M)
    checks = int(match.group(2)) if match else 0
    errors = int(match.group(3)) if match else 0
    passed = (code == 0 and match is not None and match.group(1) == "PASS"
              and errors == 0 and not failures and checks >= min_checks)
    return Result(passed, log, checks, errors, failures)


def case_folder(name, case):
    folder = BUILD / name / "cases" / case
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    return path
