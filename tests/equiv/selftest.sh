#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the equivalence check on a changed gate and bad inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

for name in EQUIV_LEVEL EQUIV_ROOT EQUIV_SOURCE; do
  if [ -z "${!name:-}" ]; then
    echo "selftest FAIL: $name is not set (run it through make)"
    exit 1
  fi
done
work=$EQUIV_ROOT/selftest_$EQUIV_LEVEL
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
  local name=$1 netlist=$2
  shift 2
  make --no-print-directory equiv-run LEVEL="$EQUIV_LEVEL" EQUIV_NETLIST="$netlist" \
    EQUIV_OUT="$work/$name" "$@" >"$work/$name.log" 2>&1
}

expect_failure() {
  local name=$1 message=$2
  shift 2
  if run "$name" "$@"; then
    echo "selftest FAIL: $name passed"
    status=1
  elif ! grep -q "^EQUIV FAIL: $message" "$work/$name.log"; then
    echo "selftest FAIL: $name failed for another reason"
    tail -n 5 "$work/$name.log"
    status=1
  else
    echo "selftest: $name fails: $(grep -m 1 "^EQUIV FAIL" "$work/$name.log")"
  fi
}

# ---------------------------------------------------------------- changed gate
if ! python3 tests/equiv/change_gate.py "$EQUIV_SOURCE" "$work/changed.v" --top "$EQUIV_LEVEL" \
    --skip-output scan_out >"$work/changed_gate.txt"; then
  echo "selftest FAIL: no gate could be changed"
  cat "$work/changed_gate.txt"
  exit 1
fi
cat "$work/changed_gate.txt"
expect_failure changed "not equivalent" "$work/changed.v"

# ---------------------------------------------------------------- no answer
# The unchanged netlist with a budget of 2 s must end undecided, not pass
expect_failure budget "undecided" "$EQUIV_SOURCE" EQUIV_WALL_S=2

# ---------------------------------------------------------------- bad inputs
expect_failure missing "netlist not found" "$work/missing.v"
head -n 40 "$EQUIV_SOURCE" >"$work/short.v"
if run short "$work/short.v" || ! grep -q "EQUIV FAIL" "$work/short.log"; then
  echo "selftest FAIL: a netlist cut short did not fail"
  status=1
else
  echo "selftest: short fails: $(grep -m 1 "EQUIV FAIL" "$work/short.log")"
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: a changed gate, an undecided run and unreadable inputs fail"
fi
exit "$status"
