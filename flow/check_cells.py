#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_AREA_SHARE = 0.10
SLVT_SHARE = 0.25
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE_NAME = re.compile(r"^spare_g\d+_[a-z]+\d?$")

failures = []


def report(name, passed, detail):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def read_masters(paths):
    masters = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": "", "area": 0.0}
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not masters[master]["class"]:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


# instance and master of every component of the DEF
def read_components(path):
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1), match.group(2)))
    if not components:
        sys.exit("no components in %s" % path)
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-cells", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    components = read_components(args.def_file)
    with open(args.hold_cells) as text:
        hold_names = {line.strip() for line in text if line.strip()}
    if not hold_names:
        sys.exit("no hold cells listed in %s" % args.hold_cells)

    # standard cells: no macros, fill, decap or taps; spares counted apart
    counts = {"all": 0, "spares": 0}
    areas = {"all": 0.0, "spares": 0.0}
    flavours = {"all": {"R": 0, "L": 0, "SL": 0}, "spares": {"R": 0, "L": 0, "SL": 0}}
    hold_area = 0.0
    hold_found = 0
    unknown = set()
    for name, master_name in components:
        master = masters.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        kind = master["class"]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP") or master_name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        groups = ["all", "spares"] if SPARE_NAME.match(name) else ["all"]
        flavour = FLAVOUR.search(master_name)
        for group in groups:
            counts[group] += 1
            areas[group] += master["area"]
            if flavour:
                flavours[group][flavour.group(1)] += 1
        if name.replace("\\", "") in hold_names or name in hold_names:
            hold_found += 1
            hold_area += master["area"]
    if unknown:
        sys.exit("masters without LEF: " + " ".join(sorted(unknown)))

    cells = counts["all"]
    cell_area = areas["all"]
    active_cells = cells - counts["spares"]
    active_area = cell_area - areas["spares"]
    slvt = flavours["all"]["SL"]
    active_slvt = slvt - flavours["spares"]["SL"]
    report("hold cells present", hold_found == len(hold_names),
           "%d of the %d listed hold cells are in the layout" % (hold_found, len(hold_names)))
    share = hold_area / cell_area
    report("hold buffer area", max(share, hold_area / active_area) <= HOLD_AREA_SHARE,
           "%.1f um2 in %d cells, %.2f%% of %.1f um2 of standard cells with the spares, %.2f%% of %.1f um2 without "
           "them, limit %.0f%%" % (hold_area, hold_found, 100 * share, cell_area, 100 * hold_area / active_area,
                                   active_area, 100 * HOLD_AREA_SHARE))
    report("SLVT share", max(slvt / cells, active_slvt / active_cells) <= SLVT_SHARE,
           "%d of %d cells (%.1f%%) with the spares, %d of %d (%.1f%%) without them, limit %.0f%%; LVT %d, RVT %d, "
           "spares %d cells, %.1f um2" % (slvt, cells, 100 * slvt / cells, active_slvt, active_cells,
                                          100 * active_slvt / active_cells, 100 * SLVT_SHARE, flavours["all"]["L"],
                                          flavours["all"]["R"], counts["spares"], areas["spares"]))

    if failures:
        print("%d failed" % len(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
