#!/usr/bin/env bash
# ============================================================================
# views_manifest.selftest.sh : the views manifest fails on a missing or an
# empty view and passes on a whole set
# ============================================================================
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

names="jdir_bank.gds jdir_bank.lef jdir_bank.v jdir_bank.lib jdir_bank_TT.lib jdir_bank_FF.lib
       jdir_bank_SS.spef jdir_bank_TT.spef jdir_bank_FF.spef
       jdir_bank_func.sdc jdir_bank_shift.sdc jdir_bank_capture.sdc"

fill() {
  rm -rf "$work/views"
  mkdir -p "$work/views"
  for name in $names; do echo "stand-in for $name" >"$work/views/$name"; done
}

# case, expected word, then the command's output must hold it
expect() {
  local case=$1 word=$2 output
  output=$(python3 tests/views_manifest.py jdir_bank --folder "$work/views" --root . \
             --sdc constraints/jdir_bank/flow.sdc 2>&1)
  if printf '%s\n' "$output" | grep -q "^VIEWS $word"; then
    echo "selftest $case: VIEWS $word as expected"
  else
    echo "SELFTEST FAIL: $case gave"; printf '%s\n' "$output"
    status=1
  fi
}

fill
expect whole_set PASS
test -s "$work/views/MANIFEST.txt" || { echo "SELFTEST FAIL: no manifest written"; status=1; }

fill
rm "$work/views/jdir_bank_FF.lib"
expect missing_fast_view FAIL

fill
: >"$work/views/jdir_bank_shift.sdc"
expect empty_shift_sdc FAIL

if [ "$status" -eq 0 ]; then echo "VIEWS SELFTEST PASS"; else echo "VIEWS SELFTEST FAIL"; fi
exit "$status"
