#!/usr/bin/env python3
"""Hold a level's final outline and utilization to the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402

PARTITION_UTILIZATION = (0.51, 0.55)
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.01
CHANNEL_MAX = 10.0
SQUARE_TOLERANCE = 0.005

# Fill and decap cells are added after routing and are not part of the utilization that the floorplan sets.
# Taps are, as in the placed check.
FILL = ("FILLER", "FILLCELL", "DECAP")


def read_layout(path):
    units = None
    die = None
    components = []
    in_components = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = values[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                entry += line
                if ";" in line:
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, float(x), float(y), orient))
                    entry = ""
    if units is None or die is None:
        sys.exit(f"outline: FAIL {path} has no UNITS or DIEAREA")
    die = [value / units for value in die]
    components = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]
    return die, components


def box(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--floorplan", required=True, help="the level's floorplan settings (floorplan.mk)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.layout, args.floorplan, *args.lef]:
        if not Path(path).is_file():
            print(f"outline: FAIL missing input {path}")
            return 1
    die, components = read_layout(args.layout)
    settings = read_settings([args.floorplan])
    sizes = read_lef_sizes(args.lef)
    faults = []

    width = die[2] - die[0]
    height = die[3] - die[1]
    if "CORE_AREA" not in settings:
        print(f"outline: FAIL no CORE_AREA in {args.floorplan}")
        return 1
    core = [float(value) for value in settings["CORE_AREA"].split()]
    planned_die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if planned_die and any(abs(a - b) > SQUARE_TOLERANCE for a, b in zip(planned_die, die)):
        faults.append(f"die {die} differs from the floorplan's {planned_die}")

    # utilization
    area = 0.0
    unknown = set()
    for component in components:
        master = component[1]
        if master.startswith(FILL):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        faults.append(f"no LEF size for {len(unknown)} masters, such as {sorted(unknown)[:3]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"outline: die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {utilization:.1%} ({area:.0f} of {core_area:.0f} um2, fill and decap left out)")

    if args.level == "partition":
        if abs(width - height) > SQUARE_TOLERANCE:
            faults.append(f"die {width:.3f} x {height:.3f} um is not square")
        if not PARTITION_UTILIZATION[0] <= utilization <= PARTITION_UTILIZATION[1]:
            faults.append(f"utilization {utilization:.1%} outside {PARTITION_UTILIZATION[0]:.0%} to {PARTITION_UTILIZATION[1]:.0%}")
    else:
        aspect = width / height
        print(f"outline: aspect {aspect:.4f}")
        if abs(aspect - TOP_ASPECT) > TOP_ASPECT * TOP_ASPECT_TOLERANCE:
            faults.append(f"aspect {aspect:.4f} is not 2:1 within {TOP_ASPECT_TOLERANCE:.0%}")

        # channels between neighbouring partitions of each row
        partitions = [component for component in components if component[1] == "mcr_partition"]
        if len(partitions) != 8:
            faults.append(f"{len(partitions)} partitions placed, 8 planned")
        rows = {}
        for component in partitions:
            rows.setdefault(round(component[3], 3), []).append(box(component, sizes))
        widest = 0.0
        for y, boxes in sorted(rows.items()):
            boxes.sort()
            for left, right in zip(boxes, boxes[1:]):
                channel = right[0] - left[2]
                widest = max(widest, channel)
                if channel <= 0 or channel > CHANNEL_MAX + SQUARE_TOLERANCE:
                    faults.append(f"channel of {channel:.3f} um at x {left[2]:.3f} in the row at y {y:.3f}, at most {CHANNEL_MAX}")
        print(f"outline: widest channel {widest:.3f} um")

    for fault in faults:
        print(f"outline: FAIL {fault}")
    print(f"outline: {args.level} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
