#!/usr/bin/env bash
# Survivor slot proof
set -uo pipefail

case "${1:-}" in
  "") mode=proof ;;
  --fault) mode=fault ;;
  *)
    echo "usage: $0 [--fault]" >&2
    exit 1
    ;;
esac

cd "$(dirname "$0")/../formal/survivor_slots"
work=../../build/survivor_slots_proof
source=../../rtl/tkx_part_survivor_slots.sv
mkdir -p "$work"
start=$SECONDS

# Stop on a missing tool
for tool in sby yosys yosys-smtbmc yices-smt2 timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "survivor slots proof: $tool not found"
    echo "survivor slots proof: FAIL"
    exit 1
  fi
done

# Write a copy of the slots with one line replaced, refused unless that line occurs exactly once
make_fault() {
  local name=$1 line=$2 replacement=$3
  mkdir -p "$work/$name"
  echo "survivor slots proof: writing fault $name"
  awk -v line="$line" -v replacement="$replacement" '
    {
      text = $0
      sub(/^[ \t]+/, "", text)
      sub(/[ \t]+$/, "", text)
    }
    text == line {
      edits++
      match($0, /^[ \t]*/)
      print substr($0, 1, RLENGTH) replacement
      next
    }
    { print }
    END {
      if (edits != 1) {
        printf "survivor slots proof: \"%s\" found %d times, expected once\n", line, edits > "/dev/stderr"
        exit 1
      }
    }
  ' "$source" > "$work/$name/tkx_part_survivor_slots.sv" || return 1
  diff "$source" "$work/$name/tkx_part_survivor_slots.sv" | sed 's/^/  /'
  return 0
}

# Run one sby task and compare its final status with the expected one
failures=0
run_task() {
  local task=$1 expect=$2
  local log="$work/$task.log"
  local begin=$SECONDS
  echo "survivor slots proof: running $task, expecting $expect"
  timeout --kill-after=10 600 sby -f -d "$work/$task" survivor_slots.sby "$task" > "$log" 2>&1
  local status=$?
  grep -E "summary: +(failed assertion|reached cover|successful proof)|DONE \(" "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    echo "survivor slots proof: $task timed out after $((SECONDS - begin)) s, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  local done_line
  done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1)
  if [[ "$expect" == pass && "$done_line" == "DONE (PASS, rc=0)" ]]; then
    echo "survivor slots proof: $task PASS in $((SECONDS - begin)) s"
  elif [[ "$expect" == fail && "$done_line" == "DONE (FAIL, rc=2)" ]]; then
    echo "survivor slots proof: $task failed as expected in $((SECONDS - begin)) s"
  else
    echo "survivor slots proof: $task ended '${done_line:-without a result}', expected $expect, see ${log#../../}"
    failures=$((failures + 1))
  fi
}

# Require a failed run to name the given check
expect_check() {
  local task=$1 check=$2
  if ! grep -qE "summary: +failed assertion tkx_slots_formal\.$check " "$work/$task.log"; then
    echo "survivor slots proof: $task did not fail on $check"
    failures=$((failures + 1))
  fi
}

if [[ $mode == proof ]]; then
  # Prove both invariants and reach the states they speak of
  run_task proof pass
  run_task reachable pass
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
  run_task fault_east fail
  expect_check fault_east surv_valid_loadable
  run_task fault_heap fail
  expect_check fault_heap empty_without_insert
fi

if [[ $failures -ne 0 ]]; then
  echo "survivor slots proof: $failures of the runs went wrong, FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "survivor slots proof: PASS after $((SECONDS - start)) s"
