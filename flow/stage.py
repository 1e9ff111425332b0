#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage.py   Runs a flow stage when its inputs' content changes
# ----------------------------------------------------------------------
"""stage.py NAME STAMPS --inputs FILE... [--outputs FILE...] -- COMMAND...

The stamp holds a SHA-256 over the stage name, the inputs' paths and
contents and the command line, thread counts aside. File dates are
never used, because the build folder outlives the checkout. With
STAGE_MARK set to the stage's name, the stamp is written without running
the command, for outputs known to be current after a change that does not
reach them. With STAGE_DRY set, it only says whether the stage would run."""

import hashlib
import os
import pathlib
import re
import subprocess
import sys


def digest(name, inputs, command):
    sha = hashlib.sha256()
    sha.update(name.encode())
    for item in inputs:
        path = pathlib.Path(item)
        sha.update(item.encode())
        if not path.is_file():
            sys.exit(f"stage {name}: input {item} is missing")
        sha.update(path.read_bytes())
    sha.update(re.sub(r"(NUM_CORES=|-threads )\d+", "", "\0".join(command)).encode())
    return sha.hexdigest()


def main():
    args = sys.argv[1:]
    if "--" not in args or len(args) < 3:
        sys.exit(__doc__)
    split = args.index("--")
    head, command = args[:split], args[split + 1:]
    name, stamps = head[0], pathlib.Path(head[1])
    lists = {"--inputs": [], "--outputs": []}
    current = None
    for word in head[2:]:
        if word in lists:
            current = lists[word]
        elif current is None:
            sys.exit(f"stage {name}: {word} is neither an input nor an output")
        else:
            current.append(word)

    stamp = stamps / f"{name}.sha256"
    wanted = digest(name, lists["--inputs"], command)
    outputs_there = all(pathlib.Path(out).exists() for out in lists["--outputs"])
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_there:
        print(f"stage {name}: up to date ({wanted[:12]})")
        return

    if os.environ.get("STAGE_DRY"):
        print(f"stage {name}: would run ({wanted[:12]})")
        return

    if os.environ.get("STAGE_MARK") == name and outputs_there:
        stamps.mkdir(parents=True, exist_ok=True)
        stamp.write_text(wanted + "\n")
        print(f"stage {name}: marked up to date ({wanted[:12]})")
        return

    stamp.unlink(missing_ok=True)
    print(f"stage {name}: running ({wanted[:12]})", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {name}: failed with exit code {result.returncode}")
    missing = [out for out in lists["--outputs"] if not pathlib.Path(out).exists()]
    if missing:
        sys.exit(f"stage {name}: did not write {' '.join(missing)}")
    stamps.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
