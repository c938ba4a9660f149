#!/usr/bin/env python3
"""Stream a routed DEF to GDS and put the cells' own layouts in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of cells and blocks")
    parser.add_argument("--empty", default="fake", help="prefix of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEFs
    # The technology file names its LEFs relative to the DEF, so the list is replaced by absolute paths.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"merge: the DEF gave {len(top)} top cells")
    top = top[0]

    # Read the cell layouts over the LEF views of the same name
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    with_layout = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if source.dbu != layout.dbu:
            sys.exit(f"merge: {path} has a database unit of {source.dbu} um against {layout.dbu}")
        with_layout.update(cell.name for cell in source.each_cell())
        layout.read(path, options)
        print(f"merge: read {source.cells()} cells from {path}")

    # Empty the black boxes and fail on any other cell without a layout
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.called_cells()}
    emptied = []
    missing = []
    for name in sorted(used & macros - with_layout):
        if name.startswith(args.empty):
            layout.cell(name).clear()
            emptied.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    replaced = len(used & macros & with_layout)

    layout.write(args.out)
    print(f"merge: {replaced} cells replaced by their layout, {len(emptied)} black boxes left empty ({' '.join(emptied)})")
    print(f"merge: wrote {args.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
