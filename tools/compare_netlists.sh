#!/usr/bin/env bash
# tools/compare_netlists.sh GOLDEN.v CANDIDATE.v WORK_DIR
# eqcheck refuses inputs behind a symbolic link or in its working folder, so the job runs in
# the real folder with copies of both netlists one folder below.
set -euo pipefail
golden=$1
candidate=$2
work=$(mkdir -p "$3" && realpath "$3")
rm -rf "$work/inputs" "$work/report.json" "$work/equivalence.log"
mkdir -p "$work/inputs"
cp "$golden" "$work/inputs/golden.v"
cp "$candidate" "$work/inputs/candidate.v"

libraries=$(tclsh <<< 'source flow/config.tcl; puts [join [lmap lib $slow_libs {format "'"'"'%s'"'"'" [file normalize $lib]}] ", "]')
cat > "$work/job.yaml" << JOB
input_paths:
  - ['inputs/golden.v']
  - ['inputs/candidate.v']
verilog_design1_top: 'nyanza_pfb'
verilog_design2_top: 'nyanza_pfb'
liberty_files: [$libraries]
mode: strict
clock: ['clk_core', 'hclk']
control_rule: off
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

# Only exit 0 is a proof: 2 is no answer, and the others are a difference or a refusal.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$work/run.log" || true
if [ "$status" -ne 0 ]; then
  grep -h "diagnosis" "$work/run.log" | head -5 || true
  echo "netlists not proven equal: eqcheck exited with $status, see $work/run.log"
  exit 1
fi
