// Core-side registers

module tkx_core_registers
  import tkx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic        req,
  input  logic [12:2] req_address,
  input  logic        req_write,
  input  logic [2:0]  req_write_data,
  output logic        ack,
  output logic [31:0] read_data,

  input  logic       results_valid,
  input  logic       sweep_busy,
  input  logic       drain_busy,
  input  logic       stall_event,
  input  logic       close_mismatch_event,
  input  logic       last_without_close_event,
  input  logic [2:0] dropped_lanes_event,
  input  logic [3:0] heap_op,
  input  logic       segment_end,
  input  logic       merge_done,
  output logic       release_results,

  output logic                     result_read,
  output logic [8:0]               result_position,
  input  logic                     result_valid,
  input  logic [CROSSING_BITS-1:0] result_crossing
);

  localparam logic [12:0] CONTROL_ADDRESS = 13'h010;
  localparam logic [12:0] STATUS_ADDRESS = 13'h014;
  localparam logic [12:0] DROPPED_LANES_ADDRESS = 13'h018;
  localparam logic [12:0] SEGMENTS_ADDRESS = 13'h01C;
  localparam logic [12:0] DRAIN_CYCLES_ADDRESS = 13'h020;
  localparam logic [12:0] SNAP_CYCLES_ADDRESS = 13'h040;
  localparam logic [12:0] SNAP_STALLS_ADDRESS = 13'h044;
  localparam logic [12:0] SNAP_INSERTS_ADDRESS = 13'h048;
  localparam int RING_LAST = HEAP_ENTRIES - 1;

  logic req_seen;
  logic start;
  logic [12:0] address;
  logic result_access;

  logic ack_q;
  logic result_busy_q;
  logic result_read_q;
  logic [8:0] result_position_q;
  logic result_word_q;
  logic [31:0] read_data_q;
  logic [31:0] register_value;
  crossing_t result_entry;

  logic release_q;
  logic snapshot_q;
  logic clear_q;
  logic close_mismatch_q;
  logic last_without_close_q;
  logic lane_dropped_q;

  logic [31:0] cycles_q;
  logic [31:0] stalls_q;
  logic [3:0]       heap_op_q;
  logic             stall_event_q;
  logic [3:0][31:0] inserts_q;
  logic [31:0] dropped_lanes_q;
  logic [31:0] segments_q;
  logic [31:0] drain_count_q;
  logic [31:0] drain_cycles_q;
  logic        segment_end_q;
  logic        drain_busy_q;
  logic        merge_done_q;
  logic        merge_done_late_q;

  logic snapshot_clk;
  logic [31:0] snap_cycles_q;
  logic [31:0] snap_stalls_q;
  logic [3:0][31:0] snap_inserts_q;

  // Synchronize the request
  tkx_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req),
    .data_out(req_seen)
  );

  assign start = req_seen & ~ack_q & ~result_busy_q;
  assign address = {req_address, 2'b00};
  assign result_access = req_address[12];

  // Select a register for reading
  always_comb begin
    register_value = '0;
    case (address)
      STATUS_ADDRESS: begin
        register_value[5:0] = {lane_dropped_q, last_without_close_q, close_mismatch_q, drain_busy, sweep_busy,
                               results_valid};
      end
      DROPPED_LANES_ADDRESS: register_value = dropped_lanes_q;
      SEGMENTS_ADDRESS: register_value = segments_q;
      DRAIN_CYCLES_ADDRESS: register_value = drain_cycles_q;
      SNAP_CYCLES_ADDRESS: register_value = snap_cycles_q;
      SNAP_STALLS_ADDRESS: register_value = snap_stalls_q;
      SNAP_INSERTS_ADDRESS: register_value = snap_inserts_q[0];
      SNAP_INSERTS_ADDRESS + 13'h4: register_value = snap_inserts_q[1];
      SNAP_INSERTS_ADDRESS + 13'h8: register_value = snap_inserts_q[2];
      SNAP_INSERTS_ADDRESS + 13'hC: register_value = snap_inserts_q[3];
      default: register_value = '0;
    endcase
  end

  assign result_entry = result_crossing;

  // Serve each request once and hold the answer until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      result_busy_q <= 1'b0;
      result_read_q <= 1'b0;
      result_position_q <= '0;
      result_word_q <= 1'b0;
      release_q <= 1'b0;
      snapshot_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      result_read_q <= 1'b0;
      release_q <= 1'b0;
      snapshot_q <= 1'b0;
      clear_q <= 1'b0;
      if (start) begin
        if (req_write) begin
          if (address == CONTROL_ADDRESS) begin
            release_q <= req_write_data[0];
            snapshot_q <= req_write_data[1];
            clear_q <= req_write_data[2];
          end
          ack_q <= 1'b1;
        end else if (result_access) begin
          result_read_q <= 1'b1;
          result_position_q <= 9'(RING_LAST) - req_address[11:3];
          result_word_q <= req_address[2];
          result_busy_q <= 1'b1;
        end else begin
          ack_q <= 1'b1;
        end
      end
      if (result_busy_q && result_valid) begin
        result_busy_q <= 1'b0;
        ack_q <= 1'b1;
      end
      if (ack_q && !req_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Load the read data without reset, so that a core reset cannot change a word that the fabric may be taking
  always_ff @(posedge clk) begin
    if (start && !req_write && !result_access) begin
      read_data_q <= register_value;
    end

    // Format the result word, word 0 holds power, drift row and fold, word 1 the bin
    if (result_busy_q && result_valid) begin
      if (result_word_q) begin
        read_data_q <= {{(32 - BIN_BITS){1'b0}}, result_entry.bin};
      end else begin
        read_data_q <= {result_entry.power, result_entry.drift, {(16 - DRIFT_BITS - FOLD_BITS){1'b0}}, result_entry.fold};
      end
    end
  end

  assign ack = ack_q;
  assign read_data = read_data_q;
  assign result_read = result_read_q;
  assign result_position = result_position_q;
  assign release_results = release_q;

  // Keep the sticky status bits, an event beats a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_mismatch_q <= 1'b0;
      last_without_close_q <= 1'b0;
      lane_dropped_q <= 1'b0;
    end else begin
      close_mismatch_q <= close_mismatch_event | (close_mismatch_q & ~clear_q);
      last_without_close_q <= last_without_close_event | (last_without_close_q & ~clear_q);
      lane_dropped_q <= (dropped_lanes_event != 3'd0) | (lane_dropped_q & ~clear_q);
    end
  end

  // Register the events before counting them
  // Stalls and heap operations arrive late in the cycle from the west strip and the partitions' edges. The
  // segment end, the drain and the merge's end come from the merge and the west stage, and merge_done
  // follows result_read within the cycle, so the drain and segment counts take their values a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heap_op_q <= '0;
      stall_event_q <= 1'b0;
      segment_end_q <= 1'b0;
      drain_busy_q <= 1'b0;
      merge_done_q <= 1'b0;
      merge_done_late_q <= 1'b0;
      drain_cycles_q <= '0;
    end else begin
      heap_op_q <= heap_op;
      stall_event_q <= stall_event;
      segment_end_q <= segment_end;
      drain_busy_q <= drain_busy;
      merge_done_q <= merge_done;
      merge_done_late_q <= merge_done_q;

      // The drain counted its last cycle on the edge after merge_done_q
      if (merge_done_late_q) begin
        drain_cycles_q <= drain_count_q;
      end
    end
  end

  // Count events
  tkx_counter u_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b0),
    .load_value('0),
    .step(1'b1),
    .count(cycles_q)
  );

  tkx_counter u_stalls (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b0),
    .load_value('0),
    .step(stall_event_q),
    .count(stalls_q)
  );

  for (genvar k = 0; k < 4; k++) begin : g_inserts
    tkx_counter u_inserts (
      .clk(clk),
      .rst_n(rst_n),
      .load(1'b0),
      .load_value('0),
      .step(heap_op_q[k]),
      .count(inserts_q[k])
    );
  end

  tkx_counter #(.STEP_BITS(3)) u_dropped_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b0),
    .load_value('0),
    .step(dropped_lanes_event),
    .count(dropped_lanes_q)
  );

  tkx_counter u_segments (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b0),
    .load_value('0),
    .step(merge_done_q),
    .count(segments_q)
  );

  tkx_counter u_drain_count (
    .clk(clk),
    .rst_n(rst_n),
    .load(segment_end_q),
    .load_value(32'd1),
    .step(drain_busy_q),
    .count(drain_count_q)
  );

  // Copy the snapshot counters on a gated clock
  tkx_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_q),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_cycles_q <= '0;
      snap_stalls_q <= '0;
      snap_inserts_q <= '0;
    end else begin
      snap_cycles_q <= cycles_q;
      snap_stalls_q <= stalls_q;
      snap_inserts_q <= inserts_q;
    end
  end

endmodule
