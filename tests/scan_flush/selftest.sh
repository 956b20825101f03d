#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the scan flush on planted chain faults
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

if [ -z "${CHECKS_DIR:-}" ]; then
  echo "selftest FAIL: CHECKS_DIR is not set (run it through make)"
  exit 1
fi
work=$CHECKS_DIR/scan_flush/selftest
rm -rf "$work"
mkdir -p "$work"
status=0

flush() {
  local name=$1 level=$2 netlist=$3 chains=$4 bank_netlist=$5 bank_chains=$6
  make --no-print-directory scan-flush-run FLUSH_LEVEL="$level" FLUSH_NETLIST="$netlist" \
    FLUSH_CHAINS="$chains" FLUSH_OUT="$work/$name" FLUSH_BANK_NETLIST="$bank_netlist" \
    FLUSH_BANK_CHAINS="$bank_chains" >"$work/$name.log" 2>&1
}

# ---------------------------------------------------------------- planted faults
while read -r level chain flop fault; do
  case "$level" in ''|'#'*) continue ;; esac
  name="${level}_${chain}_${fault}"
  netlist=$CHECKS_DIR/$level/stitched.v
  chains=$CHECKS_DIR/$level/scan_chains.txt
  bank_netlist=
  bank_chains=
  if [ "$level" = jdir_top ]; then
    bank_netlist=$CHECKS_DIR/jdir_bank/stitched.v
    bank_chains=$CHECKS_DIR/jdir_bank/scan_chains.txt
  fi

  case "$fault" in
    open|skip)
      if [ "$level" = jdir_top ] && [ "$chain" -ge 16 ]; then
        target=bank_netlist
        source=$bank_netlist
        local_chain=$(( (chain - 16) % 12 ))
      else
        target=netlist
        source=$netlist
        local_chain=$chain
      fi
      if ! python3 tests/scan_flush/break_chain.py "$source" "$work/$name.v" \
           --chain "$local_chain" --flop "$flop" --fault "$fault" >"$work/$name.break.log" 2>&1; then
        echo "selftest FAIL: $name could not be planted"
        cat "$work/$name.break.log"
        status=1
        continue
      fi
      printf -v "$target" '%s' "$work/$name.v"
      ;;
    record)
      awk -v chain="$chain" 'NR > 1 && ($1 == chain || $1 == chain + 1) {
          $2 += ($1 == chain) ? -1 : 1; $4 = ($2 % 2) ? "yes" : "no" } { print }' \
        "$chains" >"$work/$name.txt"
      chains=$work/$name.txt
      ;;
    *)
      echo "selftest FAIL: unknown fault $fault"
      status=1
      continue
      ;;
  esac

  if flush "$name" "$level" "$netlist" "$chains" "$bank_netlist" "$bank_chains"; then
    echo "selftest FAIL: $name passed"
    status=1
  elif ! grep -Eq "^chain +$chain .* [1-9][0-9]* mismatches" "$work/$name.log"; then
    echo "selftest FAIL: $name failed for another reason"
    tail -5 "$work/$name.log"
    status=1
  else
    echo "selftest: $name fails as planted ($(grep -c ' [1-9][0-9]* mismatches' "$work/$name.log") chains)"
  fi
done < tests/cases/scan_flush_faults.txt

# ---------------------------------------------------------------- unreadable inputs
if flush missing jdir_bank "$work/missing.v" "$CHECKS_DIR/jdir_bank/scan_chains.txt" "" "" \
   || ! grep -q "SCAN FLUSH FAIL: netlist not found" "$work/missing.log"; then
  echo "selftest FAIL: a missing netlist did not fail"
  status=1
fi
head -n 4 "$CHECKS_DIR/jdir_bank/scan_chains.txt" >"$work/short_chains.txt"
if flush short jdir_bank "$CHECKS_DIR/jdir_bank/stitched.v" "$work/short_chains.txt" "" "" \
   || ! grep -q "SCAN FLUSH FAIL: .*3 chains recorded, 12 expected" "$work/short.log"; then
  echo "selftest FAIL: a chain record cut short did not fail"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: every planted fault and unreadable input fails"
fi
exit "$status"
