#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
SCAN_SWAP = re.compile(r"^DFFHQN(x[123])_(ASAP7_75t_\w+)$")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_masters(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in skip:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--core-sites", type=int)
    parser.add_argument("--core-rows", type=int)
    parser.add_argument("--output", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    masters = read_masters(args.netlist)
    cell_area = 0.0
    macro_area = 0.0
    missing = []
    for master, count in masters.items():
        swapped = SCAN_SWAP.match(master)
        if swapped:
            master = "SDFH%s_%s" % swapped.groups()
        if master not in sizes:
            missing.append(master)
            continue
        if master.startswith("fake"):
            macro_area += sizes[master] * count
        else:
            cell_area += sizes[master] * count
    if missing:
        sys.exit("no LEF size for: " + " ".join(sorted(missing)))

    # outline at the target, and the frozen one once both dimensions are given
    core_area = (cell_area + macro_area) / args.utilization
    rows = round(math.sqrt(core_area / args.aspect) / ROW_HEIGHT)
    sites = round(rows * ROW_HEIGHT * args.aspect / SITE_WIDTH)
    if (args.core_sites is None) != (args.core_rows is None):
        sys.exit("an outline is frozen by both --core-sites and --core-rows")
    frozen = args.core_sites is not None
    if frozen:
        core_sites, core_rows = args.core_sites, args.core_rows
    else:
        core_sites, core_rows = sites, rows
    width = core_sites * SITE_WIDTH
    height = core_rows * ROW_HEIGHT
    die_width = width + 2 * args.margin
    die_height = height + 2 * args.margin
    utilization = (cell_area + macro_area) / (width * height)

    with open(args.output, "w") as out:
        out.write("cells %.1f um2, macros %.1f um2\n" % (cell_area, macro_area))
        out.write("%s core %.3f x %.3f um (%d sites, %d rows, %.3f to 1), utilization %.2f%%\n"
                  % ("frozen" if frozen else "derived", width, height, core_sites, core_rows, width / height,
                     100 * utilization))
        out.write("die %.3f x %.3f um, %.1f um2\n" % (die_width, die_height, die_width * die_height))
        out.write("at %.0f%% this netlist would give %d sites by %d rows\n" % (100 * args.utilization, sites, rows))
    with open(args.settings, "w") as out:
        out.write("sites %d\nrows %d\nmargin %.3f\nfrozen %d\n" % (core_sites, core_rows, args.margin, frozen))
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
