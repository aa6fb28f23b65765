#!/usr/bin/env bash
# Control mutant proofs
set -uo pipefail

source "$(dirname "$0")/proof_common.sh"
proof_start "control mutant proof" control_mutants control_mutant_proof "$@"

# Write mutant 93, whose sweep inverts the slot's next value: the slot toggles through the sweep and stays low
# after its last address
echo "control mutant proof: writing mutant 93"
proof_copy_with_edit ../../rtl/tkx_heap.sv "$work/toggle/tkx_heap_mutant.sv" \
  "sweep_address <= sweep_address + 9'd1;" "sweep_address <= sweep_address + 9'd1; slot <= !slot;" \
  tkx_heap tkx_heap_mutant \
  || { echo "control mutant proof: FAIL"; exit 1; }
proof_copy_with_edit "$work/toggle/tkx_heap_mutant.sv" "$work/tkx_heap_mutant.sv" "slot <= 1'b1;" "slot <= 1'b0;" \
  || { echo "control mutant proof: FAIL"; exit 1; }

# Write the partition with one line replaced, as the named module
make_part() {
  local name=$1 line=$2 replacement=$3 module=$4
  echo "control mutant proof: writing $name"
  proof_copy_with_edit ../../rtl/tkx_part.sv "$work/$name/$module.sv" "$line" "$replacement" tkx_part "$module"
}

enable="assign test_enable = test_mode || scan_en;"

if [[ $mode == proof ]]; then
  # Prove that no slot of mutant 93 that differs carries an operation, and reach one inside the sweep
  proof_run sweep_proof pass sweep_slot.sby proof
  proof_run sweep_reachable pass sweep_slot.sby reachable
  if ! grep -qE "summary: +reached cover statement .*sweep_slot_added" "$work/sweep_reachable.log"; then
    echo "control mutant proof: sweep_reachable did not reach sweep_slot_added"
    failures=$((failures + 1))
  fi

  # Prove mutant 103's clock-gate test enables equal in func, shift and capture
  make_part test_enable "$enable" "assign test_enable = test_mode || 1'b0;" tkx_part_mutant \
    || { echo "control mutant proof: FAIL"; exit 1; }
  proof_run enable_proof pass test_enable.sby proof
else
  # Report the sweep over at once, so beats reach the slots during the sweep
  make_part early_status "stat_sweep <= sweep_busy;" "stat_sweep <= 1'b0;" tkx_part \
    || { echo "control mutant proof: FAIL"; exit 1; }
  proof_run sweep_fault fail sweep_slot.sby fault
  proof_expect_assertion sweep_fault "tkx_sweep_slot_formal\.slot_blind"

  # Take scan_en alone as the test enable, which drops it in capture
  make_part scan_only "$enable" "assign test_enable = scan_en;" tkx_part_mutant \
    || { echo "control mutant proof: FAIL"; exit 1; }
  proof_run enable_fault fail test_enable.sby fault
  proof_expect_assertion enable_fault "tkx_test_enable_formal\.(column|slot)_[0-2]_equal"
fi

proof_finish
