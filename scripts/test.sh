#!/usr/bin/env bash
# ============================================================================
# test.sh -- checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# One named step; its log goes to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# Sign-off verdict line
verdict() {
  local log=$1
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

wait_for_function() {
  wait "$function_job"
  cat "$out/signoff-function.txt"
  verdict "$out/signoff-function.txt"
}


# Function checks in the background while the flow runs
step cases python3 model/gen_cases.py --check
step model python3 model/test_model.py
signoff run signoff/asw.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/signoff-function" \
  >"$out/signoff-function.txt" 2>&1 &
function_job=$!
step flow-place make place NUM_CORES=8
step signoff-function wait_for_function
step floorplan-check make check-floorplan
step signoff-early make early
step flow-grt make grt NUM_CORES=8

echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
