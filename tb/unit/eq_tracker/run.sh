#!/bin/sh
# unit testbench of eq_tracker against model/tracker.py
# usage: tb/unit/eq_tracker/run.sh [BUILD_FOLDER]   (from the repository root)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/tracker/unit}
mkdir -p "$build"
bench=$root/tb/unit/eq_tracker

python3 "$root/model/tracker.py" --selftest

python3 "$bench/generate.py" "$build/base" --slots 3 --seed 5
python3 "$bench/generate.py" "$build/freeze" --slots 3 --seed 9 --theta 0.12 --beta -0.6 \
  --freeze-slot 2 --regularization 128,64,512
python3 "$bench/generate.py" "$build/fast" --slots 2 --seed 11 --theta 0.363 --beta 0.0

status=0
for case in base:0 base:40 freeze:25 fast:10; do
  name=${case%%:*}
  gaps=${case##*:}
  out=$build/obj_$name
  verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module eq_tracker_tb -I"$build/$name" -Mdir "$out" \
    "$root"/rtl/eq_tracker.sv "$root"/rtl/eq_trk_*.sv "$root/rtl/eq_reciprocal.sv" \
    "$root/rtl/eq_sram_256x128.sv" "$root/rtl/eq_clock_gate.sv" "$bench/fakeram_256x128.sv" \
    "$bench/ICGx2_ASAP7_75t_L.sv" "$bench/eq_tracker_tb.sv" \
    > "$out.build.log" 2>&1 || { echo "FAIL build $name (see $out.build.log)"; status=1; continue; }
  log=$build/$name.gaps$gaps.log
  "$out/Veq_tracker_tb" +cases="$build/$name" +gaps="$gaps" > "$log" 2>&1 || true
  grep -E "FIGURE|BENCH" "$log" | sed "s/^/$name gaps $gaps: /"
  if ! grep -q "^BENCH PASS" "$log" || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "FAIL $name gaps $gaps (see $log)"
    status=1
  fi
done
[ $status -eq 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
exit $status
