#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_si.py   Netlist copy with the SI nets of two flops swapped
# ----------------------------------------------------------------------------
"""swap_si.py NETLIST CHAINS OUTPUT [CHAIN:ELEMENT CHAIN:ELEMENT]

Exchanges the SI nets of two elements of the chain file, by default element
100 of chain 0 and element 300 of chain 1."""

import re
import sys


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    netlist, chains, output = sys.argv[1:4]
    picks = sys.argv[4:6] if len(sys.argv) == 6 else ["0:100", "1:300"]

    elements = {}
    for line in open(chains):
        words = line.split("#")[0].split()
        if len(words) == 5:
            elements[f"{words[0]}:{words[1]}"] = words[4].replace("\\", "")
    names = []
    for pick in picks:
        if pick not in elements:
            sys.exit(f"swap_si: no element {pick} in {chains}")
        names.append(elements[pick])

    text = open(netlist).read()
    spans = []
    for name in names:
        start = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
        if not start:
            sys.exit(f"swap_si: no instance {name} in {netlist}")
        end = text.index(";", start.end())
        pin = re.compile(r"\.SI\((\\\S+ |[^()]*)\)").search(text, start.end(), end)
        if not pin:
            sys.exit(f"swap_si: {name} has no SI connection")
        spans.append((pin.start(1), pin.end(1), pin.group(1)))

    (first, second) = sorted(spans)
    text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
    open(output, "w").write(text)
    print(f"swap_si: SI of {names[0]} ({spans[0][2].strip()}) and {names[1]} ({spans[1][2].strip()}) "
          f"exchanged in {output}")


if __name__ == "__main__":
    main()
