#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.005

PARTITION_UTILIZATION = (0.50, 0.55)
PARTITION_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
MACRO_HALO = 1.0
MIN_ROW_WIDTH = 14.0
TOP_CHANNEL_MAX = 10.0
TOP_SPINE = (40.0, 55.0)
CHAINS_PER_LEVEL = 4

# partition pin groups along the north edge, west to east
PARTITION_PIN_GROUPS = [
    r"ingress_.*", r"config_(valid|write|addr|wdata)", r"config_(done|rdata)",
    r"rst_n", r"bist_(drop|mode|clear|valid|write|addr|data)", r"clk",
    r"bist_(empty|fail|fail_addr)", r"scan_en|test_mode|scan_in|scan_out",
    r"claim_.*|request_.*|grant|free_mask", r"readout_.*",
]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, _ = match.groups()
            x0 = float(x) / self.units
            width = (int(count_x) - 1) * float(step_x) / self.units
            self.rows.append((x0, float(y) / self.units, x0 + width, float(y) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                location = (float(x) / self.units, float(y) / self.units) if x is not None else None
                self.components[name.replace("\\", "")] = (master, status, location, ORIENT.get(orient, orient))
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[match.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None,
                use.group(1) if use else "SIGNAL")
        self.blockages = []
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match and "SOFT" not in match.group(1) and "PARTIAL" not in match.group(1):
                self.blockages.append(tuple(float(v) / self.units for v in match.groups()[1:]))
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+|Pad)", special.group(1))) if special else set()
        self.chains = len(re.findall(r"^\s*-\s+\S+", re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.M | re.S).group(1), re.M)) \
            if "SCANCHAINS" in text else None


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Checker:
    def __init__(self, layout, settings, sizes):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.faults = []
        self.notes = []

    def fault(self, message):
        self.faults.append(message)

    def box(self, name):
        master, _, location, orient = self.layout.components[name]
        width, height = self.sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    def core(self):
        return [float(v) for v in self.settings["CORE_AREA"].split()]

    def utilization(self):
        core = self.core()
        area = 0.0
        for name, (master, status, location, _) in self.layout.components.items():
            if master not in self.sizes:
                self.fault(f"utilization: no size for {master}")
                continue
            width, height = self.sizes[master]
            area += width * height
        return area / ((core[2] - core[0]) * (core[3] - core[1]))

    def signal_pins(self):
        return {name: pin for name, pin in self.layout.pins.items() if pin[2] not in ("POWER", "GROUND")}

    def pins_on_edge(self, names, edge, layer):
        x0, y0, x1, y1 = self.layout.die
        for name in names:
            pin_layer, location, _ = self.layout.pins[name]
            if location is None:
                self.fault(f"pins: {name} is not placed")
                continue
            x, y = location
            on_edge = {"north": abs(y - y1), "south": abs(y - y0), "west": abs(x - x0), "east": abs(x - x1)}[edge] < 1.0
            if not on_edge:
                self.fault(f"pins: {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
            if pin_layer != layer:
                self.fault(f"pins: {name} is on {pin_layer}, not {layer}")

    def pins_in_order(self, names, axis, label):
        positions = [self.layout.pins[name][1][axis] for name in names if self.layout.pins[name][1]]
        if any(b <= a for a, b in zip(positions, positions[1:])):
            self.fault(f"pins: {label} are not in order along the edge")

    def routing_layers(self, limit):
        configured = self.settings.get("MAX_ROUTING_LAYER")
        if configured != limit:
            self.fault(f"layers: MAX_ROUTING_LAYER is {configured}, the limit is {limit}")
        top = LAYERS.index(limit)
        for name, (layer, _, _) in self.layout.pins.items():
            if layer in LAYERS and LAYERS.index(layer) > top:
                self.fault(f"layers: pin {name} on {layer}, above {limit}")
        for layer in self.layout.special_layers:
            if LAYERS.index(layer) > top:
                self.fault(f"layers: supply wiring on {layer}, above {limit}")

    def rows_keep_out(self):
        macros = [name for name, (master, *_) in self.layout.components.items()
                  if master in self.sizes and self.is_macro(master)]
        boxes = [self.box(name) for name in macros]
        for row in self.layout.rows:
            if row[2] - row[0] < MIN_ROW_WIDTH - TOLERANCE:
                self.fault(f"keep-outs: row at ({row[0]:.2f}, {row[1]:.2f}) is {row[2] - row[0]:.2f} um long")
            for name, box in zip(macros, boxes):
                if row[0] < box[2] + MACRO_HALO and box[0] - MACRO_HALO < row[2] and box[1] - MACRO_HALO < row[1] + 0.27 and row[1] < box[3] + MACRO_HALO:
                    self.fault(f"keep-outs: row at ({row[0]:.2f}, {row[1]:.2f}) is inside the halo of {name}")
                    break

    def is_macro(self, master):
        return master.startswith(("fakeram", "fakeregfile", "mcr_partition"))

    def scan(self):
        if self.layout.chains is None:
            self.notes.append("scan: no chains in the layout yet, not checked")
        elif self.layout.chains != CHAINS_PER_LEVEL:
            self.fault(f"scan: {self.layout.chains} chains, {CHAINS_PER_LEVEL} expected")

    def partition(self):
        x0, y0, x1, y1 = self.layout.die
        if abs((x1 - x0) - (y1 - y0)) > TOLERANCE:
            self.fault(f"outline: {x1 - x0:.3f} x {y1 - y0:.3f} um is not square")
        utilization = self.utilization()
        self.notes.append(f"utilization {utilization:.3f}")
        if not PARTITION_UTILIZATION[0] <= utilization <= PARTITION_UTILIZATION[1]:
            self.fault(f"utilization: {utilization:.3f} outside {PARTITION_UTILIZATION}")

        # macros
        core = self.core()
        middle = (core[0] + core[2]) / 2
        plan = {}
        for name, (master, status, location, orient) in self.layout.components.items():
            if not self.is_macro(master):
                continue
            if status != "FIXED":
                self.fault(f"macros: {name} is {status}, not fixed")
            box = self.box(name)
            if "bank_a" in name:
                plan[name] = ("MY", abs(box[0] - core[0]) < TOLERANCE, "against the west core edge")
            elif "bank_b" in name:
                plan[name] = ("R0", abs(box[2] - core[2]) < TOLERANCE, "against the east core edge")
            elif master == "fakeram7_256x32":
                plan[name] = ("R0", abs(box[2] - middle) < TOLERANCE, "west of the middle")
            elif master == "fakeregfile_128x64":
                plan[name] = ("MY", abs(box[0] - middle) < TOLERANCE, "east of the middle")
            else:
                self.fault(f"macros: {name} ({master}) has no place in the plan")
                continue
            if not ("bank" in name and "ram_hi" in name) and abs(box[1] - core[1]) > TOLERANCE:
                self.fault(f"macros: {name} is not on the south core edge")
            expected, placed, where = plan[name]
            if orient != expected:
                self.fault(f"macros: {name} orientation {orient}, planned {expected}")
            if not placed:
                self.fault(f"macros: {name} is not {where}")
        if len(plan) != 6:
            self.fault(f"macros: {len(plan)} found, 6 planned")
        self.rows_keep_out()

        # pins
        pins = self.signal_pins()
        self.pins_on_edge(sorted(pins), "north", "M5")
        groups = []
        for pattern in PARTITION_PIN_GROUPS:
            names = sorted((name for name in pins if re.fullmatch(pattern, bus_key(name)[0])),
                           key=lambda name: pins[name][1][0] if pins[name][1] else 0)
            groups.append(names)
        for pattern, names in zip(PARTITION_PIN_GROUPS, groups):
            if not names:
                self.fault(f"pins: no pin matches {pattern}")
        for before, after, pattern in zip(groups, groups[1:], PARTITION_PIN_GROUPS[1:]):
            if before and after and pins[before[-1]][1] and pins[after[0]][1] and pins[before[-1]][1][0] >= pins[after[0]][1][0]:
                self.fault(f"pins: {pattern} does not follow {before[-1]} along the north edge")
        for bus in {bus_key(name)[0] for name in pins if bus_key(name)[1] >= 0}:
            bits = sorted((name for name in pins if bus_key(name)[0] == bus), key=lambda name: bus_key(name)[1])
            self.pins_in_order(bits, 0, f"bits of {bus}")
        if "clk" in pins and pins["clk"][1] and abs(pins["clk"][1][0] - (x0 + x1) / 2) > 1.0:
            self.fault("pins: clk is not at the middle of the north edge")
        self.routing_layers(PARTITION_TOP_LAYER)
        self.scan()

    def top(self):
        x0, y0, x1, y1 = self.layout.die
        if abs((x1 - x0) - 2 * (y1 - y0)) > TOLERANCE:
            self.fault(f"outline: {x1 - x0:.3f} x {y1 - y0:.3f} um is not 2:1")
        self.notes.append(f"utilization {self.utilization():.3f}")

        # partitions
        blocks = {}
        for name, (master, status, location, orient) in self.layout.components.items():
            match = re.fullmatch(r"u_partition(\d)", name)
            if master == "mcr_partition" and match:
                blocks[int(match.group(1))] = (name, status, orient, self.box(name))
        if sorted(blocks) != list(range(8)):
            self.fault(f"partitions: found {sorted(blocks)}, planned 0 to 7")
            return
        columns = []
        for column in range(4):
            south, north = blocks[2 * column], blocks[2 * column + 1]
            for block, orient in ((south, "R0"), (north, "MX")):
                if block[1] != "FIXED":
                    self.fault(f"partitions: {block[0]} is {block[1]}, not fixed")
                if block[2] != orient:
                    self.fault(f"partitions: {block[0]} orientation {block[2]}, planned {orient}")
            if abs(south[3][0] - north[3][0]) > TOLERANCE:
                self.fault(f"partitions: {south[0]} and {north[0]} are not in one column")
            if south[3][1] >= north[3][1]:
                self.fault(f"partitions: {south[0]} is not south of {north[0]}")
            spine = north[3][1] - south[3][3]
            if not TOP_SPINE[0] <= spine <= TOP_SPINE[1]:
                self.fault(f"partitions: spine of column {column} is {spine:.2f} um")
            columns.append(south[3])
        channels = []
        for left, right in zip(columns, columns[1:]):
            channel = right[0] - left[2]
            channels.append((left[2], right[0]))
            if channel > TOP_CHANNEL_MAX + TOLERANCE or channel <= 0:
                self.fault(f"partitions: channel of {channel:.2f} um, at most {TOP_CHANNEL_MAX}")

        # keep-outs over channels and the south margin
        south_row = (columns[0][1], columns[0][3])
        north_row = (blocks[1][3][1], blocks[1][3][3])
        for left, right in channels:
            for low, high in (south_row, north_row):
                covered = any(b[0] <= left + TOLERANCE and b[2] >= right - TOLERANCE and b[1] <= low + TOLERANCE and b[3] >= high - TOLERANCE
                              for b in self.layout.blockages)
                if not covered:
                    self.fault(f"keep-outs: no hard blockage over the channel {left:.2f} to {right:.2f} at {low:.2f}")
        if not any(b[1] <= y0 + TOLERANCE and b[3] >= south_row[0] - TOLERANCE and b[2] - b[0] >= columns[-1][2] - columns[0][0]
                   for b in self.layout.blockages):
            self.fault("keep-outs: no hard blockage over the south margin")
        self.rows_keep_out()

        # pins
        pins = self.signal_pins()
        spine = (columns[0][3], north_row[0])
        ingress = []
        for link in range(8):
            names = sorted((name for name in pins if name.startswith(f"ingress{link}_")), key=self.port_order)
            self.pins_on_edge(names, "south", "M5")
            column = columns[link // 2]
            for name in names:
                if pins[name][1] and not column[0] <= pins[name][1][0] <= column[2]:
                    self.fault(f"pins: {name} is not over the column of u_partition{link}")
            ingress += names
        self.pins_in_order(ingress, 0, "ingress pins")
        egress = []
        for port in range(8):
            names = sorted((name for name in pins if name.startswith(f"egress{port}_")), key=self.port_order)
            self.pins_on_edge(names, "north", "M5")
            egress += names
        self.pins_in_order(egress, 0, "egress pins")
        west = [name for name in pins if re.match(r"(clk|rst_n|ahb_|tck|tms|tdi|tdo|tdo_en|trst_n)$|ahb_", bus_key(name)[0])]
        east = [name for name in pins if re.match(r"(scan_en|test_mode|scan_in|scan_out)$", bus_key(name)[0])]
        self.pins_on_edge(west, "west", "M4")
        self.pins_on_edge(east, "east", "M4")
        for name in west + east:
            if pins[name][1] and not spine[0] <= pins[name][1][1] <= spine[1]:
                self.fault(f"pins: {name} is not at spine height")
        other = set(pins) - set(ingress) - set(egress) - set(west) - set(east)
        if other:
            self.fault(f"pins: {len(other)} pins without a planned edge, such as {sorted(other)[:4]}")
        self.routing_layers(TOP_TOP_LAYER)
        self.scan()

    @staticmethod
    def port_order(name):
        order = ["valid", "first", "data", "credit", "ready"]
        base, index = bus_key(name)
        field = base.split("_", 1)[1]
        return (order.index(field) if field in order else len(order), index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings (make files)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    checker = Checker(Layout(args.layout), read_settings(args.config), read_lef_sizes(args.lef))
    checker.partition() if args.level == "partition" else checker.top()
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for fault in checker.faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {args.level} {'FAIL' if checker.faults else 'PASS'}, {len(checker.faults)} faults")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
