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

# A step that fails under a row of signoff/pending is open, not failed; a
# row under which the step passes is stale and fails.
open_steps=""
step_listed() {
  local key=$1
  shift
  if grep -q "^$key[[:space:]]" signoff/pending; then
    echo "=== $key (listed in signoff/pending): $*"
    if "$@" >"$OUT/$key.log" 2>&1; then
      failed=$((failed + 1))
      failures="$failures $key(stale-row)"
      echo "--- $key: passes, remove its row from signoff/pending"
    else
      open_steps="$open_steps $key"
      echo "--- $key: open, as listed"
    fi
    tail -n 15 "$OUT/$key.log"
  else
    step "$key" "$@"
  fi
}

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
  step bench_top  signoff run signoff/jdir_top.toml  --only lock,design,bench,coverage,mutants --out "$OUT/bench_top"
  step bench_bank signoff run signoff/jdir_bank.toml --only lock,design,bench,coverage,mutants --out "$OUT/bench_bank"
  step workload_subbanks1 make check-workload-subbanks1
  echo "$passed $failed $failures" >"$OUT/function.status"
) &
function_job=$!

# Layout at full size, partition first
step place_bank make LEVEL=jdir_bank THREADS="$THREADS" place
step early_bank signoff run signoff/jdir_bank.toml --early build/jdir_bank/placed.def --out "$OUT/early_bank"
step floorplan_bank make LEVEL=jdir_bank check-floorplan
step route_bank make LEVEL=jdir_bank THREADS="$THREADS" final
step route_check_bank python3 tests/check_route.py jdir_bank
step place_top make LEVEL=jdir_top THREADS="$THREADS" place
step early_top signoff run signoff/jdir_top.toml --early build/jdir_top/placed.def --out "$OUT/early_top"
step floorplan_top make LEVEL=jdir_top check-floorplan
step route_top make LEVEL=jdir_top THREADS="$THREADS" final
step route_check_top python3 tests/check_route.py jdir_top
step views_bank make LEVEL=jdir_bank THREADS="$THREADS" views
step views_top make -j3 LEVEL=jdir_top THREADS="$THREADS" views
step grid_bank signoff run signoff/jdir_bank.toml --only grid --out "$OUT/grid_bank"
step grid_top signoff run signoff/jdir_top.toml --only grid --out "$OUT/grid_top"
step crossgroup_bank make LEVEL=jdir_bank check-crossgroup
step crossgroup_top make LEVEL=jdir_top check-crossgroup
step shares_bank make LEVEL=jdir_bank check-shares
step shares_top make LEVEL=jdir_top check-shares
step scan_flush_bank make LEVEL=jdir_bank check-scan-flush
step scan_flush_top make LEVEL=jdir_top check-scan-flush
step reset_sim make check-reset-sim
step final_bank make LEVEL=jdir_bank check-final
step final_top make LEVEL=jdir_top check-final
step clocks_bank make LEVEL=jdir_bank check-clocks
step clocks_top make LEVEL=jdir_top check-clocks
step equiv_bank make LEVEL=jdir_bank check-equiv
step equiv_top make LEVEL=jdir_top check-equiv
step_listed flat_timing make check-flat-timing
step reset_sim_placed make check-reset-sim-placed
step selftest_floorplan make check-floorplan-selftest
step selftest_views bash tests/views_manifest.selftest.sh
step selftest_crossgroup make check-crossgroup-selftest
step selftest_shares make check-shares-selftest
step selftest_scan_flush make check-scan-flush-selftest
step selftest_reset_sim make check-reset-sim-selftest
step selftest_route bash tests/check_route.selftest.sh
step selftest_clocks_bank make LEVEL=jdir_bank check-clocks-selftest
step selftest_clocks_top make LEVEL=jdir_top check-clocks-selftest
step selftest_equiv_bank make LEVEL=jdir_bank check-equiv-selftest
step selftest_equiv_top make LEVEL=jdir_top check-equiv-selftest
step selftest_flat_timing make check-flat-timing-selftest

wait "$function_job"
read -r fpassed ffailed ffailures <"$OUT/function.status" || true
passed=$((passed + ${fpassed:-0}))
failed=$((failed + ${ffailed:-1}))
failures="$failures ${ffailures-}"

echo "open steps:${open_steps:- none}"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
