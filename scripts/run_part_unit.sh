#!/usr/bin/env bash
# Partition unit testbench
set -euo pipefail

cd "$(dirname "$0")/.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/part/unit
seed=${1:-1}
mkdir -p "$work"

# Build the bench with the kit's functional SRAM models and a clock gate model
echo "part unit: building in $work"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  +define+FUNCTIONAL --timescale 1ns/1ps \
  --top-module tkx_part_tb \
  --Mdir "$work/obj" -o tkx_part_tb \
  rtl/tkx_pkg.sv \
  rtl/tkx_reset_pipe.sv \
  rtl/tkx_clock_gate.sv \
  rtl/tkx_part_ingress.sv \
  rtl/tkx_part_tile_store.sv \
  rtl/tkx_part_pair_test.sv \
  rtl/tkx_part_judgement.sv \
  rtl/tkx_part_survivor_slots.sv \
  rtl/tkx_part_drain_control.sv \
  rtl/tkx_part.sv \
  rtl/tkx_heap_select.sv \
  rtl/tkx_heap_bank.sv \
  rtl/tkx_heap.sv \
  rtl/tkx_sram_64x64.sv \
  rtl/tkx_sram_256x64.sv \
  rtl/tkx_sram_512x64.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  tb/unit/tkx_part_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

# Run it from random register contents, so that a missing reset shows
echo "part unit: running seed $seed"
"$work/obj/tkx_part_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
  | tee "$work/run.log"

# Pass only on a clean count
if ! grep -qE '^part_unit: [0-9]+ passed, 0 failed$' "$work/run.log"; then
  echo "part unit: failed, see $work/run.log"
  exit 1
fi
