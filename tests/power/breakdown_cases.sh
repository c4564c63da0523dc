#!/bin/bash
# tests/power/breakdown_cases.sh WORK_DIR
cd "$(dirname "$0")/../.."
cases=tests/cases/power_breakdown
work=$1
mkdir -p "$work"
failed=0

breakdown() {
  python3 scripts/power_breakdown.py --power "$cases/$1" --activity "$cases/$2" --def "$cases/layout.def" \
    --expect-mw "$3" --out "$work/tables.rst"
}

# GOOD INPUTS
if ! breakdown power.tsv activity.tcl 9.0 > "$work/good.log"; then
  echo "good inputs failed: $(tail -1 "$work/good.log")"
  failed=$((failed + 1))
fi

# BAD INPUTS
# Each must stop with its own reason.
while read -r power activity total reason; do
  breakdown "$power" "$activity" "$total" > "$work/bad.log"
  status=$?
  verdict=$(tail -1 "$work/bad.log")
  if [ "$status" -eq 0 ] || [[ "$verdict" != "power_breakdown: FAIL ("*"$reason"* ]]; then
    echo "$power $activity $total: exit $status, $verdict"
    failed=$((failed + 1))
  else
    echo "$power $activity $total: $verdict"
  fi
done <<'CASES'
power_missing_column.tsv activity.tcl 9.0 missing column switching_w
power_bad_total.tsv activity.tcl 9.0 do not add up to its total
power.tsv activity_unread.tcl 9.0 activity_unread.tcl:3: unread line
power.tsv activity_no_clock.tcl 9.0 no activity for u_fir.tap[1]$_DFF_P_.CLK
power.tsv activity.tcl 9.5 not 9.5 mW
CASES

if [ "$failed" -eq 0 ]; then
  echo "CHECK POWER_BREAKDOWN: PASS"
else
  echo "CHECK POWER_BREAKDOWN: FAIL ($failed cases)"
  exit 1
fi
