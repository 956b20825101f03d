#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the reset simulation on RTL with a reset removed
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

if [ -z "${CHECKS_DIR:-}" ]; then
  echo "selftest FAIL: CHECKS_DIR is not set (run it through make)"
  exit 1
fi
work=$CHECKS_DIR/reset_sim/selftest
rm -rf "$work"
mkdir -p "$work"
status=0

run() {
  make --no-print-directory reset-sim-run RESET_OUT="$work/$1" RESET_RTL_ROOT="$2" \
    RESET_NETLISTS="${3:-}" >"$work/$1.log" 2>&1
}

# ---------------------------------------------------------------- removed resets
# Each patch is applied to a copy of the RTL and names the output it leaves
# unknown on its "Fails:" line.
cases=(tests/cases/reset_sim_*.patch)
if [ ! -f "${cases[0]}" ]; then
  echo "selftest FAIL: no reset_sim_*.patch in tests/cases"
  exit 1
fi
for patch in "${cases[@]}"; do
  name=$(basename "$patch" .patch)
  expected=$(sed -n 's/^Fails: //p' "$patch")
  if [ -z "$expected" ]; then
    echo "selftest FAIL: $name has no Fails: line"
    status=1
    continue
  fi
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  if ! (cd "$work/$name" && patch -p1 --quiet <"$OLDPWD/$patch") >"$work/$name.patch.log" 2>&1; then
    echo "selftest FAIL: $name no longer applies to the RTL"
    cat "$work/$name.patch.log"
    status=1
    continue
  fi
  if run "$name" "$work/$name"; then
    echo "selftest FAIL: $name passed"
    status=1
  elif ! grep -q "^$expected in" "$work/$name.log"; then
    echo "selftest FAIL: $name failed for another reason"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "selftest: $name fails with $expected"
  fi
done

# ---------------------------------------------------------------- netlist
# The synthesized tap_tdo flop with its reset pin tied inactive
netlists=$CHECKS_DIR/reset_sim/netlist
if [ ! -f "$netlists/jdir_top.v" ] || [ ! -f "$netlists/jdir_bank.v" ]; then
  echo "selftest FAIL: no netlist copies in $netlists (run check-reset-sim first)"
  status=1
else
  perl -0pe 's/(u_test_register\.tap_tdo\S*\s*\((?:(?!\);).)*?\.RESETN\()[^)]*\)/${1}1\x27b1)/s' \
    "$netlists/jdir_top.v" >"$work/tap_tdo_netlist.v"
  if cmp -s "$netlists/jdir_top.v" "$work/tap_tdo_netlist.v"; then
    echo "selftest FAIL: the tap_tdo flop's reset was not found in the netlist"
    status=1
  elif run tap_tdo_netlist "$PWD" "$work/tap_tdo_netlist.v $netlists/jdir_bank.v"; then
    echo "selftest FAIL: tap_tdo_netlist passed"
    status=1
  elif ! grep -q "^tap_tdo unknown in" "$work/tap_tdo_netlist.log"; then
    echo "selftest FAIL: tap_tdo_netlist failed for another reason"
    tail -5 "$work/tap_tdo_netlist.log"
    status=1
  else
    echo "selftest: tap_tdo_netlist fails with tap_tdo unknown"
  fi
fi

# ---------------------------------------------------------------- unreadable input
mkdir -p "$work/empty"
if run missing "$work/empty" || ! grep -q "RESET SIM FAIL: no RTL matches" "$work/missing.log"; then
  echo "selftest FAIL: a missing RTL folder did not fail"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: every removed reset and unreadable input fails"
fi
exit "$status"
