#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_table.py   Unit table from hierarchical cell statistics
# ----------------------------------------------------------------------
"""Usage: unit_table.py unit_stat.json lib_file...

Reads the output of `stat -json` on the hierarchical netlist and prints
a Markdown table of cells, flops and area per unit instance."""

import collections
import gzip
import json
import re
import sys

UNITS = ["u_dispatch_buffer", "u_ready_time", "u_steering", "u_scoreboard",
         "u_queue_0", "u_queue_1", "u_queue_2", "u_queue_3", "u_queue_4",
         "u_queue_5", "u_window", "u_issue_select", "u_config_ring",
         "u_config_regs"]
QUEUES = [unit for unit in UNITS if unit.startswith("u_queue_")]
SHARED = {"clock_gate": "clock gates (ICG)",
          "sync_cell": "sync cells",
          "queue_sram": "bank wrappers (12 macros)"}
GLUE = "top-level glue"

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def cell_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = AREA.match(line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    if not areas:
        sys.exit("unit_table: no cell areas read")
    return areas


def load_modules(path):
    text = open(path).read()
    start = text.find("\n{")
    if start < 0:
        sys.exit(f"unit_table: no JSON object in {path}")
    return json.loads(text[start + 1:])["modules"]


def group_of(module, top):
    name = module.lstrip("\\")
    if name == top:
        return GLUE
    kind, _, path = name.partition("$")
    if kind in SHARED:
        return SHARED[kind]
    unit = path.split(".")[1] if path.count(".") == 1 else None
    if unit not in UNITS:
        sys.exit(f"unit_table: module {name} maps to no listed unit")
    return unit


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    modules = load_modules(sys.argv[1])
    areas = cell_areas(sys.argv[2:])
    rows = collections.defaultdict(collections.Counter)

    # Local cells of every module, submodule instances left out
    for module, stat in modules.items():
        types = stat["num_cells_by_type"]
        types = dict(types) if isinstance(types, list) else types
        row = rows[group_of(module, "issue_scheduler")]
        for cell, count in types.items():
            if "\\" + cell in modules or cell in modules:
                continue
            if cell not in areas:
                sys.exit(f"unit_table: no Liberty area for {cell} in {module}")
            row["cells"] += count
            row["area"] += count * areas[cell]
            if cell.startswith(("DFF", "ASYNC_DFF", "DHL", "DLL", "SDF")):
                row["flops"] += count

    total = sum((row for row in rows.values()), collections.Counter())
    queues = sum((rows[queue] for queue in QUEUES), collections.Counter())

    # Table
    def line(name, row):
        share = 100.0 * row["cells"] / total["cells"]
        share = f"{share:.1f}%" if share >= 0.05 else "<0.1%"
        print(f"| {name} | {row['cells']:,} | {row['flops']:,} | "
              f"{row['area']:,.1f} | {share} |")

    print("| Unit | Cells | Flops | Area (µm²) | Share of cells |")
    print("|---|--:|--:|--:|--:|")
    for unit in UNITS:
        if unit == QUEUES[0]:
            line("u_queue_0 to u_queue_5", queues)
        line(f"{'  ' if unit in QUEUES else ''}{unit}", rows[unit])
    for name in list(SHARED.values()) + [GLUE]:
        line(name, rows[name])
    line("total", total)


if __name__ == "__main__":
    main()
