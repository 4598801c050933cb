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

# The job holds test_mode at 0, under which each level's test clock mux (an
# AO22 of the kit, instantiated so that synthesis infers clock gates behind
# it) passes clk alone. eqcheck does not carry that constant through a clock
# path: with the mux in place it found no relation for the slice's 1,264
# inferred gates within 900 s, and without it the proof takes a minute. So
# the mux is replaced by a buffer from its functional input in both designs,
# after its select pins are checked to be test_mode and its inverse.
python3 - "$work/in/ref.v" "$work/in/net.v" <<'EOF_MUX'
import re
import sys

cell = re.compile(r"(\w+) (\\?\S+)\s*\(((?:\s*\.\w+\([^)]*\),?)+)\s*\);")


def pins(text):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", text)}


# In a routed netlist the selects come through buffers and inverter pairs,
# which are followed back to the port with their polarity.
def source(drivers, net):
    inverted = False
    while net in drivers:
        net, inverts = drivers[net]
        inverted ^= inverts
    return net, inverted


for path in sys.argv[1:]:
    text = open(path).read()
    drivers = {}
    for m in cell.finditer(text):
        if re.match(r"(BUF|HB|INV)", m.group(1)):
            cell_pins = pins(m.group(3))
            drivers[cell_pins.get("Y")] = (cell_pins.get("A"), m.group(1).startswith("INV"))
    muxes = [m for m in cell.finditer(text) if m.group(1).startswith("AO22x2_ASAP7_75t_") and m.group(2).endswith("u_clock_mux.u_cell")]
    if len(muxes) != 1:
        sys.exit(f"equivalence.sh: {path}: {len(muxes)} test clock muxes, expected 1")
    mux = muxes[0]
    mux_pins = pins(mux.group(3))
    if source(drivers, mux_pins.get("B2")) != ("test_mode", False):
        sys.exit(f"equivalence.sh: {path}: the mux selects on {mux_pins.get('B2')}, not test_mode")
    if source(drivers, mux_pins.get("A2")) != ("test_mode", True):
        sys.exit(f"equivalence.sh: {path}: the mux's other select is not the inverse of test_mode")
    buffer = f"BUFx2_ASAP7_75t_R {mux.group(2)} (.A({mux_pins['A1']}), .Y({mux_pins['Y']}));"
    open(path, "w").write(text[:mux.start()] + buffer + text[mux.end():])
EOF_MUX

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
$(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" | sed 's/, /\n/g')
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/hints']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
EOF

cd "$work"
"${EQUIVALENCE:-eqcheck}" --config job.yaml
