"""Write the partition's layout in the form that the top's GDS merge takes.

The stock merge reads the kit's cell GDS and then each block's GDS into one layout, where cells of the same
name are joined. A hardened partition's GDS holds its own copies of the kit's cells and of the vias that the
top's DEF also makes, so every shape of those would be drawn twice in the top. This copy leaves the kit's cells
empty, so that the merge takes them from the kit's GDS alone, and gives the partition's via cells names of their
own. The partition's top cell and the macros' empty cells keep their names.

    python3 merge_gds.py --gds PARTITION.gds --kit KIT.gds ... --top mcr_partition --out OUT.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the partition's GDS")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell GDS files that the merge reads first")
    parser.add_argument("--top", required=True, help="the partition's top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
    if not kit_cells:
        sys.exit("merge_gds: no cells in the kit's GDS files")

    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.gds}")

    emptied = renamed = 0
    for cell in list(layout.each_cell()):
        if cell.name == args.top:
            continue
        if cell.name in kit_cells:
            cell.clear()
            emptied += 1
        elif cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1
        elif not cell.is_empty():
            sys.exit(f"merge_gds: cell {cell.name} is neither the kit's nor a via, and has shapes")

    layout.write(args.out)
    print(f"merge_gds: {emptied} kit cells left empty, {renamed} via cells renamed, written to {args.out}")


if __name__ == "__main__":
    main()
