import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[3]
TOOL = REPO / "tools" / "check_release.py"
PACKAGE = REPO / "rtl" / "control" / "control_pkg.sv"
README = REPO / "README.md"
RECORDS = REPO / "runs" / "release" / "README.md"

TABLE = """| Release | Commit | Run | Version register (0x004) | Content |
|---|---|---|---|---|
| {first} | `0000000` | run 1 | {register} | a release |
| 1.0 | `1111111` | run 0 | 0x00010000 | the first release |
"""


def write_tree(path, release=(3, 2), current="3.2", first="3.2", register="0x00030002", recorded="3.2"):
    package = path / "control_pkg.sv"
    package.write_text("package control_pkg;\n"
                       f"  localparam logic [15:0] RELEASE  = 16'd{release[0]};\n"
                       f"  localparam logic [15:0] REVISION = 16'd{release[1]};\n"
                       "endpackage\n")
    readme = path / "README.md"
    readme.write_text(f"## Status\n\nRelease {current} is current.\n\n" + TABLE.format(first=first, register=register))
    records = path / "records.md"
    records.write_text(f"# Release runs\n\n## Release {recorded}\n\ntext\n\n## Release 1.0\n")
    return ["--package", str(package), "--readme", str(readme), "--records", str(records)]


def run(arguments):
    process = subprocess.run([sys.executable, str(TOOL)] + arguments, capture_output=True, text=True)
    return process.returncode, process.stdout + process.stderr


def test_committed_tree_agrees():
    status, log = run([])
    assert status == 0 and "PASS" in log, log


def test_agreeing_copy_passes(tmp_path):
    status, log = run(write_tree(tmp_path))
    assert status == 0 and "PASS, release 3.2" in log, log


def test_readme_names_older_release(tmp_path):
    status, log = run(write_tree(tmp_path, current="3.1"))
    assert status == 1 and "names release 3.1 as current" in log, log


def test_table_starts_with_older_release(tmp_path):
    status, log = run(write_tree(tmp_path, first="3.1"))
    assert status == 1 and "table starts with 3.1" in log, log


def test_register_value_differs(tmp_path):
    status, log = run(write_tree(tmp_path, register="0x00010000"))
    assert status == 1 and "gives 0x00010000 for the version register" in log, log


def test_package_left_at_first_release(tmp_path):
    status, log = run(write_tree(tmp_path, release=(1, 0)))
    assert status == 1 and "the design is 1.0" in log, log


def test_records_lag(tmp_path):
    status, log = run(write_tree(tmp_path, recorded="3.1"))
    assert status == 1 and "newest release record is 3.1" in log, log


def test_missing_sentence(tmp_path):
    arguments = write_tree(tmp_path)
    readme = tmp_path / "README.md"
    readme.write_text(readme.read_text().replace(" is current.", " is out."))
    status, log = run(arguments)
    assert status == 1 and "0 sentences name the current release" in log, log


def test_unreadable_package(tmp_path):
    arguments = write_tree(tmp_path)
    (tmp_path / "control_pkg.sv").write_text("package control_pkg;\nendpackage\n")
    status, log = run(arguments)
    assert status == 1 and "no 16-bit localparam RELEASE" in log, log
