#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

EDGE_TOLERANCE_UM = 0.001
SUPPLY_USES = {"POWER", "GROUND"}


def read_lef_pins(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and not in_obstruction:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
    if size is None:
        sys.exit("no SIZE in %s" % path)
    return size, pins


# pins of a DEF, for a database that has no abstract yet; shapes are taken as placed in R0 or a flip of it
def read_def_pins(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for statement in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if placed is None:
                continue
            origin_x, origin_y = float(placed.group(1)), float(placed.group(2))
            if placed.group(3) not in ("N", "FN", "S", "FS"):
                sys.exit("pin %s of %s is placed %s, which is not read" % (name.group(1), path, placed.group(3)))
            flip_x = -1 if placed.group(3) in ("S", "FN") else 1
            flip_y = -1 if placed.group(3) in ("S", "FS") else 1
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                xs = sorted((origin_x + flip_x * float(x)) / units for x in (x1, x2))
                ys = sorted((origin_y + flip_y * float(y)) / units for y in (y1, y2))
                shapes.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name.group(1)] = {"direction": direction.group(1) if direction else "",
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (die[2] - die[0], die[3] - die[1]), pins


def read_pins(path):
    return read_def_pins(path) if path.endswith(".def") else read_lef_pins(path)


# side, layer and position along the side (um from the south-west corner) of each signal pin
def pin_places(size, pins):
    width, height = size
    places = {}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES or not pin["shapes"]:
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        if x1 <= EDGE_TOLERANCE_UM:
            side, position = "west", (y1 + y2) / 2
        elif x2 >= width - EDGE_TOLERANCE_UM:
            side, position = "east", (y1 + y2) / 2
        elif y1 <= EDGE_TOLERANCE_UM:
            side, position = "south", (x1 + x2) / 2
        elif y2 >= height - EDGE_TOLERANCE_UM:
            side, position = "north", (x1 + x2) / 2
        else:
            side, position = "inside", (x1 + x2) / 2
        places[name] = {"side": side, "layer": layer, "position": position, "direction": pin["direction"]}
    return places


def order_along(places):
    sides = {}
    for name, place in places.items():
        sides.setdefault(place["side"], []).append((place["position"], name))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


# the most pins that keep their relative order, as the longest increasing run of new places taken in the old order
def kept_in_order(first, second):
    place = {name: index for index, name in enumerate(second)}
    tails = []
    for value in [place[name] for name in first]:
        index = bisect.bisect_left(tails, value)
        if index == len(tails):
            tails.append(value)
        else:
            tails[index] = value
    return len(tails)


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def places(ranks, names):
    values = [ranks[name] for name in names]
    return "%d to %d" % (min(values), max(values)) if len(values) > 1 else str(values[0])


def span(places, names):
    positions = [places[name]["position"] for name in names]
    return "%.3f to %.3f" % (min(positions), max(positions)) if len(positions) > 1 else "%.3f" % positions[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="LEF, or DEF of a database without an abstract")
    parser.add_argument("new", help="LEF, or DEF of a database without an abstract")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--pins", help="write every pin's side, order and positions to this tab-separated file")
    args = parser.parse_args()

    old_size, old_pins = read_pins(args.old)
    new_size, new_pins = read_pins(args.new)
    old = pin_places(old_size, old_pins)
    new = pin_places(new_size, new_pins)
    failures = []

    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    if only_old or only_new:
        failures.append("names differ: only in %s %s, only in %s %s" % (
            args.old_name, " ".join(only_old[:8]) or "none", args.new_name, " ".join(only_new[:8]) or "none"))
    common = sorted(set(old) & set(new))
    moved_side = [name for name in common if old[name]["side"] != new[name]["side"]]
    if moved_side:
        failures.append("%d pins change side, such as %s" % (len(moved_side), " ".join(moved_side[:8])))
    inside = sorted(name for name in common if new[name]["side"] == "inside" or old[name]["side"] == "inside")
    if inside:
        failures.append("%d pins are off the die edge, such as %s" % (len(inside), " ".join(inside[:8])))
    moved_layer = [name for name in common if old[name]["layer"] != new[name]["layer"]]
    if moved_layer:
        failures.append("%d pins change layer, such as %s" % (len(moved_layer), " ".join(moved_layer[:8])))

    # order of the common pins along each side
    old_order = order_along({name: old[name] for name in common})
    new_order = order_along({name: new[name] for name in common})
    rank = {}
    old_rank = {}
    for side, names in new_order.items():
        for index, name in enumerate(names):
            rank[name] = index
    for side, names in old_order.items():
        for index, name in enumerate(names):
            old_rank[name] = index
    for side in sorted(set(old_order) | set(new_order)):
        first, second = old_order.get(side, []), new_order.get(side, [])
        if first != second:
            where = next((index for index, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
            failures.append("order on the %s side differs from place %d: %s against %s" % (
                side, where, " ".join(first[where:where + 3]), " ".join(second[where:where + 3])))

    if args.pins:
        with open(args.pins, "w") as table:
            table.write("pin\tdirection\tside\tlayer\t%s_order\t%s_order\t%s_um\t%s_um\tmove_um\n" % (
                args.old_name, args.new_name, args.old_name, args.new_name))
            for name in sorted(common, key=lambda item: (new[item]["side"], rank[item])):
                table.write("%s\t%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\n" % (
                    name, new[name]["direction"], new[name]["side"], new[name]["layer"], old_rank[name], rank[name],
                    old[name]["position"], new[name]["position"], new[name]["position"] - old[name]["position"]))

    # one row for each port or bus, in the order along its side
    groups = {}
    for name in common:
        groups.setdefault((new[name]["side"], group_of(name)), []).append(name)
    rows = sorted(groups.items(), key=lambda item: (item[0][0], min(rank[name] for name in item[1])))
    print("Outline: %s %.3f x %.3f um, %s %.3f x %.3f um. Positions are the pin centres along the side, from the "
          "south-west corner." % (args.old_name, old_size[0], old_size[1], args.new_name, new_size[0], new_size[1]))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [["Side", "Port", "Layer", "Pins", "Order %s" % args.old_name, "Order %s" % args.new_name,
                   "%s (um)" % args.old_name, "%s (um)" % args.new_name]] + [
            [side, group, new[names[0]]["layer"], str(len(names)), places(old_rank, names), places(rank, names),
             span(old, names), span(new, names)]
            for (side, group), names in rows]:
        print("   * - " + "\n     - ".join(cells))
    print()
    moves = [abs(new[name]["position"] - old[name]["position"]) for name in common]
    print("%d signal pins in both, %d on the west, %d on the east, %d on the south, %d on the north side; "
          "largest move %.3f um" % (len(common), *[len(new_order.get(side, [])) for side in
                                                   ("west", "east", "south", "north")], max(moves or [0.0])))
    for side in ("west", "east", "south", "north"):
        if side in new_order:
            first, second = old_order.get(side, []), new_order[side]
            print("%s: %d pins, %d of them in %s order, %d at their %s place in that order" % (
                side, len(second), kept_in_order(first, second), args.old_name,
                sum(1 for a, b in zip(first, second) if a == b), args.old_name))
    for failure in failures:
        print("FAIL " + failure)
    if not failures:
        print("PASS same pin names, sides, layers and order along each side")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
