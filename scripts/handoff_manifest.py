#!/usr/bin/env python3
"""Write the hand-off's MANIFEST, once every chain definition matches its level's netlist."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def netlist_cells(path):
    return {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(path.read_text())}


def chain_faults(chains, cells):
    faults = []
    elements = 0
    for line in chains.read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("flop", "lockup"):
            continue
        elements += 1
        name, cell = words[1], words[2]
        if name not in cells:
            faults.append(f"{words[0]} {name} is not in the netlist")
        elif cells[name] != cell:
            faults.append(f"{words[0]} {name} is {cells[name]} in the netlist, {cell} in the chains")
    if elements == 0:
        faults.append("no chain elements")
    return faults


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        folder = args.handoff / level
        faults = chain_faults(folder / f"{level}_scan_chains.txt", netlist_cells(folder / f"{level}.v"))
        for fault in faults[:10]:
            print(f"hand-off: {level}: {fault}")
        if faults:
            print(f"hand-off: FAIL {level}: {len(faults)} chain elements do not match the netlist")
            failed = True
    if failed:
        return 1

    manifest = args.handoff / "MANIFEST"
    files = sorted(path for level in args.levels for path in (args.handoff / level).iterdir() if path.is_file())
    lines = ["# file, bytes, sha256; written by scripts/handoff_manifest.py"]
    for path in files:
        lines.append(f"{path.relative_to(args.handoff)} {path.stat().st_size} {sha256(path)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"hand-off: {len(files)} files in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
