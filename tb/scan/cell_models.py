#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py   Platform cell models for the masters of a netlist
# ----------------------------------------------------------------------------
"""cell_models.py NETLIST STDCELL_DIR OUTPUT [MODEL ...]

Writes a module for every master of NETLIST that no MODEL file defines. The
platform models are RVT only, so each is copied from its _R cell under the
LVT or SLVT name. A master without a model and without pins gets an empty
module."""

import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, stdcell_dir, output = sys.argv[1:4]

    # Modules of the model files, written out or made by a macro call
    provided = set()
    for path in sys.argv[4:]:
        text = open(path).read()
        provided.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        provided.update(re.findall(r"^`[A-Z_]+\((\w+)\)\s*$", text, re.MULTILINE))

    platform = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(stdcell_dir, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in MODULE.finditer(text):
            platform.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    masters = {}
    body = open(netlist).read()
    for master, _, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, False) or bool(pins.strip())

    written = []
    missing = []
    used = set()
    with open(output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for master in sorted(masters):
            if master in provided:
                continue
            reference = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
            if reference in platform:
                text = platform[reference]
                used.update(name for name in primitives if re.search(r"\b" + name + r"\b", text))
                out.write(re.sub(r"\bmodule\s+" + reference + r"\b", f"module {master}", text, count=1) + "\n\n")
                written.append(master)
            elif not masters[master]:
                out.write(f"module {master};\nendmodule\n\n")
                written.append(master)
            else:
                missing.append(master)

        # User primitives that the copied models instantiate, such as the
        # set and reset flops of DFFASRHQN
        for name in sorted(used):
            out.write(primitives[name] + "\n\n")

    if missing:
        sys.exit(f"cell_models: no model for {len(missing)} masters: {' '.join(missing[:8])}")
    print(f"cell_models: {len(written)} platform models, {len(used)} primitives, "
          f"{len(masters) - len(written)} from {len(sys.argv) - 4} model files, to {output}")


if __name__ == "__main__":
    main()
