// Heap slot proof top

module tkx_heap_formal
  import tkx_pkg::*;
(
  input logic   clk,
  input logic   rst_n,
  input logic   op_valid,
  input entry_t op_entry,
  input logic   draining,
  input logic   epoch
);

  localparam int SWEEP_CYCLES = 384;

  logic       sweep_busy;
  logic       slot;
  entry_t     root;
  logic       idle;
  logic       started = 1'b0;
  logic [2:0] cadence;
  logic [9:0] sweep_cycles;
  logic [6:0] requests_a;
  logic [6:0] requests_b;
  logic [6:0] requests_c;

  tkx_heap u_heap (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_busy(sweep_busy),
    .slot(slot),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .draining(draining),
    .epoch(epoch),
    .root(root),
    .idle(idle)
  );

  // Start in reset, then run without one
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // Count the sweep and the slot cadence after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence <= '0;
      sweep_cycles <= '0;
    end else if (sweep_busy) begin
      cadence <= '0;
      sweep_cycles <= sweep_cycles + 10'd1;
    end else begin
      cadence <= (cadence == 3'd5) ? 3'd0 : cadence + 3'd1;
    end
  end

  assign requests_a = {
    u_heap.u_bank_a.sweep_write,
    u_heap.u_bank_a.upper_left,
    u_heap.u_bank_a.upper_right,
    u_heap.u_bank_a.lower_left,
    u_heap.u_bank_a.lower_right,
    u_heap.u_bank_a.upper_write,
    u_heap.u_bank_a.lower_write
  };
  assign requests_b = {
    u_heap.u_bank_b.sweep_write,
    u_heap.u_bank_b.upper_left,
    u_heap.u_bank_b.upper_right,
    u_heap.u_bank_b.lower_left,
    u_heap.u_bank_b.lower_right,
    u_heap.u_bank_b.upper_write,
    u_heap.u_bank_b.lower_write
  };
  assign requests_c = {
    u_heap.u_bank_c.sweep_write,
    u_heap.u_bank_c.upper_left,
    u_heap.u_bank_c.upper_right,
    u_heap.u_bank_c.lower_left,
    u_heap.u_bank_c.lower_right,
    u_heap.u_bank_c.upper_write,
    u_heap.u_bank_c.lower_write
  };

  always_comb begin
    assume (u_heap.u_bank_c.g_words_512.u_sram.u_high.u_model.tracked_address
            == u_heap.u_bank_c.g_words_512.u_sram.u_low.u_model.tracked_address);
  end

  always_comb begin
    if (rst_n) begin
      // Sweep for exactly 384 cycles
      assert (!sweep_busy || int'(sweep_cycles) < SWEEP_CYCLES);
      assert (sweep_busy || int'(sweep_cycles) == SWEEP_CYCLES);
      assert (!sweep_busy || sweep_cycles == 10'(u_heap.sweep_address));

      // Open a slot every sixth cycle after the sweep, never during it
      assert (slot == (!sweep_busy && cadence == '0));
      assert (sweep_busy || cadence == u_heap.phase);
      assert (!sweep_busy || u_heap.phase == '0);

      // Keep the pipeline empty while sweeping
      assert (!sweep_busy || u_heap.op_active == '0);
      assert (!sweep_busy || u_heap.held_valid == '0);

      // Leave the banks alone when idle
      assert (!idle || (requests_a == '0 && requests_b == '0 && requests_c == '0));
    end
  end

  // Levels 3 and 4
  tkx_heap_formal_bank #(
    .ADDRESS_BITS(6),
    .UPPER_LEVEL(3),
    .UPPER_DECIDE_PHASE(3),
    .LOWER_DECIDE_PHASE(1),
    .UPPER_WRITE_PHASE(4),
    .LOWER_WRITE_PHASE(5)
  ) u_check_a (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_heap.phase),
    .sweep_busy(sweep_busy),
    .sweep_address(u_heap.sweep_address),
    .requests(requests_a),
    .enable(u_heap.u_bank_a.enable),
    .write(u_heap.u_bank_a.write),
    .address(u_heap.u_bank_a.address),
    .write_entry(u_heap.u_bank_a.write_entry),
    .tracked_address(u_heap.u_bank_a.g_words_64.u_sram.u_macro.u_model.tracked_address),
    .tracked_word(u_heap.u_bank_a.g_words_64.u_sram.u_macro.u_model.tracked_word),
    .upper_decide(u_heap.phase == 3'd3 && u_heap.op_active[3]),
    .upper_decide_index(u_heap.op_index[3][2:0]),
    .upper_decide_value(u_heap.g_unit[3].keep),
    .lower_decide(u_heap.phase == 3'd1 && u_heap.op_active[4]),
    .lower_decide_index(u_heap.op_index[4][3:0]),
    .lower_decide_value(u_heap.g_unit[4].keep),
    .upper_held_valid(u_heap.held_valid[3]),
    .upper_held_index(u_heap.held_index[3][2:0]),
    .lower_held_valid(u_heap.held_valid[4]),
    .lower_held_index(u_heap.held_index[4][3:0]),
    .upper_compare(u_heap.phase == 3'd5 && u_heap.op_active[2]),
    .upper_compare_parent(u_heap.op_index[2][1:0]),
    .upper_compare_left(u_heap.g_unit[2].left),
    .upper_compare_right(u_heap.g_unit[2].right),
    .lower_compare(u_heap.phase == 3'd3 && u_heap.op_active[3]),
    .lower_compare_parent(u_heap.op_index[3][2:0]),
    .lower_compare_left(u_heap.g_unit[3].left),
    .lower_compare_right(u_heap.g_unit[3].right)
  );

  // Levels 5 and 6
  tkx_heap_formal_bank #(
    .ADDRESS_BITS(8),
    .UPPER_LEVEL(5),
    .UPPER_DECIDE_PHASE(5),
    .LOWER_DECIDE_PHASE(3),
    .UPPER_WRITE_PHASE(0),
    .LOWER_WRITE_PHASE(1)
  ) u_check_b (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_heap.phase),
    .sweep_busy(sweep_busy),
    .sweep_address(u_heap.sweep_address),
    .requests(requests_b),
    .enable(u_heap.u_bank_b.enable),
    .write(u_heap.u_bank_b.write),
    .address(u_heap.u_bank_b.address),
    .write_entry(u_heap.u_bank_b.write_entry),
    .tracked_address(u_heap.u_bank_b.g_words_256.u_sram.u_macro.u_model.tracked_address),
    .tracked_word(u_heap.u_bank_b.g_words_256.u_sram.u_macro.u_model.tracked_word),
    .upper_decide(u_heap.phase == 3'd5 && u_heap.op_active[5]),
    .upper_decide_index(u_heap.op_index[5][4:0]),
    .upper_decide_value(u_heap.g_unit[5].keep),
    .lower_decide(u_heap.phase == 3'd3 && u_heap.op_active[6]),
    .lower_decide_index(u_heap.op_index[6][5:0]),
    .lower_decide_value(u_heap.g_unit[6].keep),
    .upper_held_valid(u_heap.held_valid[5]),
    .upper_held_index(u_heap.held_index[5][4:0]),
    .lower_held_valid(u_heap.held_valid[6]),
    .lower_held_index(u_heap.held_index[6][5:0]),
    .upper_compare(u_heap.phase == 3'd1 && u_heap.op_active[4]),
    .upper_compare_parent(u_heap.op_index[4][3:0]),
    .upper_compare_left(u_heap.g_unit[4].left),
    .upper_compare_right(u_heap.g_unit[4].right),
    .lower_compare(u_heap.phase == 3'd5 && u_heap.op_active[5]),
    .lower_compare_parent(u_heap.op_index[5][4:0]),
    .lower_compare_left(u_heap.g_unit[5].left),
    .lower_compare_right(u_heap.g_unit[5].right)
  );

  // Levels 7 and 8, the leaf is decided by the level 7 unit
  tkx_heap_formal_bank #(
    .ADDRESS_BITS(9),
    .UPPER_LEVEL(7),
    .UPPER_DECIDE_PHASE(1),
    .LOWER_DECIDE_PHASE(1),
    .UPPER_WRITE_PHASE(2),
    .LOWER_WRITE_PHASE(3)
  ) u_check_c (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_heap.phase),
    .sweep_busy(sweep_busy),
    .sweep_address(u_heap.sweep_address),
    .requests(requests_c),
    .enable(u_heap.u_bank_c.enable),
    .write(u_heap.u_bank_c.write),
    .address(u_heap.u_bank_c.address),
    .write_entry(u_heap.u_bank_c.write_entry),
    .tracked_address(u_heap.u_bank_c.g_words_512.u_sram.u_high.u_model.tracked_address),
    .tracked_word({u_heap.u_bank_c.g_words_512.u_sram.u_high.u_model.tracked_word,
                   u_heap.u_bank_c.g_words_512.u_sram.u_low.u_model.tracked_word}),
    .upper_decide(u_heap.phase == 3'd1 && u_heap.op_active[7]),
    .upper_decide_index(u_heap.op_index[7][6:0]),
    .upper_decide_value(u_heap.g_unit[7].keep),
    .lower_decide(u_heap.phase == 3'd1 && u_heap.op_active[7] && u_heap.g_unit[7].descend),
    .lower_decide_index({u_heap.op_index[7][6:0], u_heap.g_unit[7].take_right}),
    .lower_decide_value(u_heap.op_value[7]),
    .upper_held_valid(u_heap.held_valid[7]),
    .upper_held_index(u_heap.held_index[7][6:0]),
    .lower_held_valid(u_heap.op_active[8]),
    .lower_held_index(u_heap.op_index[8][7:0]),
    .upper_compare(u_heap.phase == 3'd3 && u_heap.op_active[6]),
    .upper_compare_parent(u_heap.op_index[6][5:0]),
    .upper_compare_left(u_heap.g_unit[6].left),
    .upper_compare_right(u_heap.g_unit[6].right),
    .lower_compare(u_heap.phase == 3'd1 && u_heap.op_active[7]),
    .lower_compare_parent(u_heap.op_index[7][6:0]),
    .lower_compare_left(u_heap.g_unit[7].left),
    .lower_compare_right(u_heap.g_unit[7].right)
  );

endmodule
