#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# registers that the synthesis exception list keeps ungated, in the record's flat names
UNGATED = ["u_ingress.port_q*", "u_ingress.offered_q*", "u_ingress.taken_q*", "u_ingress.ready_q*",
           "u_link_rx.*", "u_link_tx.*", "u_reorder.dd_*"]
INFERRED = re.compile(r"^clockgate\$_?\d+$")


def main():
    parser = argparse.ArgumentParser(description="gated and ungated registers of a synthesis run")
    parser.add_argument("record", help="register record of the synthesis run")
    args = parser.parse_args()

    units = collections.defaultdict(collections.Counter)
    gate_bits = collections.Counter()
    gate_units = {}
    faults = []
    with open(args.record) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{args.record}:{number}: expected 6 fields, found {len(fields)}")
            source, fate, instance, pin, polarity, detail = fields
            if fate != "kept":
                units[source.split(".")[0]]["not kept"] += 1
                continue
            unit = source.split(".")[0] if "." in source else "top"
            units[unit]["registers"] += 1
            found = re.match(r"^behind the clock gate (\S+)$", detail)
            if found is None:
                if detail != "-":
                    sys.exit(f"{args.record}:{number}: unread detail '{detail}'")
                units[unit]["ungated"] += 1
                continue
            gate = found.group(1)
            if INFERRED.match(gate):
                units[unit]["inferred"] += 1
                gate_bits[gate] += 1
                gate_units[gate] = unit
                if any(fnmatch.fnmatchcase(source, pattern) for pattern in UNGATED):
                    faults.append(f"{source} is behind the inferred gate {gate}")
            else:
                units[unit]["rtl gate"] += 1

    if not units:
        sys.exit(f"{args.record}: no registers")

    print("unit,registers,inferred gates,behind inferred gates,behind RTL gates,ungated")
    total = collections.Counter()
    gates_by_unit = collections.Counter(gate_units.values())
    for unit in sorted(units):
        counts = units[unit]
        total.update(counts)
        print(f"{unit},{counts['registers']},{gates_by_unit[unit]},{counts['inferred']},{counts['rtl gate']},"
              f"{counts['ungated']}")
    print(f"all,{total['registers']},{len(gate_bits)},{total['inferred']},{total['rtl gate']},{total['ungated']}")
    print()
    print("bits behind one inferred gate,gates")
    for bits, count in sorted(collections.Counter(gate_bits.values()).items()):
        print(f"{bits},{count}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} registers of the exception list are gated")
        return 1
    print("every register of the exception list is ungated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
