#!/usr/bin/env bash
# Heap mutant proofs
set -uo pipefail

case "${1:-}" in
  "") mode=proof ;;
  --fault) mode=fault ;;
  *)
    echo "usage: $0 [--fault]" >&2
    exit 1
    ;;
esac

cd "$(dirname "$0")/../formal/heap_mutants"
work=../../build/heap_mutants
mkdir -p "$work"
start=$SECONDS

# Stop on a missing tool
for tool in sby yosys yosys-smtbmc yices-smt2 timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "heap mutant proof: $tool not found"
    echo "heap mutant proof: FAIL"
    exit 1
  fi
done

# Write the select unit with bit 10 of the right child's rank stuck at 1 in its own compare.
# The copy is refused unless the module line and the compare each occur exactly once.
echo "heap mutant proof: writing the select mutant"
awk '
  {
    text = $0
    sub(/^[ \t]+/, "", text)
    sub(/[ \t]+$/, "", text)
  }
  text == "module tkx_heap_select" {
    modules++
    print "module tkx_heap_select_mutant"
    next
  }
  text == "assign right_below = right_rank < value_rank;" {
    edits++
    match($0, /^[ \t]*/)
    print substr($0, 1, RLENGTH) "assign right_below = (right_rank | RANK_BITS'"'"'(1 << 10)) < value_rank;"
    next
  }
  { print }
  END {
    if (modules != 1 || edits != 1) {
      printf "heap mutant proof: module line found %d times, compare found %d times, expected once each\n",
             modules, edits > "/dev/stderr"
      exit 1
    }
  }
' ../../rtl/tkx_heap_select.sv > "$work/tkx_heap_select_mutant.sv" || { echo "heap mutant proof: FAIL"; exit 1; }
diff ../../rtl/tkx_heap_select.sv "$work/tkx_heap_select_mutant.sv" | sed 's/^/  /'

# Run one sby task and compare its final status with the expected one.
# An expected failure must come from a check of the named module, not from the slot proof's lemmas.
failures=0
run_proof() {
  local name=$1 expect=$2 sby_file=$3 task=$4 limit=$5 checks=${6:-}
  local log="$work/$name.log"
  local begin=$SECONDS
  echo "heap mutant proof: running $name, expecting $expect"
  timeout --kill-after=10 "$limit" sby -f -d "$work/$name" "$sby_file" "$task" > "$log" 2>&1
  local status=$?
  grep -E "Assert failed|DONE \(" "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /' | sort -u
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    echo "heap mutant proof: $name timed out after $((SECONDS - begin)) s, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  if [[ -n "$checks" ]] && ! grep -q "Assert failed in $checks:" "$log"; then
    echo "heap mutant proof: $name failed no check of $checks, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  local done_line
  done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1)
  if [[ "$expect" == pass && "$done_line" == "DONE (PASS, rc=0)" ]]; then
    echo "heap mutant proof: $name PASS in $((SECONDS - begin)) s"
  elif [[ "$expect" == fail && "$done_line" == "DONE (FAIL, rc=2)" ]]; then
    echo "heap mutant proof: $name failed as expected in $((SECONDS - begin)) s"
  elif [[ "$expect" == unproved && "$done_line" == "DONE (UNKNOWN, rc=4)" ]] \
       && grep -q "returned FAIL for induction" "$log"; then
    echo "heap mutant proof: $name failed induction as expected in $((SECONDS - begin)) s"
  else
    echo "heap mutant proof: $name ended '${done_line:-without a result}', expected $expect, see ${log#../../}"
    failures=$((failures + 1))
  fi
}

if [[ $mode == proof ]]; then
  # Prove that the level 2 reload at phase 1 and the free-running level 7 held index change nothing
  run_proof heap_proof pass heap_mutants.sby proof 900

  # Prove the select mutant equal for every right child in partition 0's quarter
  run_proof select_proof pass select_rank.sby proof 120
else
  # Move each heap check to a place where the change is real, and run the reload fault from reset as well
  run_proof heap_fault_reload unproved heap_mutants.sby fault_reload 900 tkx_heap_mutants_formal
  run_proof heap_fault_held unproved heap_mutants.sby fault_held 900 tkx_heap_mutants_formal
  run_proof heap_trace_reload fail heap_mutants.sby trace_reload 1800 tkx_heap_mutants_formal

  # Let the right child leave the quarter
  run_proof select_fault fail select_rank.sby fault_quarter 120 tkx_select_rank_formal
fi

if [[ $failures -ne 0 ]]; then
  echo "heap mutant proof: FAIL, $failures of the runs above did not end as expected ($((SECONDS - start)) s)"
  exit 1
fi
echo "heap mutant proof: PASS ($mode, $((SECONDS - start)) s)"
