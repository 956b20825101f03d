#!/usr/bin/env bash
# ============================================================================
# check_shares.selftest.sh : the share check on its own cases
# ============================================================================
set -u
cd "$(dirname "$0")/.."

if [ -z "${KIT_LEFS:-}" ]; then
  echo "selftest FAIL: KIT_LEFS is not set (run it through make)"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

lefs=()
for lef in $KIT_LEFS; do
  lefs+=(--lef "$lef")
done

check() {
  python3 tests/check_shares.py case --def "$1" "${lefs[@]}" >"$2" 2>&1
}

# The bad case has 3 of 8 cells SLVT and two hold buffers over 7% of the area
if check tests/cases/shares_bad.def "$work/bad.log"; then
  echo "selftest FAIL: the bad case passed"
  status=1
fi
for item in slvt hold; do
  if ! grep -q "^FAIL  $item " "$work/bad.log"; then
    echo "selftest FAIL: the bad case did not fail $item"
    status=1
  fi
done

# At exactly 25% SLVT and one hold buffer (5.4%) the case must pass
sed -e 's/- u_nand1 NAND2xp5_ASAP7_75t_SL/- u_nand1 NAND2xp5_ASAP7_75t_R/' -e 's/- hold1 /- u_buf0 /' \
  tests/cases/shares_bad.def >"$work/good.def"
if ! check "$work/good.def" "$work/good.log"; then
  echo "selftest FAIL: the good case failed"
  cat "$work/good.log"
  status=1
fi

# Fillers and decaps of the final layout are no cells: with twenty SLVT ones
# added, the good case must still pass
awk '/^COMPONENTS/ { $2 += 20; print; for (i = 0; i < 10; i++) {
       printf "    - FILLER_%d FILLER_ASAP7_75t_SL + PLACED ( %d 2160 ) N ;\n", i, 1000 * i
       printf "    - DECAP_%d DECAPx1_ASAP7_75t_SL + PLACED ( %d 3240 ) N ;\n", i, 1000 * i }
       next } { print }' "$work/good.def" >"$work/filled.def"
if ! check "$work/filled.def" "$work/filled.log" || ! grep -q "^PASS  slvt  2 of 8 cells" "$work/filled.log"; then
  echo "selftest FAIL: fillers or decaps counted as cells"
  cat "$work/filled.log"
  status=1
fi

# A hold name on a cell that is no buffer, a master without LEF, a missing
# file and a DEF cut short must fail too
sed 's/- hold2 HB1xp67_ASAP7_75t_L/- hold2 NAND2xp5_ASAP7_75t_L/' tests/cases/shares_bad.def >"$work/named.def"
if check "$work/named.def" "$work/named.log" || ! grep -q "SHARES FAIL: .*named as a hold buffer" "$work/named.log"; then
  echo "selftest FAIL: a hold name on a NAND did not fail"
  status=1
fi
sed 's/NAND2xp5_ASAP7_75t_R/NAND2xp5_UNKNOWN/' tests/cases/shares_bad.def >"$work/unknown.def"
if check "$work/unknown.def" "$work/unknown.log" || ! grep -q "SHARES FAIL: no LEF" "$work/unknown.log"; then
  echo "selftest FAIL: a master without LEF did not fail"
  status=1
fi
if check "$work/missing.def" "$work/missing.log" || ! grep -q "SHARES FAIL: DEF not found" "$work/missing.log"; then
  echo "selftest FAIL: a missing DEF did not fail"
  status=1
fi
head -n 12 tests/cases/shares_bad.def >"$work/short.def"
if check "$work/short.def" "$work/short.log" || ! grep -q "SHARES FAIL: .*COMPONENTS" "$work/short.log"; then
  echo "selftest FAIL: a DEF cut short did not fail"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "selftest PASS: every planted fault and unreadable input fails"
fi
exit "$status"
