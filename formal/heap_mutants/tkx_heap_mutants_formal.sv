// Heap mutant proof top

module tkx_heap_mutants_formal
  import tkx_pkg::*;
#(
  parameter int RELOAD_PHASE = 1,
  parameter int HELD_LEVEL = 7
) (
  input logic   clk,
  input logic   rst_n,
  input logic   op_valid,
  input entry_t op_entry,
  input logic   draining,
  input logic   epoch
);

  // Bank write phase of each held level, from the slot table
  function automatic int write_phase(int level);
    case (level)
      3: return 4;
      4: return 5;
      5: return 0;
      6: return 1;
      default: return 2;
    endcase
  endfunction

  // The level above samples its forward match in the cycle before its decision
  localparam int WRITE_PHASE = write_phase(HELD_LEVEL);
  localparam int FORWARD_PHASE = ((4 * (HELD_LEVEL - 1) - 3) % 6 + 5) % 6;

  // Run the slot proof's heap and lemmas
  tkx_heap_formal u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .draining(draining),
    .epoch(epoch)
  );

  // Change the drain mode only between operations, as the drain control does
  logic prior_started = 1'b0;
  logic prior_quiet;
  logic prior_draining;
  logic prior_epoch;

  always_ff @(posedge clk) begin
    prior_started <= rst_n;
    prior_quiet <= u_slots.idle && !op_valid;
    prior_draining <= draining;
    prior_epoch <= epoch;
  end

  always_comb begin
    if (prior_started) begin
      assume (prior_quiet || (draining == prior_draining && epoch == prior_epoch));
    end
  end

  // Reload the level 2 hand-over at RELOAD_PHASE as well and show that it changes nothing
  always_comb begin
    if (rst_n && int'(u_slots.u_heap.phase) == RELOAD_PHASE) begin
      assert (u_slots.u_heap.op_active[3] == (u_slots.u_heap.op_active[2] && u_slots.u_heap.g_unit[2].descend));
      if (u_slots.u_heap.op_active[2] && u_slots.u_heap.g_unit[2].descend) begin
        assert (u_slots.u_heap.op_index[3]
                == 8'({u_slots.u_heap.op_index[2][1:0], u_slots.u_heap.g_unit[2].take_right}));
        assert (u_slots.u_heap.op_value[3] == u_slots.u_heap.op_value[2]);
      end
    end
  end

  // Follow a held index that loads in every cycle of an active operation
  logic [7:0] free_held_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_held_index <= '0;
    end else if (u_slots.u_heap.op_active[HELD_LEVEL]) begin
      free_held_index <= 8'(u_slots.u_heap.op_index[HELD_LEVEL][HELD_LEVEL-1:0]);
    end
  end

  // Check it against the held index in the cycles that read it, the bank write and the forward match
  always_comb begin
    if (rst_n && u_slots.u_heap.held_valid[HELD_LEVEL]
        && (int'(u_slots.u_heap.phase) == WRITE_PHASE || int'(u_slots.u_heap.phase) == FORWARD_PHASE)) begin
      assert (free_held_index == u_slots.u_heap.held_index[HELD_LEVEL]);
    end
  end

endmodule
