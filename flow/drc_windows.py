#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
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


# The windows that a change's routing reaches: every wiring point of the nets that its stage log names as routed again,
# in the change's DEF, on the same grid of windows.
def changed_windows(def_path, log_path, columns, rows):
    with open(log_path) as handle:
        found = re.search(r"^eco2: \d+ spares used, \d+ nets to route: (.*)$", handle.read(), re.M)
    if not found:
        sys.exit("no list of routed nets in %s" % log_path)
    nets = set(found.group(1).split())
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    left, bottom, right, top = map(int, die.groups())
    width = (right - left) / columns
    height = (top - bottom) / rows
    section = text[text.index("\nNETS "):text.index("END NETS")]
    windows = set()
    seen = set()
    for block in re.split(r"\n\s+- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        if name not in nets:
            continue
        seen.add(name)
        x = y = None
        # a patch's RECT is relative to the point before it, which already counts
        block = re.sub(r"RECT \([^)]*\)", "", block)
        for text_x, text_y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s", block):
            x = x if text_x == "*" else int(text_x)
            y = y if text_y == "*" else int(text_y)
            windows.add((min(columns - 1, max(0, int((x - left) // width))), min(rows - 1, max(0, int((y - bottom) // height)))))
    if seen != nets:
        sys.exit("nets of %s missing in %s: %s" % (log_path, def_path, " ".join(sorted(nets - seen))))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="a sign-off output folder with a drc check")
    parser.add_argument("--changed-def", help="the DEF of a change, whose routed nets' windows are counted apart")
    parser.add_argument("--changed-log", help="the change's stage log, which names the nets that it routed again")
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
    changed = set()
    if args.changed_def:
        changed = changed_windows(args.changed_def, args.changed_log, columns, rows)
        print("%d windows hold wiring that the change routed again, %d of them judged"
              % (len(changed), len(changed & covered)))
    for x, y in missing:
        print("not judged: column %d, row %d, x %.1f to %.1f um, y %.1f to %.1f um%s"
              % (x, y, left + x * width, left + (x + 1) * width, bottom + y * height, bottom + (y + 1) * height,
                 ", changed wiring" if (x, y) in changed else ""))


if __name__ == "__main__":
    main()
