#!/usr/bin/env bash
# Full-slot run of the top-level testbench, outside the signoff runs.
# Usage, from the repository root: scripts/run_slot.sh [plusargs...]
# With no arguments it runs +test=slot: two whole slots compared with the
# model, and each slot's first and last result word against the slot budget.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/slot
threads=${THREADS:-3}
mkdir -p "$build"

for tool in verilator python3 make; do
  command -v "$tool" >/dev/null || { echo "run_slot: $tool not found"; exit 2; }
done
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
for model in fakeram_256x128.v fakeram7_256x32.v; do
  [ -f "$kit/$model" ] || { echo "run_slot: $kit/$model not found"; exit 2; }
done

# kit RAM models, with the write corrected: they OR new data into the old word
for model in fakeram_256x128.v fakeram7_256x32.v; do
  sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' "$kit/$model" > "$build/$model"
done

# the two kit cells that the RTL instantiates
cat > "$build/cells.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_latch;
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & open_latch;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule
EOF

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing -j "$threads" --timescale 1ns/1ps -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique \
  --top-module birjand_eq_tb --Mdir "$build/obj" -o bench \
  "$build/cells.sv" "$build/fakeram_256x128.v" "$build/fakeram7_256x32.v" tb/models/fakeram7_64x256.sv \
  "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 2; }

args=("$@")
[ ${#args[@]} -gt 0 ] || args=(+test=slot)
log="$build/run.log"
start=$(date +%s)
"$build/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns=1.01725 > "$log" 2>&1 || true
echo "run_slot: ${args[*]} took $(( $(date +%s) - start )) s, log $log"
grep -E "^(error|FIGURE|slot|test|BENCH)" "$log" | tail -40
last=$(grep -vE '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -1)
[ "$last" = "BENCH PASS" ]
