#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_merge.py    Stream a routed DEF with the kit's cell layouts
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", default="",
                        help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # LEF paths are given in full, so the DEF can be streamed from any folder
    # without losing its vias.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("gds_merge: expected one top cell in the DEF, found %d" % len(tops))
    top = tops[0]

    # The DEF reader makes each cell from its LEF; its drawn layout replaces it.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    design = merged.create_cell(top.name)
    design.copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    empty = []
    boxes = []
    for index in design.each_child_cell():
        cell = merged.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.append(cell.name)
            else:
                empty.append(cell.name)
    if empty:
        sys.exit("gds_merge: cells without a layout: " + " ".join(sorted(empty)))

    merged.write(args.out)
    print("gds_merge: %s with %d cells, %d black boxes (%s)" % (
        args.out, len(list(design.each_child_cell())), len(boxes), " ".join(sorted(boxes))))


if __name__ == "__main__":
    main()
