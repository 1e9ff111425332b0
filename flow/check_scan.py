#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan.py   Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------
"""check_scan.py --netlist V --def DEF --chains TXT --synth V --lef LEF [--lef LEF ...]

Fails on a chain that breaks, forks or ends at the wrong port, on a flop in
no chain or in two, on a balance worse than 10%, on a scan pin off the west
edge, on a domain change without a lockup latch, on a synchroniser flop in a
chain, and on any difference from the chain file."""

import argparse
import re
import sys
from collections import defaultdict

BALANCE   = 0.10
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP    = re.compile(r"^DLL")
LATCH     = re.compile(r"^D[HL]L")
BUFFER    = re.compile(r"^(BUF|HB\d)")
INVERTER  = re.compile(r"^INV")
GATE      = re.compile(r"^ICG")
PLAIN     = re.compile(r"^\s*DFFHQNx\d_ASAP7_75t_\w+\s")
CLEARED   = re.compile(r"^DFFASRHQN")
SYNC      = re.compile(r"^\s*\\?sync_cell\S*\s+\\?(\S+)\s*\(", re.MULTILINE)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_lef(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def bits(declaration):
    match = re.match(r"^\s*\[(\d+):(\d+)\]\s*(.*)$", declaration, re.DOTALL)
    if not match:
        return [plain(name) for name in declaration.split(",") if name.strip()]
    high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
    step = 1 if high >= low else -1
    return [f"{plain(name)}[{index}]" for name in names.split(",") if name.strip()
            for index in range(low, high + step, step)]


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
        self.cells = {}
        self.ports = {}
        self.pins = defaultdict(list)
        aliases = []
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                for name in bits(statement[len(keyword):]):
                    self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=")
                aliases.append((plain(left), plain(right)))
            else:
                match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
                if not match:
                    raise SystemExit(f"check_scan: cannot parse the statement: {statement[:120]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", connections):
                    if net:
                        pins[pin] = plain(net)
                self.cells[plain(name)] = (master, pins)

        # Nets joined by assign statements share one name
        self.root = {}
        for left, right in aliases:
            a, b = self.find(left), self.find(right)
            if a != b:
                self.root[a] = b
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                self.pins[pins[pin]].append((name, pin))
        self.port_net = {port: self.find(port) for port in self.ports}
        self.net_ports = defaultdict(list)
        for port, net in self.port_net.items():
            self.net_ports[net].append(port)

    @staticmethod
    def statements(body):
        # Escaped names may hold semicolons, so they are stepped over
        start = index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
            elif char == ";":
                statement = body[start:index].strip()
                if statement:
                    yield statement
                start = index + 1
            index += 1

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net


def read_def_pins(path):
    die = None
    scale = 1.0
    pins = {}
    section = False
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = numbers[:2] + numbers[-2:]
        elif words[0] == "PINS":
            section = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif section:
            record.extend(words)
            if record[-1] == ";":
                pins.update(pin_box(record, scale))
                record = []
    return die, pins


def pin_box(record, scale):
    name = plain(record[1])
    rect = point = None
    orient = "N"
    for index, word in enumerate(record):
        if word == "LAYER":
            rect = [float(record[i]) / scale for i in (index + 3, index + 4, index + 7, index + 8)]
        elif word in ("PLACED", "FIXED", "COVER"):
            point = [float(record[index + 2]) / scale, float(record[index + 3]) / scale]
            orient = record[index + 5]
    if rect is None or point is None:
        return {name: None}
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [point[0] + c[0] for c in corners]
    ys = [point[1] + c[1] for c in corners]
    return {name: [min(xs), min(ys), max(xs), max(ys)]}


def read_chain_file(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() \
                or words[2] not in ("flop", "lockup"):
            raise SystemExit(f"check_scan: {path} line {number} is not understood: {line}")
        chains[int(words[0])].append((words[2], words[3], plain(words[4])))
    return chains


def read_synthesis(path):
    text = open(path).read()
    syncs = SYNC.findall(text)
    module = ""
    expected = 0
    cleared = 0
    for line in text.splitlines():
        match = re.match(r"^\s*module\s+\\?(\S+)", line)
        if match:
            module = match.group(1)
        elif PLAIN.match(line) and not module.startswith("sync_cell"):
            expected += 1
        elif CLEARED.match(line.strip()):
            cleared += 1
    return syncs, expected, cleared


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.clock_cache = {}
        self.driver = {}
        for net, loads in netlist.pins.items():
            for name, pin in loads:
                if pin in outputs[netlist.cells[name][0]]:
                    self.driver[net] = (name, pin)

    def output_net(self, name):
        master, pins = self.netlist.cells[name]
        for pin in self.outputs[master]:
            if pin in pins:
                return pins[pin]
        return None

    def successors(self, net):
        """Scan sinks reached from a net through buffers and inverters."""
        found = []
        seen = set()
        todo = [(net, 0)]
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.netlist.net_ports.get(current, []):
                if port.startswith("scan_out[") and self.netlist.ports[port] == "output":
                    found.append(("port", port, inversions))
            for name, pin in self.netlist.pins.get(current, []):
                master = self.netlist.cells[name][0]
                if pin in self.outputs[master]:
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("lockup", name, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    following = self.output_net(name)
                    if following:
                        todo.append((following, inversions + bool(INVERTER.match(master))))
        return found

    def clock(self, name):
        """Clock port of a cell, through buffers, inverters and clock gates."""
        net = self.netlist.cells[name][1].get("CLK")
        inversions = 0
        path = []
        while True:
            if net is None:
                return None, f"open clock pin on {name}"
            if net in self.clock_cache:
                port, reason, more = self.clock_cache[net]
                inversions += more
                break
            path.append((net, inversions))
            ports = [p for p in self.netlist.net_ports.get(net, []) if self.netlist.ports[p] == "input"]
            if ports:
                port, reason = ports[0], None
                break
            if net not in self.driver:
                port, reason = None, f"clock net {net} of {name} has no driver"
                break
            cell, _ = self.driver[net]
            master, pins = self.netlist.cells[cell]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                net = pins.get("A")
                inversions += 1
            elif GATE.match(master):
                net = pins.get("CLK")
            else:
                port, reason = None, f"clock of {name} comes from {cell} ({master})"
                break
        for step, before in path:
            self.clock_cache[step] = (port, reason, inversions - before)
        if port is None:
            return None, reason
        return ("~" if inversions % 2 else "") + port, None


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].replace("check_scan.py", "%(prog)s", 1))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    outputs = read_lef(options.lef)
    netlist = Netlist(options.netlist)
    die, pin_boxes = read_def_pins(options.def_file)
    planned = read_chain_file(options.chains)
    syncs, expected, cleared = read_synthesis(options.synth)

    unknown = sorted({master for master, _ in netlist.cells.values() if master not in outputs})
    if unknown:
        raise SystemExit(f"check_scan: no LEF macro for {len(unknown)} masters, e.g. {unknown[:3]}")
    if die is None:
        raise SystemExit(f"check_scan: no DIEAREA in {options.def_file}")
    tracer = Tracer(netlist, outputs)

    def synchroniser(name):
        return any(name.startswith(sync + "/") for sync in syncs)

    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    count = 0
    while f"scan_in[{count}]" in netlist.ports:
        count += 1
    check(count > 0, "no scan_in port")
    check(f"scan_out[{count - 1}]" in netlist.ports and f"scan_out[{count}]" not in netlist.ports,
          f"scan_out ports do not match the {count} scan_in ports")
    check(len(scan_flops) == expected,
          f"{len(scan_flops)} scan flops, the synthesis netlist has {expected} outside synchronisers")

    # Flops with an asynchronous clear have no scan form and stay out of the chains
    kept = sorted(name for name, (master, _) in netlist.cells.items() if CLEARED.match(master))
    check(len(kept) == cleared,
          f"{len(kept)} flops with an asynchronous clear, the synthesis netlist has {cleared}")
    print(f"check_scan: {len(kept)} flops with an asynchronous clear kept out of the chains: "
          f"{', '.join(kept) if kept else 'none'}")
    check(sorted(planned) == list(range(count)), f"the chain file has chains {sorted(planned)}")

    owner = {}
    lengths = {}
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"

        # Pins on the west edge
        for port in (start, end):
            box = pin_boxes.get(port)
            if check(box is not None, f"no placed pin {port} in the DEF"):
                check(abs(box[0] - die[0]) < 1e-3, f"pin {port} is not on the west edge")

        # Trace
        elements = []
        inversions = 0
        net = netlist.port_net.get(start)
        ending = None
        while net is not None:
            sinks = tracer.successors(net)
            after = elements[-1][1] if elements else start
            if not check(sinks, f"chain {chain} breaks after {after}"):
                break
            if not check(len(sinks) == 1, f"chain {chain} forks after {after} into "
                         + ", ".join(name for _, name, _ in sinks[:4])):
                break
            kind, name, more = sinks[0]
            inversions += more
            if kind == "port":
                ending = name
                break
            if not check(name not in owner, f"chain {chain} reaches {name}, already in chain {owner.get(name)}"):
                break
            owner[name] = chain
            domain, reason = tracer.clock(name)
            check(reason is None, reason)
            elements.append((kind, name, domain))
            inversions += kind == "flop"
            net = tracer.output_net(name)
        check(ending == end, f"chain {chain} ends at {ending or 'no port'}, not at {end}")
        flops = [item for item in elements if item[0] == "flop"]
        lengths[chain] = len(flops)

        # Domains and lockup latches
        segments = []
        for index, (kind, name, domain) in enumerate(elements):
            if not segments or segments[-1][0] != (domain if kind == "flop" else "lockup"):
                segments.append([domain if kind == "flop" else "lockup", 0])
            segments[-1][1] += kind == "flop"
            if kind != "flop":
                master = netlist.cells[name][0]
                check(LOCKUP.match(master), f"chain {chain} latch {name} is a {master}, not open while its clock is low")
                before = next((item for item in reversed(elements[:index]) if item[0] == "flop"), None)
                check(before is not None and before[2] == domain,
                      f"lockup latch {name} is clocked by {domain}, not by the flop before it")
                continue
            before = next((item for item in reversed(elements[:index]) if item[0] == "flop"), None)
            if before and before[2] != domain:
                between = elements[elements.index(before) + 1:index]
                check(any(item[0] == "lockup" for item in between),
                      f"chain {chain} goes from {before[2]} to {domain} at {name} without a lockup latch")
        if flops:
            check(not synchroniser(flops[-1][1]), f"chain {chain} ends on the synchroniser flop {flops[-1][1]}")
        for kind, name, _ in elements:
            check(not synchroniser(name), f"chain {chain} holds the synchroniser flop {name}")
        check(inversions % 2 == len(flops) % 2,
              f"chain {chain} has an odd number of inverters besides its {len(flops)} flops")

        # Chain file
        traced = [(kind, name) for kind, name, _ in elements]
        listed = [(kind, name) for kind, _, name in planned.get(chain, [])]
        if traced != listed:
            differ = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            failures.append(f"chain {chain} differs from the chain file at element {differ}: "
                            f"{traced[differ][1] if differ < len(traced) else 'end'} where "
                            f"{listed[differ][1] if differ < len(listed) else 'end'} is listed")

        summary = " + ".join(f"{label} {size}" if label != "lockup" else label for label, size in segments)
        print(f"check_scan: chain {chain:2d}  length {len(flops):4d}  {summary:32s}  "
              f"inversions {inversions:4d}  {start} to {ending or 'open'}")

    # Coverage and balance
    missing = sorted(scan_flops - set(owner))
    check(not missing, f"{len(missing)} scan flops are in no chain, e.g. {missing[:3]}")
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        longest, shortest = max(lengths.values()), min(lengths.values())
        latches = len(owner) - sum(lengths.values())
        print(f"check_scan: {sum(lengths.values())} flops and {latches} lockup "
              f"{'latch' if latches == 1 else 'latches'} in {len(lengths)} chains, "
              f"mean {mean:.1f}, longest {longest} ({100 * (longest - mean) / mean:+.2f}%), "
              f"shortest {shortest} ({100 * (shortest - mean) / mean:+.2f}%)")
        check(longest <= (1 + BALANCE) * mean and shortest >= (1 - BALANCE) * mean,
              f"chain lengths {shortest} to {longest} are more than {100 * BALANCE:.0f}% off the mean {mean:.1f}")

    for failure in failures:
        print(f"check_scan: FAIL {failure}")
    print(f"check_scan: {'FAIL' if failures else 'pass'}, {len(failures)} findings")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
