#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# Each case damages a copy of the placed layout or netlist, and the named check must fail on it.


def net_blocks(text):
    return re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)


def move_pin(text, instance, pin, to_net):
    match = net_blocks(text)
    nets = match.group(1)
    connection = "( %s %s )" % (instance, pin)
    if connection not in nets:
        raise SystemExit("no connection %s in the DEF" % connection)
    nets = nets.replace(" " + connection, "", 1)
    header = re.search(r"^    - %s\b.*$" % re.escape(to_net), nets, re.M)
    if header is None:
        raise SystemExit("no net %s in the DEF" % to_net)
    nets = nets[:header.end()] + " " + connection + nets[header.end():]
    return text[:match.start(1)] + nets + text[match.end(1):]


def remove_component(text, instance):
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    lines = components.group(2).split("\n")
    kept = [line for line in lines if not re.match(r"^\s*- %s " % re.escape(instance), line)]
    if len(kept) != len(lines) - 1:
        raise SystemExit("no component %s in the DEF" % instance)
    body = "COMPONENTS %d ;\n%s" % (int(components.group(1)) - 1, "\n".join(kept))
    text = text[:components.start()] + body + text[components.end() - len("END COMPONENTS"):]
    return re.sub(r" \( %s \S+ \)" % re.escape(instance), "", text)


def clock_net_of(text, instance):
    nets = net_blocks(text).group(1)
    for block in nets.split(";"):
        if "( %s CLK )" % instance in block:
            return block.split()[1]
    raise SystemExit("no clock net of %s" % instance)


def run(name, command, wanted):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failed = result.returncode != 0 and all(line in output for line in wanted)
    print("%s %s: %s" % ("PASS" if failed else "FAIL", name,
                         "the check fails as it must" if failed else "the check did not fail as expected"))
    for line in output.splitlines():
        if line.startswith("FAIL ") or "scan shift:" in line:
            print("    " + line)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--check-layout", required=True, nargs=argparse.REMAINDER)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.layout, "place.def")) as handle:
        placed = handle.read()
    with open(os.path.join(args.layout, "place.v")) as handle:
        netlist = handle.read()
    real_flop = re.search(r"^\s*- (u_regs\S+) SDFHx1_ASAP7_75t_\w+ ", placed, re.M).group(1)
    clock_net = clock_net_of(placed, real_flop)
    results = []

    # a spare flop with its clock on a real net
    path = os.path.join(args.work, "clocked_spare.def")
    with open(path, "w") as handle:
        handle.write(move_pin(placed, "spare_g00_flop0", "CLK", clock_net))
    results.append(run("layout check, spare flop clocked by %s" % clock_net,
                       args.check_layout + ["--def", path],
                       ["FAIL scan chains: 1 scan flops on no chain, such as spare_g00_flop0",
                        "FAIL spare cells: spare_g00_flop0/CLK is on %s, not spare_g00_low" % clock_net]))

    # a spare removed
    path = os.path.join(args.work, "removed_spare.def")
    with open(path, "w") as handle:
        handle.write(remove_component(placed, "spare_g05_nand1"))
    results.append(run("layout check, spare removed", args.check_layout + ["--def", path],
                       ["FAIL spare cells: spare_g05_nand1 is missing"]))

    # the scan shift's flop count, with a spare flop's clock on a real net in the netlist
    path = os.path.join(args.work, "clocked_spare.v")
    damaged, count = re.subn(r"(spare_g00_flop0 \(\.CLK\()spare_g00_low\)", r"\1%s)" % clock_net, netlist)
    if count != 1:
        raise SystemExit("no clock pin of spare_g00_flop0 in the netlist")
    with open(path, "w") as handle:
        handle.write(damaged)
    os.environ["SCAN_REPORT"] = os.path.join(args.layout, "place.log")
    results.append(run("scan shift count, spare flop clocked by %s" % clock_net,
                       [os.environ.get("SCAN_SHIFT", "tools/scan_shift.sh"), path],
                       ["unused spares, the chains in"]))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
