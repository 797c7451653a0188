#!/usr/bin/env python3
"""GDS merge of the routed block"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the kit's layer map
    # LEF paths are given whole, because the technology file names them relative to a
    # folder of its own and the vias would be lost without a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # empty the abstracts that the LEF gave each cell, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # take each cell's layout from the kit
    for path in args.gds:
        print(f"gds: reading {path}", flush=True)
        layout.read(path)

    # copy the design alone into a clean layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # find cells without a layout and cells that nothing places
    # The memories of the kit ship no layout, so they stay empty cells that the sign-off
    # reads as black boxes.
    faults = 0
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                print(f"gds: FAIL {cell.name} has no layout")
                faults += 1
        if cell.parent_cells() == 0:
            print(f"gds: FAIL {cell.name} is placed nowhere")
            faults += 1

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(args.out, save_options)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
