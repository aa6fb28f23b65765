#!/usr/bin/env bash
# Heap unit testbench
set -euo pipefail

cd "$(dirname "$0")/.."
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=build/heap/unit
seed=${1:-1}
mkdir -p "$work"

# Build the bench with the kit's functional SRAM models
echo "heap unit: building in $work"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  +define+FUNCTIONAL \
  --top-module tkx_heap_tb \
  --Mdir "$work/obj" -o tkx_heap_tb \
  rtl/tkx_pkg.sv \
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
  tb/unit/tkx_heap_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

# Run it from random memory and register contents
echo "heap unit: running seed $seed"
"$work/obj/tkx_heap_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
  | tee "$work/run.log"

# Pass only on a verdict of UNIT PASS
verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != "UNIT PASS" ]; then
  echo "heap unit: failed, see $work/run.log"
  exit 1
fi
