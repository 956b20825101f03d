#!/usr/bin/env bash
# ============================================================================
# check_crossgroup.selftest.sh : the stagger-group check on its own cases
# ============================================================================
set -u
cd "$(dirname "$0")/.."

for name in LIB_FILES TECH_LEF SC_LEFS; do
  if [ -z "${!name:-}" ]; then
    echo "selftest FAIL: $name is not set (run it through make)"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The cases hold kit cells alone, so the macros' views are left out.
cell_libs=$(printf '%s\n' $LIB_FILES | grep '/asap7sc7p5t_' | tr '\n' ' ')

check() {
  CHECK_LEVEL=jdir_bank CHECK_INPUT=$1 LIB_FILES=$cell_libs MACRO_LEFS= \
    openroad -no_init -no_splash -exit tests/check_crossgroup.tcl >"$2" 2>&1
}

# The bad case must fail, and name the plain flop behind req_data[1]
if check tests/cases/crossgroup_bad.v "$work/bad.log"; then
  echo "selftest FAIL: the check passed a plain flop behind req_data"
  exit 1
fi
if ! grep -q "not a scan flop: in_req_data1" "$work/bad.log"; then
  echo "selftest FAIL: the check failed on the bad case for another reason"
  tail -5 "$work/bad.log"
  exit 1
fi

# The same netlist with that flop made a scan flop must pass
sed -e 's/DFFHQNx1_ASAP7_75t_R in_req_data1 (.CLK(clk), .D(req_data_n), .QN(req_credit))/SDFHx1_ASAP7_75t_R in_req_data1 (.CLK(clk), .D(req_data_n), .SE(scan_en), .SI(scan_in), .QN(req_credit))/' \
  tests/cases/crossgroup_bad.v >"$work/good.v"
if ! grep -q "SDFHx1_ASAP7_75t_R in_req_data1" "$work/good.v"; then
  echo "selftest FAIL: the good case could not be made from the bad one"
  exit 1
fi
if ! check "$work/good.v" "$work/good.log"; then
  echo "selftest FAIL: the check failed on the good case"
  tail -5 "$work/good.log"
  exit 1
fi

echo "selftest PASS: the bad case fails, the good case passes"
