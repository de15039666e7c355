#!/usr/bin/env python3
# usage: tests/cases/counter_segments/prove.py [build folder] [RTL folder], default build/counter_proof and rtl

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASE = pathlib.Path(__file__).resolve().parent
BUILD = pathlib.Path(sys.argv[1]).resolve() if len(sys.argv) > 1 else ROOT / "build" / "counter_proof"
JOB = CASE / "counter_segments.sby"
COUNTER = (sys.argv[2].rstrip("/") if len(sys.argv) > 2 else "rtl") + "/ntb_counter.sv"


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"damaged copy: expected one match of {old!r}")
    return text.replace(old, new)


def damaged(source):
    # segments 2 to 7 step on every carry out of segment 0, without their own flag
    upper = replace_once(source, "assign step[part] = count && low_full && upper_full;",
                         "assign step[part] = count && low_full;")

    # the flag of segment 0 is set as the segment wraps, one count after it is all ones
    low = replace_once(source, "low_full <= value[SEGMENT_BITS-1:0] == SEGMENT_SHORT;",
                       "low_full <= &value[SEGMENT_BITS-1:0];")

    # the two forms of the bench's surviving counter mutants: the upper steps' carry term inverted, and an upper
    # flag held at its reset value
    inverted = replace_once(source, "assign step[part] = count && low_full && upper_full;",
                            "assign step[part] = !(count && low_full) && upper_full;")
    held = replace_once(source, "upper_full <= &value[SEGMENT_BITS*part-1:SEGMENT_BITS];",
                        "upper_full <= 1'b0;")

    return {"upper_flag_removed": upper, "low_flag_late": low, "upper_step_inverted": inverted,
            "upper_flag_held": held}


def prove(name, job):
    work = BUILD / name
    start = time.monotonic()
    with open(BUILD / f"{name}.log", "w") as log:
        subprocess.run(["sby", "-f", "-d", str(work), str(job)], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    status = work / "status"
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    lines = open(BUILD / f"{name}.log").read().splitlines()
    failed = [line.split("Assert failed in ")[-1].strip() for line in lines if "Assert failed in " in line]
    return result, seconds, sorted(set(failed))


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    # the job names rtl/ntb_counter.sv, which another RTL folder replaces in a copy
    job = replace_once(JOB.read_text(), "ntb_counter.sv rtl/ntb_counter.sv", f"ntb_counter.sv {COUNTER}")
    good_job = JOB
    if COUNTER != "rtl/ntb_counter.sv":
        good_job = BUILD / "good.sby"
        good_job.write_text(job)
    runs = {"good": (good_job, "PASS")}
    for name, text in damaged((ROOT / COUNTER).read_text()).items():
        copy = BUILD / f"ntb_counter_{name}.sv"
        copy.write_text(text)
        damaged_job = BUILD / f"{name}.sby"
        # A damaged copy is searched for a counterexample by bounded model checking past the first carry into
        # segment 2 (256 counts), which the induction's base case does not reach. ABC's bmc3 gets there in seconds,
        # where smtbmc takes over ten minutes.
        damaged_text = replace_once(job, f"ntb_counter.sv {COUNTER}", f"ntb_counter.sv {copy}")
        damaged_text = replace_once(damaged_text, "mode prove", "mode bmc")
        damaged_text = replace_once(damaged_text, "depth 24", "depth 280")
        damaged_text = replace_once(damaged_text, "smtbmc yices", "abc bmc3")
        damaged_job.write_text(damaged_text)
        runs[name] = (damaged_job, "FAIL")

    wrong = False
    for name, (job_file, want) in runs.items():
        result, seconds, failed = prove(name, job_file)
        where = f", failed {' '.join(failed)}" if failed else ""
        print(f"{name}: {result} in {seconds:.1f} s (expected {want}){where}, log in {BUILD}/{name}.log")
        wrong |= result != want
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
