#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_log.py   Verdict of a checks.tcl log
# ----------------------------------------------------------------------
"""scan_log.py LOG

Fails on a check's FAIL line, on any warning or error while the SDC is
read, on any finding of check_setup, and when the run did not finish."""

import re
import sys

FINDING = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    lines = open(sys.argv[1], errors="replace").read().splitlines()
    problems = []
    section = None
    finished = False
    for line in lines:
        if line.startswith("check: constraints begin"):
            section = "constraints"
        elif line.startswith("check: setup begin"):
            section = "setup"
        elif line.startswith(("check: constraints end", "check: setup end")):
            section = None
        elif line.startswith("check: FAIL"):
            problems.append(line[len("check: "):])
        elif line.startswith("check: done"):
            finished = True
        elif section == "constraints" and FINDING.search(line):
            problems.append(f"while reading the SDC: {line.strip()}")
        elif section == "setup" and line.strip():
            problems.append(f"check_setup: {line.strip()}")
        elif FINDING.search(line) and "[ERROR" in line:
            problems.append(line.strip())

    if not finished:
        problems.append("the checks did not run to the end")
    for problem in problems:
        print(f"scan_log: {problem}")
    print(f"scan_log: {sys.argv[1]}: {'FAIL' if problems else 'pass'}, {len(problems)} findings")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
