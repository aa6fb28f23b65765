#!/usr/bin/env bash
# Survivor slot proof
set -uo pipefail

source "$(dirname "$0")/proof_common.sh"
proof_start "survivor slots proof" survivor_slots survivor_slots_proof "$@"
source=../../rtl/tkx_part_survivor_slots.sv

# Write a copy of the slots with one line replaced
make_fault() {
  local name=$1 line=$2 replacement=$3
  echo "survivor slots proof: writing fault $name"
  proof_copy_with_edit "$source" "$work/$name/tkx_part_survivor_slots.sv" "$line" "$replacement"
}

if [[ $mode == proof ]]; then
  # Prove both invariants and reach the states they speak of
  proof_run proof pass survivor_slots.sby proof
  proof_run reachable pass survivor_slots.sby reachable
  if [[ $(grep -cE "summary: +reached cover statement" "$work/reachable.log") -ne 3 ]]; then
    echo "survivor slots proof: reachable did not reach all 3 cover statements"
    failures=$((failures + 1))
  fi
else
  # Release a slot before the east side has finished it, then before the heap side has
  release="assign release_slot = occupied[free_slot] && east_done[free_slot] && heap_done[free_slot];"
  make_fault east_early "$release" "assign release_slot = occupied[free_slot] && heap_done[free_slot];" \
    || { echo "survivor slots proof: FAIL"; exit 1; }
  make_fault heap_early "$release" "assign release_slot = occupied[free_slot] && east_done[free_slot];" \
    || { echo "survivor slots proof: FAIL"; exit 1; }
  proof_run fault_east fail survivor_slots.sby fault_east
  proof_expect_assertion fault_east "tkx_slots_formal\.surv_valid_loadable"
  proof_run fault_heap fail survivor_slots.sby fault_heap
  proof_expect_assertion fault_heap "tkx_slots_formal\.empty_without_insert"
fi

proof_finish
