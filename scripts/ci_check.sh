#!/usr/bin/env bash
# Runs each landing step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 "build/ci/$name.log"
    echo "--- $name FAILED"
  fi
}

signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "signoff/$config.toml" -j 8 "$@" --out "$out"
}

# TOOLS
for tool in signoff verilator yosys python3 klayout openroad; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    failed=$((failed + 1))
    failures+=("tool_$tool")
  fi
done

# FUNCTION
step model python3 model/check_model.py
step power_breakdown make power_breakdown_check
step ir_summary make ir_summary_check
step signoff_function signoff_step nyanza_pfb build/signoff_ci --only lock,design,bench,coverage,mutants
step signoff_function_fast signoff_step nyanza_pfb_fast build/signoff_ci_fast --only lock,design,bench,coverage
step fir_unit make fir_unit

# CLIP FLAG ECO ON PATCHED COPIES
step eco_sources make eco_sources
step eco_model python3 build/eco/model/check_model.py --cases tests/cases
step signoff_eco_function signoff_step nyanza_pfb_eco build/signoff_ci_eco --only lock,design,bench,coverage,mutants
step signoff_eco_function_fast signoff_step nyanza_pfb_eco_fast build/signoff_ci_eco_fast --only lock,design,bench
step signoff_eco_function_compact signoff_step nyanza_pfb_compact_eco build/signoff_ci_eco_compact --only lock,design,bench

step open_values make open_values

# FLOW THROUGH GLOBAL PLACEMENT AND SPARE CELLS AT 160 MHZ
step flow make all
step equivalence make equivalence
step signoff_early signoff_step nyanza_pfb build/signoff_early --early build/nyanza_pfb/spares.def
step signoff_early_fast signoff_step nyanza_pfb_fast build/signoff_early_fast --early build/nyanza_pfb/spares.def

# COMPACT DERIVATIVE THROUGH GLOBAL PLACEMENT AND SPARE CELLS AT 140.8 MHZ
compact=(LAYOUT=nyanza_pfb_compact BUILD_DIR=build/nyanza_pfb_compact)
step flow_compact make "${compact[@]}" all
step equivalence_compact make "${compact[@]}" equivalence
step signoff_early_compact signoff_step nyanza_pfb_compact build/signoff_early_compact --early build/nyanza_pfb_compact/spares.def
step pin_order_compact make "${compact[@]}" pin_order pin_order_swapped PIN_ORDER_SOURCE=views/compact/pin_order.txt
step decap_gaps make decap_gaps_cases

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
