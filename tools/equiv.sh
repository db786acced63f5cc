#!/bin/bash
# Equivalence of a netlist against the RTL: tools/equiv.sh NETLIST FOLDER SOURCES..
set -euo pipefail

netlist=$1
folder=$2
shift 2
top=${TOP:-smiltene_eps}
threads=${THREADS:-4}
stages=${STAGES:-build/synth/stages}
synthesis=${SYNTHESIS_TOOL:-gatesyn}
equivalence=${EQUIVALENCE_TOOL:-eqcheck}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/${SRAM_NAME:-RM_IHPSG13_2P_512x16_c2_bm_bist}_slow_1p08V_125C.lib
# RTL defines of the level, such as the single-port line buffer's
defines=()
for name in ${RTL_DEFINES:-}; do
  defines+=(-D "$name")
done

for input in "$netlist" "$stages" "$@"; do
  test -e "$input" || { echo "equivalence: $input is missing"; exit 1; }
done

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "${work:?}"/*
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the chains drive
"$synthesis" ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out --threads "$threads" "${defines[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# Netlist copy, with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+\\?' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f'equivalence: no module {top} in {source}')
header_end = text.index(';', start.end())
header = text[start.end():header_end]
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', header)
body_end = text.index('endmodule', header_end)
body = text[header_end:body_end]
body, count = re.subn(r'\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)scan_out\s*;', r'wire\1scan_out;', body)
if count != 1:
    sys.exit(f'equivalence: no single output declaration of scan_out in {source}')
open(target, 'w').write(text[:start.end()] + header + body + text[body_end:])
EOF
cp -r "$stages" "$work/in/stages"

# An x or an undriven net of the RTL may take any value that serves
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x or undriven nets, golden_x is dont_care"
fi

# Both clocks are timed together, so the pulse rule is off; scan is compared in functional mode
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
threads: $threads
budget_wall_s: 1200
EOF

cd "$work"
status=0
"$equivalence" --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 15 eqcheck.log
echo "equivalence: exit $status ($netlist)"
exit $status
