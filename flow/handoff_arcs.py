#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

DELAY_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "max_clock_tree_path": "insertion delay, late",
    "min_clock_tree_path": "insertion delay, early",
    "min_pulse_width": "pulse width",
    "minimum_period": "period",
}


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, value):
    # the two neighbours on an axis and the weight of the upper one, extrapolated at the ends as the timer does
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def lookup(table, point):
    index = table["index"]
    values = table["values"]
    if not index:
        return values[0]
    if len(index) == 1:
        low, high, weight = interpolate(index[0], point[0])
        return values[low] + weight * (values[high] - values[low])
    row_low, row_high, row_weight = interpolate(index[0], point[0])
    column_low, column_high, column_weight = interpolate(index[1], point[1])
    width = len(index[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


def points(table):
    index = table["index"]
    if not index:
        return [()]
    if len(index) == 1:
        return [(x,) for x in index[0]]
    return [(x, y) for x in index[0] for y in index[1]]


def read_liberty(path):
    # every table of every timing group, keyed by pin, related pin, kind and table
    with open(path) as liberty:
        text = liberty.read().replace("\\\n", " ")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = [numbers(index) for index in re.findall(r"index_\d\(\s*\"([^\"]*)\"", body)]

    arcs = {}
    pin = None
    group = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = -1
    for line in text.split("\n"):
        match = re.match(r"\s*pin\(\"?([^\")]+)\"?\)\s*\{", line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif re.match(r"\s*timing\(\)\s*\{", line):
            group = {"related": "", "type": None, "early": False, "tables": {}}
            timing_depth = depth
        elif group is not None:
            match = re.match(r"\s*related_pin\s*:\s*\"([^\"]+)\"", line)
            if match:
                group["related"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                group["type"] = match.group(1)
            if re.match(r"\s*sdf_cond\s*:", line):
                group["early"] = True
            match = re.match(r"\s*(\w+)\((\w*)\)\s*\{", line)
            if match:
                table = {"name": match.group(1), "index": templates.get(match.group(2), []), "values": []}
                table_depth = depth
            elif table is not None:
                match = re.match(r"\s*index_(\d)\(\s*\"([^\"]*)\"", line)
                if match:
                    index = list(table["index"])
                    position = int(match.group(1)) - 1
                    while len(index) <= position:
                        index.append([])
                    index[position] = numbers(match.group(2))
                    table["index"] = index
                match = re.match(r"\s*values\((.*)\)\s*;", line)
                if match:
                    table["values"] = numbers(match.group(1))
        depth += line.count("{") - line.count("}")
        if table is not None and depth <= table_depth:
            group["tables"][table["name"]] = table
            table = None
        if group is not None and depth <= timing_depth:
            kind = group["type"]
            if kind == "rising_edge":
                kind = "clock to output, " + ("early" if group["early"] else "late")
            else:
                kind = KINDS.get(kind, kind)
            for name, entry in group["tables"].items():
                arcs[(pin, group["related"], kind, name)] = entry
            group = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        sys.exit("unbalanced groups in %s" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="Liberty model of the released layout")
    parser.add_argument("new", help="Liberty model of the changed layout")
    parser.add_argument("--ports", default="*", help="glob of the ports to compare, such as 'lk_*'")
    parser.add_argument("--threshold", type=float, default=1.0, help="move in ps above which an arc is listed")
    args = parser.parse_args()

    old = read_liberty(args.old)
    new = read_liberty(args.new)
    if not old or not new:
        sys.exit("no timing tables in %s" % (args.old if not old else args.new))
    keys = [key for key in set(old) | set(new) if key[0] is not None and fnmatch.fnmatchcase(key[0], args.ports)]
    only = sorted(key for key in keys if (key in old) != (key in new))
    arcs = {}
    starts = {}
    for key in sorted(keys):
        if key in only or key[3] not in DELAY_TABLES:
            continue
        first, second = old[key], new[key]
        if len(first["index"]) != len(second["index"]) or \
                len(first["values"]) != len(points(first)) or len(second["values"]) != len(points(second)):
            sys.exit("%s %s %s %s: tables of other shapes" % key)
        # the new table is read at the old one's indices, where these differ
        if first["index"] == second["index"]:
            moves = [(b - a, a, b) for a, b in zip(first["values"], second["values"])]
        else:
            moves = [(lookup(second, point) - a, a, lookup(second, point))
                     for point, a in zip(points(first), first["values"])]
        arcs.setdefault(key[:3], []).extend(moves)
        starts.setdefault(key[:3], []).append(moves[0])

    # The first entry of each table, at zero slew and the least load, is what a timer gives at an ideal port. Of the
    # rise and fall tables the later one binds, and the earlier one for an early arc.
    compared = len(arcs)
    moved = []
    for (pin, related, kind), moves in sorted(arcs.items()):
        largest = max(moves, key=lambda move: abs(move[0]))
        if abs(largest[0]) > args.threshold:
            pick = min if "early" in kind else max
            before = pick(start[1] for start in starts[(pin, related, kind)])
            after = pick(start[2] for start in starts[(pin, related, kind)])
            low = min(move[0] for move in moves)
            high = max(move[0] for move in moves)
            moved.append((pin, related, kind, before, after, low, high))

    print("%s against %s, ports %s: %d arcs compared, %d moved by more than %.1f ps" % (
        args.new, args.old, args.ports, compared, len(moved), args.threshold))
    for key in only:
        print("only in %s: %s %s %s %s" % ((args.old if key in old else args.new,) + key))
    if moved:
        print("%-16s %-10s %-24s %12s %12s %8s  %s" % ("port", "related", "arc", "old at zero", "new at zero",
                                                       "move", "moves over the table"))
    for pin, related, kind, before, after, low, high in moved:
        print("%-16s %-10s %-24s %12.2f %12.2f %+8.2f  %+.2f to %+.2f" % (pin, related, kind, before, after,
                                                                         after - before, low, high))
    return 1 if only else 0


if __name__ == "__main__":
    sys.exit(main())
