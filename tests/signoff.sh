#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, whole sign-off and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/release
mkdir -p "$OUT"
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$OUT/$name.log"
}

# Layout, partition first
step layout_bank make LEVEL=jdir_bank THREADS="$THREADS" final abstract
step layout_top  make LEVEL=jdir_top  THREADS="$THREADS" final

# Sign-off, whole at each level, then IR drop at the shift run's power. An
# OPEN verdict exits 0 and lists its pending items in the log.
step signoff_bank       signoff run signoff/jdir_bank.toml --out "$OUT/jdir_bank"
step signoff_bank_shift signoff run signoff/jdir_bank_shift.toml --only power,ir --out "$OUT/jdir_bank_shift"
step signoff_top        signoff run signoff/jdir_top.toml --out "$OUT/jdir_top"
step signoff_top_shift  signoff run signoff/jdir_top_shift.toml --only power,ir --out "$OUT/jdir_top_shift"

# Own checks on the final layouts
step scan_flush_bank make LEVEL=jdir_bank check-scan-flush
step scan_flush_top  make LEVEL=jdir_top check-scan-flush
step reset_sim        make check-reset-sim
step reset_sim_placed make check-reset-sim-placed
step final_bank      make LEVEL=jdir_bank check-final
step final_top       make LEVEL=jdir_top check-final
step clocks_bank     make LEVEL=jdir_bank check-clocks
step clocks_top      make LEVEL=jdir_top check-clocks
step flat_timing     make check-flat-timing
step equiv_bank      make LEVEL=jdir_bank check-equiv
step equiv_top       make LEVEL=jdir_top check-equiv

echo "failed steps:${failures:- none}"
test -z "$failures"
