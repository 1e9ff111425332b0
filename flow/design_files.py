#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_files.py   Synthesis file list from design.json
# ----------------------------------------------------------------------
"""Print the RTL files for synthesis, with the behavioural clock_gate
replaced by the flow's cell-mapped one."""

import json
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    root = pathlib.Path(sys.argv[1]).resolve()
    design = json.loads((root / sys.argv[2]).read_text())
    files = []
    for name in design["files"]:
        path = root / name
        modules = MODULE.findall(path.read_text())
        if "clock_gate" in modules:
            if len(modules) > 1:
                sys.exit(f"design_files: {name} holds clock_gate beside other modules")
            continue
        files.append(str(path))
    files.append(str(root / "flow" / "clock_gate.v"))
    print(" ".join(files))


if __name__ == "__main__":
    main()
