#!/usr/bin/env bash
# Build the top-level testbench once and run its runs
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
runs=(
  "workload"
  "random +seed=1"
  "random +seed=2"
  "latency"
  "segments"
  "burst"
  "malformed"
  "edges"
  "registers"
  "resets"
  "unbalanced"
  "heavy"
)

# Keep only the runs named on the command line
if [[ $# -gt 0 ]]; then
  chosen=()
  for name in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      if [[ ${run%% *} == "$name" || $run == "$name" ]]; then
        chosen+=("$run")
        found=1
      fi
    done
    if [[ $found -eq 0 ]]; then
      echo "run_bench: unknown run '$name'" >&2
      exit 2
    fi
  done
  runs=("${chosen[@]}")
fi

# Collect the design sources: the top's list leaves the partition to its own list
mkdir -p "$build"
sources=$build/sources.f
if [[ -f flow/tkx_top.files ]]; then
  lists=(flow/tkx_top.files)
  [[ -f flow/tkx_part.files ]] && lists+=(flow/tkx_part.files)
  cat "${lists[@]}" | grep -v -e '^\s*#' -e '^\s*$' | awk '!seen[$0]++' > "$sources"
else
  { echo rtl/tkx_pkg.sv; ls rtl/*.sv | grep -v '^rtl/tkx_pkg.sv$'; } > "$sources"
fi

# Add the kit models that the list does not name
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  if ! sed 's|.*/||' "$sources" | grep -qxF "$(basename "$model")"; then
    echo "$model" >> "$sources"
  fi
done
printf '%s\n' tb/tkx_model.sv tb/tkx_tb.sv >> "$sources"

# Build once
echo "run_bench: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps --no-sched-zero-delay +define+FUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style \
    --threads 1 --build-jobs 3 --top-module tkx_tb --Mdir "$build/obj" -o tkx_tb \
    -f "$sources" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each one and keep its log
passed=0
failed=0
for run in "${runs[@]}"; do
  read -r -a args <<< "$run"
  log=$build/${run// /_}.log
  log=${log//+/}
  start=$(date +%s%N)
  "$build/obj/tkx_tb" +verilator+quiet "+test=${args[0]}" "${args[@]:1}" +period_ns=8.474 > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  if [[ $status -eq 0 && $(tail -n 1 "$log") == "BENCH PASS" ]]; then
    passed=$((passed + 1))
    printf 'PASS %-16s %6d ms\n' "$run" "$elapsed"
  else
    failed=$((failed + 1))
    printf 'FAIL %-16s %6d ms  %s\n' "$run" "$elapsed" "$(grep -m1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
  grep '^FIGURE' "$log" || true
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
