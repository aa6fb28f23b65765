// Heap operations and segment-end drain

module tkx_part_drain_control
  import tkx_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       segment_end,
  input  logic       slots_empty,
  input  logic       heap_slot,
  input  logic       heap_idle,
  input  crossing_t  heap_root,
  input  logic       ctl_drain_ready,
  input  logic       insert_valid,
  input  crossing_t  insert_crossing,
  output logic       insert_enable,
  output logic       op_valid,
  output entry_t     op_entry,
  output logic       draining,
  output logic       epoch,
  output logic       drain_valid,
  output logic [7:0] drain_data
);

  localparam int POP_BITS = $clog2(HEAP_ENTRIES + 1);
  localparam int DRAIN_BEATS = ENTRY_BITS / 8;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    FLUSH
  } state_t;

  state_t state;
  logic pending;
  logic [POP_BITS-1:0] pops;
  logic [ENTRY_BITS-1:0] drain_shift;
  logic [DRAIN_BEATS-1:0] drain_beats;
  logic pop;
  logic start;
  logic last_pop;

  // Register the drain ready at the pin. The top counts an entry from its first beat, a slot ahead of this sample.
  logic drain_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= ctl_drain_ready;
    end
  end

  // Issue inserts in RUN and pops in DRAIN. The entry follows the state alone, so the heap's compares start early.
  assign insert_enable = state == RUN;
  assign pop = state == DRAIN && heap_slot && drain_ready;
  assign op_valid = insert_valid || pop;
  assign op_entry = (state == DRAIN) ? entry_t'{mark: epoch, crossing: '0} : entry_t'{mark: 1'b0, crossing: insert_crossing};

  // Start the drain once every survivor has left the slots and the heap
  assign start = state == RUN && pending && slots_empty && heap_idle && !op_valid;
  assign last_pop = pop && pops == POP_BITS'(HEAP_ENTRIES - 1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= RUN;
      pending <= 1'b0;
      pops <= '0;
      draining <= 1'b0;
      epoch <= 1'b0;
    end else begin
      if (segment_end) begin
        pending <= 1'b1;
      end

      case (state)
        RUN: begin
          if (start) begin
            state <= DRAIN;
            pending <= 1'b0;
            pops <= '0;
            draining <= 1'b1;
            epoch <= !epoch;
          end
        end
        DRAIN: begin
          if (pop) begin
            pops <= pops + 1'b1;
          end
          if (last_pop) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          // Wait for the last pop's beats as well, which covers a heap that reports busy late
          if (heap_idle && drain_beats == '0) begin
            state <= RUN;
            draining <= 1'b0;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase

      // Check that operations enter only in heap slots
      assert (!op_valid || heap_slot) else $error("heap operation outside a heap slot");
    end
  end

  // Shift each popped root out least significant byte first
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_shift <= '0;
      drain_beats <= '0;
    end else if (pop) begin
      drain_shift <= {1'b0, heap_root};
      drain_beats <= '1;
    end else begin
      drain_shift <= drain_shift >> 8;
      drain_beats <= drain_beats >> 1;
    end
  end

  assign drain_valid = drain_beats[0];
  assign drain_data = drain_shift[7:0];

endmodule
