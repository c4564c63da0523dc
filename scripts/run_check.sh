#!/bin/bash
# scripts/run_check.sh NAME SECONDS LOG COMMAND...
name=$1
seconds=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
timeout --kill-after=30 "$seconds" "$@" 2>&1 | tee "$log" | grep --line-buffered -v "^CHECK $name: "
status=${PIPESTATUS[0]}
verdict=$(grep "^CHECK $name: " "$log" | tail -1)

# VERDICT
# A check passes only on exit 0 with PASS as its own last verdict, so that a crash, a
# time-out or a run that never reached its verdict fails.
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "CHECK $name: FAIL (time-out after $seconds s, see $log)"
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$verdict" = "CHECK $name: PASS" ]; then
  echo "$verdict"
  exit 0
fi
case "$verdict" in
  "CHECK $name: FAIL ("*) echo "$verdict" ;;
  *) echo "CHECK $name: FAIL (exit $status, see $log)" ;;
esac
exit 1
