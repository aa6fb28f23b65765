// Survivor slot invariants

module tkx_slots_formal
  import tkx_pkg::*;
(
  input logic                      clk,
  input logic                      reset_n,
  input logic                      test_enable,
  input logic                      judge,
  input logic                      judge_last,
  input logic                      m_present,
  input crossing_t [TILE_ROWS-1:0] m_tiles,
  input logic [TILE_ROWS-1:0]      m_valid,
  input crossing_t [TILE_ROWS-1:0] n_tiles,
  input logic [TILE_ROWS-1:0]      n_valid,
  input logic [TILE_ROWS-1:0]      m_suppressed,
  input logic [TILE_ROWS-1:0]      n_suppressed,
  input logic                      ctl_advance,
  input logic                      ctl_column_done,
  input logic                      heap_slot,
  input crossing_t                 heap_root,
  input logic                      insert_enable
);

  logic                     surv_valid;
  logic [CROSSING_BITS-1:0] surv_data;
  logic                     surv_more;
  logic                     surv_final;
  logic                     insert_valid;
  crossing_t                insert_crossing;
  logic                     stat_heap_op;
  logic                     stat_slot_free;
  logic                     slots_empty;

  tkx_part_survivor_slots u_slots (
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
    .heap_root(heap_root),
    .insert_enable(insert_enable),
    .insert_valid(insert_valid),
    .insert_crossing(insert_crossing),
    .stat_heap_op(stat_heap_op),
    .stat_slot_free(stat_slot_free),
    .slots_empty(slots_empty)
  );

  // Hold reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Copy only into free slots, as the top's room count allows
  // The partition's own assertions check the same rule in every bench run.
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!(u_slots.copy_m && u_slots.occupied[u_slots.write_slot]));
    assume (!(u_slots.copy_n && u_slots.occupied[u_slots.n_slot]));
  end

  // Keep the east token's slot ready and unfinished, so reloading surv_valid from load_valid changes nothing
  // Keep the heap candidate inside an occupied slot, so slots_empty already excludes an insert
  always_comb begin
    if (reset_n && started) begin
      surv_valid_loadable: assert (!surv_valid || u_slots.load_valid);
      empty_without_insert: assert (!(slots_empty && insert_valid));
    end
  end

  // Bound the ring pointers and tie each slot's flags to its occupancy
  always_comb begin
    if (reset_n && started) begin
      assert (u_slots.write_slot < SLOTS);
      assert (u_slots.east_slot < SLOTS);
      assert (u_slots.feed_slot < SLOTS);
      assert (u_slots.free_slot < SLOTS);
      for (int index = 0; index < SLOTS; index++) begin
        assert (!u_slots.ready[index] || u_slots.occupied[index]);
        assert (!u_slots.settling[index] || (u_slots.occupied[index] && !u_slots.ready[index]));
      end
      assert (!u_slots.candidate_valid || (u_slots.ready[u_slots.feed_slot] && !u_slots.heap_done[u_slots.feed_slot]));
    end
  end

  // Reach a held token, an insert and a release into empty slots, so the checks above are not vacuous
  always_comb begin
    if (reset_n && started) begin
      token_held: cover (surv_valid && !ctl_advance);
      insert_reached: cover (insert_valid);
      slots_emptied: cover (stat_slot_free && slots_empty);
    end
  end

endmodule
