#!/bin/bash
# words: work folder, netlist, stages folder, sources
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# work folder with every input copied one folder below.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
libs=()
for lib in $SLOW_LIBS; do libs+=(--lib "$lib"); done

# reference from the RTL, without the scan outputs that layout adds
gatesyn ref --top ppmrx "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@"

# the netlist, with the scan outputs taken off
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r'\n\s*output \[7:0\] scan_out;', '\n wire [7:0] scan_out;', text, count=1)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
open(sys.argv[2], 'w').write(text)
PY

liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ppmrx'
verilog_design2_top: 'ppmrx'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
