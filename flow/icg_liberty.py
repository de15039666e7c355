#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's ICG cells give the rising CLK to GCLK delay only in an arc without a condition, beside a falling arc under
# "(ENA) + (!ENA * SE)". With SE held at 1 that condition is true, so OpenSTA takes the falling arc alone and no
# rising edge reaches the gated registers. The copy drops that condition, and both arcs then stay in use.
HELD_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.input) as source:
        lines = source.read().split("\n")

    kept = []
    cell = None
    groups = []
    gates = 0
    dropped = 0
    for line in lines:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            gates += cell.startswith("ICG")
        if cell and cell.startswith("ICG") and groups[-2:] == [("pin", "GCLK"), ("timing", "")] \
                and HELD_CONDITION.match(line):
            dropped += 1
            continue
        kept.append(line)
        for name, argument, closed in re.findall(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})", line):
            if closed:
                groups.pop()
            else:
                groups.append((name, argument.strip(' "')))

    if gates == 0 or dropped != gates:
        print("%s: %d ICG cells, %d conditions dropped" % (args.input, gates, dropped), file=sys.stderr)
        return 1
    with open(args.output, "w") as target:
        target.write("\n".join(kept))
    print("%s: condition dropped in %d ICG cells" % (args.output, dropped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
