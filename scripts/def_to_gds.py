#!/usr/bin/env python3
"""Hobby-LL GDS merge"""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, taking the LEFs by their full paths
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Empty every cell but the top and the vias, so that the GDS layouts replace the LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)
        print(f"gds: merged {gds}")

    # Copy the tree under the top, which leaves out the library cells that are not used
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Fail on any used cell without a layout, unless it may be a black box
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stands as a black box")
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
