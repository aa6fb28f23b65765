// Survivor slots, east token and heap feed

module tkx_part_survivor_slots
  import tkx_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      judge,
  input  logic                      judge_last,
  input  logic                      m_present,
  input  crossing_t [TILE_ROWS-1:0] m_tiles,
  input  logic [TILE_ROWS-1:0]      m_valid,
  input  crossing_t [TILE_ROWS-1:0] n_tiles,
  input  logic [TILE_ROWS-1:0]      n_valid,
  input  logic [TILE_ROWS-1:0]      m_suppressed,
  input  logic [TILE_ROWS-1:0]      n_suppressed,
  input  logic                      ctl_advance,
  input  logic                      ctl_column_done,
  output logic                      surv_valid,
  output logic [CROSSING_BITS-1:0]  surv_data,
  output logic                      surv_more,
  output logic                      surv_final,
  input  logic                      heap_slot,
  input  crossing_t                 heap_root,
  input  logic                      insert_enable,
  output logic                      insert_valid,
  output crossing_t                 insert_crossing,
  output logic                      stat_heap_op,
  output logic                      stat_slot_free,
  output logic                      slots_empty
);

  localparam int POINTER_BITS = $clog2(SLOTS);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [TILE_ROWS-1:0] mask_t;

  function automatic pointer_t following(pointer_t value);
    following = (value == pointer_t'(SLOTS - 1)) ? '0 : value + 1'b1;
  endfunction

  function automatic mask_t lowest(mask_t mask);
    lowest = mask & (~mask + 1'b1);
  endfunction

  function automatic crossing_t pick(crossing_t [TILE_ROWS-1:0] tiles, mask_t select);
    logic [CROSSING_BITS-1:0] value;
    value = '0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      value = value | (select[row] ? tiles[row] : '0);
    end
    pick = crossing_t'(value);
  endfunction

  crossing_t [TILE_ROWS-1:0] slot_tiles [SLOTS];
  mask_t east_mask [SLOTS];
  mask_t heap_mask [SLOTS];
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] settling;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] final_column;
  logic [SLOTS-1:0] east_done;
  logic [SLOTS-1:0] heap_done;
  pointer_t write_slot;
  pointer_t east_slot;
  pointer_t feed_slot;
  pointer_t free_slot;

  // Choose the slots for m and for the final column n
  logic copy_m;
  logic copy_n;
  pointer_t n_slot;
  logic [SLOTS-1:0] load_m;
  logic [SLOTS-1:0] load_n;

  assign copy_m = judge && m_present;
  assign copy_n = judge && judge_last;
  assign n_slot = copy_m ? following(write_slot) : write_slot;

  for (genvar index = 0; index < SLOTS; index++) begin : gen_slot
    logic slot_clk;
    crossing_t [TILE_ROWS-1:0] data;

    assign load_m[index] = copy_m && write_slot == pointer_t'(index);
    assign load_n[index] = copy_n && n_slot == pointer_t'(index);

    tkx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load_m[index] || load_n[index]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= load_n[index] ? n_tiles : m_tiles;
    end

    assign slot_tiles[index] = data;
  end

  // Prepare the east candidates from registers only
  pointer_t next_east_slot;
  mask_t head_mask;
  mask_t head_first;
  mask_t head_rest;
  mask_t head_second;
  mask_t next_mask;
  mask_t next_first;

  assign next_east_slot = following(east_slot);
  assign head_mask = east_mask[east_slot];
  assign head_first = lowest(head_mask);
  assign head_rest = head_mask & ~head_first;
  assign head_second = lowest(head_rest);
  assign next_mask = east_mask[next_east_slot];
  assign next_first = lowest(next_mask);

  logic load_valid;
  crossing_t load_data;
  logic load_more;
  logic step_more;
  crossing_t step_data;
  logic next_valid;
  crossing_t next_data;
  logic next_more;

  assign load_valid = ready[east_slot] && !east_done[east_slot];
  assign load_data = pick(slot_tiles[east_slot], head_first);
  assign load_more = head_rest != '0;
  assign step_data = pick(slot_tiles[east_slot], head_second);
  assign step_more = (head_rest & ~head_second) != '0;
  assign next_valid = ready[next_east_slot] && !east_done[next_east_slot];
  assign next_data = pick(slot_tiles[next_east_slot], next_first);
  assign next_more = (next_mask & ~next_first) != '0;

  // Select the next token with the late aligner controls
  logic east_take;

  assign east_take = surv_valid && ctl_advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      surv_valid <= 1'b0;
      surv_data <= '0;
      surv_more <= 1'b0;
      surv_final <= 1'b0;
    end else if (east_take) begin
      if (ctl_column_done) begin
        surv_valid <= next_valid;
        surv_data <= next_valid ? next_data : '0;
        surv_more <= next_valid && next_more;
        surv_final <= next_valid && final_column[next_east_slot];
      end else begin
        surv_data <= step_data;
        surv_more <= step_more;
      end
    end else if (!surv_valid) begin
      surv_valid <= load_valid;
      surv_data <= load_valid ? load_data : '0;
      surv_more <= load_valid && load_more;
      surv_final <= load_valid && final_column[east_slot];
    end
  end

  // Hold the lowest survivor of the feed slot as the heap candidate
  mask_t feed_mask;
  mask_t feed_first;
  logic feed_pass;
  logic candidate_valid;
  crossing_t candidate;
  mask_t candidate_select;
  logic consume;
  crossing_t candidate_next;
  logic candidate_stable;
  logic candidate_wins;

  assign feed_mask = heap_mask[feed_slot];
  assign feed_first = lowest(feed_mask);
  assign feed_pass = ready[feed_slot] && !heap_done[feed_slot] && feed_mask == '0;
  assign candidate_next = pick(slot_tiles[feed_slot], feed_first);

  // The root test is registered a cycle ahead, so a candidate that changed at this edge waits for the next slot
  assign consume = heap_slot && insert_enable && candidate_valid && candidate_stable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_stable <= 1'b0;
      stat_heap_op <= 1'b0;
    end else begin
      candidate_valid <= !consume && ready[feed_slot] && !heap_done[feed_slot] && feed_mask != '0;
      candidate_stable <= !consume && candidate_next == candidate;
      stat_heap_op <= consume;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    candidate_select <= feed_first;
    candidate_wins <= crossing_rank(candidate) > crossing_rank(heap_root);
  end

  // Insert a candidate stronger than the root and drop the others
  assign insert_valid = consume && candidate_wins;
  assign insert_crossing = candidate;

  // Track the slots through copy, mask, both readers and release
  logic release_slot;

  assign release_slot = occupied[free_slot] && east_done[free_slot] && heap_done[free_slot];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < SLOTS; index++) begin
        east_mask[index] <= '0;
        heap_mask[index] <= '0;
      end
      occupied <= '0;
      settling <= '0;
      ready <= '0;
      final_column <= '0;
      east_done <= '0;
      heap_done <= '0;
      write_slot <= '0;
      east_slot <= '0;
      feed_slot <= '0;
      free_slot <= '0;
      stat_slot_free <= 1'b0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        // Apply the judgement registered one edge after the copy
        if (settling[index]) begin
          east_mask[index] <= east_mask[index] & ~(final_column[index] ? n_suppressed : m_suppressed);
          heap_mask[index] <= heap_mask[index] & ~(final_column[index] ? n_suppressed : m_suppressed);
          settling[index] <= 1'b0;
          ready[index] <= 1'b1;
        end

        // Copy a judged column, m already without the tiles it lost as column n
        if (load_m[index] || load_n[index]) begin
          east_mask[index] <= load_n[index] ? n_valid : m_valid & ~n_suppressed;
          heap_mask[index] <= load_n[index] ? n_valid : m_valid & ~n_suppressed;
          occupied[index] <= 1'b1;
          settling[index] <= 1'b1;
          ready[index] <= 1'b0;
          final_column[index] <= load_n[index];
          east_done[index] <= 1'b0;
          heap_done[index] <= 1'b0;
        end
      end

      // Step past the slots just taken
      if (copy_m || copy_n) begin
        write_slot <= (copy_m && copy_n) ? following(following(write_slot)) : following(write_slot);
      end

      // Remove the sent survivor or finish the column
      if (east_take) begin
        if (ctl_column_done) begin
          east_done[east_slot] <= 1'b1;
          east_slot <= next_east_slot;
        end else begin
          east_mask[east_slot] <= head_rest;
        end
      end

      // Remove the offered candidate or pass an exhausted slot
      if (consume) begin
        heap_mask[feed_slot] <= feed_mask & ~candidate_select;
      end else if (feed_pass) begin
        heap_done[feed_slot] <= 1'b1;
        feed_slot <= following(feed_slot);
      end

      // Release the oldest slot when both readers are done with it.
      // Both readers move in ring order, so no younger slot can finish first and one release per cycle is enough.
      if (release_slot) begin
        occupied[free_slot] <= 1'b0;
        ready[free_slot] <= 1'b0;
        free_slot <= following(free_slot);
      end
      stat_slot_free <= release_slot;

      // Check that the top never copies into a busy slot
      assert (!(copy_m && occupied[write_slot])) else $error("survivor slot overflow at the copy of m");
      assert (!(copy_n && occupied[n_slot])) else $error("survivor slot overflow at the copy of the final column");
    end
  end

  assign slots_empty = occupied == '0;

endmodule
