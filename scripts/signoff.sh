#!/usr/bin/env bash
# ============================================================================
# signoff.sh -- full build to GDS, sign-off run and own final checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/asw
out=build/signoff/asw
log=build/signoff-logs
mkdir -p "$log"
failed=""

if ! make gds; then
  echo "SIGNOFF FLOW FAIL: the flow did not reach the GDS"
  exit 1
fi

# The sign-off command, every check in both modes and at both corners
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run; SIGNOFF_JOBS sets
# how many of its checks run side by side (8 unless set)
signoff run signoff/asw.toml --out "$out" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log/signoff.txt"
grep -q '^SIGNOFF \(PASS\|OPEN\)' "$log/signoff.txt" || failed="$failed signoff"

# Own checks of what the sign-off command does not measure
own() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.txt" 2>&1; then
    tail -n 12 "$log/$name.txt"
  else
    tail -n 30 "$log/$name.txt"
    failed="$failed $name"
  fi
}
own final      python3 scripts/check_final.py --build "$build"
own scan-shift python3 scripts/check_scan_shift.py "$build/final/asw_final.odb" --work build/scanshift-final
own reset-x    python3 scripts/check_reset_x.py --out "$build/reset_x"
own views      make check-views
own eco-wires  make check-eco-wires

if [ -n "$failed" ]; then
  echo "make signoff: failed:$failed"
  exit 1
fi
echo "make signoff: sign-off run and own checks passed"
