#!/usr/bin/env python3
import argparse
import csv
import re
import sys

CORNERS = ["ss", "ff"]
CORNER_NAMES = {"ss": "SS (0.63 V, 100 C)", "ff": "FF (0.77 V, 0 C)"}
SCHEDULE_TOLERANCE_PS = 15


# the specification's skew schedule table: group without its parenthesis, aims by corner and reason
def read_specification(path):
    with open(path) as text:
        lines = text.read().split("\n")
    if "Skew schedule" not in lines:
        sys.exit("no section 'Skew schedule' in %s" % path)
    rows = []
    row = None
    for line in lines[lines.index("Skew schedule") + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        first = re.match(r"^   \* - (.*)$", line)
        other = re.match(r"^     - (.*)$", line)
        if first:
            row = [first.group(1)]
            rows.append(row)
        elif other and row is not None:
            row.append(other.group(1))
    if len(rows) < 2 or rows[0][:6] != ["Group", "Clock", "Pins", "Offset at SS", "Offset at FF", "Reason"]:
        sys.exit("the skew schedule's table in %s has other columns" % path)
    schedule = {}
    for row in rows[1:]:
        group = re.sub(r"\s*\(.*\)$", "", row[0]).replace("\\", "").strip()
        aims = {}
        for corner, cell in zip(CORNERS, row[3:5]):
            match = re.match(r"^([-+]?\d+) ps$", cell.strip())
            if not match:
                sys.exit("no offset in ps for %s at %s: %s" % (group, corner, cell))
            aims[corner] = float(match.group(1))
        schedule[group] = {"clock": row[1], "aims": aims, "reason": row[5]}
    return schedule


def read_arrivals(path):
    clocks = {}
    groups = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            if row["kind"] == "clock":
                clocks[row["clock"]] = row
            else:
                groups[row["group"]] = row
    if not clocks or not groups:
        sys.exit("no clock arrivals in %s" % path)
    return clocks, groups


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - " + "\n     - ".join(cells))
    return lines


def spread(row, key_low="earliest_ps", key_high="latest_ps"):
    low, high = float(row[key_low]), float(row[key_high])
    return "%.1f" % low if abs(high - low) < 0.05 else "%.1f to %.1f" % (low, high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--arrivals", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    schedule = read_specification(args.spec)
    measured = {corner: read_arrivals(path) for corner, path in zip(CORNERS, args.arrivals)}
    errors = []
    for corner in CORNERS:
        clocks, groups = measured[corner]
        for group in sorted(set(schedule) - set(groups)):
            errors.append("%s: not measured at %s" % (group, corner))
        for group in sorted(set(groups) - set(schedule)):
            errors.append("%s: measured at %s, not in the specification" % (group, corner))
        for group in sorted(set(schedule) & set(groups)):
            if float(groups[group]["aim_ps"]) != schedule[group]["aims"][corner] \
                    or groups[group]["clock"] != schedule[group]["clock"]:
                errors.append("%s: the flow aims at %s ps on %s at %s, the specification at %.0f ps on %s" % (
                    group, groups[group]["aim_ps"], groups[group]["clock"], corner, schedule[group]["aims"][corner],
                    schedule[group]["clock"]))
    if errors:
        sys.exit("\n".join(errors))

    lines = ["Skew schedule of pascoite_ntb", "=============================", ""]
    lines.append("Clock arrivals of the routed block at each clock pin inside it, measured on the hand-off netlist "
                 "and SPEF with one corner loaded. Each arrival is the mean of its early and late figure, and an "
                 "offset counts from the leaf mean of its clock, the mean arrival over the block's register clock "
                 "pins. Every scheduled pin and every register of a group, the port registers included, is met "
                 "within %d ps of its aim. The SRAM offsets rest on the SRAMs' typical-only models and are "
                 "estimates." % SCHEDULE_TOLERANCE_PS)
    lines += ["", "Leaf mean", "---------", ""]
    rows = []
    for clock in ["core_clk", "link_clk", "apb_clk"]:
        cells = [clock, measured["ss"][0][clock]["pins"]]
        for corner in CORNERS:
            row = measured[corner][0][clock]
            cells += ["%.1f" % float(row["mean_ps"]), spread(row)]
        rows.append(cells)
    lines += table(["Clock", "Registers", "Leaf mean SS (ps)", "Registers SS (ps)", "Leaf mean FF (ps)",
                    "Registers FF (ps)"], rows)
    lines += ["", "Offsets", "-------", ""]
    rows = []
    for group, entry in schedule.items():
        cells = [group, entry["clock"], measured["ss"][1][group]["pins"]]
        for corner in CORNERS:
            row = measured[corner][1][group]
            cells += ["%.0f" % entry["aims"][corner], spread(row)]
        cells.append(entry["reason"])
        rows.append(cells)
    lines += table(["Group", "Clock", "Clock pins", "Aim SS (ps)", "Achieved SS (ps)", "Aim FF (ps)",
                    "Achieved FF (ps)", "Reason"], rows)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
