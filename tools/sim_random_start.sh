#!/bin/bash
# Every bench run of design.json in poppy from random two-state register values, with the RTL's assertions on.
# Usage: tools/sim_random_start.sh [STARTS] [RTL_DIR]
# STARTS lists the seeds of the start values (default "1 2 3"). RTL_DIR replaces the folder of design.json's RTL
# files, for the negative check on a damaged copy.
# DESIGN names another design.json. RANDOM_START_RUNS replaces the bench's runs with its own, separated by ';'.
# results.tsv in the build folder gives each run's start value, plusargs, result and first failing line.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
starts=${1:-1 2 3}
rtl_dir=${2:-}
build=${RANDOM_START_BUILD:-$root/build/random_start}
mkdir -p "$build"
cd "$root"

# the bench's core_clk period, the first clock of design.json
period=$(python3 -c 'import json, os, sys; print(json.load(open(os.environ.get("DESIGN", "design.json")))["clocks"][0]["period_ns"])')

# the kit cells of the RTL, as the four-state run models them
sed -n '/^module /,/^endmodule/p' tools/sim_four_state.sh > "$build/kit_cells.v"

python3 - "$build" "$rtl_dir" <<'EOF'
import glob
import json
import os
import sys

build, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open(os.environ.get("DESIGN", "design.json")))
files = design["files"]
if rtl_dir:
    folder = os.path.commonpath([os.path.dirname(name) for name in files])
    files = [os.path.join(rtl_dir, os.path.relpath(name, folder)) for name in files]
files += sorted(glob.glob("sim/models/*.v")) + [build + "/kit_cells.v"] + design["bench"]["files"]
open(build + "/files.f", "w").write("\n".join(files) + "\n")
runs = os.environ.get("RANDOM_START_RUNS")
runs = [run.strip() for run in runs.split(";")] if runs else design["bench"]["plusargs"]
open(build + "/runs.txt", "w").write("\n".join(runs) + "\n")
EOF

failed=0
total=0
results="$build/results.tsv"
printf 'start\trun\tresult\tfirst failure\n' > "$results"
start_all=$EPOCHREALTIME
for start in $starts; do
  while read -r plusargs; do
    read -r -a args <<< "$plusargs"
    name=$(tr -d '+' <<< "$plusargs" | tr ' =' '_-')
    seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$plusargs")
    log="$build/start${start}_$name.log"
    status=0
    total=$((total + 1))
    poppy sim -f "$build/files.f" --top pascoite_ntb_tb --seed "${seed:-1}" --timescale 1ns/1ps --threads 1 \
      --build-threads 1 --two-state=random:"$start" --two-state-module pascoite_ntb "${args[@]}" +period_ns="$period" \
      > "$log" 2>&1 || status=$?
    result=PASS
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      echo "start $start, $plusargs: FAILED (exit $status), log in $log"
      grep -m 4 -A 1 'ERROR\|BENCH FAIL' "$log" || true
      failed=$((failed + 1))
      result="FAIL (exit $status)"
    fi
    first=$(grep -m 1 'ERROR\|BENCH FAIL' "$log" || true)
    printf '%s\t%s\t%s\t%s\n' "$start" "$plusargs" "$result" "$first" >> "$results"
  done < "$build/runs.txt"
done
seconds=$(awk "BEGIN { printf \"%.0f\", $EPOCHREALTIME - $start_all }")

if [ "$failed" -ne 0 ]; then
  echo "random start check FAILED: $failed of $total runs, logs in $build"
  exit 1
fi
echo "random start check passed: $total runs from start values $starts in $seconds s, no assertion fired"
