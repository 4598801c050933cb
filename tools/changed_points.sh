#!/bin/bash
# Lists the registers and outputs whose function differs between two
# synthesized netlists of one level, with eqcheck, registers paired by name.
# Usage: changed_points.sh TOP FROZEN_NETLIST PATCHED_NETLIST "LIBRARIES" "CLOCKS" WORK_FOLDER LIST
set -euo pipefail

top=$1
frozen=$2
patched=$3
libraries=$4
clocks=$5
work=$(realpath -m "$6")
list=$(realpath -m "$7")

# eqcheck refuses paths through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$frozen" "$work/in/frozen.v"
cp "$patched" "$work/in/patched.v"

quoted=$(for library in $libraries; do printf "'%s', " "$(realpath "$library")"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/frozen.v', 'in/patched.v']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted%, }]
registers: paired
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
max_reported_differences: 100000
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
JOB

# Exit 1 (not equal) is the expected answer. Equal netlists, or no answer,
# leave nothing to patch.
cd "$work"
status=0
"${EQUIVALENCE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
  tail -5 eqcheck.out
  echo "changed_points.sh: eqcheck exit $status, expected 1 (not equivalent)"
  exit 1
fi

python3 - report.json "$list" <<'PY'
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report["diagnosis"]
points = sorted({entry["candidate"] for entry in diagnosis["failing"]})
if diagnosis["undecided"] != 0 or diagnosis["failing_found"] != len(points) or not points:
    sys.exit(f"changed_points.sh: {diagnosis['failing_found']} failing and {diagnosis['undecided']} undecided points, {len(points)} listed")
with open(sys.argv[2], "w") as listing:
    listing.write("\n".join(points) + "\n")
print(f"changed_points.sh: {len(points)} changed points")
PY
