#!/usr/bin/env bash
# Four-state reset simulation of the top in Icarus
set -uo pipefail

cd "$(dirname "$0")/.."

fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *) echo "reset_x: unknown option '$1' (only --fault)" >&2; exit 2 ;;
esac

fail() {
  echo "reset_x: $*" >&2
  exit 1
}

# Check the tools and the inputs
for tool in yosys iverilog vvp jq patch; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)
bench=tb/tkx_reset_x_tb.sv
patch_file=tests/faults/reset_x_east_valid.patch
mapfile -t sources < <(jq -r '.files[]' designs/tkx_top.json) || fail "cannot read the file list of designs/tkx_top.json"
[[ ${#sources[@]} -gt 0 ]] || fail "designs/tkx_top.json lists no files"
for file in "${sources[@]}" "${models[@]}" "$bench"; do
  [[ -f $file ]] || fail "missing $file"
done

# Patch a copy of the RTL for the fault run
if [[ $fault -eq 1 ]]; then
  [[ -f $patch_file ]] || fail "missing $patch_file"
  work=build/reset_x/fault
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  echo "reset_x: applying $patch_file to a copy in $work"
  patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply"
  sources=("${sources[@]/#/$work/}")
else
  work=build/reset_x/normal
  rm -rf "$work"
  mkdir -p "$work"
fi

# Flatten the RTL to a Verilog netlist, keeping the SRAM macros and the clock gate cell as black boxes.
# Icarus 13 cannot elaborate the RTL itself (named assignment patterns, part-selects after a variable
# index into packed arrays), so it simulates what read_slang makes of the RTL.
echo "reset_x: writing the netlist with yosys"
start=$(date +%s)
yosys -q -l "$work/yosys.log" -p "
  read_verilog -DFUNCTIONAL -lib ${models[*]:1};
  read_slang -j 2 --ignore-assertions --top tkx_top ${sources[*]};
  hierarchy -check -top tkx_top;
  proc;
  bwmuxmap;
  opt_clean;
  write_verilog -noattr $work/tkx_top_netlist.v
" > /dev/null 2>&1 || { tail -n 20 "$work/yosys.log"; fail "yosys failed, see $work/yosys.log"; }
echo "reset_x: netlist written in $(( $(date +%s) - start )) s"

# Compile the bench, the netlist and the cell models
echo "reset_x: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL -o "$work/tkx_reset_x_tb.vvp" -s tkx_reset_x_tb \
  "$bench" "$work/tkx_top_netlist.v" "${models[@]}" > "$work/compile.log" 2>&1 \
  || { grep -m 20 -i error "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }

# Run the bench
echo "reset_x: running"
start=$(date +%s)
vvp -n "$work/tkx_reset_x_tb.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "reset_x: simulation took $(( $(date +%s) - start )) s, exit $status"
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$work/run.log" | tail -n 1)

# Judge the normal run
if [[ $fault -eq 0 ]]; then
  if [[ $status -eq 0 && $verdict == "RESET X PASS" ]]; then
    echo "reset_x: passed"
    exit 0
  fi
  fail "failed, see $work/run.log"
fi

# Judge the fault run, which only counts when the bench itself reported unknown outputs
if [[ $status -ne 0 && $verdict == "RESET X FAIL"* ]] && grep -q 'east_valid is unknown' "$work/run.log"; then
  echo "reset_x: fault caught"
  exit 0
fi
fail "fault not caught, see $work/run.log"
