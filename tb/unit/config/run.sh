#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/config/unit}
threads=${THREADS:-2}
cd "$root" || exit 1

# RESET and CONFIG may name other sources of eq_top_reset and eq_top_config
reset=${RESET:-rtl/eq_top_reset.sv}
config=${CONFIG:-rtl/eq_top_config.sv}
bench=tb/unit/config/eq_top_config_tb.sv
sources="rtl/eq_sync.sv rtl/eq_reset_sync.sv $reset $config rtl/eq_top_reg_port.sv
  tb/four_state/DFFASRHQNx1_ASAP7_75t_L.sv tb/eq_tb_register_host.sv $bench"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    echo "UNIT FAIL"
    exit 1
  fi
done

mkdir -p "$build"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module eq_top_config_tb --Mdir "$build/obj" -o eq_top_config_tb \
    $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

failed=0
for seed in 1 2 3; do
  log=$build/seed_$seed.log
  timeout 60 "$build/obj/eq_top_config_tb" +seed="$seed" > "$log" 2>&1
  status=$?
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "pass  seed $seed"
  else
    echo "FAIL  seed $seed  (exit $status, log $log)"
    failed=1
  fi
  grep -E "^(seed|error)" "$log" | head -6 | sed 's/^/      /'
done

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
