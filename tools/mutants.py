#!/usr/bin/env python3
import argparse
import csv
import os
import pathlib
import random
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "line", "operator", "original", "check", "drawn", "note"]

# SOURCE TEXT
# Comments, strings and attributes are blanked rather than cut, so positions in the code match the line.


def code_of(line):
    code = re.sub(r'/\*.*?\*/|\(\*.*?\*\)|"(?:\\.|[^"\\])*"', lambda match: " " * len(match.group(0)), line)
    comment = code.find("//")
    return code if comment < 0 else code[:comment] + " " * (len(code) - comment)


# DECLARATIONS
# A dimension of a declaration only sizes a name, so a fault there either fails to elaborate or changes
# nothing that a test can see. Every operator skips these spans.
DECLARATION_WORDS = {
    "input", "output", "inout", "ref", "wire", "uwire", "tri", "wand", "wor", "supply0", "supply1", "logic", "reg",
    "bit", "byte", "shortint", "int", "longint", "integer", "time", "var", "signed", "unsigned", "parameter",
    "localparam", "typedef", "enum", "struct", "union", "packed", "genvar", "automatic", "static", "const",
    "function", "task",
}
STATEMENT_WORDS = {
    "assign", "always", "always_ff", "always_comb", "always_latch", "initial", "final", "if", "else", "case",
    "casez", "casex", "unique", "unique0", "priority", "endcase", "begin", "end", "for", "foreach", "while", "do",
    "repeat", "forever", "return", "break", "continue", "module", "endmodule", "endfunction", "endtask",
    "generate", "endgenerate", "package", "endpackage", "import", "export", "default", "assert", "assume",
    "cover", "wait", "disable", "fork", "join", "posedge", "negedge", "or", "and", "not", "inside", "with",
    "interface", "endinterface", "modport", "property", "endproperty", "force", "release", "deassign",
}
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*(?:\s*::\s*[A-Za-z_][\w$]*)*")
CLOSING = {"(": ")", "[": "]", "{": "}"}


def group_end(code, index):
    depth = []
    while index < len(code):
        character = code[index]
        if character in CLOSING:
            depth.append(CLOSING[character])
        elif depth and character == depth[-1]:
            depth.pop()
            if not depth:
                return index + 1
        index += 1
    return index


def skip_space(code, index):
    while index < len(code) and code[index].isspace():
        index += 1
    return index


def scan_head(code, index):
    """Walks the type words, names and dimensions of a declaration. Returns the dimensions, the count of
    names after the first word and the index where the walk stopped."""
    spans, names = [], 0
    first = True
    while True:
        index = skip_space(code, index)
        if index >= len(code):
            return spans, names, index
        if code[index] == "[":
            end = group_end(code, index)
            spans.append((index, end))
            index = end
        else:
            match = IDENTIFIER.match(code, index)
            if not match:
                return spans, names, index
            names += 0 if first else 1
            index = match.end()
        first = False


def skip_initializer(code, index):
    while index < len(code) and code[index] not in ",;)":
        index = group_end(code, index) if code[index] in CLOSING else index + 1
    return index


def declaration_spans(code):
    spans = []
    starts = [match.start(1) for match in re.finditer(r"(?<![\w$'])([A-Za-z_]\w*)\b", code)
              if match.group(1) in DECLARATION_WORDS]
    # A line that opens with a type name and a second name declares something of a user type.
    lead = re.match(r"\s*(?:[,(]\s*)?([A-Za-z_]\w*)", code)
    if lead and lead.group(1) not in STATEMENT_WORDS | DECLARATION_WORDS:
        found, names, _ = scan_head(code, lead.start(1))
        if names:
            starts.append(lead.start(1))
    for start in starts:
        found, _, index = scan_head(code, start)
        spans += found
        # further names of one declaration, each with its own unpacked dimensions
        while index < len(code) and code[index] in "=,":
            if code[index] == "=":
                index = skip_initializer(code, index + 1)
                continue
            found, _, index = scan_head(code, index + 1)
            spans += found
    return sorted(set(spans))


def in_spans(index, spans):
    return any(start <= index < end for start, end in spans)


def find_outside(code, text, spans, start=0):
    index = code.find(text, start)
    while index >= 0 and in_spans(index, spans):
        index = code.find(text, index + 1)
    return index


# CONSTANTS
# The width in front of a sized literal or a cast is not a site, and neither is a literal with x or z digits.
LITERAL = re.compile(
    r"(?P<cast>\d+\s*'\s*\()"
    r"|(?P<width>\d+)\s*'(?P<signed>[sS]?)(?P<base>[bBoOdDhH])\s*(?P<digits>[0-9a-fA-F_xXzZ?]+)"
    r"|(?<![\w$'.])(?P<number>\d+)(?![\w'.])")
RADIX = {"b": 2, "o": 8, "d": 10, "h": 16}
FORMAT = {"b": "b", "o": "o", "d": "d", "h": "x"}


def constant_sites(line):
    code = code_of(line)
    spans = declaration_spans(code)
    for match in LITERAL.finditer(code):
        if match.group("cast") or in_spans(match.start(), spans):
            continue
        if match.group("width"):
            digits = match.group("digits").replace("_", "")
            base = match.group("base")
            radix = RADIX[base.lower()]
            if any(character.lower() in "xz?" for character in digits):
                continue
            width = int(match.group("width"))
            value = (int(digits, radix) + 1) % (1 << width)
            replacement = f"{width}'{match.group('signed')}{base}{format(value, FORMAT[base.lower()])}"
        else:
            replacement = str(int(match.group("number")) + 1)
        yield match.start(), match.end(), replacement


# OPERATORS
# Each takes a source line and returns the faulty line, or None where it does not apply.


def condition_invert(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*(//.*)?$", line)
    if not match or match.group(1).count("(") != match.group(1).count(")"):
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + line[start:end] + ")" + line[end:]


def equality_flip(line):
    code = code_of(line)
    spans = declaration_spans(code)
    for old, new in (("==", "!="), ("!=", "==")):
        index = find_outside(code, old, spans)
        while index >= 0:
            if code[index - 1:index] not in "=!<>" and code[index + 2:index + 3] != "=":
                return line[:index] + new + line[index + 2:]
            index = find_outside(code, old, spans, index + 1)
    return None


def logic_swap(line):
    code = code_of(line)
    spans = declaration_spans(code)
    for old, new in (("&&", "||"), ("||", "&&")):
        index = find_outside(code, old, spans)
        if index >= 0:
            return line[:index] + new + line[index + 2:]
    return None


def arith_swap(line):
    code = code_of(line)
    if "=" not in code:
        return None
    spans = declaration_spans(code)
    for old, new in ((" + ", " - "), (" - ", " + ")):
        index = find_outside(code, old, spans)
        if index >= 0:
            return line[:index] + new + line[index + 3:]
    return None


def constant_bump(line):
    for start, end, replacement in constant_sites(line):
        return line[:start] + replacement + line[end:]
    return None


def assignment_invert(line):
    match = re.match(r"^(\s*[\w\[\]:.]+\s*<=\s*)([^;]+)(;.*)$", line)
    if not match:
        return None
    return match.group(1) + "~(" + match.group(2).strip() + ")" + match.group(3)


def site_move(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    row, column = match.group(1), int(match.group(2))
    moved = f"{row}{column + 1 if column < 20 else column - 1}"
    return line[:match.start(1)] + moved + line[match.end(2):]


def iotype_change(line):
    for old, new in (("LVDS", "LVCMOS25"), ("LVCMOS25", "LVCMOS33"), ("LVCMOS33", "LVCMOS25")):
        if f"IO_TYPE={old}" in line:
            return line.replace(f"IO_TYPE={old}", f"IO_TYPE={new}", 1)
    return None


RTL_OPERATORS = {
    "condition-invert": condition_invert,
    "equality-flip": equality_flip,
    "logic-swap": logic_swap,
    "arith-swap": arith_swap,
    "constant-bump": constant_bump,
    "assignment-invert": assignment_invert,
}
CONSTRAINT_OPERATORS = {
    "site-move": site_move,
    "iotype-change": iotype_change,
}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}

# CHECKS
# The check that must fail for a fault in each part of the tree.
CHECKS = [
    ("constraints/", "python3 tools/check_pins.py constraints/vihren_fh.lpf $SYNTH_NETLIST && python3 -m pytest -q -x tests/unit/pins"),
    ("rtl/common/", "python3 -m pytest -q -x tests/unit/common"),
    ("rtl/packer/", "python3 -m pytest -q -x tests/unit/packer"),
    ("rtl/decoder/", "python3 -m pytest -q -x tests/unit/decoder"),
    ("rtl/flattener/", "python3 -m pytest -q -x tests/unit/flattener"),
    ("rtl/egress/", "python3 -m pytest -q -x tests/unit/egress"),
    ("rtl/arbiter/", "python3 -m pytest -q -x tests/unit/arbiter"),
    ("rtl/mac/", "python3 -m pytest -q -x tests/unit/mac"),
    ("rtl/filter/", "python3 -m pytest -q -x tests/unit/mac"),
    ("rtl/control/", "python3 -m pytest -q -x tests/unit/control"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


# TABLE


def read_table(path):
    if not path.is_file():
        return []
    with open(path, newline="") as handle:
        return [{name: row.get(name) or "" for name in FIELDS} for row in csv.DictReader(handle, delimiter="\t")]


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def git(*arguments, root=ROOT):
    return subprocess.run(["git", *arguments], cwd=root, capture_output=True, text=True, check=True).stdout


# DRAW
# Lines are drawn from a commit, not the work tree, so a seed and a commit give the same row again. A line
# whose text occurs twice in its file is never drawn, because the run could not tell the copies apart.


def candidates(sources, operators):
    for path, text in sources:
        lines = text.splitlines()
        counts = {}
        for line in lines:
            counts[line] = counts.get(line, 0) + 1
        in_comment = False
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if in_comment:
                in_comment = "*/" not in stripped
                continue
            if stripped.startswith("/*") and "*/" not in stripped:
                in_comment = True
                continue
            if not stripped or stripped.startswith(("//", "#", "`")) or counts[line] > 1:
                continue
            usable = [name for name, operator in operators.items() if operator(line) not in (None, line)]
            if usable:
                yield path, number, line, usable


def draw(args):
    table = pathlib.Path(args.table)
    rows = read_table(table)
    commit = git("rev-parse", "--short", args.revision).strip()
    tracked = git("ls-tree", "-r", "--name-only", commit).split()
    if args.constraints:
        files = [path for path in tracked if path.startswith("constraints/") and path.endswith(".lpf")]
        operators = CONSTRAINT_OPERATORS
    else:
        files = [path for path in tracked if path.startswith("rtl/") and path.endswith(".sv") and check_for(path)]
        operators = RTL_OPERATORS
    if args.operator:
        if args.operator not in operators:
            sys.exit(f"mutants: {args.operator} is not one of {', '.join(operators)}")
        operators = {args.operator: operators[args.operator]}
    sources = [(path, git("show", f"{commit}:{path}")) for path in files]
    pool = list(candidates(sources, operators))
    replaced = [row for row in rows if row["id"] in (args.replace or [])]
    if len(replaced) != len(args.replace or []):
        sys.exit("mutants: a row to replace is not in the table")
    taken = {(row["file"], row["original"]) for row in rows if row not in replaced}
    pool = [entry for entry in pool if (entry[0], entry[2]) not in taken]
    count = len(replaced) if replaced else args.count
    if len(pool) < count:
        sys.exit("mutants: not enough lines to draw from")

    command = f"--seed {args.seed} --revision {commit}"
    command += f" --operator {args.operator}" if args.operator else ""
    command += " --constraints" if args.constraints else ""
    command += f" --replace {' '.join(args.replace)}" if args.replace else f" --count {args.count}"
    generator = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    for draw_index in range(count):
        path, number, line, usable = pool.pop(generator.randrange(len(pool)))
        operator = generator.choice(usable)
        row = {"id": str(next_id), "file": path, "line": str(number), "operator": operator, "original": line,
               "check": check_for(path), "drawn": command, "note": ""}
        if replaced:
            row["id"] = replaced[draw_index]["id"]
            rows[rows.index(replaced[draw_index])] = row
        else:
            rows.append(row)
            next_id += 1
        print(f"drew {row['id']}: {path}:{number} {operator}")
    write_table(table, rows)


# RUN


def locate(lines, original, recorded):
    """Index of the row's line, or the reason it cannot be placed. The text must match exactly, and a text
    found more than once must still be at its recorded line."""
    matches = [index for index, line in enumerate(lines) if line == original]
    if not matches:
        return None, "the original text is not in the file (changed or removed), the row needs redrawing"
    if len(matches) > 1:
        if recorded - 1 in matches:
            return recorded - 1, None
        found = ", ".join(str(index + 1) for index in matches)
        return None, f"the original text is at lines {found} and not at line {recorded}, so the row is ambiguous"
    return matches[0], None


def place_rows(rows, tree):
    """Places every row of the table in the tree, or lists why it cannot."""
    placed, errors = {}, []
    for row in rows:
        source = tree / row["file"]
        if row["operator"] not in OPERATORS:
            errors.append(f"mutant {row['id']}: unknown operator {row['operator']}")
            continue
        if not source.is_file():
            errors.append(f"mutant {row['id']}: no file {row['file']}")
            continue
        lines = source.read_text().splitlines()
        recorded = int(row["line"]) if row["line"].isdigit() else 0
        index, reason = locate(lines, row["original"], recorded)
        if index is None:
            errors.append(f"mutant {row['id']}: {row['file']}: {reason}")
            continue
        faulty = OPERATORS[row["operator"]](lines[index])
        if faulty is None or faulty == lines[index]:
            errors.append(f"mutant {row['id']}: operator {row['operator']} no longer applies")
            continue
        if index + 1 != recorded:
            print(f"mutant {row['id']}: {row['file']} line {recorded} is now line {index + 1}")
        placed[row["id"]] = (index, faulty)
    return placed, errors


def copy_tree(files, source, target):
    for path in files:
        if (source / path).is_file():
            (target / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source / path, target / path)


def failed_tests(output):
    return [match.group(1) for match in re.finditer(r"^(?:FAILED|ERROR) (\S+?::.+?)(?: - .*)?$", output, re.M)]


def run_check(command, tree, environment, timeout):
    return subprocess.run(command, shell=True, cwd=tree, env=environment, capture_output=True, text=True,
                          timeout=timeout)


def run(args):
    rows = read_table(pathlib.Path(args.table))
    if len(rows) < 3:
        sys.exit("mutants: the table holds fewer than three faults")
    if not any(row["file"].startswith("constraints/") for row in rows):
        sys.exit("mutants: the table holds no fault in the constraints")
    # A fault shown to be equivalent stays in the table with its reason and is not run.
    live = [row for row in rows if not row["note"].startswith("equivalent")]
    if len(live) < 3 or not any(row["file"].startswith("constraints/") for row in live):
        sys.exit("mutants: fewer than three faults that are not equivalent, or none in the constraints")
    netlist = pathlib.Path(args.netlist).resolve()
    if not netlist.is_file():
        sys.exit(f"mutants: no synthesized netlist at {netlist}")

    with tempfile.TemporaryDirectory(prefix="mutants") as work:
        # One copy of the work tree serves every row, so all are placed and run against the same text while
        # other files change. Every row is placed first, the equivalent ones too, because a stale row must stop
        # the run before any fault is counted.
        tracked = git("ls-files").split()
        clean = pathlib.Path(work) / "clean"
        copy_tree(tracked, ROOT, clean)
        placed, errors = place_rows(rows, clean)
        for error in errors:
            print(error)
        if errors:
            print(f"mutants: {len(errors)} of {len(rows)} rows do not match the tree, no fault was run")
            sys.exit(1)

        for row in rows:
            if row not in live:
                print(f"mutant {row['id']}: listed as {row['note']}")
        unknown = set(args.only or []) - {row["id"] for row in live}
        if unknown:
            sys.exit(f"mutants: no fault to run with the id {' '.join(sorted(unknown))}")
        selected = [row for row in live if not args.only or row["id"] in args.only]
        environment = dict(os.environ, SYNTH_NETLIST=str(netlist))
        caught = missed = broken = 0
        for row in selected:
            index, faulty = placed[row["id"]]
            tree = pathlib.Path(work) / f"mutant{row['id']}"
            copy_tree(tracked, clean, tree)
            source = tree / row["file"]
            lines = source.read_text().splitlines()
            lines[index] = faulty
            source.write_text("\n".join(lines) + "\n")
            site = f"{row['file']}:{index + 1} {row['operator']}"
            try:
                result = run_check(row["check"], tree, environment, args.timeout)
            except subprocess.TimeoutExpired:
                print(f"mutant {row['id']}: check timed out ({site}), not a result")
                broken += 1
                continue
            finally:
                shutil.rmtree(tree, ignore_errors=True)
            output = result.stdout + result.stderr
            if result.returncode == 0:
                missed += 1
                print(f"mutant {row['id']}: NOT caught ({site})")
                print(output[-2000:])
                continue
            # Exit status 1 is a failed test or check. Anything else is a check that did not complete.
            if result.returncode != 1:
                broken += 1
                print(f"mutant {row['id']}: check ended with status {result.returncode} ({site}), not a result")
                print(output[-2000:])
                continue

            # The failure counts only if the same tests pass on the tree without the fault.
            tests = failed_tests(output)
            command = " ".join(["python3 -m pytest -q -p no:cacheprovider", *map(shlex.quote, tests)])
            try:
                confirm = run_check(command if tests else row["check"], clean, environment, args.timeout)
                confirmed = confirm.returncode == 0
            except subprocess.TimeoutExpired:
                confirmed = False
            if not confirmed:
                broken += 1
                print(f"mutant {row['id']}: the check also fails without the fault ({site}), not a result")
                print(output[-2000:])
                continue
            caught += 1
            print(f"mutant {row['id']}: caught ({site}) by {', '.join(tests) or 'the check'}")
    print(f"{caught} caught, {missed} not caught, {broken} without a result")
    sys.exit(0 if missed == 0 and broken == 0 else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--table", default="tests/mutants.tsv")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--constraints", action="store_true")
    drawing.add_argument("--operator", help="draw only lines where this operator applies")
    drawing.add_argument("--replace", nargs="+", metavar="ID", help="draw these rows again in their place")
    drawing.add_argument("--revision", default="HEAD", help="commit to draw lines from")
    running = commands.add_parser("run")
    running.add_argument("--table", default="tests/mutants.tsv")
    running.add_argument("--netlist", default="build/synth/vihren_fh_top.json")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
