#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lane_ctl/unit}
threads=${THREADS:-2}
plusargs=${PLUSARGS:-}
cd "$root" || exit 1

# DATAPATH may name other sources for eq_lane_datapath
if [ -z "${DATAPATH:-}" ]; then
  DATAPATH="rtl/eq_lane_datapath.sv rtl/eq_wiener_interp.sv rtl/eq_update_engine.sv
    rtl/eq_final_stage.sv rtl/eq_reciprocal.sv rtl/eq_cmac.sv $(ls rtl/eq_ue_*.sv 2>/dev/null)"
fi

lane_rtl="rtl/eq_lane.sv rtl/eq_pilot_store.sv rtl/eq_cov_store.sv rtl/eq_coef_buffer.sv
  rtl/eq_data_buffer.sv rtl/eq_result_buffer.sv rtl/eq_lane_control.sv rtl/eq_clock_gate.sv
  rtl/eq_sram_256x128.sv rtl/eq_sram_256x32.sv rtl/eq_sram_64x256.sv"
models="tb/models/fakeram7_64x256.sv tb/unit/eq_lane/models/fakeram_256x128.sv
  tb/unit/eq_lane/models/fakeram7_256x32.sv tb/unit/eq_lane/models/ICGx2_ASAP7_75t_L.sv"

for file in $lane_rtl $DATAPATH $models tb/unit/eq_lane/eq_lane_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    echo "UNIT FAIL"
    exit 1
  fi
done

mkdir -p "$build"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module eq_lane_tb --Mdir "$build/obj" -o eq_lane_tb \
    $lane_rtl $DATAPATH $models tb/unit/eq_lane/eq_lane_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "UNIT FAIL"
  exit 1
fi

failed=0
run() {
  name=$1
  shift
  start=$(date +%s)
  timeout 600 "$build/obj/eq_lane_tb" "$@" $plusargs > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E "ERROR|BENCH FAIL|Assertion failed|%Error" "$build/$name.log"; then
    echo "pass  $name  ${seconds} s"
    grep -E "^(lane|waits|reset at)" "$build/$name.log" | sed 's/^/      /'
  else
    echo "FAIL  $name  ${seconds} s  (exit $status, log $build/$name.log)"
    grep -E "ERROR|Assertion|%Error" "$build/$name.log" | head -5
    failed=1
  fi
}

run flow_lane0 +test=flow +lane=0 +slots=2 +seed=1
run flow_lane1 +test=flow +lane=1 +slots=2 +seed=2
run reset_lane2 +test=reset +lane=2 +seed=3
run backpressure_lane3 +test=backpressure +lane=3 +slots=1 +pop=4 +gap=60 +seed=4 +rewrite

if [ $failed -ne 0 ]; then
  echo "UNIT FAIL"
  exit 1
fi
echo "UNIT PASS"
