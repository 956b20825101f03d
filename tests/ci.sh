#!/usr/bin/env bash
# ============================================================================
# tests/ci.sh : landing checks at both levels
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  tail -n 25 "$OUT/$name.log"
}

# Function at both levels, beside the layout
(
  step bench_top  signoff run signoff/jdir_top.toml  --only lock,design,bench --out "$OUT/bench_top"
  step bench_bank signoff run signoff/jdir_bank.toml --only lock,design,bench --out "$OUT/bench_bank"
  echo "$passed $failed $failures" >"$OUT/function.status"
) &
function_job=$!

# Layout at full size, partition first
step place_bank make LEVEL=jdir_bank THREADS="$THREADS" place
step early_bank signoff run signoff/jdir_bank.toml --early build/jdir_bank/placed.def --out "$OUT/early_bank"
step floorplan_bank make LEVEL=jdir_bank check-floorplan
step place_top make LEVEL=jdir_top THREADS="$THREADS" place
step early_top signoff run signoff/jdir_top.toml --early build/jdir_top/placed.def --out "$OUT/early_top"
step floorplan_top make LEVEL=jdir_top check-floorplan
step crossgroup_bank make LEVEL=jdir_bank check-crossgroup
step crossgroup_top make LEVEL=jdir_top check-crossgroup
step selftest_floorplan make check-floorplan-selftest
step selftest_crossgroup make check-crossgroup-selftest

wait "$function_job"
read -r fpassed ffailed ffailures <"$OUT/function.status" || true
passed=$((passed + ${fpassed:-0}))
failed=$((failed + ${ffailed:-1}))
failures="$failures ${ffailures-}"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
