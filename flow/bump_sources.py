#!/usr/bin/env python3
import argparse
import re
import sys

# bump rows in um from the core's lower edge, 48.6 um apart, and three feed points along the strap under each pad
BUMP_ROWS_UM = [24.3, 72.9, 121.5]
POINT_OFFSETS_UM = [-6.0, 0.0, 6.0]


def straps(def_text, net):
    specials = re.search(r"SPECIALNETS.*?END SPECIALNETS", def_text, re.S)
    if not specials:
        sys.exit("no SPECIALNETS section")
    section = re.search(r"-\s+%s\b.*?;\s*\n(?=\s*-|\s*END)" % net, specials.group(0), re.S)
    if not section:
        sys.exit("no special net %s" % net)
    found = re.findall(r"M9\s+\d+\s+\+ SHAPE STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\*|\d+)\s+(\*|\d+)\s*\)",
                       section.group(0))
    if not found:
        sys.exit("no M9 strap on %s" % net)
    return sorted({int(x) for x, _, _, _ in found})


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
die_height = int(die.group(4)) / units

# a checkerboard of bumps: neighbouring straps of one rail feed alternate rows, and the two rails alternate
for rail, parity in (("VDD", 0), ("VSS", 1)):
    points = []
    for index, x in enumerate(straps(text, rail)):
        for row, y in enumerate(BUMP_ROWS_UM):
            if (row + index) % 2 != parity:
                continue
            for offset in POINT_OFFSETS_UM:
                if 0 < y + offset < die_height:
                    points.append('["M9", %.2f, %.2f]' % (x / units, y + offset))
    print("sources.%s = [" % rail)
    for start in range(0, len(points), 3):
        print("  " + ", ".join(points[start:start + 3]) + ",")
    print("]")
