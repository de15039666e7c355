#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# Each case gives the idle power check a damaged input, and the check must fail for that reason.


def thin_dump(source, output, keep):
    """A copy of the dump that keeps the variables of one instance scope in every KEEP, so that the pins of the
    others have no activity. The value changes stay as they are, and those of dropped variables are not read."""
    depth = 0
    scopes = 0
    with open(source, "rb") as dump, open(output, "wb") as copy:
        for line in dump:
            words = line.split()
            if words[:1] == [b"$scope"]:
                depth += 1
                if depth == 3:
                    scopes += 1
            elif words[:1] == [b"$upscope"]:
                depth -= 1
            elif words[:1] == [b"$var"] and depth >= 3 and scopes % keep != 0:
                continue
            copy.write(line)
            if words[:1] == [b"$enddefinitions"]:
                break
        shutil.copyfileobj(dump, copy, 1 << 24)
    return scopes


def thin_parasitics(source, output, keep):
    """A copy of the SPEF that keeps one net in every KEEP."""
    nets = 0
    kept = True
    with open(source) as spef, open(output, "w") as copy:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                kept = nets % keep == 0
            if kept:
                copy.write(line)
            if line.startswith("*END"):
                kept = True
    return nets


def run(name, command, wanted):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failed = result.returncode != 0 and wanted in output
    print(f"{'PASS' if failed else 'FAIL'} {name}: "
          f"{'the check fails as it must' if failed else 'the check did not fail for this reason'}")
    for line in output.splitlines():
        if "FAIL" in line:
            print("    " + line)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--keep", type=int, default=10)
    parser.add_argument("--check", required=True, nargs=argparse.REMAINDER)
    args = parser.parse_args()
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    layout = Path(args.layout).resolve()
    netlist = layout / "final.v"
    spef = layout / "final_slow.spef"
    results = []

    # a copy of the layout folder without its parasitics
    copy = work / "no_spef"
    copy.mkdir()
    (copy / "final.v").symlink_to(netlist)
    results.append(run("layout copy without final_slow.spef",
                       args.check + ["--netlist", str(copy / "final.v"), "--spef", str(copy / "final_slow.spef"),
                                     "--vcd", args.vcd, "--window", args.window, "--work", str(work / "no_spef_power")],
                       "missing SPEF"))

    # no activity file
    results.append(run("no activity file",
                       args.check + ["--netlist", str(netlist), "--spef", str(spef), "--vcd", str(work / "absent.vcd"),
                                     "--window", args.window, "--work", str(work / "no_activity_power")],
                       "missing activity file"))

    # activity of a tenth of the instances
    thin = work / "thin.vcd"
    scopes = thin_dump(args.vcd, thin, args.keep)
    print(f"thin activity: variables of 1 in {args.keep} of {scopes} instance scopes kept")
    results.append(run("activity of a tenth of the instances",
                       args.check + ["--netlist", str(netlist), "--spef", str(spef), "--vcd", str(thin),
                                     "--window", args.window, "--work", str(work / "thin_power")],
                       "of the pins have no simulated activity"))
    thin.unlink()

    # parasitics of a tenth of the nets
    thin = work / "thin.spef"
    nets = thin_parasitics(spef, thin, args.keep)
    print(f"thin parasitics: 1 in {args.keep} of {nets} nets kept")
    results.append(run("parasitics of a tenth of the nets",
                       args.check + ["--netlist", str(netlist), "--spef", str(thin), "--vcd", args.vcd,
                                     "--window", args.window, "--work", str(work / "thin_spef_power")],
                       "of the drivers have no parasitics"))
    thin.unlink()

    print(f"idle power faults: {sum(results)} of {len(results)} damaged inputs fail the check")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
