// Merge end after segment end

module tkx_merge_reset_formal
  import tkx_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic [3:0]      drain_valid,
  input logic [3:0][7:0] drain_data,
  input logic            segment_end,
  input logic            release_results,
  input logic            result_read,
  input logic [8:0]      result_position
);

  logic [3:0]               ctl_drain_ready;
  logic                     merge_active;
  logic                     merge_done;
  logic                     results_valid;
  logic                     result_valid;
  logic [CROSSING_BITS-1:0] result_crossing;

  logic started;
  logic segment_seen_q;

  tkx_drain_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .ctl_drain_ready(ctl_drain_ready),
    .segment_end(segment_end),
    .release_results(release_results),
    .merge_active(merge_active),
    .merge_done(merge_done),
    .results_valid(results_valid),
    .result_read(result_read),
    .result_position(result_position),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  // Hold reset until the first edge, and note a segment end since the last reset
  // The registers' proof assumes the rule on the same flag.
  tkx_segment_seen_formal u_seen (
    .clk(clk),
    .rst_n(rst_n),
    .segment_end(segment_end),
    .started(started),
    .segment_seen(segment_seen_q)
  );

  // End a merge only after a segment end
  always_comb begin
    merge_done_seen: assert (!merge_done || segment_seen_q);
  end

  // Tie the merge's start and the ring write to the same flag
  always_comb begin
    assert (!u_merge.merge_active_q || segment_seen_q);
    assert (!u_merge.pending_q || segment_seen_q);
  end

endmodule
