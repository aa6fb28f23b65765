// Pair test against the package rule

module tkx_part_pair_formal
  import tkx_pkg::*;
(
  input crossing_t a,
  input crossing_t b
);

  logic a_lost;
  logic b_lost;

  tkx_part_pair_test u_pair (
    .a(a),
    .b(b),
    .a_lost(a_lost),
    .b_lost(b_lost)
  );

  // Match suppresses() in both directions for every pair of crossings
  always_comb begin
    assert (a_lost == suppresses(a, b));
    assert (b_lost == suppresses(b, a));
  end

endmodule
