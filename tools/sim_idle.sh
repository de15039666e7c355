#!/bin/bash
# Usage: tools/sim_idle.sh NETLIST VCD
# IDLE_BENCH names the bench and IDLE_SIM_BUILD the folder of the run.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/layout/final.v}")
vcd=$(realpath -m "${2:-$root/build/idle_power/idle.vcd}")
bench=$(realpath -m "${IDLE_BENCH:-$root/tests/cases/idle_power/idle_power_tb.sv}")
build=$(realpath -m "${IDLE_SIM_BUILD:-$(dirname "$vcd")/sim}")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for needed in "$netlist" "$bench" "$cells"; do
  if [ ! -e "$needed" ]; then
    echo "idle simulation: $needed is missing" >&2
    exit 1
  fi
done
mkdir -p "$build" "$(dirname "$vcd")"
rm -f "$vcd"

# core_clk runs at the period of design.json, as in the sign-off workload
period_ps=$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' \
  "$root/design.json")

# The kit's cell models exist for the RVT flavour only, so each flavour gets a renamed copy. Flops get a clock to
# output delay of 50 ps, because without it a flop behind a longer branch of the zero-delay clock tree could take
# its neighbour's new value in the same edge.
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
  > "$build/physical_cells.v" || true

printf '%s\n' "${models[@]}" "$build/physical_cells.v" "$root"/sim/models/*.v "$netlist" "$bench" > "$build/files.f"
log="$build/sim_idle.log"
status=0
poppy sim -f "$build/files.f" --top idle_power_tb -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  "+core_period_ps=$period_ps" "+vcd=$vcd" > "$log" 2>&1 || status=$?

grep '^IDLE WINDOW \|^idle power bench\|^BENCH FAIL' "$log" || true
last=$(grep -v '^\s*$' "$log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s "$vcd" ]; then
  echo "idle simulation FAILED (exit $status, last line: $last), log in $log"
  exit 1
fi
echo "idle simulation passed on $netlist, activity in $vcd, log in $log"
