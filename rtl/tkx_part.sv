// Delaine-TKX partition

module tkx_part
  import tkx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,
  input  logic                       in_valid,
  input  logic [CROSSING_BITS-1:0]   in_data,
  input  logic                       in_close,
  input  logic                       in_last,
  output logic [2*CROSSING_BITS-1:0] north_row_out,
  output logic [2*CROSSING_BITS-1:0] south_row_out,
  input  logic [2*CROSSING_BITS-1:0] north_row_in,
  input  logic [2*CROSSING_BITS-1:0] south_row_in,
  output logic                       surv_valid,
  output logic [CROSSING_BITS-1:0]   surv_data,
  output logic                       surv_more,
  output logic                       surv_final,
  input  logic                       ctl_advance,
  input  logic                       ctl_column_done,
  output logic                       drain_valid,
  output logic [7:0]                 drain_data,
  input  logic                       ctl_drain_ready,
  output logic                       stat_sweep,
  output logic                       stat_slot_free,
  output logic [ROW_BITS:0]          stat_middle_count,
  output logic                       stat_heap_op
);

  // Finish the reset pipeline
  logic reset_n;

  tkx_reset_pipe u_reset_pipe (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(reset_n)
  );

  // Tie off the chains until the flow stitches them
  logic test_enable;

  assign test_enable = test_mode || scan_en;
  assign scan_out = '0;

  // Take the beat
  logic beat_valid;
  crossing_t beat_crossing;
  logic beat_close;
  logic beat_last;

  tkx_part_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .beat_valid(beat_valid),
    .beat_crossing(beat_crossing),
    .beat_close(beat_close),
    .beat_last(beat_last)
  );

  // Keep the tile maxima of three columns
  logic judge;
  logic judge_last;
  logic m_present;
  crossing_t [TILE_ROWS-1:0] m_tiles;
  logic [TILE_ROWS-1:0] m_valid;
  crossing_t [TILE_ROWS-1:0] n_tiles;
  logic [TILE_ROWS-1:0] n_valid;

  tkx_part_tile_store u_tile_store (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat_crossing(beat_crossing),
    .beat_close(beat_close),
    .beat_last(beat_last),
    .judge(judge),
    .judge_last(judge_last),
    .m_present(m_present),
    .m_tiles(m_tiles),
    .m_valid(m_valid),
    .n_tiles(n_tiles),
    .n_valid(n_valid),
    .north_row_out(north_row_out),
    .south_row_out(south_row_out),
    .middle_count(stat_middle_count)
  );

  // Judge m and n against their neighbours
  logic [TILE_ROWS-1:0] m_suppressed;
  logic [TILE_ROWS-1:0] n_suppressed;

  tkx_part_judgement u_judgement (
    .clk(clk),
    .reset_n(reset_n),
    .judge(judge),
    .m_tiles(m_tiles),
    .n_tiles(n_tiles),
    .north_row_in(north_row_in),
    .south_row_in(south_row_in),
    .m_suppressed(m_suppressed),
    .n_suppressed(n_suppressed)
  );

  // Hold the survivors for the east side and the heap
  logic heap_slot;
  entry_t heap_root;
  logic insert_enable;
  logic insert_valid;
  crossing_t insert_crossing;
  logic slots_empty;

  tkx_part_survivor_slots u_survivor_slots (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .judge(judge),
    .judge_last(judge_last),
    .m_present(m_present),
    .m_tiles(m_tiles),
    .m_valid(m_valid),
    .n_tiles(n_tiles),
    .n_valid(n_valid),
    .m_suppressed(m_suppressed),
    .n_suppressed(n_suppressed),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .surv_valid(surv_valid),
    .surv_data(surv_data),
    .surv_more(surv_more),
    .surv_final(surv_final),
    .heap_slot(heap_slot),
    .heap_root(heap_root.crossing),
    .insert_enable(insert_enable),
    .insert_valid(insert_valid),
    .insert_crossing(insert_crossing),
    .stat_heap_op(stat_heap_op),
    .stat_slot_free(stat_slot_free),
    .slots_empty(slots_empty)
  );

  // Drive the heap and drain it at the segment end
  logic heap_idle;
  logic op_valid;
  entry_t op_entry;
  logic draining;
  logic epoch;

  tkx_part_drain_control u_drain_control (
    .clk(clk),
    .reset_n(reset_n),
    .segment_end(judge && judge_last),
    .slots_empty(slots_empty),
    .heap_slot(heap_slot),
    .heap_idle(heap_idle),
    .heap_root(heap_root.crossing),
    .ctl_drain_ready(ctl_drain_ready),
    .insert_valid(insert_valid),
    .insert_crossing(insert_crossing),
    .insert_enable(insert_enable),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .draining(draining),
    .epoch(epoch),
    .drain_valid(drain_valid),
    .drain_data(drain_data)
  );

  logic sweep_busy;

  tkx_heap u_heap (
    .clk(clk),
    .rst_n(reset_n),
    .sweep_busy(sweep_busy),
    .slot(heap_slot),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .draining(draining),
    .epoch(epoch),
    .root(heap_root),
    .idle(heap_idle)
  );

  // Mark scan_in and the root's mark bit as unused on purpose
  logic unused;

  assign unused = ^{scan_in, heap_root.mark};

  // Register the sweep status for the output budget
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_sweep <= 1'b1;
    end else begin
      stat_sweep <= sweep_busy;
    end
  end

endmodule
