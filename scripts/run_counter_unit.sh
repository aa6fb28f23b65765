#!/usr/bin/env bash
# Split counter unit testbench
set -euo pipefail

cd "$(dirname "$0")/.."
work=build/top/counter_unit
source=rtl/tkx_counter.sv

# With --fault, test a copy of the counter that drops the waiting carry from its count
if [[ ${1:-} == --fault ]]; then
  work=build/top/counter_unit_fault
  mkdir -p "$work"
  cp rtl/tkx_counter.sv "$work/tkx_counter.sv"
  patch -s "$work/tkx_counter.sv" tests/faults/counter_carry_dropped.patch
  source=$work/tkx_counter.sv
fi
mkdir -p "$work"

# Build the bench
echo "counter unit: building in $work"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps \
  --top-module tkx_counter_tb \
  --Mdir "$work/obj" -o tkx_counter_tb \
  "$source" tb/unit/tkx_counter_tb.sv \
  > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; exit 1; }

# Run it and keep the log
echo "counter unit: running"
"$work/obj/tkx_counter_tb" +verilator+quiet | tee "$work/run.log"
verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)

# A faulty counter must fail
if [[ $work == *_fault ]]; then
  if [[ $verdict == "UNIT FAIL" ]]; then
    echo "counter unit: the faulty counter failed, as it must"
    exit 0
  fi
  echo "counter unit: the faulty counter was not caught"
  exit 1
fi
if [[ $verdict != "UNIT PASS" ]]; then
  echo "counter unit: failed, see $work/run.log"
  exit 1
fi
