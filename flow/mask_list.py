#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may redraw the signal routing alone. Pin and label purposes stay, since no port moves.
SIGNAL_LAYERS = ["M%d" % level for level in range(1, 8)] + ["V%d" % level for level in range(1, 8)]
GRID_LAYERS = ["M8", "M9", "V8", "V9"]
OUTLINE_LAYERS = ["BOUNDARY", "die"]
METAL_OR_VIA = re.compile(r"^(M[1-9]|V[1-9])$")
DRAWING = 0

# shapes of the router's via cells belong to the wiring, those of every other cell to the placed cells
VIA_CELLS = "VIA_*"
TILE_UM = 50.0


def layer_names(lyp_path, lyt_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^\s*(\d+)/(\d+)", source)
        if match and re.sub(r"^\s*\d+\s*/\s*\d+", "", name).strip():
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()

    # the technology's LEF and DEF map names a few layers that the display list leaves out (die area, V0 label)
    for element in ElementTree.parse(lyt_path).getroot().iter("lefdef"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", element.findtext("layer-map") or ""):
            key = (int(layer), int(datatype))
            if key not in names:
                stack, _, purpose = name.partition(".")
                names[key] = ("%s %s" % (stack, purpose.lower() or "drawing")) if stack != "DIEAREA" else "die area"
    return names


def layer_class(name, datatype):
    stack = name.split()[0] if name else ""
    if stack in SIGNAL_LAYERS and datatype == DRAWING:
        return "signal routing"
    if stack in GRID_LAYERS and datatype == DRAWING:
        return "power grid"
    if METAL_OR_VIA.match(stack):
        return "pin or label"
    if stack in OUTLINE_LAYERS:
        return "outline"
    return "base"


def flat_counts(layout, top):
    # shapes on each layer below the top cell, each placed instance counted, in all and in the placed cells alone
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.cell_inst.size()
    wiring = {top.cell_index()} | {index for index in placed if layout.cell(index).name.startswith(VIA_CELLS[:-1])}
    counts = {}
    cell_counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        counts[key] = 0
        cell_counts[key] = 0
        for index, times in placed.items():
            shapes = layout.cell(index).shapes(layer_index).size() * times
            counts[key] += shapes
            if index not in wiring:
                cell_counts[key] += shapes
    return counts, cell_counts


def shape_iterator(layout, top, key, cells_only):
    layer_index = layout.find_layer(key[0], key[1])
    if layer_index is None:
        return None
    iterator = top.begin_shapes_rec(layer_index)
    if cells_only:
        iterator.min_depth = 1
        iterator.unselect_cells(VIA_CELLS)
    return iterator


def xor_region(old, new, key, cells_only, threads):
    old_layout, old_top = old
    new_layout, new_top = new
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    empty = db.Layout()
    empty.dbu = old_layout.dbu
    blank = empty.create_cell("blank")
    blank_layer = empty.layer(0, 0)
    for name, (layout, top) in (("a", old), ("b", new)):
        iterator = shape_iterator(layout, top, key, cells_only)
        processor.input(name, iterator if iterator is not None else blank.begin_shapes_rec(blank_layer))
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute("xor of %d/%d" % key)
    return result


def texts(layout, top, key):
    iterator = shape_iterator(layout, top, key, False)
    found = set()
    if iterator is None:
        return found
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("no top cell %s in %s" % (top_name, path))
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--old-name", default="2.0")
    parser.add_argument("--new-name", default="2.1")
    parser.add_argument("--top", default="pascoite_ntb")
    parser.add_argument("--lyp", required=True, help="the platform's layer properties, for the layer names")
    parser.add_argument("--lyt", required=True, help="the platform's technology, for the LEF and DEF layer map")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = layer_names(args.lyp, args.lyt)
    old = read(args.old, args.top)
    new = read(args.new, args.top)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        sys.exit("database units differ: %g against %g" % (old[0].dbu, new[0].dbu))
    old_counts, old_cell_counts = flat_counts(*old)
    new_counts, new_cell_counts = flat_counts(*new)
    square_um = old[0].dbu * old[0].dbu

    rows = []
    faults = []
    for key in sorted(set(old_counts) | set(new_counts)):
        name = names.get(key, "unnamed")
        kind = layer_class(name, key[1])
        old_count = old_counts.get(key, 0)
        new_count = new_counts.get(key, 0)
        area = 0.0
        cell_area = 0.0
        if old_count or new_count:
            area = xor_region(old, new, key, False, args.threads).area() * square_um
        # on a layer drawn in the cells alone both XORs are one
        if old_count == old_cell_counts.get(key, 0) and new_count == new_cell_counts.get(key, 0):
            cell_area = area
        elif old_cell_counts.get(key, 0) or new_cell_counts.get(key, 0):
            cell_area = xor_region(old, new, key, True, args.threads).area() * square_um
        moved_texts = len(texts(*old, key) ^ texts(*new, key))
        changed = area > 0 or cell_area > 0 or moved_texts > 0
        notes = []
        if cell_area > 0:
            notes.append("in cells")
        if moved_texts:
            notes.append("%d texts" % moved_texts)
        rows.append((key, name, kind, old_count, new_count, area, changed, notes))
        if cell_area > 0:
            faults.append("%d/%d %s: the placed cells' shapes differ by %.4f um2" % (key + (name, cell_area)))
        if changed and kind != "signal routing":
            faults.append("%d/%d %s (%s) changed" % (key + (name, kind)))

    changed_layers = [row for row in rows if row[6]]
    lines = [
        ".. generated by flow/mask_list.py from the GDS of release %s and of release %s (make eco2-masks); do not edit"
        % (args.old_name, args.new_name),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - GDS layer",
        "     - Name",
        "     - Class",
        "     - Shapes %s" % args.old_name,
        "     - Shapes %s" % args.new_name,
        "     - XOR area (um2)",
        "     - Changed",
    ]
    for key, name, kind, old_count, new_count, area, changed, notes in rows:
        lines += [
            "   * - %d/%d" % key,
            "     - %s" % name,
            "     - %s" % kind,
            "     - %s" % format(old_count, ","),
            "     - %s" % format(new_count, ","),
            "     - %.4f" % area,
            "     - %s" % ("yes" + (" (%s)" % ", ".join(notes) if notes else "") if changed else "no"),
        ]
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")

    print("%-8s %-18s %-15s %12s %12s %14s  %s" % ("layer", "name", "class", "shapes " + args.old_name,
                                                  "shapes " + args.new_name, "xor (um2)", "changed"))
    for key, name, kind, old_count, new_count, area, changed, notes in rows:
        print("%-8s %-18s %-15s %12d %12d %14.4f  %s" % ("%d/%d" % key, name, kind, old_count, new_count, area,
                                                        ("yes " + " ".join(notes)).strip() if changed else "no"))
    print("changed: %s" % (", ".join(row[1] or "%d/%d" % row[0] for row in changed_layers) or "none"))
    print("table written to %s" % args.output)
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        layers = {fault.split()[0] for fault in faults}
        print("mask list FAILED: %d layers changed that must stay as released" % len(layers))
        return 1
    print("mask list passed: every base layer, the cells' own shapes, M8, M9 and V8 unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
