#!/usr/bin/env bash
# ============================================================================
# check_floorplan.selftest.sh : the floorplan check on its own bad cases
# ============================================================================
set -u
cd "$(dirname "$0")/.."

for name in TECH_LEF SC_LEFS PLATFORM_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "selftest FAIL: $name is not set (run it through make)"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

lefs=()
for lef in $TECH_LEF $SC_LEFS "$PLATFORM_DIR/lef/fakeram_256x64.lef"; do
  lefs+=(--lef "$lef")
done

check() {
  local def=$1 log=$2
  python3 tests/check_floorplan.py jdir_bank --def "$def" "${lefs[@]}" \
    --settings tests/cases/floorplan_bad.mk >"$log" 2>&1
}

# Each planted fault must fail its own item
if check tests/cases/floorplan_bad.def "$work/bad.log"; then
  echo "selftest FAIL: the bad case passed"
  status=1
fi
for item in utilization keepouts pins/sides pins/clock orientation macros/legal chains/count layers/signals; do
  if ! grep -q "^FAIL  $item " "$work/bad.log"; then
    echo "selftest FAIL: the bad case did not fail $item"
    status=1
  fi
done

# ---------------------------------------------------------------- final layout
# Fillers fill what is free, so a filler in place of the third SRAM must
# bring utilization from 77.1% down to 51.4%, which is under the target's
# band and fails too
sed 's/- u_sram_full fakeram_256x64 /- u_fill FILLER_SPACER /' tests/cases/floorplan_bad.def >"$work/filled.def"
python3 tests/check_floorplan.py jdir_bank --def "$work/filled.def" "${lefs[@]}" --lef tests/cases/floorplan_spacer.lef \
  --settings tests/cases/floorplan_bad.mk >"$work/filled.log" 2>&1
if ! grep -q "^FAIL  utilization .*51.4% .*, 1 filler left out" "$work/filled.log"; then
  echo "selftest FAIL: a filler counted as used area, or 51.4% passed"
  status=1
fi

# One chain over 1,100 flops and 10% apart fails, 1,100 and 4.8% apart passes
python3 tests/cases/chains_def.py 1000,1000,1000,1000,1000,1000,1000,1000,1000,1000,1000,1101 >"$work/long.def"
check "$work/long.def" "$work/long.log"
for item in chains/length chains/balance; do
  if ! grep -q "^FAIL  $item " "$work/long.log"; then
    echo "selftest FAIL: a chain of 1,101 flops did not fail $item"
    status=1
  fi
done
# The chain cases stand on a sparse core, so only their chain items count
python3 tests/cases/chains_def.py 1050,1050,1050,1050,1050,1050,1050,1050,1050,1050,1050,1100 >"$work/full.def"
check "$work/full.def" "$work/full.log"
if grep -q "^FAIL  chains/" "$work/full.log" || ! grep -q "^PASS  chains/balance " "$work/full.log" \
   || ! grep -q "^PASS  chains/length " "$work/full.log"; then
  echo "selftest FAIL: chains of 1,050 and 1,100 flops failed"
  grep "^FAIL" "$work/full.log"
  status=1
fi

# A channel of 20.16 um between the north partitions fails, 4.32 um passes
top_check() {
  python3 tests/check_floorplan.py jdir_top --def "$1" "${lefs[@]}" --lef tests/cases/floorplan_top.lef \
    --settings tests/cases/floorplan_top_bad.mk >"$2" 2>&1
}
top_check tests/cases/floorplan_top_bad.def "$work/top.log"
if ! grep -q "^FAIL  channels .*u_bank0-u_bank1 20.16 um" "$work/top.log"; then
  echo "selftest FAIL: a channel of 20.16 um did not fail"
  status=1
fi
sed 's/u_bank1 jdir_bank + FIXED ( 267696/u_bank1 jdir_bank + FIXED ( 251856/' \
  tests/cases/floorplan_top_bad.def >"$work/top_good.def"
top_check "$work/top_good.def" "$work/top_good.log"
if ! grep -q "^PASS  channels .*u_bank0-u_bank1 4.32 um" "$work/top_good.log"; then
  echo "selftest FAIL: a channel of 4.32 um did not pass"
  status=1
fi

# A die of 1.536:1 passes the aspect ratio, one of 1.41:1 fails it
if ! grep -q "^PASS  aspect .* 1.536:1" "$work/top_good.log"; then
  echo "selftest FAIL: a die of 1.536:1 did not pass"
  status=1
fi
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 499392 353700 ) ;/' "$work/top_good.def" >"$work/top_square.def"
top_check "$work/top_square.def" "$work/top_square.log"
if ! grep -q "^FAIL  aspect .* 1.412:1" "$work/top_square.log"; then
  echo "selftest FAIL: a die of 1.412:1 did not fail"
  status=1
fi

# A missing file and a DEF that was cut short must fail too
if check "$work/missing.def" "$work/missing.log" || ! grep -q "FLOORPLAN FAIL: DEF not found" "$work/missing.log"; then
  echo "selftest FAIL: a missing DEF did not fail"
  status=1
fi
head -n 12 tests/cases/floorplan_bad.def >"$work/short.def"
if check "$work/short.def" "$work/short.log" || ! grep -q "FLOORPLAN FAIL: .*COMPONENTS" "$work/short.log"; then
  echo "selftest FAIL: a DEF cut short did not fail"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: every planted fault and unreadable input fails"
fi
exit "$status"
