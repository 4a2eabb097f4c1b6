#!/usr/bin/env python3
"""Hold sign-off's supply feed points to the supply straps of a DEF."""

import argparse
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001


def read_straps(path, layer):
    """Rectangles of each special net's plain wires on a layer, in um."""
    straps = {}
    units = None
    net = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net and ("ROUTED" in words or "NEW" in words):
                at = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                if words[at + 1] != layer or "(" not in words:
                    continue
                start = words.index("(")
                points = []
                while start + 3 < len(words) and words[start] == "(" and words[start + 3] == ")":
                    points.append(words[start + 1:start + 3])
                    start += 4
                # a via on its own has one point
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
                half = float(words[at + 2]) / units / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                straps.setdefault(net, []).append(box)
    if units is None:
        sys.exit(f"check_bumps: FAIL no UNITS in {path}")
    return straps


def on(point, boxes):
    x, y = point
    return any(x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE
               for x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="TOML file with a [power.sources] table")
    args = parser.parse_args()

    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"check_bumps: FAIL no power.sources in {args.sources}")

    failed = 0
    total = 0
    layers = {point[0] for points in sources.values() for point in points}
    straps = {layer: read_straps(args.def_file, layer) for layer in layers}
    for net, points in sources.items():
        for layer, x, y in points:
            total += 1
            own = straps[layer].get(net, [])
            if not own:
                print(f"check_bumps: FAIL {net} has no {layer} straps in {args.def_file}")
                failed += 1
                continue
            if not on((x, y), own):
                others = [other for other, boxes in straps[layer].items() if other != net and on((x, y), boxes)]
                where = f"on a strap of {', '.join(others)}" if others else "on no strap"
                print(f"check_bumps: FAIL {net} point {layer} ({x:.3f}, {y:.3f}) is {where}")
                failed += 1
        wires = sum(len(straps[layer].get(net, [])) for layer in layers)
        print(f"check_bumps: {net} {len(points)} points, {wires} wires on {', '.join(sorted(layers))}")

    if failed or not total:
        print(f"check_bumps: FAIL {failed} of {total} points")
        sys.exit(1)
    print(f"check_bumps: PASS {total} points on straps of their own net")


if __name__ == "__main__":
    main()
