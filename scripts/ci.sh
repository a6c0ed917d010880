#!/bin/bash
# the checks that run on every landing; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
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
    tail -n 30 "$log"
  fi
}

# a partial signoff run passes when its verdict is PARTIAL or OPEN
signoff_partial() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" --out "$folder" "$@" | tee "$folder.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -n 1 "$folder.txt" | grep -Eq "^SIGNOFF (PARTIAL|OPEN)"
}

step lock signoff lock

# synthesis of every level runs beside the benches
make ci-synth NUM_CORES=4 >"$out/synthesis.log" 2>&1 &
synthesis=$!

# the top level's draw of mutants spans every module of the design
step function_birjand_eq signoff_partial signoff/birjand_eq.toml "$out/function_birjand_eq" --only lock,design,bench,coverage,mutants -j 8
step function_eq_lane signoff_partial signoff/eq_lane.toml "$out/function_eq_lane" --only lock,design,bench,coverage -j 4
step four_state make four-state
step unit_config env BUILD="$out/unit_config" tb/unit/config/run.sh
step unit_eq_tracker sh tb/unit/eq_tracker/run.sh "$out/unit_eq_tracker"
step layout_check_cases tests/cases/check_layout/run.sh
step function_eq_tracker signoff_partial signoff/eq_tracker.toml "$out/function_eq_tracker" --only lock,design,bench,coverage -j 4

step synthesis wait "$synthesis"
step place_eq_lane make ci-place LEVEL=eq_lane NUM_CORES=8
step early_eq_lane signoff_partial signoff/eq_lane.toml "$out/early_eq_lane" --early build/eq_lane/5_place.odb -j 4
step early_eq_tracker signoff_partial signoff/eq_tracker.toml "$out/early_eq_tracker" --early build/eq_tracker/synth.v -j 4
step early_birjand_eq signoff_partial signoff/birjand_eq.toml "$out/early_birjand_eq" --early build/birjand_eq/synth.v -j 4

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
