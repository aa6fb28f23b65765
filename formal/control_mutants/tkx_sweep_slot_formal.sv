// Sweep slot proof top

module tkx_sweep_slot_formal
  import tkx_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       scan_en,
  input logic [3:0]                 scan_in,
  input logic                       in_valid,
  input logic [CROSSING_BITS-1:0]   in_data,
  input logic                       in_close,
  input logic                       in_last,
  input logic [2*CROSSING_BITS-1:0] north_row_in,
  input logic [2*CROSSING_BITS-1:0] south_row_in,
  input logic                       ctl_advance,
  input logic                       ctl_column_done,
  input logic                       ctl_drain_ready
);

  logic [3:0]                 scan_out;
  logic [2*CROSSING_BITS-1:0] north_row_out;
  logic [2*CROSSING_BITS-1:0] south_row_out;
  logic                       surv_valid;
  logic [CROSSING_BITS-1:0]   surv_data;
  logic                       surv_more;
  logic                       surv_final;
  logic                       drain_valid;
  logic [7:0]                 drain_data;
  logic                       stat_sweep;
  logic                       stat_slot_free;
  logic [ROW_BITS:0]          stat_middle_count;
  logic                       stat_heap_op;

  tkx_part u_part (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(north_row_out),
    .south_row_out(south_row_out),
    .north_row_in(north_row_in),
    .south_row_in(south_row_in),
    .surv_valid(surv_valid),
    .surv_data(surv_data),
    .surv_more(surv_more),
    .surv_final(surv_final),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .ctl_drain_ready(ctl_drain_ready),
    .stat_sweep(stat_sweep),
    .stat_slot_free(stat_slot_free),
    .stat_middle_count(stat_middle_count),
    .stat_heap_op(stat_heap_op)
  );

  // Run the mutant heap beside the partition's own, on the same reset and inputs
  logic   mutant_sweep_busy;
  logic   mutant_slot;
  entry_t mutant_root;
  logic   mutant_idle;

  tkx_heap_mutant u_mutant_heap (
    .clk(clk),
    .rst_n(u_part.reset_n),
    .sweep_busy(mutant_sweep_busy),
    .slot(mutant_slot),
    .op_valid(u_part.op_valid),
    .op_entry(u_part.op_entry),
    .draining(u_part.draining),
    .epoch(u_part.epoch),
    .root(mutant_root),
    .idle(mutant_idle)
  );

  // Hold reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Send no beat while the sweep is reported, as the west stage holds ready low
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(stat_sweep && in_valid));
  end

  // Leave the slot nothing to gate wherever the two slots differ
  logic slots_differ;

  assign slots_differ = mutant_slot != u_part.heap_slot;

  always_comb begin
    if (started) begin
      slot_blind: assert (!slots_differ
                          || (u_part.insert_enable && !u_part.u_survivor_slots.candidate_valid
                              && !u_part.u_heap.op_active[1]));
    end
  end

  // Tie the mutant's sweep to the original's and hold the beat chain empty while stat_sweep is high
  always_comb begin
    if (started) begin
      assert (mutant_sweep_busy == u_part.u_heap.sweep_busy);
      assert (u_mutant_heap.sweep_address == u_part.u_heap.sweep_address);
      assert (u_mutant_heap.phase == u_part.u_heap.phase);
      assert (!slots_differ || stat_sweep);
      assert (!u_part.u_heap.sweep_busy || stat_sweep);
      assert (u_part.u_survivor_slots.feed_slot < SLOTS);
      if (stat_sweep) begin
        assert (!u_part.beat_valid && !u_part.beat_close && !u_part.beat_last);
        assert (!u_part.judge && !u_part.judge_last);
        assert (u_part.u_survivor_slots.occupied == '0);
        assert (u_part.u_survivor_slots.settling == '0);
        assert (u_part.u_survivor_slots.ready == '0);
        assert (!u_part.u_survivor_slots.candidate_valid);
        assert (u_part.insert_enable && !u_part.u_drain_control.pending);
        assert (u_part.u_heap.flight == '0 && !u_part.u_heap.op_active[1]);
      end
    end
  end

  // Reach a slot that the mutant adds inside the sweep, so slot_blind is not vacuous
  always_comb begin
    if (started) begin
      sweep_slot_added: cover (mutant_slot && !u_part.heap_slot && u_part.u_heap.sweep_busy);
    end
  end

endmodule
