// Segment end reset miter

module tkx_registers_reset_formal
  import tkx_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_enable,

  input logic        req,
  input logic [12:2] req_address,
  input logic        req_write,
  input logic [2:0]  req_write_data,

  input logic       results_valid,
  input logic       sweep_busy,
  input logic       drain_busy,
  input logic       stall_event,
  input logic       close_mismatch_event,
  input logic       last_without_close_event,
  input logic [2:0] dropped_lanes_event,
  input logic [3:0] heap_op,
  input logic       segment_end,
  input logic       merge_done,

  input logic                     result_valid,
  input logic [CROSSING_BITS-1:0] result_crossing
);

  logic        ack_original;
  logic [31:0] read_data_original;
  logic        release_original;
  logic        result_read_original;
  logic [8:0]  result_position_original;

  logic        ack_mutant;
  logic [31:0] read_data_mutant;
  logic        release_mutant;
  logic        result_read_mutant;
  logic [8:0]  result_position_mutant;

  logic started;
  logic segment_seen_q;
  logic segment_settled_q;
  logic drain_split_q;

  tkx_core_registers u_original (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .req(req),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .ack(ack_original),
    .read_data(read_data_original),
    .results_valid(results_valid),
    .sweep_busy(sweep_busy),
    .drain_busy(drain_busy),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event),
    .heap_op(heap_op),
    .segment_end(segment_end),
    .merge_done(merge_done),
    .release_results(release_original),
    .result_read(result_read_original),
    .result_position(result_position_original),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  tkx_core_registers_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .req(req),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .ack(ack_mutant),
    .read_data(read_data_mutant),
    .results_valid(results_valid),
    .sweep_busy(sweep_busy),
    .drain_busy(drain_busy),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event),
    .heap_op(heap_op),
    .segment_end(segment_end),
    .merge_done(merge_done),
    .release_results(release_mutant),
    .result_read(result_read_mutant),
    .result_position(result_position_mutant),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  // Hold reset until the first edge, and note a segment end since the last reset
  // The merge's proof takes the same flag, so the rule it proves is the one assumed here.
  tkx_segment_seen_formal u_seen (
    .clk(clk),
    .rst_n(rst_n),
    .segment_end(segment_end),
    .started(started),
    .segment_seen(segment_seen_q)
  );

  // Note a clock edge after that segment end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_settled_q <= 1'b0;
    end else if (segment_seen_q) begin
      segment_settled_q <= 1'b1;
    end
  end

  // Start both copies' read data, which has no reset, from one value, as one design starts from one state
  always_comb begin
    if (!started) begin
      assume (u_original.read_data_q == u_mutant.read_data_q);
    end
  end

  // Constrain segment_end and merge_done as the west stage and the merge drive them
  // Both rules are proved on those blocks by their own harnesses in this folder.
  always_comb begin
    assume (rst_n || !segment_end);
    assume (!merge_done || segment_seen_q);
  end

  // Compare every output in every step
  always_comb begin
    ack_equal: assert (ack_original == ack_mutant);
    read_data_equal: assert (read_data_original == read_data_mutant);
    release_equal: assert (release_original == release_mutant);
    result_read_equal: assert (result_read_original == result_read_mutant);
    result_position_equal: assert (result_position_original == result_position_mutant);
  end

  // Match the state of both copies outside the drain count
  always_comb begin
    assert (u_original.u_req_sync.stage1 == u_mutant.u_req_sync.stage1);
    assert (u_original.u_req_sync.stage2 == u_mutant.u_req_sync.stage2);
    assert (u_original.ack_q == u_mutant.ack_q);
    assert (u_original.result_busy_q == u_mutant.result_busy_q);
    assert (u_original.result_read_q == u_mutant.result_read_q);
    assert (u_original.result_position_q == u_mutant.result_position_q);
    assert (u_original.result_word_q == u_mutant.result_word_q);
    assert (u_original.read_data_q == u_mutant.read_data_q);
    assert (u_original.release_q == u_mutant.release_q);
    assert (u_original.snapshot_q == u_mutant.snapshot_q);
    assert (u_original.clear_q == u_mutant.clear_q);
    assert (u_original.close_mismatch_q == u_mutant.close_mismatch_q);
    assert (u_original.last_without_close_q == u_mutant.last_without_close_q);
    assert (u_original.lane_dropped_q == u_mutant.lane_dropped_q);
    assert (u_original.heap_op_q == u_mutant.heap_op_q);
    assert (u_original.stall_event_q == u_mutant.stall_event_q);
    assert (u_original.drain_busy_q == u_mutant.drain_busy_q);
    assert (u_original.merge_done_q == u_mutant.merge_done_q);
    assert (u_original.merge_done_late_q == u_mutant.merge_done_late_q);
    assert (u_original.drain_cycles_q == u_mutant.drain_cycles_q);
    assert (u_original.cycles_q == u_mutant.cycles_q);
    assert (u_original.stalls_q == u_mutant.stalls_q);
    assert (u_original.inserts_q == u_mutant.inserts_q);
    assert (u_original.dropped_lanes_q == u_mutant.dropped_lanes_q);
    assert (u_original.segments_q == u_mutant.segments_q);
    assert (u_original.snap_cycles_q == u_mutant.snap_cycles_q);
    assert (u_original.snap_stalls_q == u_mutant.snap_stalls_q);
    assert (u_original.snap_inserts_q == u_mutant.snap_inserts_q);
  end

  // Match the snapshot gate latches from the first clock edge on
  // The latches start unknown when the clock starts high, and they only open while it is low.
  always_comb begin
    assert (!started
            || u_original.u_snapshot_gate.u_cell.enable_latch == u_mutant.u_snapshot_gate.u_cell.enable_latch);
  end

  // Tie the segment end flop and the drain count to the flags
  // Until the first segment end after a reset the copies may disagree on segment_end_q, because the
  // mutant keeps its value through the reset, and then on the drain count for one more edge.
  always_comb begin
    assert (!segment_settled_q || segment_seen_q);
    assert (!segment_seen_q || u_original.segment_end_q == u_mutant.segment_end_q);
    assert (!segment_seen_q || segment_settled_q || u_original.segment_end_q);
    assert (!segment_settled_q || u_original.drain_count_q == u_mutant.drain_count_q);
    assert (!u_original.merge_done_q || segment_settled_q);
    assert (!u_original.merge_done_late_q || segment_settled_q);
  end

  // Note a drain count that differs between the copies since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_split_q <= 1'b0;
    end else if (u_original.drain_count_q != u_mutant.drain_count_q) begin
      drain_split_q <= 1'b1;
    end
  end

  // Reach a split drain count, then a drain capture in the same reset period
  always_comb begin
    drain_split: cover (drain_split_q);
    drain_capture_after_split: cover (drain_split_q && u_original.merge_done_late_q);
  end

endmodule
