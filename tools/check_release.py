#!/usr/bin/env python3
"""Check that the version register, the README's release table and the release records name one release."""

import argparse
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent


def package_release(path):
    text = Path(path).read_text()
    found = {}
    for name in ("RELEASE", "REVISION"):
        match = re.search(rf"localparam\s+logic\s+\[15:0\]\s+{name}\s*=\s*16'(d|h)([0-9a-fA-F_]+)\s*;", text)
        if not match:
            raise ValueError(f"{path}: no 16-bit localparam {name}")
        found[name] = int(match.group(2).replace("_", ""), 10 if match.group(1) == "d" else 16)
    return found["RELEASE"], found["REVISION"]


def readme_release(path):
    """The release named current, and the first row of the release table with its register value."""
    text = Path(path).read_text()
    current = re.findall(r"Release (\d+)\.(\d+) is current\.", text)
    if len(current) != 1:
        raise ValueError(f"{path}: {len(current)} sentences name the current release, one is needed")
    rows = re.findall(r"^\| (\d+)\.(\d+) \| [^|]+\| [^|]+\| (0x[0-9A-F]{8}) \|", text, re.MULTILINE)
    if not rows:
        raise ValueError(f"{path}: no row of the release table names a version register value")
    first = rows[0]
    return tuple(map(int, current[0])), (int(first[0]), int(first[1])), int(first[2], 16)


def records_release(path):
    match = re.search(r"^## Release (\d+)\.(\d+)$", Path(path).read_text(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path}: no release section")
    return int(match.group(1)), int(match.group(2))


def check(package, readme, records):
    errors = []
    try:
        release = package_release(package)
        current, first_row, register = readme_release(readme)
        recorded = records_release(records)
    except ValueError as error:
        return [str(error)]
    value = (release[0] << 16) | release[1]
    name = "%d.%d" % release
    if current != release:
        errors.append(f"the README names release {current[0]}.{current[1]} as current, the design is {name}")
    if first_row != release:
        errors.append(f"the README's release table starts with {first_row[0]}.{first_row[1]}, the design is {name}")
    if register != value:
        errors.append(f"the README's release table gives 0x{register:08X} for the version register, "
                      f"the design reads 0x{value:08X}")
    if recorded != release:
        errors.append(f"the newest release record is {recorded[0]}.{recorded[1]}, the design is {name}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=str(REPO / "rtl" / "control" / "control_pkg.sv"))
    parser.add_argument("--readme", default=str(REPO / "README.md"))
    parser.add_argument("--records", default=str(REPO / "runs" / "release" / "README.md"))
    args = parser.parse_args()

    errors = check(args.package, args.readme, args.records)
    for error in errors:
        print(f"check_release: {error}")
    if errors:
        print("check_release: FAIL")
        return 1
    print("check_release: PASS, release %d.%d" % package_release(args.package))
    return 0


if __name__ == "__main__":
    sys.exit(main())
