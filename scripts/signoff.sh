#!/bin/bash
# every level to GDS, then sign-off and the project's own checks; the last
# line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-4}
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 20 "$log"
  fi
}

# a whole sign-off run passes only on SIGNOFF PASS; its verdict line is kept
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$jobs" | tee "$out/signoff_$level.txt"
  tail -n 1 "$out/signoff_$level.txt" | grep -q "^SIGNOFF PASS"
}

# layouts: partitions first, since the top level reads their views and GDS
step build_eq_lane make eq_lane-gds eq_lane-abstract NUM_CORES="$jobs"
step build_eq_tracker make eq_tracker-gds eq_tracker-abstract NUM_CORES="$jobs"
step build_birjand_eq make top-gds NUM_CORES="$jobs"

# sign-off, partitions before the top level, whose levels check reads theirs
for level in eq_lane eq_tracker birjand_eq; do
  step "signoff_$level" signoff_level "$level"
done

# the project's own checks
for level in eq_lane eq_tracker birjand_eq; do
  step "scan_shift_$level" make scan-shift LEVEL="$level" STAGE=final
done
step four_state make four-state
step flat_timing make flat-timing
step clock_report make clock-report
step shares make shares
step ir_sum make ir-sum

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
