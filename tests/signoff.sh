#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, whole sign-off and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/release
rm -rf "$OUT"
mkdir -p "$OUT"

# Steps run in two lanes, so each writes its verdict to a file of its own
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" >"$OUT/$name.log" 2>&1
  local status=$?
  local word=FAIL
  [ "$status" -eq 0 ] && word=pass
  [ "$status" -eq 3 ] && word=open
  echo "$word $((SECONDS - start))" >"$OUT/$name.status"
  echo "--- $name: $word ($((SECONDS - start)) s)"
  tail -n 12 "$OUT/$name.log"
}

# A whole run must end in SIGNOFF PASS. OPEN, whose misses all stand in
# signoff/pending, exits 0 too and is kept apart as open. A run of some
# checks ends PARTIAL and must fail none of them.
verdict() {
  local wanted=$1 log status last
  shift
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  status=${PIPESTATUS[0]}
  last=$(grep "^SIGNOFF" "$log" | tail -n 1 | cut -d' ' -f1,2)
  if [ "$status" -eq 0 ] && [ "$last" = "SIGNOFF $wanted" ] && ! grep -q "^FAIL" "$log"; then
    status=0
  elif [ "$status" -eq 0 ] && [ "$last" = "SIGNOFF OPEN" ]; then
    status=3
  else
    status=1
  fi
  rm -f "$log"
  return "$status"
}

# ---------------------------------------------------------------- partition
step layout_bank make LEVEL=jdir_bank THREADS="$THREADS" final views

# The partition's whole run goes to its own folder under build/signoff,
# where the top's levels check reads it, beside the top's layout.
(
  step signoff_bank verdict PASS signoff/jdir_bank.toml -j 6
  step signoff_bank_shift verdict PARTIAL signoff/jdir_bank_shift.toml --only power,ir -j 2 \
    --out "$OUT/jdir_bank_shift"
  step partition_power python3 tests/check_partition_power.py --report "$OUT/jdir_bank_shift/report.json"
  step selftest_partition_power bash tests/check_partition_power.selftest.sh "$OUT/jdir_bank_shift/report.json"
) &
step layout_top make LEVEL=jdir_top THREADS="$THREADS" final
wait

# ---------------------------------------------------------------- top
(
  step signoff_top verdict PASS signoff/jdir_top.toml -j 8
  step signoff_top_shift verdict PARTIAL signoff/jdir_top_shift.toml --only power,ir -j 4 \
    --out "$OUT/jdir_top_shift"
) &

# The top's views for chip integration, then the own checks on the final
# layouts, with their self-tests
step views_top          make -j3 LEVEL=jdir_top THREADS="$THREADS" views
step floorplan_bank     make LEVEL=jdir_bank check-final
step floorplan_top      make LEVEL=jdir_top check-final
step route_bank         python3 tests/check_route.py jdir_bank
step route_top          python3 tests/check_route.py jdir_top
step crossgroup_bank    make LEVEL=jdir_bank check-crossgroup
step crossgroup_top     make LEVEL=jdir_top check-crossgroup
step shares_bank        make LEVEL=jdir_bank check-shares
step shares_top         make LEVEL=jdir_top check-shares
step clocks_bank        make LEVEL=jdir_bank check-clocks
step clocks_top         make LEVEL=jdir_top check-clocks
step scan_flush_bank    make LEVEL=jdir_bank check-scan-flush
step scan_flush_top     make LEVEL=jdir_top check-scan-flush
step reset_sim          make check-reset-sim
step reset_sim_placed   make check-reset-sim-placed
step workload_subbanks1 make check-workload-subbanks1
step flat_timing        make check-flat-timing
step equiv_bank         make LEVEL=jdir_bank check-equiv
step equiv_top          make LEVEL=jdir_top check-equiv
step selftest_floorplan  make check-floorplan-selftest
step selftest_views     bash tests/views_manifest.selftest.sh
step selftest_crossgroup make check-crossgroup-selftest
step selftest_shares     make check-shares-selftest
step selftest_scan_flush make check-scan-flush-selftest
step selftest_reset_sim  make check-reset-sim-selftest
step selftest_route      bash tests/check_route.selftest.sh
step selftest_clocks_bank make LEVEL=jdir_bank check-clocks-selftest
step selftest_clocks_top  make LEVEL=jdir_top check-clocks-selftest
step selftest_flat_timing make check-flat-timing-selftest
wait

# ---------------------------------------------------------------- verdict
failures=""
open=""
passed=0
for status in "$OUT"/*.status; do
  name=$(basename "$status" .status)
  case "$(cut -d' ' -f1 "$status")" in
    pass) passed=$((passed + 1)) ;;
    open) open="$open $name" ;;
    *)    failures="$failures $name" ;;
  esac
done
for name in signoff_bank signoff_bank_shift signoff_top signoff_top_shift; do
  echo "$name: $(grep -h "^SIGNOFF" "$OUT/$name.log" | tail -n 1)"
done
echo "$passed steps passed; open steps:${open:- none}; failed steps:${failures:- none}"
test -z "$failures$open"
