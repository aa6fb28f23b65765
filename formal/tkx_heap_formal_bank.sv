// Heap bank checker for the slot proof

module tkx_heap_formal_bank
  import tkx_pkg::*;
#(
  parameter int ADDRESS_BITS = 6,
  parameter int UPPER_LEVEL = 3,
  parameter int UPPER_DECIDE_PHASE = 3,
  parameter int LOWER_DECIDE_PHASE = 1,
  parameter int UPPER_WRITE_PHASE = 4,
  parameter int LOWER_WRITE_PHASE = 5
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic [2:0]              phase,
  input logic                    sweep_busy,
  input logic [8:0]              sweep_address,
  input logic [6:0]              requests,
  input logic                    enable,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address,
  input entry_t                  write_entry,
  input logic [ADDRESS_BITS-1:0] tracked_address,
  input logic [63:0]             tracked_word,
  input logic                    upper_decide,
  input logic [UPPER_LEVEL-1:0]  upper_decide_index,
  input entry_t                  upper_decide_value,
  input logic                    lower_decide,
  input logic [UPPER_LEVEL:0]    lower_decide_index,
  input entry_t                  lower_decide_value,
  input logic                    upper_held_valid,
  input logic [UPPER_LEVEL-1:0]  upper_held_index,
  input logic                    lower_held_valid,
  input logic [UPPER_LEVEL:0]    lower_held_index,
  input logic                    upper_compare,
  input logic [UPPER_LEVEL-2:0]  upper_compare_parent,
  input entry_t                  upper_compare_left,
  input entry_t                  upper_compare_right,
  input logic                    lower_compare,
  input logic [UPPER_LEVEL-1:0]  lower_compare_parent,
  input entry_t                  lower_compare_left,
  input entry_t                  lower_compare_right
);

  localparam int LOWER_BASE = 2 ** UPPER_LEVEL;
  localparam int SWEEP_WORDS = 3 * LOWER_BASE;

  logic                   tracked_upper;
  logic [UPPER_LEVEL:0]   tracked_index;
  logic                   sweep_hit;
  logic                   upper_hit;
  logic                   lower_hit;
  logic                   upper_pending;
  logic                   lower_pending;
  logic [63:0]            shadow;
  logic                   known = 1'b0;

  // True in the phases after a decision up to its bank write
  function automatic logic in_window(logic [2:0] now, int decide, int store);
    return ((int'(now) - decide + 11) % 6) <= ((store - decide + 11) % 6);
  endfunction

  // Locate the tracked word in the tree
  always_comb begin
    assume (int'(tracked_address) < SWEEP_WORDS);
  end

  assign tracked_upper = int'(tracked_address) < LOWER_BASE;
  assign tracked_index = tracked_upper ? (UPPER_LEVEL + 1)'(tracked_address) : (UPPER_LEVEL + 1)'(int'(tracked_address) - LOWER_BASE);

  // Follow every write to the tracked node in operation order
  assign sweep_hit = requests[6] && address == tracked_address;
  assign upper_hit = upper_decide && tracked_upper && upper_decide_index == tracked_index[UPPER_LEVEL-1:0];
  assign lower_hit = lower_decide && !tracked_upper && lower_decide_index == tracked_index;

  always_ff @(posedge clk) begin
    if (sweep_hit) begin
      shadow <= '0;
      known <= 1'b1;
    end else if (upper_hit) begin
      shadow <= {16'b0, upper_decide_value};
    end else if (lower_hit) begin
      shadow <= {16'b0, lower_decide_value};
    end
  end

  assign upper_pending = upper_held_valid && tracked_upper && upper_held_index == tracked_index[UPPER_LEVEL-1:0]
                         && in_window(phase, UPPER_DECIDE_PHASE, UPPER_WRITE_PHASE);
  assign lower_pending = lower_held_valid && !tracked_upper && lower_held_index == tracked_index
                         && in_window(phase, LOWER_DECIDE_PHASE, LOWER_WRITE_PHASE);

  always_comb begin
    if (rst_n) begin
      // Grant at most one access per cycle
      assert ((requests & (requests - 7'd1)) == '0);
      assert (enable == (requests != '0));
      assert (write == (requests[6] || requests[1] || requests[0]));
      assert (!enable || int'(address) < SWEEP_WORDS);

      // Sweep the tracked word before the first slot
      assert (sweep_busy || known);
      assert (!sweep_busy || int'(sweep_address) <= int'(tracked_address) || known);

      // Keep the stored word equal to the shadow outside a pending write
      assert (!known || shadow[63:ENTRY_BITS] == '0);
      assert (!known || upper_pending || lower_pending || tracked_word == shadow);

      // Write only what the operation decided, only while it is pending
      if (enable && write && !sweep_busy && address == tracked_address) begin
        assert (upper_pending || lower_pending);
        assert ({16'b0, write_entry} == shadow);
      end

      // Compare against the last value written, forwarding included
      if (upper_compare && tracked_upper && upper_compare_parent == tracked_index[UPPER_LEVEL-1:1]) begin
        if (tracked_index[0]) begin
          assert ({16'b0, upper_compare_right} == shadow);
        end else begin
          assert ({16'b0, upper_compare_left} == shadow);
        end
      end
      if (lower_compare && !tracked_upper && lower_compare_parent == tracked_index[UPPER_LEVEL:1]) begin
        if (tracked_index[0]) begin
          assert ({16'b0, lower_compare_right} == shadow);
        end else begin
          assert ({16'b0, lower_compare_left} == shadow);
        end
      end
    end
  end

endmodule
