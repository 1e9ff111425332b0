#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_check.py   Static drop with the banks at their specified power
# ----------------------------------------------------------------------
"""ir_check.py ODB BUMPS_TOML LIMITS_TOML INSTANCES_TSV OUT_DIR [--liberty] [--limit PCT]

Runs flow/ir_drop.tcl on each supply net of ODB, fed at the sources of
BUMPS_TOML. Standard cells draw the power that sign-off's power run gave
them (INSTANCES_TSV, its power/instances.tsv). Each macro named under
[power] macro_mw of LIMITS_TOML draws that power alone, or, with
--liberty, that power on top of its Liberty power, as sign-off takes it.
The worst drop of each net is held to ir_drop_pct of LIMITS_TOML, or to
--limit."""

import csv
import os
import subprocess
import sys
import tomllib

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")
TIMEOUT_S = 1800
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"ir_check: FAIL {message}")
    sys.exit(1)


def read_power(path, macro_mw, liberty):
    power = []
    macros = 0
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path}:{number}: unparsed line")
            name, cell, watts = row[0], row[1], float(row[-1])
            if cell in macro_mw:
                watts = macro_mw[cell] * 1e-3 + (watts if liberty else 0.0)
                macros += 1
            power.append((name, watts))
    if not power:
        fail(f"{path}: no instances")
    if macros == 0:
        fail(f"{path}: none of {sorted(macro_mw)}")
    return power, macros


def worst_drop(path, supply):
    worst = (0.0, "")
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line")
            drop = abs(supply - float(row[5]))
            rows += 1
            if drop > worst[0]:
                worst = (drop, row[0])
    if rows == 0:
        fail(f"{path}: no terminals")
    return worst, rows


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    liberty = "--liberty" in sys.argv
    limit = None
    if "--limit" in sys.argv:
        position = sys.argv.index("--limit")
        limit = float(sys.argv[position + 1])
        args.remove(sys.argv[position + 1])
    if len(args) != 5:
        sys.exit(__doc__)
    odb, bumps, limits_path, instances, out = args
    for path in (odb, bumps, limits_path, instances):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(out, exist_ok=True)

    limits = tomllib.load(open(limits_path, "rb"))
    if limit is None:
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            fail(f"{limits_path}: no ir_drop_pct")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{limits_path}: no [power] macro_mw")

    power, macros = read_power(instances, macro_mw, liberty)
    power_file = os.path.join(out, "power.tsv")
    with open(power_file, "w") as handle:
        for name, watts in power:
            handle.write(f"{{{name}}} {watts:.6e}\n")
    mode = "Liberty plus" if liberty else "at"
    print(f"ir_check: {len(power)} instances, {macros} macros {mode} "
          f"{', '.join(f'{cell} {mw} mW' for cell, mw in macro_mw.items())}")

    verdict = 0
    for net in NETS:
        stem = os.path.join(out, net)
        for old in (f"{stem}.voltage.csv", f"{stem}.current.csv"):
            if os.path.exists(old):
                os.remove(old)
        env = dict(os.environ, IR_ODB=os.path.abspath(odb), IR_NET=net, IR_VOLTS=str(SUPPLY_V),
                   IR_BUMPS=os.path.abspath(bumps), IR_POWER=os.path.abspath(power_file),
                   IR_VOLTAGE_FILE=f"{stem}.voltage.csv", IR_CURRENT_FILE=f"{stem}.current.csv")
        if os.environ.get("IR_NETLIST_DIR"):
            env["IR_NETLIST"] = os.path.join(os.environ["IR_NETLIST_DIR"], f"{net}.sp")
        command = ["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit",
                   os.path.join(HERE, "ir_drop.tcl")]
        with open(f"{stem}.log", "w") as log:
            try:
                status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                fail(f"{net}: openroad timed out after {TIMEOUT_S} s")
        text = open(f"{stem}.log").read()
        if status != 0 or "Error" in text or not os.path.isfile(f"{stem}.voltage.csv"):
            errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
            fail(f"{net}: openroad failed ({errors[-1] if errors else f'exit {status}'}), see {stem}.log")

        (drop, where), rows = worst_drop(f"{stem}.voltage.csv", 0.0 if net == "VSS" else SUPPLY_V)
        percent = drop / SUPPLY_V * 100
        state = "pass" if percent <= limit else "FAIL"
        print(f"ir_check: {state} {net} worst {drop * 1e3:.2f} mV ({percent:.3f}%) at {where}, "
              f"limit {limit}%, {rows} terminals")
        if percent > limit:
            verdict = 1
    sys.exit(verdict)


if __name__ == "__main__":
    main()
