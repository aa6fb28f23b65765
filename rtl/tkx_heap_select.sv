// Heap sift decision

module tkx_heap_select
  import tkx_pkg::*;
(
  input  entry_t value,
  input  entry_t left,
  input  entry_t right,
  input  logic   draining,
  input  logic   epoch,
  output logic   descend,
  output logic   take_right,
  output entry_t keep
);

  logic [RANK_BITS-1:0] value_rank;
  logic [RANK_BITS-1:0] left_rank;
  logic [RANK_BITS-1:0] right_rank;
  logic                 right_weaker;
  logic                 left_below;
  logic                 right_below;

  // Rank the three candidates
  assign value_rank = entry_rank(value, draining, epoch);
  assign left_rank = entry_rank(left, draining, epoch);
  assign right_rank = entry_rank(right, draining, epoch);

  // Compare all pairs in parallel
  assign right_weaker = right_rank < left_rank;
  assign left_below = left_rank < value_rank;
  assign right_below = right_rank < value_rank;

  // Pick the weaker child, left on a tie
  assign take_right = right_weaker;
  assign descend = right_weaker ? right_below : left_below;

  always_comb begin
    if (!descend) begin
      keep = value;
    end else if (right_weaker) begin
      keep = right;
    end else begin
      keep = left;
    end
  end

endmodule
