#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/merge/unit}
threads=${THREADS:-2}
cd "$root" || exit 1

# MERGE may name another source of eq_top_merge
merge=${MERGE:-rtl/eq_top_merge.sv}
bench=tb/unit/merge/eq_top_merge_tb.sv
for file in "$merge" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    echo "UNIT FAIL"
    exit 1
  fi
done

mkdir -p "$build"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module eq_top_merge_tb --Mdir "$build/obj" -o eq_top_merge_tb \
    "$merge" "$bench" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

failed=0
for run in "isolated 1" "stream 2" "stream 3"; do
  set -- $run
  log=$build/$1_$2.log
  timeout 300 "$build/obj/eq_top_merge_tb" +mode="$1" +seed="$2" > "$log" 2>&1
  status=$?
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "pass  $1 seed $2"
  else
    echo "FAIL  $1 seed $2  (exit $status, log $log)"
    failed=1
  fi
  grep -E "^(mode|error|FIGURE)|Assertion" "$log" | head -6 | sed 's/^/      /'
done

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
