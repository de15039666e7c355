#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def need(path, what):
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def read_instances(path):
    lines = need(path, "instance power table").read_text().splitlines()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise Failure(f"{path} does not start with the columns {', '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"unparsed row {number} of {path}: {line!r}") from None
        if not all(math.isfinite(value) and value >= 0 for value in watts) or \
                abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-4 * watts[3]:
            raise Failure(f"row {number} of {path} does not add up: {line!r}")
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_groups(path):
    groups = {}
    for number, line in enumerate(need(path, "clock session log").read_text().splitlines(), 1):
        if line.startswith("GROUP"):
            match = re.fullmatch(r"GROUP (clock|sequential) (\S+)", line)
            if not match:
                raise Failure(f"unparsed line {number} of {path}: {line!r}")
            groups[match[2]] = match[1]
    if not groups:
        raise Failure(f"{path} gives no clock or sequential instance")
    return groups


def unit_of(name, group, cell):
    if match := re.match(r"(u_[A-Za-z0-9_]+)[.\[]", name):
        return match[1]
    if PHYSICAL.match(cell):
        return "fill and tap"
    if group == "clock":
        return "clock tree"
    return "no unit (logic, repair, spares)"


def kind_of(cell, macros):
    if cell in macros:
        return cell
    match = re.fullmatch(r"([A-Za-z0-9]+?)(?:x\d+\w*)?_ASAP7_75t_(R|L|SL|SRAM)", cell)
    if not match:
        raise Failure(f"no kind for the cell {cell}")
    return match[1]


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if index else cell.ljust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule])


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser(description="sign-off's power figure by group, unit and kind of cell")
    parser.add_argument("--power", required=True, help="output folder of a sign-off run that ran the power check")
    parser.add_argument("--limits", default="signoff/pascoite_ntb_lp.limits.toml",
                        help="limits file with the fixed SRAM figures that the run added")
    args = parser.parse_args()
    folder = Path(args.power)

    try:
        report = json.loads(need(folder / "report.json", "sign-off report").read_text())
        figures = report.get("figures", {})
        names = ["power_mw"] + [f"{part}_power_mw" for part in PARTS + GROUPS]
        if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
            raise Failure(f"report.json has no {', '.join(missing)}, so its power check did not give a figure")
        items = (report.get("checks", {}).get("power") or {}).get("items", [])
        total_text = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
        rows = read_instances(folder / "power" / "instances.tsv")
        groups = read_groups(folder / "power" / "clocks.log")
        limits = tomllib.loads(need(Path(args.limits), "limits file").read_text())
        fixed_mw = limits.get("power", {}).get("macro_mw", {})
        if not fixed_mw:
            raise Failure(f"{args.limits} gives no power.macro_mw figures")

        # every instance with its parts, group, unit and kind, the fixed SRAM figures added to the macros
        units = defaultdict(lambda: defaultdict(float))
        kinds = defaultdict(lambda: defaultdict(float))
        totals = defaultdict(float)
        for name, cell, watts in rows:
            milliwatts = dict(zip(PARTS, (value * 1e3 for value in watts)))
            milliwatts["fixed"] = fixed_mw.get(cell, 0.0)
            total = watts[3] * 1e3 + milliwatts["fixed"]
            group = "macro" if cell in fixed_mw else groups.get(name, "combinational")
            milliwatts[group] = total
            milliwatts["total"] = total
            for key, value in milliwatts.items():
                units[unit_of(name, group, cell)][key] += value
                kinds[kind_of(cell, fixed_mw)][key] += value
                totals[key] += value
            units[unit_of(name, group, cell)]["count"] += 1
            kinds[kind_of(cell, fixed_mw)]["count"] += 1

        # the sums must give sign-off's own figures
        for key, figure in [("total", "power_mw")] + [(part, f"{part}_power_mw") for part in PARTS + GROUPS]:
            if abs(totals[key] - figures[figure]) > 0.01 + 1e-4 * abs(figures[figure]):
                raise Failure(f"the instances add up to {totals[key]:.4f} mW of {key}, report.json gives "
                              f"{figure} {figures[figure]:.4f} mW")

        power = figures["power_mw"]
        keys = PARTS + ("fixed",) + GROUPS[:4] + ("total",)
        names = ("internal", "switching", "leakage", "SRAM fixed", "clock", "sequential", "combinational", "macro",
                 "total")

        def share(value):
            return f"{100 * value / power:.1f}"

        def rows_of(sums, first):
            lines = [[first, "cells", *names, "share (%)"]]
            for key, values in sorted(sums.items(), key=lambda item: -item[1]["total"]):
                lines.append([key, f"{values['count']:.0f}"] + [f"{values[column]:.3f}" for column in keys] +
                             [share(values["total"])])
            lines.append(["total", f"{len(rows)}"] + [f"{totals[column]:.3f}" for column in keys] + ["100.0"])
            return lines

        print(heading(f"Power of {report.get('name', folder.name)}", "="))
        print(f"Sign-off gives {power:.3f} mW ({total_text}). The fixed SRAM figures of {args.limits} are added to "
              f"each macro, as sign-off adds them. Every figure below is in mW, and the pad group is "
              f"{figures['pad_power_mw']:.3f} mW.\n")
        print(heading("By kind of power"))
        print(table([["part", "power", "share (%)"]] +
                    [[part, f"{figures[f'{part}_power_mw']:.3f}", share(figures[f"{part}_power_mw"])]
                     for part in PARTS] +
                    [["SRAM fixed", f"{totals['fixed']:.3f}", share(totals["fixed"])],
                     ["total", f"{power:.3f}", "100.0"]]))
        print()
        print(heading("By group"))
        print(table([["group", "power", "share (%)"]] +
                    [[group, f"{figures[f'{group}_power_mw']:.3f}", share(figures[f"{group}_power_mw"])]
                     for group in GROUPS[:4]] + [["total", f"{power:.3f}", "100.0"]]))
        print()
        print(heading("By unit"))
        print("Synthesis numbers the logic cells of every unit without the unit's name, so they share a row with "
              "the repair buffers and the spare cells. The clock tree and the fill and tap cells have rows of their "
              "own.\n")
        print(table(rows_of(units, "unit")))
        print()
        print(heading("By kind of cell"))
        print(table(rows_of(kinds, "kind")))
        return 0
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as fault:
        print(f"power breakdown FAIL: {fault}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
