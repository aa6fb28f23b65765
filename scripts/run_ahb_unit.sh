#!/usr/bin/env bash
# AHB slave and handshake unit testbench
set -euo pipefail

cd "$(dirname "$0")/.."
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=build/top/ahb_unit
mkdir -p "$work"

# Build the bench with the kit's model of the clock gate cell
echo "ahb unit: building in $work"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module tkx_ahb_tb \
  --Mdir "$work/obj" -o tkx_ahb_tb \
  rtl/tkx_pkg.sv \
  rtl/tkx_sync.sv \
  rtl/tkx_reset_sync.sv \
  rtl/tkx_reset_pipe.sv \
  rtl/tkx_clock_gate.sv \
  rtl/tkx_ahb_slave.sv \
  rtl/tkx_counter.sv \
  rtl/tkx_core_registers.sv \
  tb/unit/tkx_ahb_tb.sv \
  -v "$cells/sg13g2_stdcell.v" \
  -v "$cells/sg13g2_udp.v" \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

# Run it and keep the log
echo "ahb unit: running"
"$work/obj/tkx_ahb_tb" +verilator+quiet | tee "$work/run.log"

# Pass only on a verdict of UNIT PASS
verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != "UNIT PASS" ]; then
  echo "ahb unit: failed, see $work/run.log"
  exit 1
fi
