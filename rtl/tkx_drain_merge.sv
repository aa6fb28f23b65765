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
  logic [3:0][HEAD_DEPTH-1:0][CROSSING_BITS-1:0] head_q;
  logic [3:0][SLOT_BITS-1:0] write_slot_q;
  logic [3:0][SLOT_BITS-1:0] read_slot_q;
  logic [3:0][COUNT_BITS-1:0] complete_q;
  logic [3:0][COUNT_BITS-1:0] reserved_q;
  logic [3:0][TAKEN_BITS-1:0] taken_q;

  logic [3:0] first_beat;
  logic [3:0] last_beat;
  logic [3:0][COUNT_BITS-1:0] reserved_next;
  logic results_valid_next;

  crossing_t [3:0] head;
  logic [3:0][RANK_BITS-1:0] head_rank;
  logic [3:0] waiting;
  logic heads_ready;
  logic low_pick;
  logic high_pick;
  logic [RANK_BITS-1:0] low_rank;
  logic [RANK_BITS-1:0] high_rank;
  logic [1:0] winner;
  logic take;
  logic [3:0] taken_now;
  crossing_t take_value;

  // Step a head buffer index
  function automatic logic [SLOT_BITS-1:0] next_slot(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(HEAD_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic pending_q;
  logic [CROSSING_BITS-1:0] pending_data_q;
  logic [8:0] position_q;
  logic [WRITE_BITS-1:0] written_q;
  logic write_fire;

  logic [1:0] buffer_enable;
  logic buffer_write;
  logic [7:0] buffer_address;
  logic [63:0] buffer_write_data;
  logic [1:0][63:0] buffer_read_data;
  logic read_buffer_q;
  logic result_valid_q;
  logic results_valid_q;
  logic merge_active_q;
  logic [3:0] drain_ready_q;

  // Flag the first and last beat of each entry
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_beat[k] = drain_valid[k] && beat_q[k] == 3'd0;
      last_beat[k] = drain_valid[k] && beat_q[k] == 3'(DRAIN_BEATS - 1);
    end
  end

  // Assemble each entry in its head slot, least significant byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= '0;
      head_q <= '0;
      write_slot_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (drain_valid[k]) begin
          for (int b = 0; b < DRAIN_BEATS; b++) begin
            if (beat_q[k] == 3'(b)) begin
              for (int i = 0; i < 8; i++) begin
                if (8 * b + i < CROSSING_BITS) begin
                  head_q[k][write_slot_q[k]][8*b+i] <= drain_data[k][i];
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

  // Find the weakest head among the partitions still delivering
  always_comb begin
    heads_ready = 1'b1;
    for (int k = 0; k < 4; k++) begin
      head[k] = head_q[k][read_slot_q[k]];
      head_rank[k] = crossing_rank(head[k]);
      waiting[k] = taken_q[k] != TAKEN_BITS'(HEAP_ENTRIES);
      heads_ready = heads_ready & (!waiting[k] || complete_q[k] != '0);
    end
  end

  // Prefer the lower partition at equal rank
  assign low_pick = waiting[1] & (~waiting[0] | (head_rank[1] < head_rank[0]));
  assign high_pick = waiting[3] & (~waiting[2] | (head_rank[3] < head_rank[2]));
  assign low_rank = head_rank[{1'b0, low_pick}];
  assign high_rank = head_rank[{1'b1, high_pick}];

  always_comb begin
    if ((waiting[3] | waiting[2]) & (~(waiting[1] | waiting[0]) | (high_rank < low_rank))) begin
      winner = {1'b1, high_pick};
    end else begin
      winner = {1'b0, low_pick};
    end
  end

  // Take a head when the write register is free or empties in this cycle
  assign write_fire = pending_q & ~result_read;
  assign take = merge_active_q & heads_ready & (|waiting) & (~pending_q | write_fire);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      taken_now[k] = take && winner == 2'(k);
    end
  end

  assign take_value = head[winner];

  // Count reserved and complete entries of each head buffer
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reserved_next[k] = reserved_q[k] + COUNT_BITS'(first_beat[k]) - COUNT_BITS'(taken_now[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= '0;
      complete_q <= '0;
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_next;
      for (int k = 0; k < 4; k++) begin
        complete_q[k] <= complete_q[k] + COUNT_BITS'(last_beat[k]) - COUNT_BITS'(taken_now[k]);
        if (taken_now[k]) begin
          read_slot_q[k] <= next_slot(read_slot_q[k]);
        end
      end
    end
  end

  // Run the merge from the segment end to the last ring write
  assign merge_done = write_fire && written_q == WRITE_BITS'(MERGE_WRITES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_active_q <= 1'b0;
      taken_q <= '0;
      pending_q <= 1'b0;
      pending_data_q <= '0;
      position_q <= '0;
      written_q <= '0;
    end else begin
      if (segment_end) begin
        merge_active_q <= 1'b1;
        taken_q <= '0;
        position_q <= '0;
        written_q <= '0;
      end else begin
        if (merge_done) begin
          merge_active_q <= 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
          if (taken_now[k]) begin
            taken_q[k] <= taken_q[k] + 1'b1;
          end
        end
        if (write_fire) begin
          position_q <= (position_q == 9'(RING_LAST)) ? 9'd0 : position_q + 9'd1;
          written_q <= written_q + 1'b1;
        end
      end
      if (take) begin
        pending_q <= 1'b1;
        pending_data_q <= (take_value.power == '0) ? '0 : take_value;
      end else if (write_fire) begin
        pending_q <= 1'b0;
      end
    end
  end

  // Hold the results until software releases them
  assign results_valid_next = merge_done | (results_valid_q & ~release_results);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_valid_q <= 1'b0;
      drain_ready_q <= '0;
    end else begin
      results_valid_q <= results_valid_next;
      for (int k = 0; k < 4; k++) begin
        drain_ready_q[k] <= (reserved_next[k] < COUNT_BITS'(HEAD_DEPTH)) & ~results_valid_next;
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

  assign buffer_write_data = {{(64 - CROSSING_BITS){1'b0}}, pending_data_q};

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

  // Check the head buffers and the drain streams outside reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!first_beat[k] || reserved_q[k] < COUNT_BITS'(HEAD_DEPTH))
          else $error("tkx_drain_merge: head buffer of partition %0d overflows", k);
        assert (!last_beat[k] || drain_data[k][7] == 1'b0)
          else $error("tkx_drain_merge: partition %0d drained an entry with bit 47 set", k);
      end
      assert (!(take && pending_q && !write_fire))
        else $error("tkx_drain_merge: ring write register overrun");
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
