#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   Placed design held to the floorplan targets
# ----------------------------------------------------------------------
"""check_floorplan.py LAYOUT_JSON PIN_ORDER CONFIG_MK NETLIST"""

import json
import re
import sys
from fractions import Fraction

ASPECT         = 1.6
UTILIZATION    = (40.0, 60.0)
BAND_OFFSET_UM = 14.0
BAND_DEPTH_UM  = 20.0
CHANNEL_UM     = 7.0
NORTH_PLAN_PCT = 57.0
MACRO_MASTER   = "fakeregfile_32x46"
BANK = re.compile(r"u_queue_?\[?(\d+)\]?[./].*u_bank_(even|odd)[./]u_sram$")
BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?$")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def pin_order(path):
    groups = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0] != "pitch":
            groups.append((words[0], Fraction(words[1]), words[2:]))
    return groups


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout = json.load(open(sys.argv[1]))
    groups = pin_order(sys.argv[2])
    config = settings(sys.argv[3])
    netlist = open(sys.argv[4]).read()

    die, core = layout["die"], layout["core"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    # Filler and decap cells of the finished layout take up no room
    cells = [inst for inst in layout["instances"]
             if inst["type"].startswith("CORE") and inst["type"] != "CORE_SPACER"]
    macros = [inst for inst in layout["instances"] if inst["type"] == "BLOCK"]

    # Outline and utilization
    for name, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        check(abs(ratio - ASPECT) < 0.02, f"{name} aspect {ratio:.3f}, target {ASPECT}")
    used = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells + macros)
    utilization = 100 * used / core_area
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"utilization {utilization:.1f}%, target {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")

    # Scan flops, synchronisers aside
    syncs = re.findall(r"^\s*\\?sync_cell\S*\s+\\?(\S+)\s*\(", netlist, re.MULTILINE)
    plain = [c["name"] for c in cells if c["master"].startswith("DFFHQN")
             and not any(c["name"].startswith(sync + "/") for sync in syncs)]
    scan = sum(1 for c in cells if c["master"].startswith("SDFH"))
    check(not plain, f"{len(plain)} plain DFFHQN flops outside synchronisers, e.g. {plain[:3]}")
    check(scan > 0, "no SDFH scan flops")

    # Macros, keep-outs and orientation
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    check(len(macros) == 12, f"{len(macros)} macros, expected 12")
    pairs = {}
    for macro in macros:
        match = BANK.search(macro["name"])
        check(macro["master"] == MACRO_MASTER, f"{macro['name']} is a {macro['master']}")
        if not match:
            failures.append(f"{macro['name']} is no queue bank")
            continue
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = macro
        wanted = "MY" if match.group(2) == "even" else "R0"
        check(macro["orient"] == wanted, f"{macro['name']} is {macro['orient']}, expected {wanted}")
        offset = macro["box"][1] - core[1]
        check(abs(offset - BAND_OFFSET_UM) < 0.5, f"{macro['name']} stands {offset:.2f} um above the core edge")
        keepout = [macro["box"][0] - halo_x, macro["box"][1] - halo_y,
                   macro["box"][2] + halo_x, macro["box"][3] + halo_y]
        inside = [c["name"] for c in cells if overlap(c["box"], keepout) > 1e-6]
        check(not inside, f"{len(inside)} cells in the keep-out of {macro['name']}, e.g. {inside[:3]}")

    pins = {}
    supply_pins = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins.append(pin)
        else:
            pins.setdefault(pin["name"], pin)

    for queue, pair in sorted(pairs.items()):
        if set(pair) != {"even", "odd"}:
            failures.append(f"queue {queue} lacks a bank")
            continue
        even, odd = pair["even"]["box"], pair["odd"]["box"]
        channel = odd[0] - even[2]
        check(abs(channel - CHANNEL_UM) < 0.1, f"queue {queue} channel {channel:.3f} um, target {CHANNEL_UM}")
        issue = [p for name, p in pins.items() if BIT.match(name).group(1) == f"iss_uop_{queue}"]
        if issue:
            centre = sum((p["box"][0] + p["box"][2]) / 2 for p in issue) / len(issue)
            check(abs((even[2] + odd[0]) / 2 - centre) < 0.5, f"queue {queue} pair is off its issue pins")

    # Pin edges and order
    layers = {"south": "M5", "north": "M5", "west": "M4", "east": "M4"}
    edge_of = {}
    expected = {}
    for edge, _, items in sorted(groups, key=lambda group: (group[0], group[1])):
        for item in items:
            buses = []
            for bus in item.split("+"):
                bits = sorted((int(BIT.match(n).group(2) or -1), n) for n in pins
                              if BIT.match(n).group(1) == bus)
                check(bits, f"pin order names {bus}, which has no pin")
                buses.append([n for _, n in bits])
            ranked = sorted(((index + 0.5) / len(bus), name) for bus in buses
                            for index, name in enumerate(bus))
            for _, name in ranked:
                expected.setdefault(edge, []).append(name)
                edge_of[name] = edge

    for name, pin in pins.items():
        edge = edge_of.get(name)
        box = pin["box"]
        if edge is None:
            failures.append(f"pin {name} is not in the pin order")
            continue
        touches = {"south": abs(box[1] - die[1]) < 1e-3, "north": abs(box[3] - die[3]) < 1e-3,
                   "west": abs(box[0] - die[0]) < 1e-3, "east": abs(box[2] - die[2]) < 1e-3}
        check(touches[edge], f"pin {name} is not on the {edge} edge")
        check(pin["layer"] == layers[edge], f"pin {name} is on {pin['layer']}, expected {layers[edge]}")

    for edge, names in expected.items():
        along = 0 if edge in ("south", "north") else 1
        placed = sorted((pins[n]["box"][along] + pins[n]["box"][along + 2], n) for n in names if n in pins)
        order = [n for _, n in placed]
        if order != names:
            first = next(i for i, (a, b) in enumerate(zip(order, names)) if a != b)
            failures.append(f"{edge} order differs at position {first}: {order[first]} where {names[first]} belongs")

    # Routing layers
    check(config.get("MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    check(config.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    for name, pin in pins.items():
        check(pin["layer"] in ("M2", "M3", "M4", "M5", "M6", "M7"), f"pin {name} on {pin['layer']}")
    for pin in supply_pins:
        check(pin["layer"] == "M9", f"supply pin {pin['name']} on {pin['layer']}, expected M9")
    check(supply_pins, "no supply pins")
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        check(layer in layout["supply_layers"], f"no supply wiring on {layer}")

    # Band densities
    bands = [("south", core[1], core[1] + BAND_OFFSET_UM),
             ("macro", core[1] + BAND_OFFSET_UM, core[1] + BAND_OFFSET_UM + BAND_DEPTH_UM),
             ("north", core[1] + BAND_OFFSET_UM + BAND_DEPTH_UM, core[3])]
    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.1f}%, "
          f"{scan} scan flops, {len(macros)} macros")
    for band, low, high in bands:
        area = [core[0], low, core[2], high]
        free = core_width * (high - low)
        for macro in macros:
            box = macro["box"]
            free -= overlap([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y], area)
        placed = sum(overlap(c["box"], area) for c in cells)
        plan = f", plan {NORTH_PLAN_PCT:.0f}%" if band == "north" else ""
        print(f"check_floorplan: {band:5s} band {low - core[1]:6.1f} to {high - core[1]:6.1f} um, "
              f"density {100 * placed / free:5.1f}%{plan}")

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'pass'}, {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
