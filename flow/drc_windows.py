#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


# The die is cut into whole columns and rows of windows of at most 10 um. A window's GDS keeps the die's extent and
# the shapes clipped to the window, whose place is the middle of its layers' extents.
def grid_of(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows, width, height = grid_of(die)
    window_of.grid = (columns, rows, width, height, die.left, die.bottom)
    centres_x = []
    centres_y = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        box = box.to_dtype(layout.dbu)
        centres_x.append(box.center().x)
        centres_y.append(box.center().y)
    if not centres_x:
        sys.exit("%s holds no shapes" % path)
    return (int((statistics.median(centres_x) - die.left) // width), int((statistics.median(centres_y) - die.bottom) // height))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a sign-off output folder with a drc check")
    args = parser.parse_args()

    covered = set()
    print("%-12s %8s %12s %10s %14s" % ("run", "windows", "new windows", "judged", "stock markers"))
    for entry in args.runs:
        label, folder = entry.split("=", 1)
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            sys.exit("no report in %s" % folder)
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"].get("drc")
        if check is None or check["status"] not in ("pass", "fail"):
            sys.exit("no drc result in %s" % report_path)
        windows = {window_of(path) for path in glob.glob(os.path.join(folder, "drc", "window*.gds"))}
        if not windows:
            sys.exit("no windows in %s" % folder)
        new = windows - covered
        covered |= windows
        figures = check["figures"]
        print("%-12s %8d %12d %10d %14d  %s" % (label, len(windows), len(new), figures["drc_violations"]["value"],
                                               figures["drc_stock_markers"]["value"], check["status"]))
    columns, rows, width, height, left, bottom = window_of.grid
    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - covered, key=lambda w: (w[1], w[0]))
    print("%d distinct windows covered of %d (%d columns of %.3f um, %d rows of %.3f um)"
          % (len(covered), columns * rows, columns, width, rows, height))
    for x, y in missing:
        print("not judged: column %d, row %d, x %.1f to %.1f um, y %.1f to %.1f um"
              % (x, y, left + x * width, left + (x + 1) * width, bottom + y * height, bottom + (y + 1) * height))


if __name__ == "__main__":
    main()
