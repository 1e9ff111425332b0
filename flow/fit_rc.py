#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fit_rc.py   Wire RC of the estimates fitted to extraction
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import math
import os
import re
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CLASSES = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 10**6)]
LARGE = 16

# Values of the platform's setRC.tcl (kohm/um, fF/um)
PLATFORM_R = {"M1": 7.04175e-02, "M2": 4.62311e-02, "M3": 3.63251e-02,
              "M4": 2.03083e-02, "M5": 1.93005e-02, "M6": 1.18619e-02,
              "M7": 1.25311e-02}
PLATFORM_C = {"M1": 1e-10, "M2": 1.84542e-01, "M3": 1.53955e-01,
              "M4": 1.89434e-01, "M5": 1.71593e-01, "M6": 1.76146e-01,
              "M7": 1.47030e-01}
PLATFORM_WIRE = (3.23151e-02, 1.73323e-01)
VIA_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2}


def fail(message):
    sys.exit(f"fit_rc: {message}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing input {path}")
    return path


def text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def clean(name):
    return name.replace("\\", "")


def fanout_class(count):
    for low, high in CLASSES:
        if low <= count <= high:
            return (low, high)
    fail(f"fanout {count} has no class")


def label(item):
    low, high = item
    if low == high:
        return str(low)
    if high >= 10**6:
        return f"{low}+"
    return f"{low}-{high}"


# ----------------------------------------------------------------------
# Liberty pin capacitance, slow corner
# ----------------------------------------------------------------------

def liberty_files(log):
    files = []
    for line in open(need(log)):
        match = re.match(r"read_liberty -corner slow (\S+)", line)
        if match:
            files.append(match.group(1))
    if not files:
        fail(f"no slow-corner liberty read in {log}")
    return files


def pin_caps(files):
    caps = {}
    for path in files:
        cell = pin = None
        for line in text(need(path)):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin and (cell, pin) not in caps:
                caps[(cell, pin)] = float(match.group(1))
    if not caps:
        fail("no pin capacitance in the liberty files")
    return caps


# ----------------------------------------------------------------------
# SPEF nets as RC trees, Elmore delay to every sink
# ----------------------------------------------------------------------

def read_spef(path, caps, keep=None):
    scale_r = scale_c = None
    names = {}
    nets = {}
    state = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            return clean(names.get(head, head) + colon + tail)
        return clean(token)

    def finish():
        if net is None:
            return
        if keep is not None and net["name"] not in keep:
            return
        result = tree(net, caps)
        if result:
            nets[net["name"]] = result

    for line in open(need(path)):
        if line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            continue
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale_c = float(value) * {"FF": 1.0, "PF": 1e3}[unit]
            continue
        if line.startswith("*NAME_MAP"):
            state = "map"
            continue
        if state == "map":
            match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
            if match:
                names[match.group(1)] = match.group(2)
                continue
            if not line.strip():
                continue
            state = None
        if line.startswith("*D_NET"):
            finish()
            if scale_r is None or scale_c is None:
                fail(f"{path} has no R or C unit before its nets")
            net = {"name": resolve(line.split()[1]), "conn": [], "cap": [],
                   "res": []}
            state = "conn"
            continue
        if net is None:
            continue
        if line.startswith("*CONN"):
            state = "conn"
            continue
        if line.startswith("*CAP"):
            state = "cap"
            continue
        if line.startswith("*RES"):
            state = "res"
            continue
        if line.startswith("*END"):
            state = None
            continue
        fields = line.split()
        if not fields:
            continue
        if state == "conn" and fields[0] in ("*I", "*P"):
            cell = fields[fields.index("*D") + 1] if "*D" in fields else None
            net["conn"].append((fields[0], resolve(fields[1]), fields[2], cell))
        elif state == "cap" and len(fields) in (3, 4):
            net["cap"].append((resolve(fields[1]), float(fields[-1]) * scale_c))
        elif state == "res" and len(fields) == 4:
            net["res"].append((resolve(fields[1]), resolve(fields[2]),
                               float(fields[3]) * scale_r))
    finish()
    if not nets:
        fail(f"no nets read from {path}")
    return nets


def tree(net, caps):
    driver = None
    sinks = {}
    for kind, pin, direction, cell in net["conn"]:
        drives = (kind == "*I" and direction == "O") or \
                 (kind == "*P" and direction == "I")
        if drives:
            if driver is not None:
                return None
            driver = pin
        elif direction in ("I", "O"):
            if kind == "*P":
                sinks[pin] = 0.0
            else:
                key = (cell, pin.rsplit(":", 1)[1])
                if key not in caps:
                    return {"unknown": True}
                sinks[pin] = caps[key]
    if driver is None or not sinks or not net["res"]:
        return None

    wire = collections.defaultdict(float)
    for node, value in net["cap"]:
        wire[node] += value
    neighbours = collections.defaultdict(list)
    for a, b, value in net["res"]:
        neighbours[a].append((b, value))
        neighbours[b].append((a, value))

    # Spanning tree from the driver; extra resistors close loops
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    if any(sink not in parent for sink in sinks):
        return None
    loops = len(net["res"]) - (len(order) - 1)

    down_wire = {node: wire.get(node, 0.0) for node in order}
    down_pin = {node: sinks.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        up = parent[node][0]
        down_wire[up] += down_wire[node]
        down_pin[up] += down_pin[node]
    term_wire = {driver: 0.0}
    term_pin = {driver: 0.0}
    path_r = {driver: 0.0}
    total_r = 0.0
    for node in order[1:]:
        up, value = parent[node]
        term_wire[node] = term_wire[up] + value * down_wire[node] * 1e-3
        term_pin[node] = term_pin[up] + value * down_pin[node] * 1e-3
        path_r[node] = path_r[up] + value
        total_r += value
    return {"fanout": len(sinks), "c": sum(wire.values()), "r": total_r,
            "loops": loops,
            "sinks": {s: (term_wire[s], term_pin[s], path_r[s]) for s in sinks}}


# ----------------------------------------------------------------------
# Routed layer lengths (DEF) and guide lengths
# ----------------------------------------------------------------------

def routed_layers(path):
    lengths = {}
    vias = {}
    net = None
    inside = False
    for line in open(need(path)):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net = clean(stripped.split()[1])
            lengths[net] = collections.Counter()
            vias[net] = collections.Counter()
        if net is None:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", stripped)
        if not match:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[net][layer] += (abs(nx - x) + abs(ny - y)) / 1000.0
            x, y = nx, ny
        via = re.search(r"\)\s+(VIA(\d)(\d))\b", rest)
        if via:
            vias[net]["V" + via.group(2)] += 1
    if not lengths:
        fail(f"no routed nets in {path}")
    return lengths, vias


def guide_layers(path):
    lengths = {}
    net = None
    for line in open(need(path)):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            net = clean(fields[0])
            lengths[net] = collections.Counter()
        elif len(fields) == 5 and net is not None:
            x0, y0, x1, y1 = map(int, fields[:4])
            lengths[net][fields[4]] += abs(abs(x1 - x0) - abs(y1 - y0)) / 1000.0
    if not lengths:
        fail(f"no guides in {path}")
    return lengths


# ----------------------------------------------------------------------
# Comparison and fit
# ----------------------------------------------------------------------

def far_sink(extracted):
    best = None
    for sink, (wire, pin, _) in extracted["sinks"].items():
        if best is None or wire + pin > best[1]:
            best = (sink, wire + pin)
    return best[0]


def pairs(extracted, estimate):
    rows = []
    for name, net in extracted.items():
        other = estimate.get(name)
        if not other or "sinks" not in net or "sinks" not in other:
            continue
        if set(net["sinks"]) != set(other["sinks"]):
            continue
        sink = far_sink(net)
        rows.append((name, net, other, sink))
    return rows


def delay(record, sink, scale_r=1.0, scale_c=1.0):
    wire, pin, _ = record["sinks"][sink]
    return scale_r * (scale_c * wire + pin)


def fit_scales(rows, weight_r=None, weight_c=None, chosen=None):
    if chosen is None:
        large = [row for row in rows if row[1]["fanout"] >= LARGE]
    else:
        large = [row for row in rows if fanout_class(row[1]["fanout"]) == chosen]
    if not large:
        fail("no nets to fit")
    weight_r = weight_r or {}
    weight_c = weight_c or {}
    extracted_c = sum(row[1]["c"] for row in large)
    estimate_c = sum(row[2]["c"] * weight_c.get(row[0], 1.0) for row in large)
    scale_c = extracted_c / estimate_c
    target = sum(delay(row[1], row[3]) for row in large)
    model = sum(weight_r.get(row[0], 1.0) *
                delay(row[2], row[3], 1.0, scale_c * weight_c.get(row[0], 1.0))
                for row in large)
    return target / model, scale_c


def class_table(rows, scale_r=1.0, scale_c=1.0, weight_r=None, weight_c=None):
    weight_r = weight_r or {}
    weight_c = weight_c or {}
    table = []
    for item in CLASSES:
        chosen = [row for row in rows if fanout_class(row[1]["fanout"]) == item]
        if not chosen:
            continue
        ext_c = sum(row[1]["c"] for row in chosen)
        est_c = sum(row[2]["c"] * scale_c * weight_c.get(row[0], 1.0)
                    for row in chosen)
        ext_r = sum(row[1]["sinks"][row[3]][2] for row in chosen)
        est_r = sum(row[2]["sinks"][row[3]][2] * scale_r *
                    weight_r.get(row[0], 1.0) for row in chosen)
        ext_d = [delay(row[1], row[3]) for row in chosen]
        est_d = [delay(row[2], row[3], scale_r * weight_r.get(row[0], 1.0),
                       scale_c * weight_c.get(row[0], 1.0)) for row in chosen]
        errors = [b - a for a, b in zip(ext_d, est_d)]
        table.append({
            "class": label(item), "nets": len(chosen),
            "c_ext": ext_c / len(chosen), "c_est": est_c / len(chosen),
            "r_ext": ext_r / len(chosen), "r_est": est_r / len(chosen),
            "d_ext": sum(ext_d) / len(chosen), "d_est": sum(est_d) / len(chosen),
            "err_mean": sum(errors) / len(errors),
            "err_p10": sorted(errors)[len(errors) // 10],
            "err_p90": sorted(errors)[(9 * len(errors)) // 10],
            "d_ratio": sum(est_d) / sum(ext_d) if sum(ext_d) > 0 else math.nan,
        })
    return table


def layer_fit(extracted, lengths, vias):
    names = [n for n in extracted if "sinks" in extracted[n] and n in lengths
             and sum(lengths[n].values()) > 1.0]
    used = [l for l in LAYERS if sum(lengths[n][l] for n in names) > 100.0]
    matrix = numpy.array([[lengths[n][l] for l in used] for n in names])
    via_r = numpy.array([sum(VIA_OHMS.get(v, 0.0) * k for v, k in vias[n].items())
                         for n in names])
    total_r = numpy.array([extracted[n]["r"] for n in names])
    total_c = numpy.array([extracted[n]["c"] for n in names])
    pins = numpy.array([[extracted[n]["fanout"] + 1.0] for n in names])
    res, *_ = numpy.linalg.lstsq(matrix, total_r - via_r, rcond=None)
    cap, *_ = numpy.linalg.lstsq(numpy.hstack([matrix, pins]), total_c,
                                 rcond=None)
    fit_r = {l: res[i] * 1e-3 for i, l in enumerate(used)}
    fit_c = {l: cap[i] for i, l in enumerate(used)}
    residual_r = total_r - via_r - matrix @ res
    residual_c = total_c - numpy.hstack([matrix, pins]) @ cap
    return fit_r, fit_c, cap[-1], used, len(names), \
        float(numpy.sqrt(numpy.mean(residual_r**2))), \
        float(numpy.sqrt(numpy.mean(residual_c**2)))


def layer_lengths_by_class(rows, routed, guides, layers):
    table = []
    for item in CLASSES + [(LARGE, 10**6)]:
        chosen = [row[0] for row in rows if fanout_class(row[1]["fanout"]) == item
                  or (item == (LARGE, 10**6) and row[1]["fanout"] >= LARGE)]
        chosen = [n for n in chosen if n in routed and n in guides]
        if not chosen:
            continue
        entry = {"class": label(item) if item != (LARGE, 10**6) else f"{LARGE}+ all",
                 "nets": len(chosen)}
        for layer in layers:
            entry[layer] = (sum(routed[n][layer] for n in chosen),
                            sum(guides[n][layer] for n in chosen))
        table.append(entry)
    return table


def mix_weights(names, lengths, new, old):
    weights = {}
    for name in names:
        mix = lengths.get(name)
        if not mix:
            continue
        before = sum(old[l] * mix[l] for l in mix if l in old)
        after = sum(new[l] * mix[l] for l in mix if l in new)
        if before > 0:
            weights[name] = after / before
    return weights


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--layers-out")
    args = parser.parse_args()

    for path in (args.extracted, args.def_file, args.guides, args.global_route,
                 args.placement, args.log):
        need(path)

    caps = pin_caps(liberty_files(args.log))
    extracted = read_spef(args.extracted, caps)
    keep = set(extracted)
    global_route = read_spef(args.global_route, caps, keep)
    placement = read_spef(args.placement, caps, keep)
    unknown = sum(1 for net in extracted.values() if "unknown" in net)
    routed, vias = routed_layers(args.def_file)
    guides = guide_layers(args.guides)

    rows_grt = pairs(extracted, global_route)
    rows_place = pairs(extracted, placement)
    if len(rows_grt) < 0.9 * len(extracted) or len(rows_place) < 0.9 * len(extracted):
        fail(f"only {len(rows_grt)} and {len(rows_place)} of {len(extracted)}"
             " nets pair up with the estimates")

    # Layer values from the routed wires
    fit_r, fit_c, pin_c, used, regressed, rms_r, rms_c = \
        layer_fit(extracted, routed, vias)
    routing = [l for l in used if l != "M1"]

    # Global route: layer values, then one factor pair for the large nets
    names = [row[0] for row in rows_grt]
    weight_r = mix_weights(names, guides, {l: fit_r[l] for l in routing}, PLATFORM_R)
    weight_c = mix_weights(names, guides, {l: fit_c[l] for l in routing}, PLATFORM_C)
    grt_r, grt_c = fit_scales(rows_grt)
    grt_layer_r, grt_layer_c = fit_scales(rows_grt, weight_r, weight_c)
    place_r, place_c = fit_scales(rows_place)

    proposed_r = {l: fit_r[l] * grt_layer_r for l in routing}
    proposed_c = {l: fit_c[l] * grt_layer_c for l in routing}
    wire_r = PLATFORM_WIRE[0] * place_r
    wire_c = PLATFORM_WIRE[1] * place_c

    tables = {
        "grt_before": class_table(rows_grt),
        "grt_scaled": class_table(rows_grt, grt_r, grt_c),
        "grt_layers": class_table(rows_grt, grt_layer_r, grt_layer_c, weight_r, weight_c),
        "place_before": class_table(rows_place),
        "place_scaled": class_table(rows_place, place_r, place_c),
    }
    lengths = layer_lengths_by_class(rows_grt, routed, guides, routing)

    out = []
    out.append("# " + "-" * 70)
    out.append(f"# {os.path.basename(args.table)}   Wire RC of the estimates fitted to {args.run}")
    out.append("# " + "-" * 70)
    out.append(f"# Generated by flow/fit_rc.py from run {args.run}, do not edit. Estimates")
    out.append("# written by flow/fit_rc.tcl from the run's 5_1_grt.odb and its guides.")
    for title, path in (("extracted", args.extracted), ("routed wires", args.def_file),
                        ("guides", args.guides), ("global route", args.global_route),
                        ("placement", args.placement)):
        out.append(f"# {title:<14} {os.path.basename(path)}")
    out.append(f"# Delays are Elmore, driver to the far sink of the extracted net,")
    out.append(f"# with slow-corner pin capacitance; coupling is grounded.")
    out.append(f"# nets: {len(extracted)} extracted, {unknown} with an unknown pin"
               f" capacitance, {len(rows_grt)} paired with global route,"
               f" {len(rows_place)} with placement")
    out.append("")
    out.append("# Layer values (R kohm/um, C fF/um): the kit's, a least-squares fit of")
    out.append(f"# {regressed} extracted nets on their routed lengths (vias at the sign-off")
    out.append(f"# values, {pin_c:.4f} fF a pin, rms {rms_r:.1f} ohm and {rms_c:.3f} fF), that fit")
    out.append("# times its large-net factors (layered), and the kit's times the uniform")
    out.append("# large-net factors (uniform, vias scaled alike)")
    out.append(f"{'layer':<6} {'r_kit':>10} {'r_fit':>10} {'ratio':>6} "
               f"{'c_kit':>10} {'c_fit':>10} {'ratio':>6} "
               f"{'r_layered':>10} {'c_layered':>10} {'r_uniform':>10} {'c_uniform':>10}")
    for l in routing:
        out.append(f"{l:<6} {PLATFORM_R[l]:10.4e} {fit_r[l]:10.4e} "
                   f"{fit_r[l] / PLATFORM_R[l]:6.3f} {PLATFORM_C[l]:10.4e} "
                   f"{fit_c[l]:10.4e} {fit_c[l] / PLATFORM_C[l]:6.3f} "
                   f"{proposed_r[l]:10.4e} {proposed_c[l]:10.4e} "
                   f"{PLATFORM_R[l] * grt_r:10.4e} {PLATFORM_C[l] * grt_c:10.4e}")
    out.append("")
    out.append("# Routed against guide length by layer and fanout class (um)")
    out.append(f"{'fanout':<9} {'nets':>6} " +
               " ".join(f"{l + '_rt':>9} {l + '_gd':>9} {'ratio':>6}" for l in routing))
    for entry in lengths:
        cells = []
        for l in routing:
            rt, gd = entry[l]
            cells.append(f"{rt:9.0f} {gd:9.0f} {rt / gd if gd > 0 else math.nan:6.2f}")
        out.append(f"{entry['class']:<9} {entry['nets']:6d} " + " ".join(cells))
    out.append("")
    out.append("# Factors fitted on the far-sink delay of nets of fanout "
               f"{LARGE} and over")
    out.append(f"{'estimate':<28} {'r_factor':>9} {'c_factor':>9}")
    out.append(f"{'global route, uniform':<28} {grt_r:9.3f} {grt_c:9.3f}")
    out.append(f"{'global route, fitted layers':<28} {grt_layer_r:9.3f} {grt_layer_c:9.3f}")
    out.append(f"{'placement, set_wire_rc':<28} {place_r:9.3f} {place_c:9.3f}")
    out.append(f"# set_wire_rc -signal -resistance {wire_r:.5e} -capacitance {wire_c:.5e}")
    out.append("")
    out.append("# Factors fitted within each fanout class")
    out.append(f"{'fanout':<7} {'grt_r':>7} {'grt_c':>7} {'place_r':>8} {'place_c':>8}")
    for item in CLASSES:
        gr, gc = fit_scales(rows_grt, chosen=item)
        pr, pc = fit_scales(rows_place, chosen=item)
        out.append(f"{label(item):<7} {gr:7.3f} {gc:7.3f} {pr:8.3f} {pc:8.3f}")
    out.append("")
    titles = {
        "grt_before": "global route, platform values",
        "grt_scaled": "global route, uniform factors (proposed)",
        "grt_layers": "global route, layered values",
        "place_before": "placement, platform set_wire_rc",
        "place_scaled": "placement, fitted set_wire_rc",
    }
    for key, rows in tables.items():
        out.append(f"# {titles[key]}: per net means (fF, ohm on the path to the"
                   " far sink, ps) and estimate minus extraction (ps)")
        out.append(f"{'fanout':<7} {'nets':>6} {'c_est':>7} {'c_ext':>7} "
                   f"{'r_est':>8} {'r_ext':>8} {'d_est':>7} {'d_ext':>7} "
                   f"{'ratio':>6} {'err':>7} {'p10':>7} {'p90':>7}")
        for row in rows:
            out.append(f"{row['class']:<7} {row['nets']:6d} {row['c_est']:7.2f} "
                       f"{row['c_ext']:7.2f} {row['r_est']:8.1f} {row['r_ext']:8.1f} "
                       f"{row['d_est']:7.2f} {row['d_ext']:7.2f} {row['d_ratio']:6.3f} "
                       f"{row['err_mean']:7.2f} {row['err_p10']:7.2f} {row['err_p90']:7.2f}")
        out.append("")
    with open(args.table, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print("\n".join(out))

    if args.layers_out:
        with open(args.layers_out, "w") as handle:
            for l in routing:
                handle.write(f"set_layer_rc -layer {l}"
                             f" -resistance {PLATFORM_R[l] * grt_r:.5e}"
                             f" -capacitance {PLATFORM_C[l] * grt_c:.5e}\n")
            for via in sorted(VIA_OHMS):
                handle.write(f"set_layer_rc -via {via}"
                             f" -resistance {VIA_OHMS[via] * 1e-3 * grt_r:.5e}\n")
            handle.write(f"set_wire_rc -signal -resistance {wire_r:.5e}"
                         f" -capacitance {wire_c:.5e}\n")


if __name__ == "__main__":
    main()
