#!/usr/bin/env bash
# Heap mutant proofs
set -uo pipefail

source "$(dirname "$0")/proof_common.sh"
proof_start "heap mutant proof" heap_mutants heap_mutants "$@"

# Write the select unit with bit 10 of the right child's rank stuck at 1 in its own compare
echo "heap mutant proof: writing the select mutant"
proof_copy_with_edit ../../rtl/tkx_heap_select.sv "$work/tkx_heap_select_mutant.sv" \
  "assign right_below = right_rank < value_rank;" \
  "assign right_below = (right_rank | RANK_BITS'(1 << 10)) < value_rank;" tkx_heap_select tkx_heap_select_mutant \
  || { echo "heap mutant proof: FAIL"; exit 1; }

if [[ $mode == proof ]]; then
  # Prove that the level 2 reload at phase 1 and the free-running level 7 held index change nothing
  proof_run heap_proof pass heap_mutants.sby proof 900

  # Prove the select mutant equal for every right child in partition 0's quarter
  proof_run select_proof pass select_rank.sby proof 120
else
  # Move each heap check to a place where the change is real, and run the reload fault from reset as well. Each
  # failure must come from the harness's own checks, not from the slot proof's lemmas.
  proof_run heap_fault_reload unproved heap_mutants.sby fault_reload 900 tkx_heap_mutants_formal
  proof_run heap_fault_held unproved heap_mutants.sby fault_held 900 tkx_heap_mutants_formal
  proof_run heap_trace_reload fail heap_mutants.sby trace_reload 1800 tkx_heap_mutants_formal

  # Let the right child leave the quarter
  proof_run select_fault fail select_rank.sby fault_quarter 120 tkx_select_rank_formal
fi

proof_finish
