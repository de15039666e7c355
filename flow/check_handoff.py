#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

TOP = "pascoite_ntb"
MODES = ["func", "shift"]
CORNERS = {"ss": 0.63, "ff": 0.77}
CLOCKS = ["core_clk", "link_clk", "apb_clk"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M%d" % level for level in range(1, 10)]

# Same slack from the constraints and the hand-off SDC, to the SDC's written precision.
SLACK_TOLERANCE_PS = 0.01

# The model is a table over input slew and output load, so a port time read from it may differ from the routed one
# by the interpolation between the load points around 4 fF. Beyond that, a model that asks more of the chip than the
# block needs is noted, and one that asks less fails.
MODEL_TOLERANCE_PS = 1.0

# arcs listed in the record, a few from each interface
LISTED_PORTS = ["cw_valid", "cw_data[0]", "cw_ready", "dd_valid", "lk_rx_valid", "lk_tx_ready", "lk_tx_valid",
                "lk_rx_ready", "apb_psel", "apb_prdata[0]", "scan_in[0]", "scan_out[0]", "scan_out[5]", "scan_in[6]",
                "scan_out[6]", "scan_out[7]"]

# ports that keep their arcs in the shift models
TEST_PORT = re.compile(r"^(scan_(in|out)\[\d+\]|\w+_rst_n)$")

# The schedule's arrivals come from the hand-off timer with one corner loaded, and those of the layout's own report
# from the router's timer with both corners; the two agree to a few hundredths of a ps.
SCHEDULE_TOLERANCE_PS = 15.0
ARRIVAL_AGREEMENT_PS = 0.5
LAYOUT_SCENES = {"ss": "slow", "ff": "fast"}

ABSOLUTE_PATH = re.compile(r"(^|[\s{\"\[])/(?:[A-Za-z0-9_.+-]+/)*[A-Za-z0-9_.+-]+")
SIGNOFF_SDC_WORDS = ["at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built", "-reference_pin"]

failures = []


def report(name, passed, detail):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def netlist_ports(path):
    ports = {}
    buses = []
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                direction, high, low, names = match.groups()
                for name in [word.strip() for word in names.split(",")]:
                    if high is None:
                        ports[name] = direction
                        continue
                    buses.append((direction, int(high), int(low), name))
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            elif re.match(r"^\s*(wire|endmodule)\b", line):
                break
    return ports, buses


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].add(layer)
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
    return macro


def turn(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def_pins(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        name = match.group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in statement.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if placed is None:
                continue
            origin_x, origin_y, orientation = float(placed.group(1)), float(placed.group(2)), placed.group(3)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                corners = [turn(float(x), float(y), orientation) for x, y in ((x1, y1), (x2, y2))]
                xs = [(origin_x + corner[0]) / units for corner in corners]
                ys = [(origin_y + corner[1]) / units for corner in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def side_of(shape, width, height):
    x1, y1, x2, y2 = shape
    if x1 <= 0.001:
        return "west"
    if x2 >= width - 0.001:
        return "east"
    if y1 <= 0.001:
        return "south"
    if y2 >= height - 0.001:
        return "north"
    return "inside"


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > 0.0015 for a, b in zip(box_a, box_b)):
            return False
    return True


def check_lef(lef_path, def_path, ports):
    macro = read_lef(lef_path)
    die, def_pins = read_def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    size_ok = macro["size"] is not None and abs(macro["size"][0] - width) < 0.001 and abs(macro["size"][1] - height) < 0.001
    report("lef size", size_ok, "%s against the die %.3f x %.3f um" % (macro["size"], width, height))

    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report("lef ports", not missing and not extra,
           "%d signal pins for %d ports%s%s" % (len(signal_pins), len(ports),
                                                ", missing " + " ".join(missing[:8]) if missing else "",
                                                ", extra " + " ".join(extra[:8]) if extra else ""))

    moved = []
    sides = {}
    for name, pin in sorted(signal_pins.items()):
        if name not in def_pins or not same_shapes(pin["shapes"], def_pins[name]["shapes"]):
            moved.append(name)
            continue
        for layer, shape in pin["shapes"]:
            key = (re.sub(r"\[\d+\]$", "", name), side_of(shape, width, height), layer)
            sides[key] = sides.get(key, 0) + 1
    report("lef pin shapes", not moved and bool(signal_pins),
           "every signal pin on the layer and at the place of the routed DEF" if not moved
           else "differ from the DEF: " + " ".join(moved[:8]))
    inside = sorted({key[0] for key in sides if key[1] == "inside"})
    report("lef pin sides", not inside, "every signal pin on the die edge" if not inside
           else "off the edge: " + " ".join(inside))
    summary = {}
    for (group, side, layer), count in sides.items():
        summary.setdefault((side, layer), []).append("%s (%d)" % (group, count))
    for (side, layer), groups in sorted(summary.items()):
        print("     %s %s: %s" % (side, layer, ", ".join(sorted(groups))))

    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report("lef supply " + name, False, "no pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        expected = len(def_pins.get(name, {"shapes": []})["shapes"])
        passed = pin["use"] == use and layers == [SUPPLY_LAYER] and len(pin["shapes"]) == expected > 0
        report("lef supply " + name, passed, "USE %s, %d straps on %s (%d in the DEF)" %
               (pin["use"], len(pin["shapes"]), " ".join(layers), expected))

    missing_layers = [layer for layer in OBSTRUCTED_LAYERS if layer not in macro["obstructions"]]
    report("lef obstructions", not missing_layers, "on %s" % " ".join(sorted(macro["obstructions"]))
           if not missing_layers else "none on " + " ".join(missing_layers))


def read_liberty(path):
    library = {"name": None, "cell": None, "voltage": None, "pins": set(), "arcs": {}}
    pin = None
    related = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*library\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                library["name"] = match.group(1)
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                library["cell"] = match.group(1)
            match = re.match(r"\s*nom_voltage\s*:\s*(\S+)\s*;", line)
            if match:
                library["voltage"] = float(match.group(1))
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                library["pins"].add(pin)
            match = re.match(r"\s*related_pin\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match and related is not None:
                library["arcs"].setdefault((related, match.group(1)), set()).add(pin)
                related = None
    return library


def check_liberty(path, mode, corner, ports):
    library = read_liberty(path)
    name = "%s_%s_%s" % (TOP, mode, corner)
    report("liberty %s names" % name, library["name"] == name and library["cell"] == TOP
           and library["voltage"] == CORNERS[corner],
           "library %s, cell %s, %s V" % (library["name"], library["cell"], library["voltage"]))
    missing = sorted(set(ports) - library["pins"])
    report("liberty %s ports" % name, not missing, "%d of %d ports%s" % (
        len(set(ports) & library["pins"]), len(ports), ", missing " + " ".join(missing[:8]) if missing else ""))
    counts = []
    passed = True
    for clock in CLOCKS:
        setup = len(library["arcs"].get((clock, "setup_rising"), ()))
        hold = len(library["arcs"].get((clock, "hold_rising"), ()))
        outputs = len(library["arcs"].get((clock, "rising_edge"), ()))
        passed = passed and setup > 0 and hold > 0 and outputs > 0
        counts.append("%s %d setup, %d hold, %d clock-to-output" % (clock, setup, hold, outputs))
    report("liberty %s clock arcs" % name, passed, "; ".join(counts))
    if mode == "shift":
        functional = sorted({pin for (related, kind), pins in library["arcs"].items()
                             if kind in ("setup_rising", "hold_rising", "rising_edge", "falling_edge")
                             for pin in pins if not TEST_PORT.match(pin)})
        report("liberty %s test arcs only" % name, not functional,
               "setup, hold and clock-to-output only at scan ports and resets" if not functional
               else "%d functional ports keep arcs, such as %s" % (len(functional), " ".join(functional[:6])))


def check_sdc(path, name):
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    paths = [line for line in lines if ABSOLUTE_PATH.search(line)]
    procedures = [line for line in lines if any(word in line for word in SIGNOFF_SDC_WORDS)]
    sourced = [line for line in lines if re.match(r"\s*source\b", line)]
    clocks = [clock for clock in CLOCKS if any(line.startswith("create_clock -name %s " % clock) for line in lines)]
    report("sdc %s stands alone" % name, not paths and not procedures and not sourced,
           "no path of this machine and no sign-off SDC procedure" if not (paths or procedures or sourced)
           else (paths + procedures + sourced)[0][:120])
    report("sdc %s clocks" % name, clocks == CLOCKS, " ".join(clocks))


def read_schedule(path):
    clocks = {}
    groups = {}
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            if row["kind"] == "clock":
                clocks[row["clock"]] = row
            else:
                groups[row["group"]] = row
    return clocks, groups


def check_schedule(schedule_path, work, layout):
    with open(schedule_path) as text:
        document = text.read()
    arrivals_path = os.path.join(layout, "final_arrivals.tsv")
    if not os.path.exists(arrivals_path):
        report("schedule against the layout", False, "no %s" % arrivals_path)
        layout_rows = []
    else:
        with open(arrivals_path) as text:
            layout_rows = list(csv.DictReader(text, delimiter="\t"))
    for corner in CORNERS:
        clocks, groups = read_schedule(os.path.join(work, "schedule_%s.tsv" % corner))
        missing = [group for group in groups if "   * - %s\n" % group not in document]
        report("schedule %s groups" % corner, bool(groups) and not missing,
               "%d groups in the hand-off schedule" % len(groups) if not missing else "not written: " + missing[0])
        misses = []
        for group, row in groups.items():
            worst = max(abs(float(row["earliest_ps"]) - float(row["aim_ps"])),
                        abs(float(row["latest_ps"]) - float(row["aim_ps"])))
            if worst > SCHEDULE_TOLERANCE_PS:
                misses.append("%s %.1f ps from its aim" % (group, worst))
        report("schedule %s met" % corner, not misses,
               "every group within %.0f ps of its aim" % SCHEDULE_TOLERANCE_PS if not misses else ", ".join(misses))
        if not layout_rows:
            continue
        scene = [row for row in layout_rows if row["scene"] == LAYOUT_SCENES[corner]]
        differing = []
        means = {}
        for clock, row in clocks.items():
            registers = [float(item["latency_ps"]) for item in scene
                         if item["clock"] == clock and item["pin"].endswith("/CLK")]
            means[clock] = sum(registers) / len(registers) if registers else float("nan")
            if not abs(means[clock] - float(row["mean_ps"])) <= ARRIVAL_AGREEMENT_PS:
                differing.append("%s leaf mean %.2f against %s" % (clock, means[clock], row["mean_ps"]))
        for group, row in groups.items():
            offsets = [float(item["latency_ps"]) - means.get(item["clock"], float("nan")) for item in scene
                       if item["group"] == group]
            if len(offsets) != int(row["pins"]) or not (
                    abs(min(offsets) - float(row["earliest_ps"])) <= ARRIVAL_AGREEMENT_PS
                    and abs(max(offsets) - float(row["latest_ps"])) <= ARRIVAL_AGREEMENT_PS):
                differing.append("%s: %d pins, %s against %s pins, %s to %s" % (
                    group, len(offsets), "%.2f to %.2f" % (min(offsets), max(offsets)) if offsets else "none",
                    row["pins"], row["earliest_ps"], row["latest_ps"]))
        report("schedule %s against the layout" % corner, not differing,
               "leaf means and offsets within %.1f ps of the layout's own arrivals" % ARRIVAL_AGREEMENT_PS
               if not differing else differing[0])


def write_shell(buses, ports, path):
    names = sorted({bus[3] for bus in buses} | {name for name in ports if "[" not in name})
    lines = ["module %s_shell (%s);" % (TOP, ", ".join(names))]
    for name in names:
        bus = [bus for bus in buses if bus[3] == name]
        if bus:
            direction, high, low, _ = bus[0]
            lines.append("  %s [%d:%d] %s;" % (direction, high, low, name))
        else:
            lines.append("  %s %s;" % (ports[name], name))
    lines.append("  %s u_block (%s);" % (TOP, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as shell:
        shell.write("\n".join(lines) + "\n")


def run_timing(job):
    name, environment, log_path, command = job
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return name, result.returncode


def read_timing(path):
    slacks = {}
    endpoints = {}
    times = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), int(fields[5]), int(fields[6]))
            elif fields[0] == "endpoint":
                endpoints[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "port":
                times[(fields[1], fields[3])] = (fields[2], float(fields[4]))
    return slacks, endpoints, times


def constraint_messages(log_path):
    with open(log_path) as log:
        text = log.read()
    if "constraints begin" not in text or "constraints end" not in text:
        return ["the constraints were not read to the end"]
    body = text[text.index("constraints begin"):text.index("constraints end")]
    return [line for line in body.splitlines() if re.search(r"\b(Warning|Error)\b", line)]


def check_timing(args, ports, buses):
    work = os.path.join(args.handoff, "check")
    os.makedirs(work, exist_ok=True)
    shell = os.path.join(work, "shell.v")
    write_shell(buses, ports, shell)

    jobs = []
    for mode, corner in args.views:
        view = "%s_%s_%s" % (TOP, mode, corner)
        model_sdc = os.path.join(args.handoff, "work", view + "_model.sdc")
        sessions = {
            "constraints": ("routed", os.path.join("constraints", mode + ".sdc"), "0"),
            "handoff": ("routed", os.path.join(args.handoff, view + ".sdc"), "0"),
            "routed": ("routed", model_sdc, "1"),
            "model": ("model", model_sdc, "1"),
        }
        for session, (design, sdc, ports_wanted) in sessions.items():
            environment = dict(os.environ, HANDOFF_LAYOUT=args.layout, HANDOFF_CORNER=corner, TIMING_DESIGN=design,
                               TIMING_SDC=sdc, TIMING_PORTS=ports_wanted,
                               TIMING_OUT=os.path.join(work, "%s_%s.tsv" % (view, session)),
                               TIMING_MODEL=os.path.join(args.handoff, view + ".lib"), TIMING_SHELL=shell)
            jobs.append(("%s_%s" % (view, session), environment, os.path.join(work, "%s_%s.log" % (view, session)),
                         args.sta.split() + [os.path.join(args.flow, "handoff_timing.tcl")]))
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, code in pool.map(run_timing, jobs):
            report("timing session " + name, code == 0, "exit %d" % code)
            failed += code != 0
    if failed:
        return

    rows = []
    for mode, corner in args.views:
        view = "%s_%s_%s" % (TOP, mode, corner)
        messages = constraint_messages(os.path.join(work, view + "_handoff.log"))
        report("sdc %s reads back" % view, not messages, "no warning or error in sta" if not messages
               else messages[0][:120])

        reference, reference_endpoints, _ = read_timing(os.path.join(work, view + "_constraints.tsv"))
        handoff, handoff_endpoints, _ = read_timing(os.path.join(work, view + "_handoff.tsv"))
        differing = []
        for key in sorted(set(reference) | set(handoff)):
            first = reference.get(key)
            second = handoff.get(key)
            if first is None or second is None or abs(first[0] - second[0]) > SLACK_TOLERANCE_PS \
                    or abs(first[1] - second[1]) > 100 * SLACK_TOLERANCE_PS or first[2:] != second[2:]:
                differing.append("%s %s: %s against %s" % (key[0], key[1], first, second))
        common = set(reference_endpoints) & set(handoff_endpoints)
        if common != set(reference_endpoints) | set(handoff_endpoints):
            differing.append("the endpoints differ")
        moved = [key for key in common if abs(reference_endpoints[key] - handoff_endpoints[key]) > SLACK_TOLERANCE_PS]
        if moved:
            differing.append("%d endpoints change slack, such as %s" % (len(moved), " ".join(sorted(moved)[0])))
        core = reference.get(("core_clk", "max"), (float("nan"),))[0]
        report("sdc %s slack" % view, not differing and bool(common),
               "the slack of each of %d endpoints as with the constraints (core_clk setup %.2f ps)" % (
                   len(common), core) if not differing else differing[0])

        _, _, routed = read_timing(os.path.join(work, view + "_routed.tsv"))
        _, _, model = read_timing(os.path.join(work, view + "_model.tsv"))
        # a port time with no routed counterpart was not compared, which is no pass
        unmatched = [" ".join(key) + " (model only)" for key in sorted(set(model) - set(routed))]
        optimistic = [" ".join(key) + " (routed only)" for key in sorted(set(routed) - set(model))]
        pessimistic = []
        for key in sorted(set(routed) & set(model)):
            clock, routed_value = routed[key]
            difference = model[key][1] - routed_value
            rows.append((key[0], key[1], clock, mode, corner, model[key][1], routed_value, difference))
            if abs(difference) <= MODEL_TOLERANCE_PS:
                continue
            entry = "%s %s %+.2f ps" % (key[0], key[1], difference)
            if (difference > 0) == (key[1] != "clock_to_output_min"):
                pessimistic.append(entry)
            else:
                optimistic.append(entry)
        if optimistic:
            detail = "model optimistic at " + ", ".join(optimistic[:6])
        elif unmatched:
            detail = "no routed time at " + ", ".join(unmatched[:6])
        else:
            detail = "%d port times within %.1f ps or on the safe side" % (len(set(routed) & set(model)),
                                                                         MODEL_TOLERANCE_PS)
        report("liberty %s against routed" % view, not optimistic and not unmatched and bool(routed), detail)
        if pessimistic:
            print("     note: model pessimistic at " + ", ".join(pessimistic))

    with open(os.path.join(work, "model_compare.tsv"), "w") as table:
        table.write("port\tkind\tclock\tmode\tcorner\tmodel_ps\trouted_ps\tdifference_ps\n")
        for row in rows:
            table.write("%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\n" % row)
    print("     %-14s %-20s %-5s %-3s %9s %9s %7s" % ("port", "kind", "mode", "", "model", "routed", "diff"))
    for row in rows:
        if row[0] in LISTED_PORTS and row[1] in ("setup", "clock_to_output_max"):
            print("     %-14s %-20s %-5s %-3s %9.2f %9.2f %7.2f" % (row[0], row[1], row[3], row[4], row[5], row[6],
                                                                     row[7]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-timing", action="store_true")
    parser.add_argument("--views", default=",".join("%s_%s" % (mode, corner) for mode in MODES for corner in CORNERS),
                        help="modes and corners to time, such as func_ss,shift_ff")
    args = parser.parse_args()
    args.views = [tuple(view.split("_")) for view in args.views.split(",")]

    netlist = os.path.join(args.handoff, TOP + ".v")
    lef = os.path.join(args.handoff, TOP + ".lef")
    def_file = os.path.join(args.layout, "final.def")
    views = [netlist, lef, def_file, os.path.join(args.handoff, TOP + ".gds")]
    views += [os.path.join(args.handoff, "%s_%s.spef" % (TOP, corner)) for corner in CORNERS]
    schedule = os.path.join(args.handoff, TOP + "_schedule.rst")
    views.append(schedule)
    for mode in MODES:
        for corner in CORNERS:
            views += [os.path.join(args.handoff, "%s_%s_%s.%s" % (TOP, mode, corner, kind)) for kind in ("lib", "sdc")]
    missing = [path for path in views if not os.path.exists(path) or os.path.getsize(path) == 0]
    report("views present", not missing, "%d files" % len(views) if not missing else "missing " + " ".join(missing))
    if netlist in missing:
        print("%d checks failed" % len(failures))
        return 1

    ports, buses = netlist_ports(netlist)
    if lef not in missing and def_file not in missing:
        check_lef(lef, def_file, ports)
    for mode in MODES:
        for corner in CORNERS:
            view = os.path.join(args.handoff, "%s_%s_%s" % (TOP, mode, corner))
            if view + ".lib" not in missing:
                check_liberty(view + ".lib", mode, corner, ports)
            if view + ".sdc" not in missing:
                check_sdc(view + ".sdc", os.path.basename(view))
    if schedule not in missing:
        check_schedule(schedule, os.path.join(args.handoff, "work"), args.layout)
    if args.no_timing:
        print("timing against the routed netlist left out (--no-timing)")
    elif any(path.endswith((".lib", ".sdc", ".spef")) for path in missing):
        report("timing", False, "not run, since views are missing")
    else:
        check_timing(args, ports, buses)

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
