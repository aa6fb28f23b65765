#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--fault[=CHAIN]] tkx_part|tkx_top NETLIST.v|DATABASE.odb..." >&2
  exit 2
}

fail() {
  echo "scan shift: $*" >&2
  exit 1
}

fault=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --fault) fault=1 ;;
    --fault=*) fault=${1#--fault=} ;;
    *) usage ;;
  esac
  shift
done
[[ $# -ge 2 ]] || usage
level=$1
shift
case $level in
  tkx_part | tkx_top) ;;
  *) fail "unknown level $level" ;;
esac
[[ -z $fault || $fault =~ ^[0-9]+$ ]] || fail "--fault takes a chain number"

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
work=build/scan_shift/$level${fault:+-fault}
timeout_s=${SCAN_SHIFT_TIMEOUT:-7200}

# Check tools and inputs
for tool in python3 iverilog vvp timeout stdbuf; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$@" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [[ -f $file ]] || fail "missing file $file"
done
rm -rf "$work"
mkdir -p "$work/netlists"

# Write a netlist from every database given
netlists=()
for input in "$@"; do
  if [[ $input == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/netlists/$(basename "$(dirname "$input")")_$(basename "$input" .odb).v
    vars=$(dirname "$input")/vars.tcl
    [[ -f $vars ]] || vars=build/$level/vars.tcl
    echo "scan shift: writing $netlist from $input"
    TKX_ODB=$input TKX_VARS=$vars TKX_NETLIST=$netlist openroad -no_init -exit -threads 4 tb/scan/write_netlist.tcl \
      > "$netlist.log" 2>&1 || { tail -n 20 "$netlist.log"; fail "openroad could not write $netlist"; }
    [[ -s $netlist ]] || fail "openroad wrote no $netlist"
    netlists+=("$netlist")
  else
    netlists+=("$input")
  fi
done

# Give every flop and latch output of the kit's models a 0.1 ns delay.
# With zero-delay UDPs, a flop behind more clock buffers samples its neighbour's new value and the chain loses bits.
models=$work/sg13g2_stdcell_shift.v
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cells/sg13g2_stdcell.v" > "$models"
outputs=$(grep -cE '^\s*buf \((Q|Q_N), ' "$cells/sg13g2_stdcell.v" || true)
delayed=$(grep -cE '^\s*buf #\(0\.1\) \((Q|Q_N), ' "$models" || true)
sequential=$(grep -cE '^\s*ihp_(dff|latch)' "$cells/sg13g2_stdcell.v" || true)
if [[ $outputs -eq 0 || $delayed -ne $outputs || $outputs -lt $sequential ]]; then
  fail "kit cell models changed: $delayed delayed outputs for $sequential sequential cells"
fi

# Collect the SRAM models the netlists use
sram_models=()
for macro in $(cat "${netlists[@]}" | grep -oE '^\s*RM_IHPSG13_[A-Za-z0-9_]+' | sort -u); do
  [[ -f $srams/$macro.v ]] || fail "no model for $macro in $srams"
  sram_models+=("$srams/$macro.v")
done
if [[ ${#sram_models[@]} -gt 0 ]]; then
  sram_models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# Trace the chains and write the bench setup
trace=(python3 tb/scan/scan_chains.py trace --level "$level" --work "$work" --model "$cells/sg13g2_stdcell.v")
for model in "${sram_models[@]}"; do
  trace+=(--model "$model")
done
[[ -n $fault ]] && trace+=(--fault "$fault")
"${trace[@]}" "${netlists[@]}" || fail "chain trace failed"
mapfile -t simulated < "$work/netlists.txt"

# Compile with Icarus, which keeps X visible on the scan outputs
echo "scan shift: compiling ${simulated[*]}"
iverilog -g2012 -DFUNCTIONAL -I "$work" -s tkx_scan_shift_tb -o "$work/shift.vvp" \
  tb/scan/tkx_scan_shift_tb.sv "${simulated[@]}" "$models" "$cells/sg13g2_udp.v" "${sram_models[@]}" \
  > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20; fail "compile failed"; }
if grep -v 'sorry: ifnone' "$work/compile.log" | grep -qi 'error'; then
  grep -i error "$work/compile.log" | head -n 20
  fail "compile reported errors"
fi

# Simulate
echo "scan shift: simulating, log in $work/shift.log"
start=$SECONDS
timeout "$timeout_s" stdbuf -oL vvp -n "$work/shift.vvp" 2>&1 | tee "$work/shift.log" \
  | grep --line-buffered -v '^scan shift: chain ' || fail "simulation failed or timed out after $((SECONDS - start)) s"
echo "scan shift: simulated in $((SECONDS - start)) s"

# Report per chain
python3 tb/scan/scan_chains.py report --work "$work" "$work/shift.log" | tee "$work/report.txt"
