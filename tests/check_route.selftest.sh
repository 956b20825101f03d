#!/usr/bin/env bash
# ============================================================================
# check_route.selftest.sh : the routed-result check on planted faults
# ============================================================================
set -u
cd "$(dirname "$0")/.."

source=build/jdir_bank/reports
for report in 13_final.rpt 12_drc.rpt 13_drc.rpt; do
  if [ ! -f "$source/$report" ]; then
    echo "selftest FAIL: $source/$report not found (route the partition first)"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/jdir_bank/reports"
status=0

# Negative hold at FF and a router marker must both fail
sed 's/^hold_ff .*/hold_ff                          -3.0 ps/' "$source/13_final.rpt" >"$work/jdir_bank/reports/13_final.rpt"
echo "violation type: Short" >"$work/jdir_bank/reports/12_drc.rpt"
: >"$work/jdir_bank/reports/13_drc.rpt"
python3 tests/check_route.py jdir_bank --build "$work" >"$work/bad.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL  hold_ff" "$work/bad.log" || ! grep -q "^FAIL  12_drc" "$work/bad.log"; then
  echo "selftest FAIL: a negative hold slack or a router marker passed"
  status=1
fi

# A report without its figures must fail
grep -v "^hold_ff" "$source/13_final.rpt" >"$work/jdir_bank/reports/13_final.rpt"
: >"$work/jdir_bank/reports/12_drc.rpt"
if python3 tests/check_route.py jdir_bank --build "$work" >"$work/short.log" 2>&1; then
  echo "selftest FAIL: a report without hold_ff passed"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: negative slack, a router marker and a missing figure fail"
fi
exit "$status"
