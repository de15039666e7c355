#!/bin/bash
# Four-state runs of the bench top in poppy: after reset no control output of the block may be X or Z.
# Usage: tools/sim_four_state.sh [SEED] [TOP_FILE]
# SEED is the short traffic run's. TOP_FILE replaces rtl/pascoite_ntb.sv, for the negative check on a damaged copy.
# DESIGN names another design.json.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
top_file=${2:-}
build=${FOUR_STATE_BUILD:-$root/build/four_state}
mkdir -p "$build"
cd "$root"

# the bench's core_clk period, the first clock of design.json
period=$(python3 -c 'import json, os, sys; print(json.load(open(os.environ.get("DESIGN", "design.json")))["clocks"][0]["period_ns"])')

# functional models of the kit cells that the RTL instantiates, written here because poppy runs the RTL without the kit's
# timing views
cat > "$build/kit_cells.v" <<'EOF'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
EOF

# file list in the order of design.json, then the macro models and the bench
python3 - "$build/files.f" "$top_file" <<'EOF'
import glob
import json
import os
import sys

out, top_file = sys.argv[1], sys.argv[2]
design = json.load(open(os.environ.get("DESIGN", "design.json")))
files = []
for name in design["files"]:
    if top_file and name.endswith("/pascoite_ntb.sv"):
        name = top_file
    files.append(name)
files += sorted(glob.glob("sim/models/*.v"))
files.append(out.rsplit("/", 1)[0] + "/kit_cells.v")
files += design["bench"]["files"]
open(out, "w").write("\n".join(files) + "\n")
EOF

# the short traffic run, then the workload and the link-drop run of design.json at full length
names=(traffic workload link_drop)
plusargs=("+test=traffic +seed=$seed +scale=10" "+test=workload" "+test=link_drop +seed=16")
failed=0
for index in 0 1 2; do
  name=${names[$index]}
  read -r -a args <<< "${plusargs[$index]}"
  run_seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "${plusargs[$index]}")
  log="$build/poppy_$name.log"
  status=0
  start=$EPOCHREALTIME
  poppy sim -f "$build/files.f" --top pascoite_ntb_tb --seed "${run_seed:-1}" --timescale 1ns/1ps --threads 1 \
    --build-threads 1 "${args[@]}" +period_ns="$period" +four_state > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")

  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1 || true)
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -m 5 'BENCH FAIL\|Error\|error\|ERROR' "$log" || true
    echo "four-state $name FAILED after $seconds s (exit $status, last line: $last), log in $log"
    failed=1
  else
    echo "four-state $name passed in $seconds s (${plusargs[$index]}), log in $log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "four-state check FAILED"
  exit 1
fi
echo "four-state check passed: no control output unknown after reset"
