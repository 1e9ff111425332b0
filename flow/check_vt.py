#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt.py   SLVT share of a netlist's standard cells
# ----------------------------------------------------------------------
"""check_vt.py NETLIST [LIMIT_PCT]

Counts the standard cells of a gate-level Verilog netlist by threshold
flavour and fails when SLVT cells exceed LIMIT_PCT (default 28) of all
standard cells. Fill, tap and decap cells are left out of both counts."""

import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 28.0
    counts = {}
    for cell, flavour in CELL.findall(open(sys.argv[1]).read()):
        if PHYSICAL.match(cell):
            continue
        counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt: FAIL no standard cell found in {sys.argv[1]}")
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"check_vt: {total} cells ({flavours}), SLVT {share:.1f}% against {limit:.0f}%")
    if share > limit:
        print("check_vt: FAIL SLVT share over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
