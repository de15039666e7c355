#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd -P)

# the synthesized netlist or a later one of the layout, against the synthesis run's stages
netlist=${1:-${SYNTH_NETLIST:-build/synth/pascoite_ntb.v}}
stages=${2:-${SYNTH_STAGES:-build/synth/stages}}
work=${EQUIV_DIR:-build/equiv}
wall_s=${EQUIV_WALL_S:-5400}

for needed in "$netlist" "$stages"; do
    if [ ! -e "$needed" ]; then
        echo "equiv: $needed is missing" >&2
        exit 4
    fi
done

# sources: RTL_FILES, else design.json in its order
if [ -n "${RTL_FILES:-}" ]; then
    read -r -a rtl_files <<< "$RTL_FILES"
else
    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
rtl_paths=()
for file in "${rtl_files[@]}"; do
    case $file in
        /*) rtl_paths+=("$file") ;;
        *) rtl_paths+=("$root/$file") ;;
    esac
done

# slow corner libraries, with the RVT cells that the layout's repair may add
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for sram in fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do
    libs+=("$lib_dir/$sram.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Taps, fill and decaps have no Liberty view and no logic, so the copy leaves them out.
# A netlist with stitched chains drives scan_out, which the RTL ties low, so both sides lose that port.
stitched=0
remove=()
if grep -q 'SDFH' "$netlist"; then
    stitched=1
    remove=(--remove-port scan_out)
fi
python3 - "$netlist" "$work/in/netlist.v" "$stitched" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);', '', text)
if sys.argv[3] == '1':
    text = re.sub(r'\bscan_out\s*,\s*|,\s*scan_out(?=\s*\))', '', text, count=1)
    text = re.sub(r'\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
EOF

gatesyn ref --top pascoite_ntb "${lib_flags[@]}" "${remove[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_paths[@]}"

# An x, undriven net or case pragma in the RTL needs dont_care, which the pass line then names.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'pascoite_ntb'
verilog_design2_top: 'pascoite_ntb'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, link_clk, apb_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exited with $status (0 is a proof of equivalence)"
exit "$status"
