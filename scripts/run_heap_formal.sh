#!/usr/bin/env bash
# Heap slot proof
set -euo pipefail

cd "$(dirname "$0")/../formal"
work=../build/heap/formal
mkdir -p "$work"

# Prove the schedule by k-induction, base case and step run side by side
echo "heap formal: proving heap_slots in build/heap/formal/heap_slots"
sby -f -d "$work/heap_slots" heap_slots.sby > "$work/heap_slots.log" 2>&1 || true
grep -E "summary|DONE" "$work/heap_slots.log" || true

# Pass only on a completed proof
if ! grep -q "DONE (PASS, rc=0)" "$work/heap_slots.log"; then
  echo "heap formal: failed or undecided, see build/heap/formal/heap_slots.log"
  exit 1
fi
echo "heap formal: PASS"
