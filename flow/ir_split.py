#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_split.py   Static drop to one instance, by layer and via
# ----------------------------------------------------------------------
"""ir_split.py IR_DIR NET NETLIST INSTANCE [INSTANCE ...] [--bumps TOML]

Splits the static drop from the feed points to each INSTANCE by metal
layer and via level. IR_DIR is the ir/ folder of a sign-off run, which
holds NET.tcl (supply voltage and feed points), NET.current.csv (current
magnitude in every resistor of the grid) and NET.voltage.csv (voltage at
every instance terminal). For a folder written by flow/ir_check.py, which
has no NET.tcl, --bumps names the feed points and the supply is 0.7 V.
NETLIST is the same grid written by
write_pg_spice (flow/ir_check.py with IR_NETLIST_DIR set, on the same
database and feed points), read only for each resistor's resistance.

The drop across each resistor is its current times its resistance. The
shortest path from the feed points, with these drops as lengths, gives
the drop at every node, since some path from a feed point never runs
uphill. Current runs from low to high drop, so each node's drop is split
by the layers of the resistors that feed it, weighted by their current,
which averages the split over every path that carries current to the
instance. One downhill path, from the shortest-path tree, is printed
beside it."""

import csv
import heapq
import os
import re
import sys
from collections import defaultdict

# Resistors that pdnsim adds to tie terminals and feed points to the grid
TIE_OHMS = 0.0011
OWN_SUPPLY_V = 0.7


def fail(message):
    sys.exit(f"ir_split: {message}")


def node_key(name):
    match = re.fullmatch(r"(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)", name)
    if not match:
        fail(f"unparsed node name {name}")
    return (match[2], int(match[3]), int(match[4])), match[1] == "ITerm"


def csv_key(layer, x, y):
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def edge_class(a, b):
    if a[0] == b[0]:
        return a[0]
    low = min(int(a[0][1:]), int(b[0][1:]))
    high = max(int(a[0][1:]), int(b[0][1:]))
    if high != low + 1:
        fail(f"via from {a} to {b} skips a level")
    return f"V{low}"


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_script(path):
    text = open(path).read()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not sources:
        fail(f"{path}: no supply voltage or feed points")
    points = []
    for layer, x0, y0, x1, y1 in re.findall(
            r'\[list "(M\d+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources[1]):
        points.append((layer, (int(x0) + int(x1)) // 2, (int(y0) + int(y1)) // 2))
    if not points:
        fail(f"{path}: feed point list unparsed")
    return float(volts[1]), points


def read_bumps(path, net):
    text = open(path).read()
    match = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no sources.{net}")
    points = [(layer, round(float(x) * 1000), round(float(y) * 1000))
              for layer, x, y in re.findall(r'\["(M\d+)", ([-0-9.]+), ([-0-9.]+)\]', match[1])]
    if not points:
        fail(f"{path}: sources.{net} unparsed")
    return OWN_SUPPLY_V, points


def read_netlist(path):
    ohms = {}
    ties = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        if not line.startswith("R"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].startswith("R="):
            fail(f"{path}:{number}: unparsed resistor")
        (a, a_term), (b, b_term) = node_key(fields[1]), node_key(fields[2])
        value = float(fields[3][2:])
        if a_term or b_term:
            if value > TIE_OHMS:
                fail(f"{path}:{number}: terminal tie of {value} ohm")
            term, grid = (a, b) if a_term else (b, a)
            ties[term].append(grid)
            continue
        if value <= TIE_OHMS:
            ties[a].append(b)
            ties[b].append(a)
        ohms[frozenset((a, b))] = value
    if not ohms:
        fail(f"{path}: no resistors")
    return ohms, ties


def read_currents(path, ohms):
    edges = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                      "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                fail(f"{path}:{number}: unparsed line")
            a, b = csv_key(*row[0:3]), csv_key(*row[3:6])
            resistance = ohms.get(frozenset((a, b)))
            if resistance is None:
                fail(f"{path}:{number}: resistor {a} to {b} not in the netlist")
            current = float(row[6])
            if current < 0:
                fail(f"{path}:{number}: negative current")
            edges.append((a, b, current, current * resistance))
    if not edges:
        fail(f"{path}: no resistors")
    return edges


def read_voltages(path):
    terminals = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line")
            terminals[row[0]] = (csv_key(*row[2:5]), float(row[5]))
    if not terminals:
        fail(f"{path}: no terminals")
    return terminals


# ----------------------------------------------------------------------
# Drop at every node
# ----------------------------------------------------------------------

def node_drops(edges, sources, ties):
    links = defaultdict(list)
    for a, b, current, drop in edges:
        links[a].append((b, drop))
        links[b].append((a, drop))
    drops = {}
    parents = {}
    queue = []
    count = 0
    for point in sources:
        starts = [node for node in [point] + ties.get(point, []) if node in links]
        if not starts:
            fail(f"feed point {point} is no grid node")
        for node in starts:
            count += 1
            heapq.heappush(queue, (0.0, count, node, None))
    while queue:
        drop, _, node, parent = heapq.heappop(queue)
        if node in drops:
            continue
        drops[node] = drop
        parents[node] = parent
        for other, step in links[node]:
            if other not in drops:
                count += 1
                heapq.heappush(queue, (drop + step, count, other, node))
    return drops, parents


def terminal_drop(term, ties, drops):
    grid = [node for node in ties.get(term, []) if node in drops]
    if not grid:
        fail(f"terminal node {term} has no tie to the grid")
    return max(drops[node] for node in grid), max(grid, key=lambda node: drops[node])


# ----------------------------------------------------------------------
# Split by layer
# ----------------------------------------------------------------------

def split(target, edges, drops):
    feeders = defaultdict(list)
    for a, b, current, drop in edges:
        if current <= 0:
            continue
        if drops[a] < drops[b]:
            feeders[b].append((a, current, drop, edge_class(a, b)))
        elif drops[b] < drops[a]:
            feeders[a].append((b, current, drop, edge_class(a, b)))

    # Upstream cone of the target, then a pass from the feed points down
    cone = {target}
    stack = [target]
    while stack:
        node = stack.pop()
        for other, *_ in feeders[node]:
            if other not in cone:
                cone.add(other)
                stack.append(other)
    shares = {}
    for node in sorted(cone, key=lambda n: drops[n]):
        total = sum(current for _, current, _, _ in feeders[node])
        mix = defaultdict(float)
        for other, current, drop, kind in feeders[node]:
            weight = current / total
            for key, value in shares[other].items():
                mix[key] += weight * value
            mix[kind] += weight * drop
        shares[node] = mix
    return shares[target]


def tree_path(target, parents, edges):
    steps = {}
    for a, b, current, drop in edges:
        steps[frozenset((a, b))] = drop
    mix = defaultdict(float)
    node = target
    while parents[node] is not None:
        parent = parents[node]
        mix[edge_class(node, parent)] += steps[frozenset((node, parent))]
        node = parent
    return mix, node


def order(kind):
    return (int(kind[1:]), 0 if kind[0] == "M" else 1)


def main():
    args = sys.argv[1:]
    bumps = None
    if "--bumps" in args:
        position = args.index("--bumps")
        bumps = args[position + 1]
        del args[position:position + 2]
    if len(args) < 4:
        sys.exit(__doc__)
    folder, net, netlist = args[0:3]
    setup = bumps or f"{folder}/{net}.tcl"
    for path in (setup, f"{folder}/{net}.current.csv", f"{folder}/{net}.voltage.csv", netlist):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    volts, sources = read_bumps(bumps, net) if bumps else read_script(setup)
    ohms, ties = read_netlist(netlist)
    edges = read_currents(f"{folder}/{net}.current.csv", ohms)
    terminals = read_voltages(f"{folder}/{net}.voltage.csv")
    supply = volts if net != "VSS" else 0.0
    drops, parents = node_drops(edges, sources, ties)

    # Check against the solver's own terminal voltages
    worst_error = 0.0
    worst_read = ("", 0.0)
    for name, (term, voltage) in terminals.items():
        read = abs(supply - voltage)
        ours, _ = terminal_drop(term, ties, drops)
        worst_error = max(worst_error, abs(read - ours))
        if read > worst_read[1]:
            worst_read = (name, read)
    print(f"{net}: {len(edges)} resistors, {len(sources)} feed points, {len(terminals)} terminals")
    print(f"{net}: worst terminal {worst_read[0]} at {worst_read[1] * 1e3:.2f} mV "
          f"({worst_read[1] / volts * 100:.3f}%)")
    print(f"{net}: drops rebuilt from currents agree with the voltage file within "
          f"{worst_error * 1e6:.1f} uV")
    if worst_error > 2e-4:
        fail(f"{net}: rebuilt drops differ from the voltage file by {worst_error * 1e3:.3f} mV")

    for name in args[3:]:
        if name not in terminals:
            fail(f"{name} not in {net}.voltage.csv")
        term, voltage = terminals[name]
        read = abs(supply - voltage)
        drop, node = terminal_drop(term, ties, drops)
        mix = split(node, edges, drops)
        path, feed = tree_path(node, parents, edges)
        if abs(sum(mix.values()) - drop) > 0.01 * drop:
            fail(f"{name}: split adds up to {sum(mix.values()) * 1e3:.3f} mV of {drop * 1e3:.3f}")
        print()
        print(f"{net} {name}: {read * 1e3:.2f} mV read, {drop * 1e3:.2f} mV rebuilt at "
              f"{node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f}) um")
        print(f"{net} {name}: tree path from the feed point at "
              f"({feed[1] / 1000:.3f}, {feed[2] / 1000:.3f}) um")
        print(f"{'level':<6} {'mean mV':>8} {'share':>7} {'path mV':>8}")
        for kind in sorted(set(mix) | set(path), key=order):
            print(f"{kind:<6} {mix.get(kind, 0.0) * 1e3:8.3f} "
                  f"{mix.get(kind, 0.0) / drop * 100:6.1f}% {path.get(kind, 0.0) * 1e3:8.3f}")
        print(f"{'total':<6} {sum(mix.values()) * 1e3:8.3f} "
              f"{sum(mix.values()) / drop * 100:6.1f}% {sum(path.values()) * 1e3:8.3f}")


if __name__ == "__main__":
    main()
