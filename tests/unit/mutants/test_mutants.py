import csv
import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
TOOL = ROOT / "tools" / "mutants.py"
SITES = ROOT / "tests" / "cases" / "mutants" / "sites.tsv"

spec = importlib.util.spec_from_file_location("mutants", TOOL)
mutants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutants)

with open(SITES, newline="") as handle:
    CASES = list(csv.DictReader(handle, delimiter="\t"))
SKIPPED = [case["line"] for case in CASES if case["operator"] == "constant-bump" and not case["faulty"]]
DRAWABLE = [case["line"] for case in CASES if case["operator"] == "constant-bump" and case["faulty"]]


# OPERATOR SITES


@pytest.mark.parametrize("case", CASES, ids=[f"{case['operator']}-{number}" for number, case in enumerate(CASES, 2)])
def test_operator_site(case):
    faulty = mutants.OPERATORS[case["operator"]](case["line"])
    assert (faulty or "") == case["faulty"]


def test_skipped_lines_are_not_candidates():
    sources = [("rtl/control/unit.sv", "\n".join(SKIPPED + DRAWABLE) + "\n")]
    drawn = {line for _, _, line, usable in mutants.candidates(sources, mutants.RTL_OPERATORS)
             if "constant-bump" in usable}
    assert drawn == set(DRAWABLE)


def test_repeated_line_is_not_a_candidate():
    text = "      stage1_data <= 1'b0;\n      other <= 1'b1;\n      stage1_data <= 1'b0;\n"
    drawn = [line for _, _, line, _ in mutants.candidates([("rtl/control/unit.sv", text)], mutants.RTL_OPERATORS)]
    assert drawn == ["      other <= 1'b1;"]


def test_line_inside_block_comment_is_not_a_candidate():
    text = "/*\n  if (ready) begin\n*/\n  if (valid) begin\n"
    drawn = [line for _, _, line, _ in mutants.candidates([("rtl/control/unit.sv", text)], mutants.RTL_OPERATORS)]
    assert drawn == ["  if (valid) begin"]


# PLACING ROWS


def test_locate_moved_line():
    lines = ["a", "b", "  if (ready) begin", "c"]
    assert mutants.locate(lines, "  if (ready) begin", 1) == (2, None)


def test_locate_changed_line_fails():
    lines = ["  if (ready && !stall) begin"]
    index, reason = mutants.locate(lines, "  if (ready) begin", 1)
    assert index is None and "not in the file" in reason


def test_locate_reindented_line_fails():
    index, reason = mutants.locate(["    if (ready) begin"], "  if (ready) begin", 1)
    assert index is None and "not in the file" in reason


def test_locate_repeated_line():
    lines = ["x <= 1'b0;", "y", "x <= 1'b0;"]
    assert mutants.locate(lines, "x <= 1'b0;", 3) == (2, None)
    index, reason = mutants.locate(lines, "x <= 1'b0;", 2)
    assert index is None and "ambiguous" in reason


def test_project_table_places_in_tree():
    rows = mutants.read_table(ROOT / "tests" / "mutants.tsv")
    placed, errors = mutants.place_rows(rows, ROOT)
    assert not errors
    assert len(placed) == len(rows)


def test_failed_test_ids():
    output = ("FAILED tests/unit/x/test_x.py::test_a - assert 0\n"
              "ERROR tests/unit/x/test_y.py::test_b[one two]\n")
    assert mutants.failed_tests(output) == ["tests/unit/x/test_x.py::test_a", "tests/unit/x/test_y.py::test_b[one two]"]


# TOOL IN A SCRATCH REPOSITORY

UNIT = """module unit (
  input  logic       clock,
  input  logic       ready,
  output logic [7:0] limit
);

  assign limit = 8'd7;

  always_ff @(posedge clock) begin
    if (ready) begin
      state <= 1'b1;
    end
  end

endmodule
"""
PINS = 'LOCATE COMP "led[0]" SITE "A2";\n'
UNIT_TEST = """from pathlib import Path


def test_limit():
    assert "8'd7" in Path("rtl/control/unit.sv").read_text()
"""
GIT_IDENTITY = {"GIT_AUTHOR_NAME": "test", "GIT_AUTHOR_EMAIL": "test@localhost",
                "GIT_COMMITTER_NAME": "test", "GIT_COMMITTER_EMAIL": "test@localhost"}


def git(tree, *arguments):
    subprocess.run(["git", *arguments], cwd=tree, check=True, capture_output=True,
                   env=dict(os.environ, **GIT_IDENTITY))


@pytest.fixture
def tree(tmp_path):
    files = {"rtl/control/unit.sv": UNIT, "constraints/vihren_fh.lpf": PINS, "tests/test_unit.py": UNIT_TEST}
    for path, text in files.items():
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        (tmp_path / path).write_text(text)
    (tmp_path / "tools").mkdir()
    shutil.copy2(TOOL, tmp_path / "tools" / "mutants.py")
    (tmp_path / "netlist.json").write_text("{}")
    git(tmp_path, "init", "-q")
    git(tmp_path, "add", ".")
    git(tmp_path, "commit", "-q", "-m", "scratch")
    return tmp_path


def tool(tree, *arguments):
    return subprocess.run([sys.executable, "tools/mutants.py", *arguments], cwd=tree, capture_output=True, text=True)


def write_rows(tree, rows):
    fields = ["id", "file", "line", "operator", "original", "check", "drawn", "note"]
    with open(tree / "table.tsv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for number, row in enumerate(rows, 1):
            writer.writerow({"id": str(number), "drawn": "", "note": "", **row})


def good_rows(marker):
    record = f"echo ran >> {marker}; "
    return [
        {"file": "constraints/vihren_fh.lpf", "line": "1", "operator": "site-move", "original": PINS.strip(),
         "check": record + "grep -q 'SITE \"A2\"' constraints/vihren_fh.lpf"},
        {"file": "rtl/control/unit.sv", "line": "10", "operator": "condition-invert", "original": "    if (ready) begin",
         "check": record + "grep -q 'if (ready)' rtl/control/unit.sv"},
        {"file": "rtl/control/unit.sv", "line": "7", "operator": "constant-bump", "original": "  assign limit = 8'd7;",
         "check": record + "python3 -m pytest -q -x -p no:cacheprovider tests/test_unit.py"},
    ]


def run_table(tree):
    return tool(tree, "run", "--table", "table.tsv", "--netlist", "netlist.json")


def test_run_catches_every_good_row(tree):
    marker = tree / "ran.txt"
    write_rows(tree, good_rows(marker))
    result = run_table(tree)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 caught, 0 not caught, 0 without a result" in result.stdout
    assert "by tests/test_unit.py::test_limit" in result.stdout
    assert marker.read_text().count("ran") == 5


def test_run_fails_on_uncaught_row(tree):
    rows = good_rows(tree / "ran.txt")
    rows[1]["check"] = "true"
    write_rows(tree, rows)
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 2: NOT caught" in result.stdout


def test_run_fails_when_check_fails_without_fault(tree):
    rows = good_rows(tree / "ran.txt")
    rows[1]["check"] = "false"
    write_rows(tree, rows)
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 2: the check also fails without the fault" in result.stdout


def test_run_fails_when_check_does_not_complete(tree):
    rows = good_rows(tree / "ran.txt")
    rows[2]["check"] = "python3 -m pytest -q tests/no_such_folder"
    write_rows(tree, rows)
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 3: check ended with status 4" in result.stdout


def test_run_fails_on_unknown_id(tree):
    write_rows(tree, good_rows(tree / "ran.txt"))
    result = tool(tree, "run", "--table", "table.tsv", "--netlist", "netlist.json", "--only", "4")
    assert result.returncode != 0
    assert "no fault to run with the id 4" in result.stderr


@pytest.mark.parametrize("edit", [
    ("    if (ready) begin", "    if (ready && !stall) begin"),
    ("    if (ready) begin", "      if (ready) begin"),
], ids=["changed", "reindented"])
def test_run_stops_on_stale_row(tree, edit):
    marker = tree / "ran.txt"
    write_rows(tree, good_rows(marker))
    source = tree / "rtl/control/unit.sv"
    source.write_text(source.read_text().replace(*edit))
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 2: rtl/control/unit.sv: the original text is not in the file" in result.stdout
    assert "no fault was run" in result.stdout
    assert not marker.exists()


def test_run_stops_on_stale_equivalent_row(tree):
    marker = tree / "ran.txt"
    rows = good_rows(marker) + [{"file": "rtl/control/unit.sv", "line": "11", "operator": "constant-bump",
                                 "original": "      state <= 1'b1;", "check": "true",
                                 "note": "equivalent: state is never read"}]
    write_rows(tree, rows)
    source = tree / "rtl/control/unit.sv"
    source.write_text(source.read_text().replace("state <= 1'b1;", "state <= ready;"))
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 4: rtl/control/unit.sv: the original text is not in the file" in result.stdout
    assert not marker.exists()


def test_run_stops_on_ambiguous_row(tree):
    marker = tree / "ran.txt"
    write_rows(tree, good_rows(marker))
    source = tree / "rtl/control/unit.sv"
    source.write_text(source.read_text().replace("  assign limit = 8'd7;\n", "\n\n  assign limit = 8'd7;\n")
                      + "  assign limit = 8'd7;\n")
    result = run_table(tree)
    assert result.returncode != 0
    assert "mutant 3: rtl/control/unit.sv: the original text is at lines 9, 18 and not at line 7" in result.stdout
    assert not marker.exists()


# DRAW


def test_draw_takes_only_drawable_lines(tree):
    (tree / "rtl/control/unit.sv").write_text("\n".join(SKIPPED + DRAWABLE) + "\n")
    git(tree, "commit", "-q", "-am", "cases")
    result = tool(tree, "draw", "--seed", "1", "--count", str(len(DRAWABLE)), "--table", "drawn.tsv")
    assert result.returncode == 0, result.stderr
    rows = mutants.read_table(tree / "drawn.tsv")
    assert {row["original"] for row in rows} == set(DRAWABLE)


def test_draw_replaces_row_and_records_command(tree):
    (tree / "rtl/control/unit.sv").write_text("\n".join(SKIPPED + DRAWABLE) + "\n")
    git(tree, "commit", "-q", "-am", "cases")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=tree, capture_output=True,
                            text=True).stdout.strip()
    write_rows(tree, good_rows(tree / "ran.txt"))
    before = mutants.read_table(tree / "table.tsv")
    # lines added after the commit are not drawn, and line numbers are the commit's
    source = tree / "rtl/control/unit.sv"
    source.write_text("\n\n" + source.read_text())
    result = tool(tree, "draw", "--seed", "5", "--operator", "constant-bump", "--replace", "2", "--table", "table.tsv")
    assert result.returncode == 0, result.stderr
    after = mutants.read_table(tree / "table.tsv")
    assert [row["id"] for row in after] == ["1", "2", "3"]
    assert after[0] == before[0] and after[2] == before[2]
    assert after[1]["operator"] == "constant-bump"
    assert after[1]["original"] in DRAWABLE
    assert after[1]["line"] == str((SKIPPED + DRAWABLE).index(after[1]["original"]) + 1)
    assert after[1]["drawn"] == f"--seed 5 --revision {commit} --operator constant-bump --replace 2"

    # the same seed and commit draw the same row again
    write_rows(tree, good_rows(tree / "ran.txt"))
    tool(tree, "draw", "--seed", "5", "--operator", "constant-bump", "--replace", "2", "--revision", commit,
         "--table", "table.tsv")
    assert mutants.read_table(tree / "table.tsv")[1] == after[1]
