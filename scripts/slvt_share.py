#!/usr/bin/env python3
"""Hold the share of SLVT cells in each level's final netlist to the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Fill, tap and decap cells carry no logic and are not among the cells that the specification counts.
PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def count_cells(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"slvt share: FAIL no module {module} in {path}")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    other = {}
    for master, _ in INSTANCE.findall(match.group(1)):
        if master in KEYWORDS:
            continue
        cell = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not cell:
            other[master] = other.get(master, 0) + 1
        elif cell.group(1).startswith(PHYSICAL):
            physical += 1
        else:
            counts[FLAVOURS[cell.group(2)]] += 1
    return counts, physical, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="MODULE=NETLIST")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    rows = []
    failures = []
    for level in args.levels:
        module, _, path = level.partition("=")
        if not path or not Path(path).is_file():
            failures.append(f"missing netlist for {module}: {path or 'none given'}")
            continue
        counts, physical, other = count_cells(path, module)
        cells = sum(counts.values())
        if not cells:
            failures.append(f"{module} has no standard cells in {path}")
            continue
        share = counts["SLVT"] / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        if share > args.limit:
            failures.append(f"{module} has {share:.1%} SLVT cells, limit {args.limit:.0%}")
        others = ", ".join(f"{count} {name}" for name, count in sorted(other.items())) or "none"
        rows.append(f"{module:<14} {cells:>7} {counts['RVT']:>7} {counts['LVT']:>7} {counts['SLVT']:>7} "
                    f"{share:>7.1%}  {verdict}  (not counted: {physical} fill, tap and decap; {others})")

    print(f"{'level':<14} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for row in rows:
        print(row)
    for failure in failures:
        print(f"slvt share: FAIL {failure}")
    print(f"slvt share: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
