#!/usr/bin/env python3
# ------------------------------------------------------------------
# top_gds.py    Stream the routed top with cell and slice layouts
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True,
                        help="layout of cells and blocks that the DEF places")
    parser.add_argument("--top", default="nilgai_rf")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("top_gds: the DEF has no cell %s" % args.top)

    # Every placed master must come from a layout file, so none is left as
    # its LEF abstract in the stream.
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters
                     if name not in drawn and not name.startswith("VIA"))
    if missing:
        sys.exit("top_gds: no layout for %s" % " ".join(missing[:20]))

    # The LEF/DEF reader leaves a hardened block's cell empty when the block's
    # stream holds a cell of the same name, so each block stream that brings
    # an empty master is read in again over it.
    empty = {name for name in masters
             if not name.startswith("VIA") and layout.cell(name).bbox().empty()}
    for path in args.gds:
        if empty & cell_names(path):
            block = db.LoadLayoutOptions()
            block.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
            layout.read(path, block)
    still_empty = sorted(name for name in empty if layout.cell(name).bbox().empty())
    if still_empty:
        sys.exit("top_gds: empty layout for %s" % " ".join(still_empty))

    layout.write(args.out)
    print("top_gds: %d masters, %d instances, written to %s"
          % (len(masters), top.child_instances(), args.out))


if __name__ == "__main__":
    main()
