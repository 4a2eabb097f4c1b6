import re

import pya

# klayout -zz -r floorplan_picture.py -rd top_def=TOP.def -rd block_def=PARTITION.def -rd lefs="A.lef B.lef"
#   -rd out=IMAGE.png -rd width=PIXELS
# The floorplan from the routed DEFs: partition outlines, their macros and the top's own cells, without wiring.


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths.split():
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)"
    for instance, master, x, y, orient in re.findall(pattern, section):
        placed.append((instance, master, float(x) / units, float(y) / units, orient))
    return die, placed


# a box of a master's own frame, placed with the DEF's orientation
def place(box, size, x, y, orient):
    left, bottom, right, top = box
    width, height = size
    if orient in ("S", "FN"):
        left, right = width - right, width - left
    if orient in ("S", "FS"):
        bottom, top = height - top, height - bottom
    return (x + left, y + bottom, x + right, y + top)


sizes = lef_sizes(lefs)
die, top_cells = components(top_def)
block_die, block_cells = components(block_def)
block_size = (block_die[2] - block_die[0], block_die[3] - block_die[1])

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("floorplan")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cells", "partition", "macro", "label"], 1)}


def centred(text, x, y):
    label = pya.DText(text, x, y)
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    return label


def add(layer, box):
    cell.shapes(layers[layer]).insert(pya.DBox(*box))


add("die", die)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
for instance, master, x, y, orient in top_cells:
    if master == "mcr_partition":
        outline = place((0, 0, *block_size), block_size, x, y, orient)
        add("partition", outline)
        for _, inner, bx, by, border in block_cells:
            if inner.startswith("fake"):
                box = place((bx, by, bx + sizes[inner][0], by + sizes[inner][1]), block_size, 0, 0, orient)
                add("macro", (x + box[0], y + box[1], x + box[2], y + box[3]))
        cell.shapes(layers["label"]).insert(centred(instance.replace("u_", ""), x + block_size[0] / 2, y + block_size[1] / 2))
    elif master in sizes and not physical.match(master):
        add("cells", place((0, 0, *sizes[master]), sizes[master], x, y, orient))

# the strips, named where the floorplan document names them
partitions = [c for c in top_cells if c[1] == "mcr_partition"]
west = min(c[2] for c in partitions)
east = max(c[2] for c in partitions) + block_size[0]
south_top = min(c[3] for c in partitions) + block_size[1]
north_bottom = max(c[3] for c in partitions)
north_top = north_bottom + block_size[1]
for text, x, y in [
    ("spine", (west + east) / 2, (south_top + north_bottom) / 2),
    ("west\nstrip", west / 2, die[3] / 2),
    ("east\nstrip", (east + die[2]) / 2, die[3] / 2),
    ("north strip", (west + east) / 2, (north_top + die[3]) / 2),
]:
    cell.shapes(layers["label"]).insert(centred(text, x, y))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#202020")
view.set_config("default-text-size", "12")
view.set_config("text-font", "0")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("floorplan").cell_index(), index)

styles = {
    "die": (0x000000, 0xffffff, 2, 1),
    "cells": (0xb8b8b8, 0xd0d0d0, 0, 0),
    "partition": (0x1f4e9c, 0xdfe8f6, 2, 0),
    "macro": (0xb05a00, 0xf2b36b, 1, 0),
    "label": (0x202020, 0x202020, 1, 1),
}
for name, (frame, fill, line_width, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.width = line_width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
size = int(width)
view.save_image(out, size, int(size * (die[3] - die[1]) / (die[2] - die[0])))
