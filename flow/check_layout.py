#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MINIMUM_HALO_UM = (2.0, 1.0)
MACRO_ORIENTATIONS = {"N", "FN"}
CHAIN_DOMAINS = ["core_clk"] * 6 + ["link_clk", "apb_clk"]
CHAIN_BALANCE = 1.02
SIGNAL_TOP_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}

# one spare group: instance suffix, cell function, tie net of its inputs
SPARE_GROUP = [
    ("inv0", "INVx2", "low"), ("inv1", "INVx2", "low"), ("inv2", "INVx2", "low"), ("inv3", "INVx2", "low"),
    ("buf0", "BUFx2", "low"), ("buf1", "BUFx2", "low"), ("nand0", "NAND2x1", "high"), ("nand1", "NAND2x1", "high"),
    ("nor0", "NOR2x1", "low"), ("nor1", "NOR2x1", "low"), ("aoi0", "AOI22x1", "high"), ("oai0", "OAI22x1", "low"),
    ("xor0", "XOR2x2", "low"), ("tielo", "TIELOx1", None), ("flop0", "SDFHx1", "low"), ("flop1", "SDFHx1", "low"),
    ("tiehi", "TIEHIx1", None),
]
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z]+\d?)$")

# port sides by name, with the layer direction that each side uses
SIDES = [
    (r"^(cw_|dd_)", "west"),
    (r"^(lk_|link_clk$|link_rst_n$)", "east"),
    (r"^(apb_|scan_|core_clk$|core_rst_n$)", "south"),
]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}

failures = []


def report(name, passed, detail):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def read_lefs(paths):
    masters = {}
    sites = {}
    grid = None
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "SITE" and master is None and ";" not in words:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and pin is None and words[1] in masters:
                    master = None
    return masters, sites, grid


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((site, x, y, count_x, step_x))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        component = {"master": words[1], "placed": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        design["components"][words[0]] = component
    for words in statements(section("PINS")):
        pin = {"layer": None, "placed": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["placed"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[0]] = pin
    for words in statements(section("NETS")):
        layers = set()
        connections = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][words[0]] = {"connections": connections, "layers": layers}
    for words in statements(section("SPECIALNETS")):
        layers = set()
        use = ""
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                layers.add(words[position + 1])
            elif word == "USE" and position + 1 < len(words):
                use = words[position + 1]
        design["special"][words[0]] = {"layers": layers, "use": use}
    return design


def component_box(design, masters, name):
    component = design["components"][name]
    x, y, orientation = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    dbu = design["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_box(design, sites):
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count, step in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + count * step, y + round(height * dbu)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# the outline step's sites and rows, derived from the netlist or frozen
def read_outline(path):
    outline = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2:
                outline[words[0]] = float(words[1])
    return outline


def check_floorplan(design, masters, sites, outline):
    dbu = design["dbu"]
    left, bottom, right, top = core_box(design, sites)
    core_area = (right - left) * (top - bottom) / dbu / dbu
    used = 0.0
    taps = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("CORE WELLTAP") or master["class"].startswith("ENDCAP"):
            taps += area
        else:
            used += area
    utilization = used / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "%.2f%% of the core at the floorplan (cells and macros, scan swapped), %.2f%% with taps, target %.0f%%"
           % (100 * utilization, 100 * (used + taps) / core_area, 100 * UTILIZATION))
    width = (right - left) / dbu
    height = (top - bottom) / dbu
    wanted = (outline["sites"] * SITE_WIDTH, outline["rows"] * ROW_HEIGHT)
    report("outline", abs(width - wanted[0]) < 0.001 and abs(height - wanted[1]) < 0.001,
           "core %.3f x %.3f um, %s at %.3f x %.3f um" % (width, height,
           "frozen" if outline["frozen"] else "derived from the present netlist", wanted[0], wanted[1]))
    aspect = (right - left) / (top - bottom)
    report("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           "core %.3f x %.3f um, %.3f to 1" % ((right - left) / dbu, (top - bottom) / dbu, aspect))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, masters, sites, grid):
    dbu = design["dbu"]
    core = core_box(design, sites)
    step = max(1, round(grid * dbu))
    macros = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    report("macro count", len(macros) == 10, "%d macros" % len(macros))
    boxes = {}
    halos = {}
    faults = []
    for name in macros:
        component = design["components"][name]
        if component["placed"] is None:
            faults.append("%s unplaced" % name)
            continue
        x, y, orientation = component["placed"]
        if orientation not in MACRO_ORIENTATIONS:
            faults.append("%s in %s" % (name, orientation))
        if x % step or y % step:
            faults.append("%s off the manufacturing grid" % name)
        box = component_box(design, masters, name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append("%s outside the core" % name)
        halo = component["halo"]
        if halo is None or min(halo[0], halo[2]) < MINIMUM_HALO_UM[0] * dbu or min(halo[1], halo[3]) < MINIMUM_HALO_UM[1] * dbu:
            faults.append("%s halo %s" % (name, halo))
            halo = (0, 0, 0, 0)
        boxes[name] = box
        halos[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append("%s overlaps %s" % (first, second))
    report("macro placement", not faults,
           "; ".join(faults[:10]) if faults else "R0 or MY, on grid, inside the core, apart, with halos")

    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["placed"] is None:
            continue
        box = component_box(design, masters, name)
        for macro, keepout in halos.items():
            if overlaps(box, keepout):
                intruders.append("%s in the keep-out of %s" % (name, macro))
    report("macro keep-outs", not intruders,
           "; ".join(intruders[:10]) if intruders else "no cell inside a macro or its halo")

    placed_by_master = {}
    for name in boxes:
        placed_by_master.setdefault(design["components"][name]["master"], []).append(name)
    faults = []
    for name in placed_by_master.get("fakeram_256x128", []):
        if core[3] - boxes[name][3] > 1.0 * dbu:
            faults.append("%s not against the north edge" % name)
    for name in placed_by_master.get("fakeregfile_64x64", []):
        inset = (core[2] - boxes[name][2]) / dbu
        if abs(inset - 25.0) > 2.0:
            faults.append("%s %.1f um inside the east edge" % (name, inset))
    report("macro plan", not faults, "; ".join(faults) if faults else "store on the north edge, FIFO column 25 um inside the east edge")


def check_pins(design):
    x_min, y_min, x_max, y_max = design["die"]
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M9":
                faults.append("%s on %s" % (name, pin["layer"]))
            continue
        wanted = None
        for pattern, side in SIDES:
            if re.match(pattern, name):
                wanted = side
        if wanted is None or pin["placed"] is None:
            faults.append("%s has no side" % name)
            continue
        x, y = pin["placed"]
        sides = {"west": x <= x_min + 1000, "east": x >= x_max - 1000, "south": y <= y_min + 1000}
        if not sides[wanted]:
            faults.append("%s not on the %s edge" % (name, wanted))
        if pin["layer"] not in SIDE_LAYERS[wanted]:
            faults.append("%s on %s" % (name, pin["layer"]))
    report("pin sides", not faults,
           "; ".join(faults[:10]) if faults else "%d ports on their edges and layers" % len(design["pins"]))


def check_layers(design, flow_dir):
    settings = ""
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            settings += script.read()
    faults = []
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", settings)
    if not layers:
        faults.append("the flow sets no routing layers")
    for low, high, clock_low, clock_high in layers:
        if int(high) > SIGNAL_TOP_LAYER or (clock_high and int(clock_high) > SIGNAL_TOP_LAYER):
            faults.append("signal layers up to M%s" % max(high, clock_high))
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if re.match(r"M(\d+)$", layer) and int(layer[1:]) > SIGNAL_TOP_LAYER]
        if above:
            faults.append("%s routed on %s" % (name, ",".join(sorted(above))))
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"][1:]) > SIGNAL_TOP_LAYER:
            faults.append("port %s on %s" % (name, pin["layer"]))
    supply = set()
    for name, net in design["special"].items():
        if net["layers"] & SUPPLY_LAYERS:
            if net["use"] not in ("POWER", "GROUND"):
                faults.append("special net %s on %s" % (name, ",".join(sorted(net["layers"] & SUPPLY_LAYERS))))
            supply |= net["layers"] & SUPPLY_LAYERS
    if supply != SUPPLY_LAYERS:
        faults.append("no power straps on %s" % ",".join(sorted(SUPPLY_LAYERS - supply)))
    report("routing layers", not faults,
           "; ".join(faults[:10]) if faults else "signals on M1 to M7, M8 and M9 carry power only")


def net_index(design, masters):
    components = design["components"]
    drivers = {}
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            pin_net[(instance, pin)] = net_name
            if masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net_name] = (instance, pin)
    return drivers, pin_net


# An unused spare flop is exempt from the chains: a spare by name whose clock pin is on a net that a tie cell drives.
def unused_spare_flops(design, masters):
    drivers, pin_net = net_index(design, masters)
    unused = set()
    for name, component in design["components"].items():
        if not SPARE_NAME.match(name) or "SI" not in masters[component["master"]]["pins"]:
            continue
        net = pin_net.get((name, "CLK"))
        driver = drivers.get(net)
        if driver and design["components"][driver[0]]["master"].startswith("TIELO"):
            unused.add(name)
    return unused


def read_spare_list(path):
    groups = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and re.match(r"^spare_g\d+$", words[0]):
                groups.append(words[0])
    return groups


# A spare on the used list of a change has left its group's tie nets and drives a net with a load; every other spare
# is checked as placed.
def check_spares(design, masters, spare_list_path, stage, used=frozenset()):
    components = design["components"]
    if not os.path.exists(spare_list_path):
        report("spare cells", False, "no spare list at %s" % spare_list_path)
        return
    groups = read_spare_list(spare_list_path)
    drivers, pin_net = net_index(design, masters)
    faults = []
    if not groups:
        faults.append("the spare list names no group")
    found = {name for name in components if SPARE_NAME.match(name)}
    expected = set()
    area = 0.0
    for group in groups:
        for suffix, function, level in SPARE_GROUP:
            name = "%s_%s" % (group, suffix)
            expected.add(name)
            if name not in components:
                faults.append("%s is missing" % name)
                continue
            master = components[name]["master"]
            if not master.startswith(function + "_ASAP7_75t_"):
                faults.append("%s is %s" % (name, master))
            if components[name]["placed"] is None:
                faults.append("%s is not placed" % name)
            size = masters[master]["size"]
            area += size[0] * size[1]
            if name in used:
                faults.extend(check_used_spare(design, masters, name, group, pin_net))
                continue
            for pin, direction in masters[master]["pins"].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    wanted = "%s_%s" % (group, level)
                    if net != wanted:
                        faults.append("%s/%s is on %s, not %s" % (name, pin, net, wanted))
                    elif not components[drivers[net][0]]["master"].startswith("TIE"):
                        faults.append("%s/%s is on %s, which no tie cell drives" % (name, pin, net))
                elif direction == "OUTPUT" and level is not None and net is not None:
                    faults.append("%s/%s drives %s" % (name, pin, net))
                elif direction == "OUTPUT" and level is None:
                    outside = [inst for inst, _ in design["nets"].get(net, {"connections": []})["connections"]
                               if inst == "PIN" or not inst.startswith(group + "_")]
                    if net is None or outside:
                        faults.append("%s/%s does not tie its own group alone" % (name, pin))
    for name in sorted(found - expected):
        faults.append("%s is a spare that the list does not name" % name)
    for name in sorted(used - expected):
        faults.append("%s is on the used list but is not a spare" % name)
    if used:
        summary = ("%s: %d groups, %d cells, %.1f um2, %d used and %d left, every unused input on its group's tie net, "
                   "every unused output open" % (stage, len(groups), len(expected), area, len(used & expected),
                                                 len(expected - used)))
    else:
        summary = ("%s: %d groups, %d cells, %.1f um2, every input on its group's tie net, every output open, flops "
                   "clocked by a tie cell" % (stage, len(groups), len(expected), area))
    report("spare cells", not faults, "; ".join(faults[:10]) if faults else summary)


def check_used_spare(design, masters, name, group, pin_net):
    faults = []
    ties = {group + "_low", group + "_high"}
    for pin, direction in masters[design["components"][name]["master"]]["pins"].items():
        net = pin_net.get((name, pin))
        if direction == "INPUT" and (net is None or net in ties):
            faults.append("%s/%s is used but on %s" % (name, pin, net))
        elif direction == "OUTPUT":
            loads = [inst for inst, _ in design["nets"].get(net, {"connections": []})["connections"] if inst != name]
            if net is None or not loads:
                faults.append("%s/%s is used but drives nothing" % (name, pin))
    return faults


def check_utilization(design, masters, sites, stage):
    dbu = design["dbu"]
    left, bottom, right, top = core_box(design, sites)
    core_area = (right - left) * (top - bottom) / dbu / dbu
    used = 0.0
    spares = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP")):
            continue
        area = master["size"][0] * master["size"][1]
        used += area
        if SPARE_NAME.match(name):
            spares += area
    report("utilization with spares", used > 0,
           "%s: %.2f%% of the core with the spares, %.2f%% without them (%.1f um2 of spares)"
           % (stage, 100 * used / core_area, 100 * (used - spares) / core_area, spares))


def check_chains(design, masters, unswapped_path):
    components = design["components"]
    drivers = {}
    loads = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            direction = masters[components[instance]["master"]]["pins"].get(pin, "INOUT")
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                loads.setdefault(net_name, []).append((instance, pin))
    pin_net = {}
    port_nets = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_nets[pin] = net_name
            else:
                pin_net[(instance, pin)] = net_name

    def inputs_of(instance):
        pins = masters[components[instance]["master"]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "INPUT" and (instance, pin) in pin_net]

    def clock_port(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"][net]["connections"] if inst == "PIN"]
            if ports and net not in drivers:
                return ports[0]
            if net not in drivers:
                return None
            driver = drivers[net][0]
            following = "CLK" if (driver, "CLK") in pin_net else None
            if following is None:
                candidates = inputs_of(driver)
                if len(candidates) != 1:
                    return None
                following = candidates[0]
            net = pin_net[(driver, following)]
        return None

    def reaches_end(net, end_port):
        return any(inst == "PIN" and pin == end_port for inst, pin in design["nets"][net]["connections"])

    # the port's net behind a run of buffers or inverters, or None
    def buffered_end(net, end_port):
        for _ in range(8):
            if reaches_end(net, end_port):
                return net
            following = None
            for instance, pin in loads.get(net, []):
                pins = masters[components[instance]["master"]]["pins"]
                inputs = [name for name, direction in pins.items() if direction == "INPUT"]
                outputs = [name for name, direction in pins.items() if direction == "OUTPUT" and (instance, name) in pin_net]
                if len(inputs) == 1 and len(outputs) == 1:
                    following = pin_net[(instance, outputs[0])]
            if following is None:
                return None
            net = following
        return None

    # the next net on a chain behind buffers, inverters or the gate in front of scan_out and its port buffer
    def forward(net, end_port):
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for instance, pin in loads.get(current, []):
                    if instance in scan_flops:
                        continue
                    pins = masters[components[instance]["master"]]["pins"]
                    outputs = [name for name, direction in pins.items()
                               if direction == "OUTPUT" and (instance, name) in pin_net]
                    if len(outputs) != 1:
                        continue
                    candidate = pin_net[(instance, outputs[0])]
                    if any(p == "SI" for _, p in loads.get(candidate, [])) or reaches_end(candidate, end_port):
                        return candidate
                    if len([name for name, direction in pins.items() if direction == "INPUT"]) == 1:
                        following.append(candidate)
                    elif buffered_end(candidate, end_port) is not None:
                        return buffered_end(candidate, end_port)
            frontier = following
        return None

    scan_flops = {name for name, component in components.items() if "SI" in masters[component["master"]]["pins"]}
    registers = {name for name, component in components.items()
                 if "CLK" in masters[component["master"]]["pins"] and "GCLK" not in masters[component["master"]]["pins"]}
    if not os.path.exists(unswapped_path):
        report("scan chains", False, "no list of registers kept off the chains at %s" % unswapped_path)
        return
    with open(unswapped_path) as listing:
        first_stages = {line.strip() for line in listing if line.strip()}
    seen = {}
    faults = []
    lengths = {}
    for index, domain in enumerate(CHAIN_DOMAINS):
        start = port_nets.get("scan_in[%d]" % index)
        end_port = "scan_out[%d]" % index
        if start is None:
            faults.append("scan_in[%d] unconnected" % index)
            continue
        net = start
        chain = []
        reached = False
        for _ in range(len(components) + 10):
            if reaches_end(net, end_port):
                reached = True
                break
            following = [(inst, pin) for inst, pin in loads.get(net, []) if pin == "SI"]
            if len(following) > 1:
                faults.append("chain %d forks at net %s" % (index, net))
                break
            if following:
                instance = following[0][0]
                chain.append(instance)
                net = pin_net.get((instance, "QN"))
                if net is None:
                    break
                continue
            stepped = forward(net, end_port)
            if stepped is None:
                break
            net = stepped
        if not reached:
            faults.append("chain %d does not reach %s" % (index, end_port))
        domains = {clock_port(instance) for instance in chain}
        if domains != {domain}:
            faults.append("chain %d spans %s, not %s alone" % (index, ",".join(sorted(str(d) for d in domains)), domain))
        if chain and chain[-1] in first_stages:
            faults.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
        for instance in chain:
            if instance in seen:
                faults.append("%s on chains %d and %d" % (instance, seen[instance], index))
            seen[instance] = index
        lengths.setdefault(domain, []).append(len(chain))
    spare_flops = unused_spare_flops(design, masters)
    missing = scan_flops - set(seen) - spare_flops
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    off_chain = registers - scan_flops
    unexplained = sorted(name for name in off_chain
                         if name not in first_stages and not components[name]["master"].startswith("DFFASRHQN"))
    if unexplained:
        faults.append("%d registers without scan, such as %s" % (len(unexplained), unexplained[0]))
    for domain, counts in lengths.items():
        if counts and max(counts) > CHAIN_BALANCE * min(counts) + 1:
            faults.append("%s chains unbalanced: %s" % (domain, counts))
    detail = ", ".join("%s %s" % (domain, "/".join(str(count) for count in counts)) for domain, counts in lengths.items())
    report("scan chains", not faults, "; ".join(faults[:10]) if faults else
           "%d flops on 8 chains (%s), %d synchronizer first stages, %d reset flops and %d unused spare flops off them"
           % (len(seen), detail, len(first_stages & off_chain),
              sum(1 for name in off_chain if components[name]["master"].startswith("DFFASRHQN")), len(spare_flops)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the placement's list of spare groups")
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="a later stage's DEF, whose spares are checked too")
    parser.add_argument("--used", action="append", default=[], metavar="STAGE=LIST",
                        help="the spares that a change at that stage uses, one name a line")
    args = parser.parse_args()

    for path in [args.placed, args.floorplan_def, args.outline] + args.lef:
        if not os.path.exists(path):
            print("FAIL inputs: %s is missing" % path)
            return 1
    masters, sites, grid = read_lefs(args.lef)
    if grid is None:
        print("FAIL inputs: no manufacturing grid in the LEFs")
        return 1

    floorplan = read_def(args.floorplan_def)
    check_floorplan(floorplan, masters, sites, read_outline(args.outline))
    placed = read_def(args.placed)
    check_macros(placed, masters, sites, grid)
    check_pins(placed)
    check_layers(placed, args.flow)
    check_chains(placed, masters, args.scan_report)
    check_spares(placed, masters, args.spares, "place")
    check_utilization(placed, masters, sites, "place")
    used_lists = dict(entry.split("=", 1) for entry in args.used)
    for entry in args.stage_def:
        stage, path = entry.split("=", 1)
        if not os.path.exists(path):
            report("spare cells", False, "%s: %s is missing" % (stage, path))
            continue
        used = set()
        if stage in used_lists:
            if not os.path.exists(used_lists[stage]):
                report("spare cells", False, "%s: the used list %s is missing" % (stage, used_lists[stage]))
                continue
            with open(used_lists[stage]) as listing:
                used = {line.strip() for line in listing if line.strip()}
        later = read_def(path)
        check_spares(later, masters, args.spares, stage, used)
        check_utilization(later, masters, sites, stage)

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
