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
