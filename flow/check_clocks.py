#!/usr/bin/env python3
import argparse
import csv
import re
import sys

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
SCHEDULE_TOLERANCE_PS = 15.0
SCENES = {"slow": "SS", "fast": "FF"}

failures = []


def report(name, passed, detail):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


# the skew schedule's table from the specification: group (without its parenthesis) to offset in ps
def read_schedule(spec):
    with open(spec) as text:
        lines = text.read().split("\n")
    try:
        start = lines.index("Skew schedule")
    except ValueError:
        sys.exit("no section 'Skew schedule' in %s" % spec)
    rows = []
    row = None
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        first = re.match(r"^   \* - (.*)$", line)
        other = re.match(r"^     - (.*)$", line)
        if first:
            row = [first.group(1)]
            rows.append(row)
        elif other and row is not None:
            row.append(other.group(1))
    schedule = {}
    for row in rows[1:]:
        group = re.sub(r"\s*\(.*\)$", "", row[0]).replace("\\", "").strip()
        offsets = {}
        for corner, cell in (("slow", row[3]), ("fast", row[4])):
            offset = re.match(r"^([-+]?\d+) ps$", cell.strip())
            if not offset:
                sys.exit("no offset in ps for %s at %s: %s" % (group, SCENES[corner], cell))
            offsets[corner] = float(offset.group(1))
        schedule[group] = offsets
    if not schedule:
        sys.exit("the skew schedule's table is empty")
    return schedule


def read_arrivals(path):
    arrivals = []
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            row["latency_ps"] = float(row["latency_ps"])
            arrivals.append(row)
    if not arrivals:
        sys.exit("no clock arrivals in %s" % path)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--spec", required=True)
    args = parser.parse_args()

    schedule = read_schedule(args.spec)
    arrivals = read_arrivals(args.arrivals)

    for scene, corner in SCENES.items():
        rows = [row for row in arrivals if row["scene"] == scene]
        if not rows:
            report("arrivals %s" % corner, False, "no arrivals at %s" % corner)
            continue
        for clock in sorted({row["clock"] for row in rows}):
            pins = [row for row in rows if row["clock"] == clock]
            registers = [row for row in pins if row["pin"].endswith("/CLK")]
            mean = sum(row["latency_ps"] for row in registers) / len(registers)
            latest = max(pins, key=lambda row: row["latency_ps"])
            report("insertion %s %s" % (clock, corner), latest["latency_ps"] <= INSERTION_LIMIT_PS,
                   "%.1f ps at %s, limit %.0f" % (latest["latency_ps"], latest["pin"], INSERTION_LIMIT_PS))

            # skew among the registers that the schedule does not move from the mean
            free = [row["latency_ps"] for row in registers if schedule.get(row["group"], {}).get(scene, 0.0) == 0.0]
            skew = max(free) - min(free)
            report("skew %s %s" % (clock, corner), skew <= SKEW_LIMIT_PS,
                   "%.1f ps over %d registers outside the schedule, limit %.0f" % (skew, len(free), SKEW_LIMIT_PS))

            # each scheduled pin and group member against its offset from the leaf mean
            for group in sorted({row["group"] for row in pins if row["group"] != "register"}):
                if group not in schedule:
                    report("schedule %s" % group, False, "not in the specification's skew schedule")
                    continue
                members = [row for row in pins if row["group"] == group]
                aim = schedule[group][scene]
                offsets = [(row["latency_ps"] - mean, row["pin"]) for row in members]
                if len(members) <= 8:
                    for offset, pin in offsets:
                        report("schedule %s %s %s" % (clock, pin, corner), abs(offset - aim) <= SCHEDULE_TOLERANCE_PS,
                               "%s, offset %.1f ps, aim %.0f within %.0f" % (group, offset, aim, SCHEDULE_TOLERANCE_PS))
                    continue
                worst = max(offsets, key=lambda item: abs(item[0] - aim))
                average = sum(offset for offset, pin in offsets) / len(offsets)
                report("schedule %s %s %s" % (clock, group, corner), abs(worst[0] - aim) <= SCHEDULE_TOLERANCE_PS,
                       "%d pins, offset %.1f ps on average, worst %.1f at %s, aim %.0f within %.0f"
                       % (len(members), average, worst[0], worst[1], aim, SCHEDULE_TOLERANCE_PS))

    # every row of the schedule must be measured
    for group, offset in schedule.items():
        if group not in {row["group"] for row in arrivals}:
            report("schedule %s" % group, False, "no arrival measured")

    if failures:
        print("%d failed" % len(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
