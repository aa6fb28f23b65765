// Select rank mutant proof top

module tkx_select_rank_formal
  import tkx_pkg::*;
#(
  parameter bit RIGHT_IN_QUARTER = 1'b1
) (
  input entry_t value,
  input entry_t left,
  input entry_t right,
  input logic   draining,
  input logic   epoch
);

  logic   descend;
  logic   take_right;
  entry_t keep;
  logic   mutant_descend;
  logic   mutant_take_right;
  entry_t mutant_keep;

  tkx_heap_select u_select (
    .value(value),
    .left(left),
    .right(right),
    .draining(draining),
    .epoch(epoch),
    .descend(descend),
    .take_right(take_right),
    .keep(keep)
  );

  tkx_heap_select_mutant u_mutant (
    .value(value),
    .left(left),
    .right(right),
    .draining(draining),
    .epoch(epoch),
    .descend(mutant_descend),
    .take_right(mutant_take_right),
    .keep(mutant_keep)
  );

  // Hold the right child to partition 0's quarter, drift rows 0 to 63, unless its power is 0.
  // The value and the left child stay free, since the change reaches only the right child's rank.
  always_comb begin
    if (RIGHT_IN_QUARTER) begin
      assume (right.crossing.power == '0 || right.crossing.drift[7:6] == 2'd0);
    end
  end

  // Match the mutant in every output
  always_comb begin
    assert (mutant_descend == descend);
    assert (mutant_take_right == take_right);
    assert (mutant_keep == keep);
  end

endmodule
