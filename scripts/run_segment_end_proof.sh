#!/usr/bin/env bash
# Segment end reset proof
set -uo pipefail

source "$(dirname "$0")/proof_common.sh"
proof_start "segment end proof" segment_end_reset segment_end_proof "$@"
source=../../rtl/tkx_core_registers.sv

# Write a renamed copy of the registers with one line replaced or dropped
make_mutant() {
  local name=$1 line=$2 replacement=$3
  echo "segment end proof: writing mutant $name"
  proof_copy_with_edit "$source" "$work/$name/tkx_core_registers_mutant.sv" "$line" "$replacement" \
    tkx_core_registers tkx_core_registers_mutant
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

if [[ $mode == proof ]]; then
  # Prove the mutant with the reset of segment_end_q dropped
  make_mutant reset_dropped "segment_end_q <= 1'b0;" "" || { echo "segment end proof: FAIL"; exit 1; }
  proof_run registers_equivalence pass registers_reset.sby equivalence
  proof_run registers_reachable pass registers_reset.sby reachable

  # Prove the mutant as a flop without reset that samples segment_end at every edge
  make_sampled_mutant || { echo "segment end proof: FAIL"; exit 1; }
  proof_run registers_sampled pass registers_reset.sby sampled

  # Prove the two assumptions of the registers proof
  proof_run merge_reset pass merge_reset.sby
  proof_run west_reset pass west_reset.sby
else
  # Run a mutant with segment_end_q stuck high, which the proof must reject
  make_mutant stuck_high "segment_end_q <= segment_end;" "segment_end_q <= 1'b1;" \
    || { echo "segment end proof: FAIL"; exit 1; }
  proof_run registers_fault fail registers_reset.sby fault
  proof_run registers_fault_outputs fail registers_reset.sby fault_outputs

  # Require the bounded run to fail on an output comparison
  proof_expect_assertion registers_fault_outputs "tkx_registers_reset_formal\.[a-z_]+_equal"
fi

proof_finish
