// Window test of two tiles

module tkx_part_pair_test
  import tkx_pkg::*;
(
  input  crossing_t a,
  input  crossing_t b,
  output logic      a_lost,
  output logic      b_lost
);

  // Take each difference once
  logic [POWER_BITS:0] power_difference;
  logic [BIN_BITS:0]   bin_difference;
  logic [DRIFT_BITS:0] drift_difference;

  assign power_difference = {1'b0, a.power} - {1'b0, b.power};
  assign bin_difference = {1'b0, a.bin} - {1'b0, b.bin};
  assign drift_difference = {1'b0, a.drift} - {1'b0, b.drift};

  // Test the windows with one offset compare per axis
  logic contact;

  assign contact = a.power != '0 && b.power != '0
    && bin_difference + (BIN_BITS+1)'(WINDOW_BINS - 1) < (BIN_BITS+1)'(2 * WINDOW_BINS - 1)
    && drift_difference + (DRIFT_BITS+1)'(TILE_HEIGHT - 1) < (DRIFT_BITS+1)'(2 * TILE_HEIGHT - 1);

  // Order the pair as crossing_rank does, reading bin and drift from the signs of the differences.
  // This replaces two 48-bit rank compares per pair, and formal/part_pair_test.sby proves it equal to suppresses().
  logic power_same;
  logic bin_same;
  logic drift_same;
  logic a_ahead;
  logic b_ahead;

  assign power_same = power_difference == '0;
  assign bin_same = bin_difference == '0;
  assign drift_same = drift_difference == '0;

  assign a_ahead = !power_difference[POWER_BITS] && !power_same
    || power_same && (bin_difference[BIN_BITS]
      || bin_same && (drift_difference[DRIFT_BITS]
        || drift_same && a.fold < b.fold));

  assign b_ahead = power_difference[POWER_BITS]
    || power_same && (!bin_difference[BIN_BITS] && !bin_same
      || bin_same && (!drift_difference[DRIFT_BITS] && !drift_same
        || drift_same && b.fold < a.fold));

  assign a_lost = contact && b_ahead;
  assign b_lost = contact && a_ahead;

endmodule
