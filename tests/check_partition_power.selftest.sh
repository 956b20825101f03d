#!/usr/bin/env bash
# ============================================================================
# check_partition_power.selftest.sh : partition power check on bad inputs
# ============================================================================
set -u
cd "$(dirname "$0")/.."

REPORT=${1:-build/release/jdir_bank_shift/report.json}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# expect_fail <what> <arguments...>
expect_fail() {
  local what=$1
  shift
  if python3 tests/check_partition_power.py "$@" >"$work/out.log" 2>&1; then
    echo "selftest FAIL: $what passed"
    cat "$work/out.log"
    exit 1
  fi
  grep -h "^PARTITION POWER FAIL" "$work/out.log"
}

python3 tests/check_partition_power.py --report "$REPORT" || { echo "selftest FAIL: the real report fails"; exit 1; }

# The measured power 0.1 mW higher than the configuration's
python3 - "$REPORT" "$work/higher.json" <<'PY'
import json, sys
data = json.load(open(sys.argv[1]))
data["figures"]["power_mw"] += 0.1
json.dump(data, open(sys.argv[2], "w"))
PY
expect_fail "a partition power 0.1 mW off" --report "$work/higher.json"

# A report whose power check did not pass
python3 - "$REPORT" "$work/failed.json" <<'PY'
import json, sys
data = json.load(open(sys.argv[1]))
data["checks"]["power"]["status"] = "fail"
json.dump(data, open(sys.argv[2], "w"))
PY
expect_fail "a failed power check" --report "$work/failed.json"

expect_fail "a missing report" --report "$work/none.json"
echo "selftest PASS: an offset power, a failed power check and a missing report fail"
