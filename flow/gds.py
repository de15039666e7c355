#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named here in
    # full, and every cell whose LEF names a FOREIGN layout takes it from the GDS files instead of its abstract.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no top cell %s in %s" % (args.top, args.def_file))

    # a cell without drawn layout is an error, except the SRAMs, which the kit ships as abstracts only
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.black_box:
            empty.append(cell.name)
    if empty:
        sys.exit("cells without layout: " + " ".join(sorted(empty)))

    layout.write(args.output)
    print("wrote %s: %d cells below %s" % (args.output, len(list(top.each_child_cell())), args.top))


if __name__ == "__main__":
    main()
