#!/bin/bash
# Usage: tools/scan_shift.sh [NETLIST]
# SCAN_REPORT names the chain report and SCAN_BENCH the shift bench, for a netlist with patched sources.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/layout/final.v}")
report=${SCAN_REPORT:-$(dirname "$netlist")/place.log}
build=${SCAN_SHIFT_BUILD:-$root/build/scan_shift}
bench=$(realpath -m "${SCAN_BENCH:-$root/tb/scan_shift_tb.sv}")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for needed in "$netlist" "$report" "$bench" "$cells"; do
  if [ ! -e "$needed" ]; then
    echo "scan shift: $needed is missing" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Chain lengths come from the stitch report in the placement log beside the netlist (or SCAN_REPORT), and they must
# add up to the netlist's scan flops.
lengths=()
total=0
for chain in 0 1 2 3 4 5 6 7; do
  length=$(sed -n "s/^scan chain $chain: \([0-9]\+\) flops on .*/\1/p" "$report" | tail -n 1)
  if [ -z "$length" ]; then
    echo "scan shift: no length of chain $chain in $report" >&2
    exit 1
  fi
  lengths+=("+length$chain=$length")
  total=$((total + length))
done
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL) ' "$netlist" || true)

# Unused spare flops stay off the chains: a spare by name whose clock pin is on a net that a tie-low cell drives.
spare_flops=$(python3 - "$netlist" <<'EOF_SPARES'
import re
import sys

text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
tie_low = set()
for master, name, pins in cells:
    if master.startswith("TIELO"):
        tie_low.update(re.findall(r"\.L\((\S+?)\)", pins))
count = 0
for master, name, pins in cells:
    clock = re.search(r"\.CLK\((\S+?)\)", pins)
    if re.match(r"^SDF[HL]x", master) and re.match(r"^spare_g\d+_flop\d$", name) and clock and clock.group(1) in tie_low:
        count += 1
print(count)
EOF_SPARES
)
if [ "$((scan_flops - spare_flops))" -ne "$total" ]; then
  echo "scan shift: the netlist has $scan_flops scan flops, $spare_flops of them unused spares, the chains in $report hold $total" >&2
  exit 1
fi
echo "scan shift: $total flops on the chains, $spare_flops unused spare flops off them"

# The kit's cell models exist for the RVT flavour only, so each flavour gets a renamed copy. Flops get a clock to
# output delay of 50 ps in the copy, so that the shift does not depend on the order of zero-delay events in the clock
# tree, where a flop whose clock passes more buffers could take its neighbour's new value in the same edge.
models=()
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_*.v; do
    copy="$build/$(basename "$file" .v)_$flavour.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/^module \(DFF\|SDF\)/,/^endmodule/s/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$file" > "$copy"
    models+=("$copy")
  done
done

# tap, fill and decap cells have no logic
grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$netlist" | sort -u | sed 's/^\s*\(.*\)/module \1;\nendmodule/' \
  > "$build/physical_cells.v"

printf '%s\n' "${models[@]}" "$build/physical_cells.v" "$root"/sim/models/*.v "$netlist" "$bench" \
  > "$build/files.f"
log="$build/scan_shift.log"
status=0
poppy sim -f "$build/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  "${lengths[@]}" > "$log" 2>&1 || status=$?

grep '^chain \|^BENCH FAIL' "$log" || true
last=$(grep -v '^\s*$' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "scan shift FAILED (exit $status, last line: $last), log in $log"
  exit 1
fi
echo "scan shift passed on $netlist, log in $log"
