// Drain receive and merge

module tkx_drain_merge
  import tkx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0]      drain_valid,
  input  logic [3:0][7:0] drain_data,
  output logic [3:0]      ctl_drain_ready,

  input  logic segment_end,
  input  logic release_results,
  output logic merge_active,
  output logic merge_done,
  output logic results_valid,

  input  logic                     result_read,
  input  logic [8:0]               result_position,
  output logic                     result_valid,
  output logic [CROSSING_BITS-1:0] result_crossing
);

  localparam int DRAIN_BEATS = 6;
  localparam int LAST_BYTE = 8 * (DRAIN_BEATS - 1);
  localparam int RING_LAST = HEAP_ENTRIES - 1;
  localparam int MERGE_WRITES = 4 * HEAP_ENTRIES;
  localparam int TAKEN_BITS = $clog2(HEAP_ENTRIES + 1);
  localparam int WRITE_BITS = $clog2(MERGE_WRITES);

  // Hold three entries per partition. With two, balanced heaps let a partition pop only in every
  // other heap slot, because each take waits for the taken partition's next entry to complete.
  localparam int HEAD_DEPTH = 3;
  localparam int SLOT_BITS = $clog2(HEAD_DEPTH);
  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  logic [3:0][2:0] beat_q;
  logic [3:0][HEAD_DEPTH-1:0][CROSSING_BITS-1:0] slot_q;
  logic [3:0][SLOT_BITS-1:0] write_slot_q;
  logic [3:0] first_beat;
  logic [3:0] last_beat;

  logic [3:0] head_valid_q;
  logic [3:0][RANK_BITS-1:0] head_rank_q;
  logic [3:0][SLOT_BITS-1:0] head_slot_q;
  logic [3:0][COUNT_BITS-1:0] queued_q;
  logic [3:0][SLOT_BITS-1:0] refill_slot;
  crossing_t [3:0] refill;
  logic [3:0][RANK_BITS-1:0] refill_rank;
  logic [3:0] refill_ready;
  logic [3:0] head_load;
  logic [3:0][COUNT_BITS-1:0] reserved_q;
  logic [3:0] drain_ready_q;

  logic [3:0] waiting_q;
  logic [3:0][TAKEN_BITS-1:0] taken_q;
  logic [3:0] took_q;
  logic [3:0] final_take;

  localparam int KEY_BITS = RANK_BITS + COUNT_BITS;

  logic [3:0][KEY_BITS-1:0] head_key;
  logic [3:0] head_empty;
  logic [3:0][3:0] weaker;
  logic [3:0] winner;
  logic heads_ready;
  logic take;
  logic [3:0] taken_now;

  logic merge_active_q;
  logic pending_q;
  logic [3:0] pending_partition_q;
  logic [3:0][SLOT_BITS-1:0] pending_slot_q;
  logic [3:0] pending_empty_q;
  logic held_q;
  logic [CROSSING_BITS-1:0] held_value_q;
  logic [CROSSING_BITS-1:0] write_value;
  logic [8:0] position_q;
  logic [WRITE_BITS-1:0] written_q;
  logic write_fire;
  logic write_room;
  logic results_valid_q;
  logic results_valid_next;

  logic [1:0] buffer_enable;
  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] buffer_write_data;
  logic [1:0][63:0] buffer_read_data;
  logic read_buffer_q;
  logic result_valid_q;

  // Step a slot index
  function automatic logic [SLOT_BITS-1:0] next_slot(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(HEAD_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Compare two keys in a balanced tree
  function automatic logic key_below(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    logic [63:0] below;
    logic [63:0] equal;
    below = {{(64 - KEY_BITS){1'b0}}, ~a & b};
    equal = {{(64 - KEY_BITS){1'b1}}, ~(a ^ b)};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i < 64; i = i + 2 * span) begin
        below[i] = below[i+span] | (equal[i+span] & below[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return below[0];
  endfunction

  // Flag the first and last beat of each entry
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_beat[k] = drain_valid[k] && beat_q[k] == 3'd0;
      last_beat[k] = drain_valid[k] && beat_q[k] == 3'(DRAIN_BEATS - 1);
    end
  end

  // Assemble each entry in its slot, least significant byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      slot_q <= '0;
      write_slot_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (drain_valid[k]) begin
          for (int b = 0; b < DRAIN_BEATS; b++) begin
            if (beat_q[k] == 3'(b)) begin
              for (int i = 0; i < 8; i++) begin
                if (8 * b + i < CROSSING_BITS) begin
                  slot_q[k][write_slot_q[k]][8*b+i] <= drain_data[k][i];
                end
              end
            end
          end
          if (last_beat[k]) begin
            beat_q[k] <= 3'd0;
            write_slot_q[k] <= next_slot(write_slot_q[k]);
          end else begin
            beat_q[k] <= beat_q[k] + 3'd1;
          end
        end
      end
    end
  end

  // Rank the entry behind each head, its last byte from the pins while it arrives
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      refill_slot[k] = next_slot(head_slot_q[k]);
      refill[k] = slot_q[k][refill_slot[k]];
      if (queued_q[k] == '0) begin
        refill[k][CROSSING_BITS-1:LAST_BYTE] = drain_data[k][CROSSING_BITS-LAST_BYTE-1:0];
      end
      refill_rank[k] = crossing_rank(refill[k]);
      refill_ready[k] = queued_q[k] != '0 || last_beat[k];
    end
  end

  // Build the compare keys from the head flops
  // The rank's top bit is zero for every crossing, so it carries the partition's exhaustion
  // instead and a partition that has delivered all its entries never wins.
  // Below the rank, equal heads go to the partition with the most entries in its head buffer, so
  // that empty entries leave all partitions at once instead of one partition after another. The
  // fill count is a register, set by the previous cycle's take, so the compare gains no logic ahead
  // of it. Heads of equal rank that are not empty hold equal crossings, since the rank holds every
  // bit of a crossing, so their order leaves the readout buffers' words unchanged.
  always_comb begin
    heads_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      head_key[k] = {~waiting_q[k], head_rank_q[k][RANK_BITS-2:0], ~reserved_q[k]};
      head_empty[k] = head_rank_q[k][CROSSING_BITS-1-:POWER_BITS] == '0;
      heads_ready = heads_ready & (!waiting_q[k] || head_valid_q[k]);
    end
  end

  // Compare every pair of heads at once
  always_comb begin
    weaker = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        weaker[i][j] = key_below(head_key[j], head_key[i]);
      end
    end
  end

  // Pick the weakest head, the lower partition at equal key
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      winner[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          winner[k] = winner[k] & weaker[j][k];
        end else if (j > k) begin
          winner[k] = winner[k] & ~weaker[k][j];
        end
      end
    end
  end

  // Take a head when the write stage is free or empties in this cycle
  assign write_fire = pending_q & ~result_read;
  assign write_room = ~pending_q | ~result_read;
  assign take = merge_active_q & heads_ready & (|waiting_q) & write_room;
  assign taken_now = {4{take}} & winner;

  // Reload a head that is taken or empty
  // An empty head has no entry queued behind it, so the refill value never depends on the take.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_load[k] = taken_now[k] | ~head_valid_q[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= '0;
      head_rank_q <= '0;
      head_slot_q <= {4{SLOT_BITS'(HEAD_DEPTH - 1)}};
      queued_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (head_load[k]) begin
          head_valid_q[k] <= refill_ready[k];
          head_rank_q[k] <= refill_rank[k];
          head_slot_q[k] <= refill_ready[k] ? refill_slot[k] : head_slot_q[k];
          queued_q[k] <= refill_ready[k] ? queued_q[k] + COUNT_BITS'(last_beat[k]) - 1'b1 : queued_q[k];
        end else begin
          queued_q[k] <= queued_q[k] + COUNT_BITS'(last_beat[k]);
        end
      end
    end
  end

  // Count the takes of each partition one cycle late
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      final_take[k] = took_q[k] ? taken_q[k] == TAKEN_BITS'(HEAP_ENTRIES - 2)
                                : taken_q[k] == TAKEN_BITS'(HEAP_ENTRIES - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '1;
      taken_q <= '0;
      took_q <= '0;
    end else if (segment_end) begin
      waiting_q <= '1;
      taken_q <= '0;
      took_q <= '0;
    end else begin
      took_q <= taken_now;
      for (int k = 0; k < 4; k++) begin
        taken_q[k] <= taken_q[k] + TAKEN_BITS'(took_q[k]);
        if (taken_now[k] && final_take[k]) begin
          waiting_q[k] <= 1'b0;
        end
      end
    end
  end

  // Write the taken entry from its slot in the next cycle
  // The slot can refill from the cycle after that, so a write held back by a result read
  // keeps its own copy of the entry.
  always_comb begin
    write_value = '0;
    for (int k = 0; k < 4; k++) begin
      if (pending_partition_q[k] && !pending_empty_q[k]) begin
        write_value = write_value | slot_q[k][pending_slot_q[k]];
      end
    end
    if (held_q) begin
      write_value = held_value_q;
    end
  end

  assign merge_done = write_fire && written_q == WRITE_BITS'(MERGE_WRITES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_active_q <= 1'b0;
      pending_q <= 1'b0;
      pending_partition_q <= '0;
      pending_slot_q <= '0;
      pending_empty_q <= '0;
      held_q <= 1'b0;
      held_value_q <= '0;
      position_q <= '0;
      written_q <= '0;
    end else begin
      if (segment_end) begin
        merge_active_q <= 1'b1;
        position_q <= '0;
        written_q <= '0;
      end else begin
        if (merge_done) begin
          merge_active_q <= 1'b0;
        end
        if (write_fire) begin
          position_q <= (position_q == 9'(RING_LAST)) ? 9'd0 : position_q + 9'd1;
          written_q <= written_q + 1'b1;
        end
      end
      if (write_room) begin
        pending_q <= take;
        pending_partition_q <= winner;
        pending_slot_q <= head_slot_q;
        pending_empty_q <= head_empty;
        held_q <= 1'b0;
      end else begin
        held_q <= 1'b1;
        held_value_q <= write_value;
      end
    end
  end

  // Hold each partition's drain while its three places are taken or the results are unreleased
  // A take always frees a place, so it sets the ready flop directly.
  assign results_valid_next = merge_done | (results_valid_q & ~release_results);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_valid_q <= 1'b0;
      reserved_q <= '0;
      drain_ready_q <= '0;
    end else begin
      results_valid_q <= results_valid_next;
      for (int k = 0; k < 4; k++) begin
        reserved_q[k] <= reserved_q[k] + COUNT_BITS'(first_beat[k]) - COUNT_BITS'(taken_now[k]);
        drain_ready_q[k] <= ~results_valid_next
                            & (taken_now[k] | (reserved_q[k] + COUNT_BITS'(first_beat[k]) < COUNT_BITS'(HEAD_DEPTH)));
      end
    end
  end

  // Share the buffer port, a result read goes first
  always_comb begin
    if (result_read) begin
      buffer_enable = result_position[8] ? 2'b10 : 2'b01;
      buffer_write = 1'b0;
      buffer_address = result_position[7:0];
    end else begin
      buffer_enable = write_fire ? (position_q[8] ? 2'b10 : 2'b01) : 2'b00;
      buffer_write = 1'b1;
      buffer_address = position_q[7:0];
    end
  end

  assign buffer_write_data = {{(64 - CROSSING_BITS){1'b0}}, write_value};

  tkx_sram_256x64 u_readout0 (
    .clk(clk),
    .enable(buffer_enable[0]),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[0])
  );

  tkx_sram_256x64 u_readout1 (
    .clk(clk),
    .enable(buffer_enable[1]),
    .write(buffer_write),
    .address(buffer_address),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[1])
  );

  // Return the read word in the cycle after the macro edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_read;
      if (result_read) begin
        read_buffer_q <= result_position[8];
      end
    end
  end

  assign result_valid = result_valid_q;
  assign result_crossing = buffer_read_data[read_buffer_q][CROSSING_BITS-1:0];

  assign merge_active = merge_active_q;
  assign results_valid = results_valid_q;
  assign ctl_drain_ready = drain_ready_q;

  // Check the slots, the drain streams and the write stage outside reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!first_beat[k] || reserved_q[k] < COUNT_BITS'(HEAD_DEPTH))
          else $error("tkx_drain_merge: head buffer of partition %0d overflows", k);
        assert (!last_beat[k] || drain_data[k][7] == 1'b0)
          else $error("tkx_drain_merge: partition %0d drained an entry with bit 47 set", k);
        assert (!head_valid_q[k] || !drain_valid[k] || write_slot_q[k] != head_slot_q[k])
          else $error("tkx_drain_merge: partition %0d assembles an entry over its head", k);
        assert (head_valid_q[k] || queued_q[k] == '0)
          else $error("tkx_drain_merge: partition %0d queues entries behind an empty head", k);
      end
      assert (!(take && pending_q && !write_fire))
        else $error("tkx_drain_merge: ring write register overrun");
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
