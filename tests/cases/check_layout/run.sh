#!/bin/sh
# scripts/check_layout.py on the hand-written top-level layouts of this folder
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/check_layout
cd "$root" || exit 1

failed=0
expect() {
  want=$1
  name=$2
  shift 2
  python3 scripts/check_layout.py birjand_eq --lefs "$cases/partitions.lef" "$@" > /dev/null 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then
    echo "pass  $name (exit $got)"
  else
    echo "FAIL  $name (exit $got, expected $want)"
    failed=1
  fi
}

expect 0 keepout_west_strip --def "$cases/keepout_west_strip.def"
expect 1 keepout_east_strip --def "$cases/keepout_east_strip.def"
expect 1 keepout_wire_east_strip --def "$cases/keepout_wire_east_strip.def"
expect 1 clock_pin_off --def "$cases/clock_pin_off.def"
expect 1 floorplan_no_keep_out --def "$cases/keepout_west_strip.def" \
  --floorplan "$cases/floorplan_no_keep_out.tcl"

if [ "$failed" -ne 0 ]; then
  echo "CASES FAIL"
  exit 1
fi
echo "CASES PASS"
