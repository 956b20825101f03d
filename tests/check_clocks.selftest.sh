#!/usr/bin/env bash
# ============================================================================
# check_clocks.selftest.sh : the clock check on the partition and bad cases
# ============================================================================
set -u
cd "$(dirname "$0")/.."

for name in CLOCKS_RUN CLOCKS_LEVEL CLOCKS_INPUT CLOCKS_WORK LIB_FILES FF_LIB_FILES TECH_LEF SC_LEFS PLATFORM_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "selftest FAIL: $name is not set (run it through make)"
    exit 1
  fi
done
if [ ! -s "$CLOCKS_INPUT" ]; then
  echo "selftest FAIL: no database at $CLOCKS_INPUT"
  exit 1
fi

mkdir -p "$CLOCKS_WORK"
work=$(mktemp -d "$CLOCKS_WORK/selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT

# check <database> <log> [corner] [SDC folder]
check() {
  local libs=$LIB_FILES
  if [ "${3:-SS}" = FF ]; then
    libs=$FF_LIB_FILES
  fi
  CHECK_LEVEL=$CLOCKS_LEVEL CHECK_CORNER=${3:-SS} CHECK_INPUT=$1 CHECK_SDC_DIR=${4:-} LIB_FILES=$libs \
    $CLOCKS_RUN tests/check_clocks.tcl >"$2" 2>&1
}

# expect <log> <pattern> <what failed to show>
expect() {
  if ! grep -q -- "$2" "$1"; then
    echo "selftest FAIL: $3"
    grep "CLOCKS" "$1" | tail -5
    exit 1
  fi
}

# ---------------------------------------------------------------- top
# The top may miss a limit of its own, so its cases are judged by the lines
# that they change: the last stagger step at FF, its derated gap at SS and
# the head-latch margin.
if [ "$CLOCKS_LEVEL" = jdir_top ]; then
  check "$CLOCKS_INPUT" "$work/good.log" FF
  expect "$work/good.log" "^CLOCKS PASS stagger FF, group 4 after group 3" "the last stagger step fails on the routed top"

  CASE_INPUT=$CLOCKS_INPUT CASE_OUTPUT=$work/fast.odb \
    $CLOCKS_RUN tests/cases/clocks_fast_step.tcl >"$work/fast_case.log" 2>&1
  if [ ! -s "$work/fast.odb" ]; then
    echo "selftest FAIL: the fast step case could not be made"
    tail -5 "$work/fast_case.log"
    exit 1
  fi
  if check "$work/fast.odb" "$work/fast.log" FF; then
    echo "selftest FAIL: the check passed a top with the last stagger step on LVT cells"
    exit 1
  fi
  # With 24 cells a step the fast step keeps its gap over 200 ps at FF
  # and misses it with the derate.
  expect "$work/fast.log" "^CLOCKS FAIL stagger derated FF, group 4 after group 3" "the fast step failed for another reason"
  rm -f "$work/fast.odb"

  # A limit halfway between the last step's gap and its derated gap must
  # fail the derated line alone.
  check "$CLOCKS_INPUT" "$work/good_ss.log" SS
  step="group 4 after group 3"
  expect "$work/good_ss.log" "^CLOCKS PASS stagger derated SS, $step" "the derated last stagger step fails at SS on the routed top"
  gap=$(sed -n "s/^CLOCKS PASS stagger SS, $step: \([0-9.]*\) ps.*/\1/p" "$work/good_ss.log")
  derated=$(sed -n "s/^CLOCKS PASS stagger derated SS, $step: \([0-9.]*\) ps.*/\1/p" "$work/good_ss.log")
  if [ -z "$gap" ] || [ -z "$derated" ]; then
    echo "selftest FAIL: no gap or derated gap of the last stagger step at SS"
    exit 1
  fi
  halfway=$(awk -v gap="$gap" -v derated="$derated" 'BEGIN { printf "%.1f", (gap + derated) / 2 }')
  CLOCKS_STAGGER=$halfway check "$CLOCKS_INPUT" "$work/derated.log" SS
  expect "$work/derated.log" "^CLOCKS PASS stagger SS, $step" "the last stagger step failed a limit of $halfway ps"
  expect "$work/derated.log" "^CLOCKS FAIL stagger derated SS, $step" "the derated last stagger step passed a limit of $halfway ps"

  CLOCKS_HEAD_MARGIN=5000 check "$CLOCKS_INPUT" "$work/head.log" SS
  expect "$work/head.log" "^CLOCKS FAIL head-latch margin SS" "a head-latch margin of 5 ns did not fail"

  grep -h "stagger FF, group 4\|stagger derated FF, group 4" "$work/good.log" "$work/fast.log"
  grep -h "^limit\|stagger SS, group 4\|stagger derated SS, group 4" "$work/derated.log"
  grep -h "head-latch" "$work/head.log"
  echo "selftest PASS: the fast stagger step, a limit of $halfway ps on the derated last step and a 5 ns head-latch margin fail"
  exit 0
fi

# ---------------------------------------------------------------- routed partition
check "$CLOCKS_INPUT" "$work/good.log"
expect "$work/good.log" "^CLOCKS PASS skew func SS" "the skew of the routed partition fails"

# ---------------------------------------------------------------- slow branch
CASE_INPUT=$CLOCKS_INPUT CASE_OUTPUT=$work/slow.odb \
  $CLOCKS_RUN tests/cases/clocks_slow_branch.tcl >"$work/slow_case.log" 2>&1
if [ ! -s "$work/slow.odb" ]; then
  echo "selftest FAIL: the slow branch case could not be made"
  tail -5 "$work/slow_case.log"
  exit 1
fi
# The slow branch may stay within 60 ps (60.0 ps on the partition of the
# die of 1.60:1), so the limit is set halfway between the two skews, which
# the routed partition must meet and the slow branch must miss.
check "$work/slow.odb" "$work/slow.log"
good_skew=$(sed -n 's/^CLOCKS PASS skew func SS, own tree from clk: \([0-9.]*\) ps.*/\1/p' "$work/good.log")
slow_skew=$(sed -n 's/^CLOCKS [A-Z]* skew func SS, own tree from clk: \([0-9.]*\) ps.*/\1/p' "$work/slow.log")
if [ -z "$good_skew" ] || [ -z "$slow_skew" ]; then
  echo "selftest FAIL: no partition skew in the logs"
  exit 1
fi
limit=$(awk -v good="$good_skew" -v slow="$slow_skew" 'BEGIN { printf "%.1f", (good + slow) / 2 }')
CLOCKS_GROUP_SKEW=$limit check "$CLOCKS_INPUT" "$work/good_limit.log"
expect "$work/good_limit.log" "^CLOCKS PASS skew func SS" "the routed partition failed a skew limit of $limit ps"
if CLOCKS_GROUP_SKEW=$limit check "$work/slow.odb" "$work/slow_limit.log"; then
  echo "selftest FAIL: the check passed a partition with one branch on RVT buffers ($slow_skew ps against $limit ps)"
  exit 1
fi
expect "$work/slow_limit.log" "^CLOCKS FAIL skew func SS" "the slow branch failed for another reason"
echo "slow branch: $slow_skew ps against $good_skew ps, limit $limit ps"
rm -f "$work/slow.odb"

# ---------------------------------------------------------------- moved buffer
CASE_INPUT=$CLOCKS_INPUT CASE_OUTPUT=$work/moved.odb \
  $CLOCKS_RUN tests/cases/clocks_moved_buffer.tcl >"$work/moved_case.log" 2>&1
if [ ! -s "$work/moved.odb" ]; then
  echo "selftest FAIL: the moved buffer case could not be made"
  tail -5 "$work/moved_case.log"
  exit 1
fi
if check "$work/moved.odb" "$work/moved.log"; then
  echo "selftest FAIL: the check passed a clock buffer moved off its wires"
  exit 1
fi
expect "$work/moved.log" "^CLOCKS FAIL: 2 clock nets are open or shorted" "the moved buffer failed for another reason"
rm -f "$work/moved.odb"

# ---------------------------------------------------------------- nothing to measure
if check "$work/missing.odb" "$work/missing.log"; then
  echo "selftest FAIL: the check passed without a database"
  exit 1
fi
expect "$work/missing.log" "^CLOCKS FAIL: cannot read" "a missing database failed for another reason"

if check "$CLOCKS_INPUT" "$work/no_clock.log" SS tests/cases/clocks_no_clock; then
  echo "selftest FAIL: the check passed without a clock"
  exit 1
fi
expect "$work/no_clock.log" "^CLOCKS FAIL: func.sdc defines no clock" "the SDC without a clock failed for another reason"

grep "^CLOCKS" "$work/good.log" "$work/slow.log" "$work/moved.log" | sed 's/^[^:]*\///'
echo "selftest PASS: the routed partition passes, the slow branch, the moved buffer, a missing database and a missing clock fail"
