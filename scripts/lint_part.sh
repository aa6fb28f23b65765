#!/usr/bin/env bash
# Partition lint and Yosys read check
set -euo pipefail

cd "$(dirname "$0")/.."
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=build/part/lint
mkdir -p "$work"

part_sources=(
  rtl/tkx_pkg.sv
  rtl/tkx_reset_pipe.sv
  rtl/tkx_clock_gate.sv
  rtl/tkx_part_ingress.sv
  rtl/tkx_part_tile_store.sv
  rtl/tkx_part_pair_test.sv
  rtl/tkx_part_judgement.sv
  rtl/tkx_part_survivor_slots.sv
  rtl/tkx_part_drain_control.sv
  rtl/tkx_part.sv
)
heap_sources=(
  rtl/tkx_heap_select.sv
  rtl/tkx_heap_bank.sv
  rtl/tkx_heap.sv
  rtl/tkx_sram_64x64.sv
  rtl/tkx_sram_256x64.sv
  rtl/tkx_sram_512x64.sv
)

# Lint with every warning on, waivers in lint_part.vlt
echo "lint_part: verilator -Wall"
verilator --lint-only -Wall +define+FUNCTIONAL --top-module tkx_part \
  scripts/lint_part.vlt \
  "${part_sources[@]}" "${heap_sources[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  tb/models/sg13g2_slgcp_1.v \
  2>&1 | tee "$work/verilator.log"

# Read into Yosys with the macros and the clock gate cell as liberty blackboxes
echo "lint_part: yosys read_slang, hierarchy, proc, check"
yosys -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_slang ${part_sources[*]} ${heap_sources[*]}
  hierarchy -check -top tkx_part
  proc
  check -assert
"
echo "lint_part: clean"
