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
    tail -n 25 "$log"
  fi
}

# signoff prints SIGNOFF PARTIAL for a partial run that found nothing open or failing
signoff_only() {
  local config=$1
  local folder=$2
  shift 2
  signoff run "$config" --out "$folder" "$@" | tee "$folder.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -n 1 "$folder.txt" | grep -Eq "^SIGNOFF (PARTIAL|OPEN|PASS)"
}

step lock signoff lock

# layouts run in the background while the benches run
make -j 1 ci-synth NUM_CORES=4 >"$out/ci-synth.log" 2>&1 &
synth_pid=$!

for level in birjand_eq eq_lane eq_tracker; do
  step "function_$level" signoff_only "signoff/$level.toml" "$out/function_$level" --only lock,design,bench,mutants -j 4
done

step synthesis wait "$synth_pid"
step place_eq_lane make ci-place LEVEL=eq_lane NUM_CORES=8
step layout_check_eq_lane "$PYTHON_EXE" scripts/check_layout.py eq_lane --def build/eq_lane/5_place.def
step early_eq_lane signoff_only signoff/eq_lane.toml "$out/early_eq_lane" --early build/eq_lane/5_place.odb -j 4
step early_eq_tracker signoff_only signoff/eq_tracker.toml "$out/early_eq_tracker" --early build/eq_tracker/synth.v -j 4
step early_birjand_eq signoff_only signoff/birjand_eq.toml "$out/early_birjand_eq" --early build/birjand_eq/synth.v -j 4

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
