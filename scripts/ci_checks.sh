#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
results=()
passed=0
failed=0

# Run one named check and keep its outcome
run_check() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: start $name"
  if "$@"; then
    passed=$((passed + 1))
    results+=("pass  $name ($((SECONDS - started)) s)")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - started)) s)")
  fi
}

# signoff verdicts: OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_run() {
  local out=$1
  shift
  signoff run "$@" -j "$THREADS" --out "$out" 2>&1 | tee "$out.log"
  return "${PIPESTATUS[0]}"
}

mkdir -p build/ci

# Unit benches and the heap proof
run_check heap-unit bash scripts/run_heap_unit.sh
run_check part-unit bash scripts/run_part_unit.sh
run_check ahb-unit bash scripts/run_ahb_unit.sh
run_check counter-unit bash scripts/run_counter_unit.sh
run_check counter-unit-fails-on-bad-input bash scripts/run_counter_unit.sh --fault
run_check heap-formal bash scripts/run_heap_formal.sh
run_check segment-end-proof bash scripts/run_segment_end_proof.sh
run_check segment-end-proof-fails-on-bad-input bash scripts/run_segment_end_proof.sh --fault
run_check survivor-slots-proof bash scripts/run_survivor_slots_proof.sh
run_check survivor-slots-proof-fails-on-bad-input bash scripts/run_survivor_slots_proof.sh --fault
run_check heap-mutant-proof bash scripts/run_heap_mutant_proof.sh
run_check heap-mutant-proof-fails-on-bad-input bash scripts/run_heap_mutant_proof.sh --fault
run_check control-mutant-proof bash scripts/run_control_mutant_proof.sh
run_check control-mutant-proof-fails-on-bad-input bash scripts/run_control_mutant_proof.sh --fault
run_check release-macros bash scripts/check_release_macros.sh

# The fill stage on a routed-like test layout against the kit's filler rules, and two faulty fills caught
run_check fill-rules bash scripts/check_fill_rules.sh
run_check fill-rules-fails-on-bad-input bash scripts/check_fill_rules.sh --fault tests/faults/fill_opening_only.patch
run_check fill-grid-fails-on-bad-input bash scripts/check_fill_rules.sh --fault tests/faults/fill_cut_off_grid.patch

# Four-state reset simulation, and its own failure on a register without reset
run_check reset-x bash scripts/run_reset_x_sim.sh
run_check reset-x-fails-on-bad-input bash scripts/run_reset_x_sim.sh --fault

# Sources against the lock, design.json and the bench
run_check signoff-part-function signoff_run build/ci/part.function signoff/tkx_part.toml --only lock,design,bench,coverage,mutants
run_check signoff-top-function signoff_run build/ci/top.function signoff/tkx_top.toml --only lock,design,bench,coverage,mutants

# The partition through global placement, with the flow's own checks
run_check part-place make --no-print-directory part-place
run_check signoff-part-early signoff_run build/ci/part.early signoff/tkx_part.toml --early build/tkx_part/place.odb

# The top's synthesis, which reads the partition's committed views, and its constraints on the netlist
run_check top-synth make --no-print-directory top-synth
run_check signoff-top-early signoff_run build/ci/top.early signoff/tkx_top.toml --early build/tkx_top/1_synth.v

# Floorplan and scan targets, and the check's own failure on a spoiled copy
floorplan_check() {
  TKX_CHECK_ODB=$1 TKX_CHECK_CONFIG=flow/tkx_part/config.mk openroad -no_init -exit flow/scripts/check_floorplan.tcl
}
spoiled_floorplan_fails() {
  TKX_CHECK_ODB=build/tkx_part/place.odb TKX_SPOILED_ODB=build/ci/spoiled.odb openroad -no_init -exit flow/scripts/spoil_floorplan.tcl || return 1
  if floorplan_check build/ci/spoiled.odb; then
    echo "ci: the floorplan check passed a spoiled partition"
    return 1
  fi
  return 0
}
run_check floorplan-targets floorplan_check build/tkx_part/place.odb

# Scan shift through every chain of the placed partition, and the check's own failure on a cut chain
run_check part-scan-shift bash scripts/run_scan_shift.sh tkx_part build/tkx_part/place.odb
run_check part-scan-shift-fails-on-bad-input bash scripts/run_scan_shift.sh --fault tkx_part build/tkx_part/place.odb
run_check floorplan-check-fails-on-bad-input spoiled_floorplan_fails

echo
printf '%s\n' "${results[@]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
