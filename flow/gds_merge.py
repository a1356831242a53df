"""Streams a routed DEF to GDS with the layouts of its cells and blocks.

The DEF gives the design's own wiring and the placement of every cell. Each
standard cell takes its layout from the kit's GDS, and each hardened block
from its own final GDS, which already holds its cells.
"""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="names of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, so the
    # LEF list is given here in full, or the vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: no cell {args.design} in {args.def_file}")

    # Only the top's wiring and its vias come from the DEF. The vias get the
    # design's name, so that a block's vias never merge with the top's.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.design}_{cell.name}"
        else:
            cell.clear()

    for block in args.block:
        layout.read(block)

    library = db.Layout()
    for path in args.cells:
        library.read(path)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if library.has_cell(cell.name):
            cell.copy_tree(library.cell(cell.name))
        elif allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty")
        else:
            print(f"gds: no layout for {cell.name}")
            faults += 1

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            print(f"gds: unused cell {cell.name} removed")
            layout.prune_cell(cell.cell_index(), -1)

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    if faults:
        sys.exit(f"gds: {faults} cell(s) without layout")
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
