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

# strong WIENER_NOISE and strong residuals, one slot each
python3 "$bench/generate.py" "$build/noise31000" --slots 1 --seed 21 --theta 0.2 --beta 0.5 \
  --wiener-noise 31000
python3 "$bench/generate.py" "$build/noise40000" --slots 1 --seed 22 --theta 0.1 --beta -0.8 \
  --wiener-noise 40000
python3 "$bench/generate.py" "$build/noise65535" --slots 1 --seed 23 --theta 0.3 --beta 0.8 \
  --wiener-noise 65535
python3 "$bench/generate.py" "$build/clipped64" --slots 1 --seed 24 --theta 0.25 --beta -0.3 \
  --regularization 64 --residual-levels 10.5,11.5 --residual-clip 2047
python3 "$bench/generate.py" "$build/strong64" --slots 1 --seed 25 --theta 0.15 --beta 0.6 \
  --regularization 64 --residual-levels 10.5,15.5
python3 "$bench/generate.py" "$build/strong128" --slots 1 --seed 26 --theta 0.3 --beta -0.7 \
  --regularization 128 --residual-levels 10.5,15.5

# the residuals of a block share one interferer, so that the projections
# cancel and the coefficients' lower parts move the result
python3 "$bench/generate.py" "$build/aligned64" --slots 1 --seed 27 --theta 0.2 --beta -0.4 \
  --regularization 64 --residual-kind aligned

# Runs that fail a bound with today's RTL, each a listed miss in
# signoff/pending. Such a run still prints FAIL and its figures; a listed
# run that passes fails the script, so that the list is kept true.
misses=""

# cases with the same sizes share one build; base without gaps also holds
# symbol 0 to 692 cycles after the slot's last pilot word
status=0
built=""
for case in base:0:692 base:40 freeze:25 fast:10 noise31000:0 noise40000:20 noise65535:0 \
    clipped64:0 strong64:20 strong128:0 aligned64:0; do
  name=${case%%:*}
  gaps=${case#*:}
  latency=0
  case $gaps in *:*) latency=${gaps#*:}; gaps=${gaps%%:*} ;; esac
  sizes=$(cksum < "$build/$name/sizes.vh" | cut -d' ' -f1)
  out=$build/obj_$sizes
  case " $built " in
    *" $sizes "*) ;;
    *)
      verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
        --top-module eq_tracker_tb -I"$build/$name" -Mdir "$out" \
        "$root"/rtl/eq_tracker.sv "$root"/rtl/eq_trk_*.sv "$root/rtl/eq_reciprocal.sv" \
        "$root/rtl/eq_sram_256x128.sv" "$root/rtl/eq_clock_gate.sv" "$bench/fakeram_256x128.sv" \
        "$bench/ICGx2_ASAP7_75t_L.sv" "$bench/eq_tracker_tb.sv" \
        > "$out.build.log" 2>&1 || { echo "FAIL build $name (see $out.build.log)"; status=1; continue; }
      built="$built $sizes"
      ;;
  esac
  log=$build/$name.gaps$gaps.log
  "$out/Veq_tracker_tb" +cases="$build/$name" +gaps="$gaps" +latency_max="$latency" > "$log" 2>&1 || true
  grep -E "FIGURE|ACCURACY|LATENCY|BENCH" "$log" | sed "s/^/$name gaps $gaps: /"
  listed=0
  case " $misses " in *" $name "*) listed=1 ;; esac
  if ! grep -q "^BENCH PASS" "$log" || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    if [ $listed -eq 1 ] && grep -q "blocks off by more than" "$log" \
        && ! grep -q -e "%Error" -e "against the floating-point solve" -e "watchdog" -e "^LATENCY" "$log"; then
      echo "FAIL $name gaps $gaps, a listed miss (see $log)"
    else
      echo "FAIL $name gaps $gaps (see $log)"
      status=1
    fi
  elif [ $listed -eq 1 ]; then
    echo "FAIL $name gaps $gaps passes but is listed as a miss"
    status=1
  fi
done
[ $status -eq 0 ] && echo "UNIT PASS" || echo "UNIT FAIL"
exit $status
