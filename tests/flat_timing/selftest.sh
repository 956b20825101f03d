#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the flat timing session on missing and unreadable inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

if [ -z "${FLAT_DIR:-}" ]; then
  echo "selftest FAIL: FLAT_DIR is not set (run it through make)"
  exit 1
fi
top_netlist=$(sed -n 's/^top netlist //p' "$FLAT_DIR/inputs.txt" 2>/dev/null)
bank_netlist=$FLAT_DIR/jdir_bank/final.v
top_spef=$FLAT_DIR/jdir_top/jdir_top.spef
bank_spef=$FLAT_DIR/jdir_bank/jdir_bank.spef
bank_lib=$FLAT_DIR/jdir_bank/jdir_bank.lib
reference=
if grep -q "^clocks propagated" "$FLAT_DIR/inputs.txt"; then
  reference=$FLAT_DIR/reference_func_ss.txt
fi
for file in "$top_netlist" "$bank_netlist" "$top_spef" "$bank_spef" ${reference:+"$reference" "$bank_lib"}; do
  if [ ! -s "$file" ]; then
    echo "selftest FAIL: '$file' not found (run make check-flat-timing first)"
    exit 1
  fi
done

work=$FLAT_DIR/selftest
rm -rf "$work"
mkdir -p "$work"
status=0

# The slack limits are off unless a case sets them
session() {
  local name=$1 top=$2 top_parasitics=$3 bank=$4 bank_parasitics=$5
  shift 5
  make --no-print-directory flat-timing-run FLAT_OUT="$work/$name" FLAT_RUN_MODE=func FLAT_RUN_CORNER=ss \
    FLAT_RUN_TOP_NETLIST="$top" FLAT_RUN_TOP_SPEF="$top_parasitics" \
    FLAT_RUN_BANK_NETLIST="$bank" FLAT_RUN_BANK_SPEF="$bank_parasitics" FLAT_RUN_REFERENCE="$reference" \
    FLAT_SETUP_LIMIT= FLAT_HOLD_LIMIT= "$@" >"$work/$name.log" 2>&1
}

# $1 name, $2 expected message, $3 the session's log, then the session
expect_failure_of() {
  local name=$1 message=$2 log=$3
  shift 3
  if "$@"; then
    echo "selftest FAIL: $name passed"
    status=1
  elif ! grep -q "FLAT TIMING FAIL: .*$message" "$log"; then
    echo "selftest FAIL: $name failed for another reason"
    tail -n 5 "$log"
    status=1
  else
    echo "selftest: $name fails: $(grep -m 1 "FLAT TIMING FAIL" "$log")"
  fi
}

expect_failure() {
  local name=$1 message=$2
  shift 2
  expect_failure_of "$name" "$message" "$work/$name/func_ss.log" session "$name" "$@"
}

reference_session() {
  local name=$1 view=$2
  make --no-print-directory flat-reference-run FLAT_OUT="$work/$name" FLAT_RUN_MODE=func FLAT_RUN_CORNER=ss \
    FLAT_RUN_TOP_NETLIST="$top_netlist" FLAT_RUN_TOP_SPEF="$top_spef" FLAT_BANK_LIB_ss="$view" \
    >"$work/$name.log" 2>&1
}

# The inputs as they are must give figures
if ! session good "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef"; then
  echo "selftest FAIL: the session on the check's own inputs failed"
  tail -n 5 "$work/good/func_ss.log"
  status=1
fi

expect_failure no_top_spef "TOP_SPEF .* is missing" "$top_netlist" "$work/missing.spef" "$bank_netlist" "$bank_spef"
expect_failure no_bank_netlist "BANK_NETLIST .* is missing" "$top_netlist" "$top_spef" "$work/missing.v" "$bank_spef"

# A cell that no Liberty holds would drop its paths unseen
sed '0,/ NAND2xp5_ASAP7_75t_R /s// NAND2xp5_UNKNOWN /' "$bank_netlist" >"$work/unknown.v"
expect_failure unknown_cell "have no Liberty" "$top_netlist" "$top_spef" "$work/unknown.v" "$bank_spef"

# A partition SPEF cut in half leaves drivers with loads and no wire
bank_lines=$(wc -l <"$bank_spef")
head -n $((bank_lines / 2)) "$bank_spef" >"$work/half.spef"
expect_failure half_spef "no parasitics\|cannot read" "$top_netlist" "$top_spef" "$bank_netlist" "$work/half.spef"

# A partition SPEF without its first net leaves that net's loads on no wire
awk '!done && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
  "$bank_spef" >"$work/one_net_less.spef"
expect_failure one_net_less "drivers with loads have no parasitics" "$top_netlist" "$top_spef" "$bank_netlist" \
  "$work/one_net_less.spef"

# Slack under a limit fails, with the figures written first
expect_failure setup_limit "setup WNS .* under the limit" "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" \
  FLAT_SETUP_LIMIT=1000
expect_failure hold_limit "hold WNS .* under the limit" "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" \
  FLAT_HOLD_LIMIT=1000
if ! grep -q "^flat func ss setup_wns" "$work/setup_limit/func_ss.log"; then
  echo "selftest FAIL: a session over its limit wrote no figures"
  status=1
fi

# A partition without a copy in the top must stop the session
sed 's/^module jdir_bank /module jdir_bank_renamed /' "$bank_netlist" >"$work/renamed.v"
expect_failure renamed "jdir_bank\|jdir_top" "$top_netlist" "$top_spef" "$work/renamed.v" "$bank_spef"

# The port budgets of the routed top count from the top's own reference pins
if [ -n "$reference" ]; then
  expect_failure no_reference "FLAT_REFERENCE .* not readable" "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" \
    FLAT_RUN_REFERENCE="$work/missing.txt"

  sed 's|^reference clk .*|reference clk u_missing_register/CLK|' "$reference" >"$work/unknown_reference.txt"
  expect_failure unknown_reference "reference pin u_missing_register/CLK of clk not found" \
    "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" FLAT_RUN_REFERENCE="$work/unknown_reference.txt"

  grep -v '^reference clk ' "$reference" >"$work/no_clk_reference.txt"
  expect_failure no_clk_reference "no reference pin of the top alone for clk" \
    "$top_netlist" "$top_spef" "$bank_netlist" "$bank_spef" FLAT_RUN_REFERENCE="$work/no_clk_reference.txt"

  # A view that is no macro would hide a flat mean in the reference session
  sed '/is_macro_cell/d' "$bank_lib" >"$work/no_macro.lib"
  expect_failure_of no_macro_view "not linked to the partition's view" "$work/no_macro_view/reference_func_ss.log" \
    reference_session no_macro_view "$work/no_macro.lib"
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: missing files, an unknown cell, a cut SPEF, slack over a limit, a missing partition" \
    "${reference:+and a missing or wrong reference pin }fail"
fi
exit "$status"
