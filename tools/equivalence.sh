#!/bin/bash
# Proves a placed netlist of one level equal to its RTL with eqcheck.
# Usage: equivalence.sh LEVEL NETLIST WORK_FOLDER HINTS_FOLDER "LIBRARIES" "CLOCKS" RTL_FILES...
set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
hints=$4
libraries=$5
clocks=$6
shift 6

# eqcheck refuses paths through a link and inputs in its own folder, so the
# inputs go one folder below a real work folder.
rm -rf "$work"
mkdir -p "$work/in"

# reference without the scan outputs, which the RTL ties low
lib_flags=()
for library in $libraries; do
  lib_flags+=(--lib "$library")
done
"${SYNTHESIZE:-gatesyn}" ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"

# the netlist with its scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b,?", "", text[:header_end]).rstrip().rstrip(",")
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out;", r"wire\1 scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + "\n" + body)
EOF

cp -r "$(realpath "$hints")" "$work/in/hints"

# An x, undriven net or case pragma in the RTL lets the netlist pick a value
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
else
  golden_x=free
fi

quoted=$(for library in $libraries; do printf "'%s', " "$(realpath "$library")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/hints']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
EOF

cd "$work"
"${EQUIVALENCE:-eqcheck}" --config job.yaml
