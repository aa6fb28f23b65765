// Pipelined partition heap

module tkx_heap
  import tkx_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  output logic   sweep_busy,
  output logic   slot,
  input  logic   op_valid,
  input  entry_t op_entry,
  input  logic   draining,
  input  logic   epoch,
  output entry_t root,
  output logic   idle
);

  localparam int SWEEP_LAST = 383;
  localparam int FLIGHT_CYCLES = 27;

  logic [2:0]           phase;
  logic [8:0]           sweep_address;
  logic [4:0]           flight;

  // Flop levels below the root
  entry_t [1:0]         level1;
  entry_t [3:0]         level2;

  // Operation arriving at each level
  logic [8:1]           op_active;
  logic [8:1][7:0]      op_index;
  entry_t [8:1]         op_value;

  // Last decided write of each bank level
  logic [7:3]           held_valid;
  logic [7:3][7:0]      held_index;
  entry_t [7:3]         held_value;

  // Children read from banks A, B and C
  entry_t [2:0]         bank_left;
  entry_t [2:0]         bank_right;

  logic                 root_descend;
  logic                 root_take_right;
  entry_t               root_keep;
  logic                 first_descend;
  logic                 first_take_right;
  entry_t               first_keep;

  // Sweep the banks, then run the slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
      phase <= '0;
      slot <= 1'b0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'(SWEEP_LAST)) begin
        sweep_busy <= 1'b0;
        slot <= 1'b1;
      end
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      slot <= (phase == 3'd5);
    end
  end

  // Count down the cycles until the last bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (slot && op_valid) begin
      flight <= 5'(FLIGHT_CYCLES);
    end else if (flight != '0) begin
      flight <= flight - 5'd1;
    end
  end

  assign idle = ~sweep_busy & (flight == '0);

  // Level 0 against the level 1 flops
  tkx_heap_select u_select_root (
    .value(op_entry),
    .left(level1[0]),
    .right(level1[1]),
    .draining(draining),
    .epoch(epoch),
    .descend(root_descend),
    .take_right(root_take_right),
    .keep(root_keep)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= '0;
      op_active[1] <= 1'b0;
      op_index[1] <= '0;
      op_value[1] <= '0;
    end else if (slot) begin
      op_active[1] <= op_valid & root_descend;
      if (op_valid) begin
        root <= root_keep;
      end
      if (op_valid && root_descend) begin
        op_index[1] <= 8'(root_take_right);
        op_value[1] <= op_entry;
      end
    end
  end

  // Level 1 against the level 2 flops
  tkx_heap_select u_select_first (
    .value(op_value[1]),
    .left(level2[{op_index[1][0], 1'b0}]),
    .right(level2[{op_index[1][0], 1'b1}]),
    .draining(draining),
    .epoch(epoch),
    .descend(first_descend),
    .take_right(first_take_right),
    .keep(first_keep)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1 <= '0;
      op_active[2] <= 1'b0;
      op_index[2] <= '0;
      op_value[2] <= '0;
    end else if (phase == 3'd1) begin
      op_active[2] <= op_active[1] & first_descend;
      if (op_active[1]) begin
        level1[op_index[1][0]] <= first_keep;
      end
      if (op_active[1] && first_descend) begin
        op_index[2] <= 8'({op_index[1][0], first_take_right});
        op_value[2] <= op_value[1];
      end
    end
  end

  // Levels 2 to 7 against the banks
  for (genvar level = 2; level <= 7; level++) begin : g_unit
    localparam int BANK = (level - 2) / 2;
    localparam logic [2:0] DECIDE_PHASE = 3'((4 * level - 3) % 6);

    entry_t left;
    entry_t right;
    logic   descend;
    logic   take_right;
    entry_t keep;

    // Forward the previous operation's pending write into the children
    if (level < 7) begin : g_forward
      logic forward_left;
      logic forward_right;

      // Match the indices a cycle early to keep them off the compare path
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          forward_left <= 1'b0;
          forward_right <= 1'b0;
        end else begin
          forward_left <= held_valid[level+1] & (held_index[level+1][level:0] == {op_index[level][level-1:0], 1'b0});
          forward_right <= held_valid[level+1] & (held_index[level+1][level:0] == {op_index[level][level-1:0], 1'b1});
        end
      end

      assign left = forward_left ? held_value[level+1] : bank_left[BANK];
      assign right = forward_right ? held_value[level+1] : bank_right[BANK];
    end else begin : g_leaf
      assign left = bank_left[BANK];
      assign right = bank_right[BANK];
    end

    tkx_heap_select u_select (
      .value(op_value[level]),
      .left(left),
      .right(right),
      .draining(draining),
      .epoch(epoch),
      .descend(descend),
      .take_right(take_right),
      .keep(keep)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_active[level+1] <= 1'b0;
        op_index[level+1] <= '0;
        op_value[level+1] <= '0;
      end else if (phase == DECIDE_PHASE) begin
        op_active[level+1] <= op_active[level] & descend;
        if (op_active[level] && descend) begin
          op_index[level+1] <= 8'({op_index[level][level-1:0], take_right});
          op_value[level+1] <= op_value[level];
        end
      end
    end

    // Store level 2 in flops, hold deeper writes for the banks
    if (level == 2) begin : g_flops
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          level2 <= '0;
        end else if (phase == DECIDE_PHASE && op_active[level]) begin
          level2[op_index[level][1:0]] <= keep;
        end
      end
    end else begin : g_held
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held_valid[level] <= 1'b0;
          held_index[level] <= '0;
          held_value[level] <= '0;
        end else if (phase == DECIDE_PHASE) begin
          held_valid[level] <= op_active[level];
          if (op_active[level]) begin
            held_index[level] <= 8'(op_index[level][level-1:0]);
            held_value[level] <= keep;
          end
        end
      end
    end
  end

  // Levels 3 and 4
  tkx_heap_bank #(
    .WORDS(64),
    .UPPER_LEVEL(3),
    .UPPER_READ_PHASE(2),
    .LOWER_READ_PHASE(0),
    .UPPER_WRITE_PHASE(4),
    .LOWER_WRITE_PHASE(5)
  ) u_bank_a (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .sweep_busy(sweep_busy),
    .sweep_address(sweep_address),
    .upper_read_active(op_active[2]),
    .upper_read_parent(op_index[2][1:0]),
    .lower_read_active(op_active[3]),
    .lower_read_parent(op_index[3][2:0]),
    .upper_write_valid(held_valid[3]),
    .upper_write_index(held_index[3][2:0]),
    .upper_write_value(held_value[3]),
    .lower_write_valid(held_valid[4]),
    .lower_write_index(held_index[4][3:0]),
    .lower_write_value(held_value[4]),
    .left_child(bank_left[0]),
    .right_child(bank_right[0])
  );

  // Levels 5 and 6
  tkx_heap_bank #(
    .WORDS(256),
    .UPPER_LEVEL(5),
    .UPPER_READ_PHASE(4),
    .LOWER_READ_PHASE(2),
    .UPPER_WRITE_PHASE(0),
    .LOWER_WRITE_PHASE(1)
  ) u_bank_b (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .sweep_busy(sweep_busy),
    .sweep_address(sweep_address),
    .upper_read_active(op_active[4]),
    .upper_read_parent(op_index[4][3:0]),
    .lower_read_active(op_active[5]),
    .lower_read_parent(op_index[5][4:0]),
    .upper_write_valid(held_valid[5]),
    .upper_write_index(held_index[5][4:0]),
    .upper_write_value(held_value[5]),
    .lower_write_valid(held_valid[6]),
    .lower_write_index(held_index[6][5:0]),
    .lower_write_value(held_value[6]),
    .left_child(bank_left[1]),
    .right_child(bank_right[1])
  );

  // Levels 7 and 8, the leaf write comes straight from the last unit
  tkx_heap_bank #(
    .WORDS(512),
    .UPPER_LEVEL(7),
    .UPPER_READ_PHASE(0),
    .LOWER_READ_PHASE(4),
    .UPPER_WRITE_PHASE(2),
    .LOWER_WRITE_PHASE(3)
  ) u_bank_c (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .sweep_busy(sweep_busy),
    .sweep_address(sweep_address),
    .upper_read_active(op_active[6]),
    .upper_read_parent(op_index[6][5:0]),
    .lower_read_active(op_active[7]),
    .lower_read_parent(op_index[7][6:0]),
    .upper_write_valid(held_valid[7]),
    .upper_write_index(held_index[7][6:0]),
    .upper_write_value(held_value[7]),
    .lower_write_valid(op_active[8]),
    .lower_write_index(op_index[8][7:0]),
    .lower_write_value(op_value[8]),
    .left_child(bank_left[2]),
    .right_child(bank_right[2])
  );

endmodule
