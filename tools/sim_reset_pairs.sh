#!/bin/bash
# The reset pairs case of tests/cases/reset_pairs in poppy: both crossing FIFOs' reset handshakes under single
# resets and pairs of resets a few nanoseconds apart.
# Usage: tools/sim_reset_pairs.sh [--damaged] [RTL_DIR]
# RTL_DIR replaces the folder of design.json's RTL files, which is the default. With --damaged the case also runs on
# a copy of that folder with reset_pairs.patch applied, and the script fails unless that copy fails.
# DESIGN names another design.json, and RESET_PAIRS_BENCH a patched copy of the case's testbench.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
damaged=0
if [ "${1:-}" = "--damaged" ]; then
  damaged=1
  shift
fi
rtl_dir=${1:-}
build=${RESET_PAIRS_BUILD:-$root/build/reset_pairs}
case_dir=tests/cases/reset_pairs
bench=${RESET_PAIRS_BENCH:-$case_dir/reset_pairs_tb.sv}
mkdir -p "$build"
cd "$root"

# the folder of design.json's RTL files
design_rtl=$(python3 - <<'EOF'
import json
import os

files = json.load(open(os.environ.get("DESIGN", "design.json")))["files"]
print(os.path.commonpath([os.path.dirname(name) for name in files]))
EOF
)
rtl_dir=${rtl_dir:-$design_rtl}

# the bench's core_clk period, the first clock of design.json
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN", "design.json")))["clocks"][0]["period_ns"])')

# the kit cells of the RTL, as the four-state run models them
sed -n '/^module /,/^endmodule/p' tools/sim_four_state.sh > "$build/kit_cells.v"

# one run of the case on the RTL in $1, named $2; sets status, seconds, summary and log
run_case() {
  local dir=$1
  local name=$2
  local start=$EPOCHREALTIME
  python3 - "$dir" "$build" "$name" "$bench" <<'EOF'
import glob
import json
import os
import sys

rtl_dir, build, name, bench = sys.argv[1:]
design = json.load(open(os.environ.get("DESIGN", "design.json")))
folder = os.path.commonpath([os.path.dirname(entry) for entry in design["files"]])
files = [os.path.join(rtl_dir, os.path.relpath(entry, folder)) for entry in design["files"]]
files += sorted(glob.glob("sim/models/*.v")) + [build + "/kit_cells.v", bench]
open(f"{build}/{name}_files.f", "w").write("\n".join(files) + "\n")
EOF
  log="$build/$name.log"
  status=0
  poppy sim -f "$build/${name}_files.f" --top reset_pairs_tb --seed 1 --timescale 1ns/1ps --threads 1 \
    --build-threads 1 +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
  summary=$(sed -n 's/.*reset pairs: //p' "$log" | tail -n 1)
}

failed=0
run_case "$rtl_dir" rtl
if [ "$status" -ne 0 ] || ! grep -q ', 0 failed, ' <<< "$summary"; then
  grep -m 5 'FAILED\|ERROR\|Error' "$log" || true
  echo "reset pairs on $rtl_dir FAILED after $seconds s (exit $status), log in $log"
  failed=1
else
  echo "reset pairs on $rtl_dir passed in $seconds s: $summary"
fi

if [ "$damaged" -eq 1 ]; then
  copy="$build/damaged"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$rtl_dir" "$copy/rtl"
  patch -s -d "$copy" -p1 < "$case_dir/reset_pairs.patch"
  run_case "$copy/rtl" damaged
  if [ "$status" -ne 0 ] && grep -q ', [1-9][0-9]* failed, ' <<< "$summary"; then
    grep -m 1 'FAILED' "$log" || true
    echo "reset pairs on the damaged copy failed as it must, in $seconds s: $summary"
  else
    echo "reset pairs on the damaged copy did not fail (exit $status, summary: ${summary:-none}), log in $log"
    failed=1
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "reset pairs check FAILED"
  exit 1
fi
echo "reset pairs check passed"
