#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_withdrawn.py   Netlist macros held to the run-time macro set
# ----------------------------------------------------------------------
"""check_withdrawn.py KIT NETLIST [RTL...]

Fails when the netlist instantiates a macro that has no LEF in KIT,
the withdrawn fakeregfile_64x64 above all, or when RTL that uses the
clock_gate wrapper leaves no ICG cell in the netlist."""

import pathlib
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
CLOCK_GATE = re.compile(r"^\s*clock_gate\s+(#\s*\(.*?\)\s*)?\w+", re.MULTILINE | re.DOTALL)
WITHDRAWN = "fakeregfile_64x64"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    kit = pathlib.Path(sys.argv[1])
    netlist_path = pathlib.Path(sys.argv[2])
    rtl = [pathlib.Path(name) for name in sys.argv[3:]]

    allowed = {lef.stem for lef in kit.glob("*.lef")}
    if not allowed:
        sys.exit(f"check_withdrawn: no macro LEF in {kit}")
    netlist = netlist_path.read_text()
    modules = set(MODULE.findall(netlist))
    if not modules:
        sys.exit(f"check_withdrawn: no module in {netlist_path}")

    counts = {}
    for cell, _ in INSTANCE.findall(netlist):
        if cell in KEYWORDS or cell in modules or STANDARD_CELL.search(cell):
            if cell.startswith("ICG"):
                counts["ICG"] = counts.get("ICG", 0) + 1
            continue
        counts[cell] = counts.get(cell, 0) + 1

    errors = []
    for cell, count in sorted(counts.items()):
        if cell == "ICG":
            continue
        if cell == WITHDRAWN:
            errors.append(f"{count} instances of the withdrawn {cell}")
        elif cell not in allowed:
            errors.append(f"{count} instances of {cell}, outside the macro set {sorted(allowed)}")

    gates = sum(len(CLOCK_GATE.findall(path.read_text())) for path in rtl)
    if gates and not counts.get("ICG"):
        errors.append(f"the RTL has {gates} clock_gate instances and the netlist no ICG cell")

    macros = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()) if cell != "ICG")
    print(f"check_withdrawn: {netlist_path.name}: {macros or 'no macros'}, {counts.get('ICG', 0)} ICG cells")
    for error in errors:
        print(f"check_withdrawn: FAIL {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
