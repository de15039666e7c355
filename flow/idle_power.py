#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

NUMBER = r"(\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
PERCENT = r"(-?\d+(?:\.\d+)?|-?nan|-?inf)%"
GROUPS = ("clock", "sequential", "combinational", "macro")


class Failure(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise Failure(f"missing {what}: {path}")
    return Path(path)


def bench_window(path):
    text = path.read_text()
    starts = re.findall(r"^IDLE WINDOW START (\d+\.\d+) ns", text, re.M)
    ends = re.findall(r"^IDLE WINDOW END (\d+\.\d+) ns", text, re.M)
    if len(starts) != 1 or len(ends) != 1:
        raise Failure(f"{path} must give the idle window's start and end once each")
    return float(starts[0]), float(ends[0])


def dump_span(path):
    """First and last time stamp of the dump, in ns."""
    timescale = []
    first = None
    with open(path, "rb") as dump:
        for line in dump:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
            if line.lstrip().startswith(b"$timescale") or (timescale and b"$end" not in timescale):
                timescale += line.split()
        dump.seek(0, os.SEEK_END)
        dump.seek(max(0, dump.tell() - 65536))
        stamps = [line for line in dump.read().splitlines() if line.startswith(b"#")]
    match = re.fullmatch(rb"\$timescale(\d+)(fs|ps|ns)\$end", b"".join(timescale))
    if not match or first is None or not stamps:
        raise Failure(f"the activity dump {path} has no time scale or no time stamp")
    scale = int(match[1]) * {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}[match[2]]
    return first * scale, int(stamps[-1][1:]) * scale


def liberty_files(platform, corner):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_[0-9]*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {flavour} Liberty file of the corner {corner}, found {found}")
            files.append(found[0])
    return files


def macro_liberty(platform, macro, work):
    """A copy whose clocked arcs are combinational, since the timer does not carry activity through a macro's
    clock-to-output arcs and would leave the read data nets and their loads without the simulated activity."""
    source = need(f"{platform}/lib/NLDM/{macro}.lib", f"Liberty of {macro}")
    text = re.sub(r'timing_type\s*:\s*"?(rising_edge|falling_edge)"?', "timing_type : combinational",
                  source.read_text())
    copy = work / f"{macro}.lib"
    copy.write_text(text)
    return copy


def port_constraints(sdc, output):
    lines = [line for line in sdc.read_text().splitlines()
             if re.match(r"set_(cmd_units|driving_cell|load)\b", line)]
    if not any(line.startswith("set_driving_cell") for line in lines) or \
            not any(line.startswith("set_load") for line in lines):
        raise Failure(f"{sdc} gives no port drivers or loads")
    output.write_text("\n".join(lines) + "\n")


def parse_design_report(path):
    header = (r"Group\s+Internal\s+Switching\s+Leakage\s+Total", r"\s+Power\s+Power\s+Power\s+Power \(Watts\)")
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or re.fullmatch(r"-+", line) or any(re.fullmatch(pattern, line) for pattern in header):
            continue
        if match := re.fullmatch(rf"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
                                 rf"\s+{NUMBER}\s+{PERCENT}", line):
            rows[match[1]] = [float(value) for value in match.groups()[1:5]]
        elif re.fullmatch(rf"\s+{PERCENT}\s+{PERCENT}\s+{PERCENT}", line):
            continue
        else:
            raise Failure(f"unparsed line in {path}: {line!r}")
    if "Total" not in rows:
        raise Failure(f"{path} has no total")
    return rows


def parse_instance_report(path):
    header = (r"\s+Internal\s+Switching\s+Leakage\s+Total", r"\s+Power\s+Power\s+Power\s+Power \(Watts\)")
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or re.fullmatch(r"-+", line) or any(re.fullmatch(pattern, line) for pattern in header):
            continue
        match = re.fullmatch(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)", line)
        if not match:
            raise Failure(f"unparsed line in {path}: {line!r}")
        rows[match[5]] = [float(value) for value in match.groups()[:4]]
    return rows


def plain(name):
    return name.replace("\\", "")


def parse_parasitics(path):
    """Drivers without parasitics, and those with only part of their net."""
    found = {}
    listed = {}
    section = None
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if match := re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line):
            section = match[2]
            found[section] = int(match[1])
            listed[section] = set()
        elif section and re.fullmatch(r" \S+", line):
            listed[section].add(plain(line.strip()))
        else:
            raise Failure(f"unparsed line in {path}: {line!r}")
    if len(found) != 2 or any(len(listed[section]) != found[section] for section in found):
        raise Failure(f"{path} does not list both kinds of driver")
    return listed


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if index else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def main():
    parser = argparse.ArgumentParser(description="idle power of a routed netlist from a simulated idle window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True, help="the idle simulation's output, with the window's start and end")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--scope", default="idle_power_tb/dut")
    parser.add_argument("--config", help="sign-off configuration, whose [power] corner replaces --corner")
    parser.add_argument("--corner", default="TT", help="the kit's typical corner, which sign-off takes for power")
    parser.add_argument("--window-ns", type=float, default=2000.0)
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--max-unannotated-pct", type=float, default=5.0)
    args = parser.parse_args()

    try:
        netlist = need(args.netlist, "netlist")
        spef = need(args.spef, "SPEF")
        vcd = need(args.vcd, "activity file")
        window = need(args.window, "idle simulation output")
        limits = tomllib.loads(need(args.limits, "limits file").read_text())
        design = json.loads(need(args.design, "design description").read_text())
        corner = args.corner
        if args.config:
            config = tomllib.loads(need(args.config, "sign-off configuration").read_text())
            corner = config.get("power", {}).get("corner") or corner
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # the window, as the bench gives it and as the dump spans it
        start, end = bench_window(window)
        first, last = dump_span(vcd)
        if abs(end - start - args.window_ns) > 0.001:
            raise Failure(f"the bench's idle window is {end - start:.3f} ns, not {args.window_ns:.3f} ns")
        if abs(first - start) > 0.001 or abs(last - end) > 0.001:
            raise Failure(f"the dump spans {first:.3f} to {last:.3f} ns, the window {start:.3f} to {end:.3f} ns")

        # fixed SRAM figures of the sign-off limits
        fixed_mw = limits.get("power", {}).get("macro_mw", {})
        if not fixed_mw or not all(isinstance(value, (int, float)) and value > 0 for value in fixed_mw.values()):
            raise Failure(f"{args.limits} gives no power.macro_mw figures")
        macros = list(design.get("macros") or [])
        if not set(fixed_mw) <= set(macros):
            raise Failure(f"power.macro_mw names {sorted(set(fixed_mw) - set(macros))}, "
                          "which are not macros of the design")

        liberty = liberty_files(args.platform, corner)
        liberty += [macro_liberty(args.platform, macro, work) for macro in macros]
        port_constraints(need(args.sdc, "constraints"), work / "ports.sdc")
        clocks = " ".join(f"{clock['port']} {clock['period_ns']}" for clock in design["clocks"])
        for stale in ("power.rpt", "instances.rpt", "parasitics.rpt", "unannotated.txt", "cells.tsv", "clock_cells.txt",
                      "drivers.txt"):
            (work / stale).unlink(missing_ok=True)

        # power analysis
        environment = os.environ | {
            "IDLE_WORK": str(work.resolve()), "IDLE_LIBERTY": " ".join(str(Path(path).resolve()) for path in liberty),
            "IDLE_NETLIST": str(netlist.resolve()), "IDLE_SPEF": str(spef.resolve()), "IDLE_VCD": str(vcd.resolve()),
            "IDLE_SCOPE": args.scope, "IDLE_CLOCKS": clocks, "IDLE_MACROS": " ".join(macros)}
        script = Path(__file__).with_name("idle_power.tcl")
        log_path = work / "sta.log"
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.sta) + [str(script)], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        log = log_path.read_text()
        if status != 0 or re.search(r"^Error", log, re.M):
            errors = re.findall(r"^Error.*$", log, re.M)
            raise Failure(f"the power analysis ended with {status}: {errors[:3]}; see {log_path}")
        if missing := re.findall(r"^NO LIBERTY (\S+) (\S+)$", log, re.M):
            raise Failure(f"{len(missing)} instances have no Liberty cell of the corner, such as {missing[0]}")
        pins = re.findall(r"^PINS (\d+)$", log, re.M)
        if len(pins) != 1 or int(pins[0]) == 0:
            raise Failure(f"the power analysis counted no pins; see {log_path}")
        pins = int(pins[0])
        lost_spef = len(re.findall(r"spef.*not found", log, re.I))

        # activity and parasitics of the pins
        unannotated = need(work / "unannotated.txt", "list of unannotated pins").read_text().split()
        activity_pct = 100.0 * len(unannotated) / pins
        loaded = {plain(name) for name in need(work / "drivers.txt", "list of drivers").read_text().split()}
        if not loaded:
            raise Failure(f"the power analysis found no driver with a load; see {log_path}")
        listed = parse_parasitics(need(work / "parasitics.rpt", "parasitic annotation report"))
        drivers = {section: names & loaded for section, names in listed.items()}
        parasitics_pct = 100.0 * (len(drivers["unannotated"]) + len(drivers["partially unannotated"])) / len(loaded)
        cells = {}
        registers = set()
        for line in need(work / "cells.tsv", "cell list").read_text().splitlines():
            name, master, kind = line.split("\t")
            name = plain(name)
            cells[name] = master
            if kind == "register":
                registers.add(name)

        # power by group, from each instance
        design_rows = parse_design_report(need(work / "power.rpt", "power report"))
        instances = {plain(name): values for name, values in
                     parse_instance_report(need(work / "instances.rpt", "instance power report")).items()}
        if instances.keys() != cells.keys():
            raise Failure(f"the instance report names {len(instances)} instances, "
                          f"the netlist has {len(cells)} with Liberty cells")
        clock_cells = {plain(name) for name in need(work / "clock_cells.txt", "clock cell list").read_text().split()}
        sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        for name, values in instances.items():
            master = cells[name]
            if master in macros:
                group = "macro"
            elif name in clock_cells:
                group = "clock"
            elif name in registers:
                group = "sequential"
            else:
                group = "combinational"
            sums[group] = [total + value for total, value in zip(sums[group], values)]
        cell_total = sum(values[3] for values in instances.values())
        if abs(cell_total - design_rows["Total"][3]) > 1e-6 + 1e-4 * abs(design_rows["Total"][3]):
            raise Failure(f"the instances add up to {cell_total:.6e} W, "
                          f"the design report gives {design_rows['Total'][3]:.6e} W")
        counts = {macro: sum(1 for master in cells.values() if master == macro) for macro in fixed_mw}
        if not all(counts.values()):
            raise Failure(f"power.macro_mw names {[macro for macro, count in counts.items() if not count]}, "
                          "which the netlist does not instantiate")
        fixed_total = sum(fixed_mw[macro] * count for macro, count in counts.items()) / 1e3
        total_mw = (cell_total + fixed_total) * 1e3

        rows = [["group", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]]
        for group in GROUPS:
            rows.append([group] + [f"{value * 1e3:.3f}" for value in sums[group]])
        rows.append(["macro, fixed"] + ["", "", ""] + [f"{fixed_total * 1e3:.3f}"])
        internal, switching, leakage = (sum(sums[group][index] for group in GROUPS) for index in range(3))
        rows.append(["total", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                     f"{total_mw:.3f}"])
        summary = [
            f"idle power of {netlist}, corner {corner}, parasitics {spef.name}, "
            f"activity {vcd.name} from {start:.3f} to {end:.3f} ns",
            f"pins without simulated activity: {len(unannotated)} of {pins} ({activity_pct:.2f}%)",
            f"drivers of a loaded net without parasitics: {len(drivers['unannotated'])} unannotated and "
            f"{len(drivers['partially unannotated'])} partially, of {len(loaded)} ({parasitics_pct:.2f}%)"
            + (f", {lost_spef} SPEF names not found" if lost_spef else ""),
            "fixed SRAM figures: " + ", ".join(f"{count} x {fixed_mw[macro]:g} mW ({macro})"
                                               for macro, count in counts.items()),
            "",
            table(rows),
            ""]
        failures = []
        if activity_pct > args.max_unannotated_pct:
            failures.append(f"{activity_pct:.2f}% of the pins have no simulated activity, "
                            f"at most {args.max_unannotated_pct:g}% may lack it")
        if parasitics_pct > args.max_unannotated_pct:
            failures.append(f"{parasitics_pct:.2f}% of the drivers have no parasitics, "
                            f"at most {args.max_unannotated_pct:g}% may lack them")
        if total_mw > args.max_mw:
            failures.append(f"idle power {total_mw:.2f} mW is above the limit of {args.max_mw:g} mW")
        verdict = f"PASS: idle power {total_mw:.2f} mW, limit {args.max_mw:g} mW"
        if failures:
            verdict = "FAIL: " + "; ".join(failures)
        summary.append(f"idle power {verdict}")
        (work / "idle_power.txt").write_text("\n".join(summary) + "\n")
        print("\n".join(summary))
        return 1 if failures else 0
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as fault:
        print(f"idle power FAIL: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
