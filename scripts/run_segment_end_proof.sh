#!/usr/bin/env bash
# Segment end reset proof
set -uo pipefail

case "${1:-}" in
  "") mode=proof ;;
  --fault) mode=fault ;;
  *)
    echo "usage: $0 [--fault]" >&2
    exit 1
    ;;
esac

cd "$(dirname "$0")/../formal/segment_end_reset"
work=../../build/segment_end_proof
source=../../rtl/tkx_core_registers.sv
mkdir -p "$work"
start=$SECONDS

# Stop on a missing tool
for tool in sby yosys yosys-smtbmc yices-smt2 timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "segment end proof: $tool not found"
    echo "segment end proof: FAIL"
    exit 1
  fi
done

# Write a renamed copy of the registers with one line replaced or dropped
# The copy is refused unless the module line and the edited line each occur exactly once.
make_mutant() {
  local name=$1 line=$2 replacement=$3
  mkdir -p "$work/$name"
  echo "segment end proof: writing mutant $name"
  awk -v line="$line" -v replacement="$replacement" '
    {
      text = $0
      sub(/^[ \t]+/, "", text)
      sub(/[ \t]+$/, "", text)
    }
    text == "module tkx_core_registers" {
      modules++
      print "module tkx_core_registers_mutant"
      next
    }
    text == line {
      edits++
      match($0, /^[ \t]*/)
      if (replacement != "") {
        print substr($0, 1, RLENGTH) replacement
      }
      next
    }
    { print }
    END {
      if (modules != 1 || edits != 1) {
        printf "segment end proof: module line found %d times, \"%s\" found %d times, expected once each\n",
               modules, line, edits > "/dev/stderr"
        exit 1
      }
    }
  ' "$source" > "$work/$name/tkx_core_registers_mutant.sv" || return 1
  diff "$source" "$work/$name/tkx_core_registers_mutant.sv" | sed 's/^/  /'
  return 0
}

# Write the mutant as a plain flop that takes segment_end at every edge, outside the reset process
make_sampled_mutant() {
  make_mutant sampled_edit "segment_end_q <= 1'b0;" "" || return 1
  mkdir -p "$work/sampled"
  awk '
    {
      text = $0
      sub(/^[ \t]+/, "", text)
    }
    text == "segment_end_q <= segment_end;" { edits++; next }
    text == "endmodule" {
      print "  always_ff @(posedge clk) begin"
      print "    segment_end_q <= segment_end;"
      print "  end"
      print ""
    }
    { print }
    END {
      if (edits != 1) {
        print "segment end proof: the sampling line found " edits + 0 " times, expected once" > "/dev/stderr"
        exit 1
      }
    }
  ' "$work/sampled_edit/tkx_core_registers_mutant.sv" > "$work/sampled/tkx_core_registers_mutant.sv" || return 1
  echo "segment end proof: writing mutant sampled"
  diff "$source" "$work/sampled/tkx_core_registers_mutant.sv" | sed 's/^/  /'
  return 0
}

# Run one sby task and compare its final status with the expected one
failures=0
run_proof() {
  local name=$1 expect=$2 sby_file=$3 task=${4:-}
  local log="$work/$name.log"
  local begin=$SECONDS
  echo "segment end proof: running $name, expecting $expect"
  timeout --kill-after=10 600 sby -f -d "$work/$name" "$sby_file" $task > "$log" 2>&1
  local status=$?
  grep -E "summary: +(failed assertion|reached cover)|DONE \(" "$log" | sed 's/^SBY *[0-9:]* *\[[^]]*\] */  /'
  if [[ $status -eq 124 || $status -eq 137 ]]; then
    echo "segment end proof: $name timed out after $((SECONDS - begin)) s, see ${log#../../}"
    failures=$((failures + 1))
    return
  fi
  local done_line
  done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1)
  if [[ "$expect" == pass && "$done_line" == "DONE (PASS, rc=0)" ]]; then
    echo "segment end proof: $name PASS in $((SECONDS - begin)) s"
  elif [[ "$expect" == fail && "$done_line" == "DONE (FAIL, rc=2)" ]]; then
    echo "segment end proof: $name failed as expected in $((SECONDS - begin)) s"
  else
    echo "segment end proof: $name ended '${done_line:-without a result}', expected $expect, see ${log#../../}"
    failures=$((failures + 1))
  fi
}

if [[ $mode == proof ]]; then
  # Prove the mutant with the reset of segment_end_q dropped
  make_mutant reset_dropped "segment_end_q <= 1'b0;" "" || { echo "segment end proof: FAIL"; exit 1; }
  run_proof registers_equivalence pass registers_reset.sby equivalence
  run_proof registers_reachable pass registers_reset.sby reachable

  # Prove the mutant as a flop without reset that samples segment_end at every edge
  make_sampled_mutant || { echo "segment end proof: FAIL"; exit 1; }
  run_proof registers_sampled pass registers_reset.sby sampled

  # Prove the two assumptions of the registers proof
  run_proof merge_reset pass merge_reset.sby
  run_proof west_reset pass west_reset.sby
else
  # Run a mutant with segment_end_q stuck high, which the proof must reject
  make_mutant stuck_high "segment_end_q <= segment_end;" "segment_end_q <= 1'b1;" \
    || { echo "segment end proof: FAIL"; exit 1; }
  run_proof registers_fault fail registers_reset.sby fault
  run_proof registers_fault_outputs fail registers_reset.sby fault_outputs

  # Require the bounded run to fail on an output comparison
  if ! grep -qE "summary: +failed assertion tkx_registers_reset_formal\.[a-z_]+_equal " \
       "$work/registers_fault_outputs.log"; then
    echo "segment end proof: registers_fault_outputs did not fail on an output comparison"
    failures=$((failures + 1))
  fi
fi

if [[ $failures -ne 0 ]]; then
  echo "segment end proof: $failures of the runs went wrong, FAIL after $((SECONDS - start)) s"
  exit 1
fi
echo "segment end proof: PASS after $((SECONDS - start)) s"
