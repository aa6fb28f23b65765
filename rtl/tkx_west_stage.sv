// West stage

module tkx_west_stage
  import tkx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                   west_valid,
  input  logic [4*LANE_BITS-1:0] west_data,
  input  logic                   west_last,
  output logic                   west_ready,
  input  logic                   east_ready,

  output logic                          in_valid,
  output logic [3:0][CROSSING_BITS-1:0] in_data,
  output logic                          in_close,
  output logic                          in_last,

  input  logic [3:0]             stat_sweep,
  input  logic [3:0]             stat_slot_free,
  input  logic [3:0][ROW_BITS:0] stat_middle_count,

  input  logic merge_active,
  input  logic merge_done,
  output logic segment_end,

  output logic       sweep_busy,
  output logic       stall_event,
  output logic       close_mismatch_event,
  output logic       last_without_close_event,
  output logic [2:0] dropped_lanes_event
);

  localparam int LATENCY_LIMIT = 14;
  localparam int EAST_LEAD = 6;
  localparam int STALE_CYCLES = 3;
  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam int SLOT_WIDE_BITS = SLOT_BITS + 2;
  localparam int DELAY_BITS = $clog2(LATENCY_LIMIT + 2 + 2 * TILE_ROWS);
  localparam int DELAY_WIDE_BITS = DELAY_BITS + 2;
  localparam logic [DELAY_BITS-1:0] DELAY_MAX = '1;
  localparam logic [DELAY_BITS-1:0] BOUND_ROWS = DELAY_BITS'(TILE_ROWS);

  typedef logic [3:0][SLOT_WIDE_BITS-1:0] slots_t;

  logic ready_q;
  logic close_ok_q;
  logic last_ok_q;
  logic sweep_busy_q;
  logic first_close_q;
  logic [3:0][SLOT_BITS-1:0] slots_q;
  logic [DELAY_BITS-1:0] delay_q;
  logic [1:0] stale_q;

  logic accept;
  logic beat_close;
  logic beat_last;
  logic load_lanes;

  logic [DELAY_BITS-1:0] middle_max;
  logic [DELAY_BITS-1:0] bound;
  logic [DELAY_BITS-1:0] delay_decayed;
  logic [DELAY_BITS-1:0] delay_lead;
  logic [DELAY_BITS-1:0] delay_close;
  logic [DELAY_BITS-1:0] delay_last;
  slots_t slots_idle;
  slots_t slots_close;
  slots_t slots_last;
  logic [1:0] ok_idle;
  logic [1:0] ok_close;
  logic [1:0] ok_last;
  logic ready_next;

  logic [3:0] lane_dropped;
  logic lane_close_mismatch;
  logic [3:0] dropped_q;
  logic mismatch_q;
  logic lane0_close_q;
  logic stall_q;

  // Saturate the delay sum, which only climbs past the limit while east_ready is held low
  function automatic logic [DELAY_BITS-1:0] saturate(logic [DELAY_WIDE_BITS-1:0] value);
    if (value > DELAY_WIDE_BITS'(DELAY_MAX)) begin
      return DELAY_MAX;
    end
    return value[DELAY_BITS-1:0];
  endfunction

  // Judge room and latency for the next closing beat, returns {close_ok, last_ok}
  function automatic logic [1:0] acceptance(slots_t slots, logic [DELAY_BITS-1:0] delay, logic first_close,
                                            logic [DELAY_BITS-1:0] bound_rows);
    logic one_free;
    logic two_free;
    logic in_time;
    logic [DELAY_BITS-1:0] lead;
    one_free = 1'b1;
    two_free = 1'b1;
    for (int k = 0; k < 4; k++) begin
      one_free = one_free & (slots[k] >= SLOT_WIDE_BITS'(1));
      two_free = two_free & (slots[k] >= SLOT_WIDE_BITS'(2));
    end
    lead = (delay > DELAY_BITS'(EAST_LEAD)) ? delay : DELAY_BITS'(EAST_LEAD);
    in_time = (DELAY_WIDE_BITS'(lead) + DELAY_WIDE_BITS'(bound_rows)) <= DELAY_WIDE_BITS'(LATENCY_LIMIT + 1);
    return {first_close | (one_free & in_time), first_close ? one_free : (two_free & in_time)};
  endfunction

  // Decide the ready output
  assign west_ready = ready_q & ~(west_data[0] & ~close_ok_q) & ~(west_last & ~last_ok_q);

  assign accept = west_valid & west_ready;
  assign beat_last = accept & west_last;
  assign beat_close = accept & west_data[0] & ~west_last;

  // Bound the beats of the next judged column
  always_comb begin
    middle_max = DELAY_BITS'(1);
    for (int k = 0; k < 4; k++) begin
      if (DELAY_BITS'(stat_middle_count[k]) > middle_max) begin
        middle_max = DELAY_BITS'(stat_middle_count[k]);
      end
    end
  end

  // The counts lag a close by a few cycles, so the full column height stands in for them meanwhile
  assign bound = (stale_q != 2'd0) ? BOUND_ROWS : middle_max;

  // Work out the east port delay for each kind of beat
  assign delay_decayed = (east_ready && delay_q != '0) ? delay_q - 1'b1 : delay_q;
  assign delay_lead = (delay_q > DELAY_BITS'(EAST_LEAD)) ? delay_q : DELAY_BITS'(EAST_LEAD);
  assign delay_close = first_close_q ? delay_decayed : saturate(DELAY_WIDE_BITS'(delay_lead) + DELAY_WIDE_BITS'(bound));
  assign delay_last = saturate(DELAY_WIDE_BITS'(delay_lead) + (first_close_q ? '0 : DELAY_WIDE_BITS'(bound))
                               + DELAY_WIDE_BITS'(BOUND_ROWS));

  // Work out the free slots for each kind of beat
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slots_idle[k] = SLOT_WIDE_BITS'(slots_q[k]) + SLOT_WIDE_BITS'(stat_slot_free[k]);
      slots_close[k] = slots_idle[k] - (first_close_q ? SLOT_WIDE_BITS'(0) : SLOT_WIDE_BITS'(1));
      slots_last[k] = slots_idle[k] - (first_close_q ? SLOT_WIDE_BITS'(1) : SLOT_WIDE_BITS'(2));
    end
  end

  // Judge the following cycle's closes for each kind of beat
  assign ok_idle = acceptance(slots_idle, delay_decayed, first_close_q, bound);
  assign ok_close = acceptance(slots_close, delay_close, 1'b0, BOUND_ROWS);
  assign ok_last = acceptance(slots_last, delay_last, 1'b1, BOUND_ROWS);

  // Hold the link during the sweep and from the segment end until the merge is over
  assign ready_next = ~sweep_busy_q & ~(|stat_sweep) & ~beat_last & ~segment_end & ~(merge_active & ~merge_done);

  // Update the acceptance state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      close_ok_q <= 1'b0;
      last_ok_q <= 1'b0;
      sweep_busy_q <= 1'b1;
      first_close_q <= 1'b1;
      slots_q <= {4{SLOT_BITS'(SLOTS)}};
      delay_q <= '0;
      stale_q <= 2'd0;
    end else begin
      ready_q <= ready_next;
      sweep_busy_q <= |stat_sweep;
      if (beat_last) begin
        {close_ok_q, last_ok_q} <= ok_last;
        first_close_q <= 1'b1;
        for (int k = 0; k < 4; k++) begin
          slots_q[k] <= slots_last[k][SLOT_BITS-1:0];
        end
        delay_q <= delay_last;
        stale_q <= 2'(STALE_CYCLES);
      end else if (beat_close) begin
        {close_ok_q, last_ok_q} <= ok_close;
        first_close_q <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          slots_q[k] <= slots_close[k][SLOT_BITS-1:0];
        end
        delay_q <= delay_close;
        stale_q <= 2'(STALE_CYCLES);
      end else begin
        {close_ok_q, last_ok_q} <= ok_idle;
        for (int k = 0; k < 4; k++) begin
          slots_q[k] <= slots_idle[k][SLOT_BITS-1:0];
        end
        delay_q <= delay_decayed;
        if (stale_q != 2'd0) begin
          stale_q <= stale_q - 2'd1;
        end
      end
    end
  end

  // Check the lanes of the offered beat
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_dropped[k] = (west_data[LANE_BITS*k+32 +: POWER_BITS] != '0) && (west_data[LANE_BITS*k+10 +: 2] != 2'(k));
    end
  end

  assign lane_close_mismatch = (west_data[LANE_BITS] != west_data[0]) | (west_data[2*LANE_BITS] != west_data[0])
                               | (west_data[3*LANE_BITS] != west_data[0]);

  // Load the lanes whenever a beat may be taken, in_valid marks the ones that were
  assign load_lanes = west_valid & ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      dropped_q <= '0;
      mismatch_q <= 1'b0;
      lane0_close_q <= 1'b0;
    end else if (load_lanes) begin
      for (int k = 0; k < 4; k++) begin
        in_data[k][CROSSING_BITS-1 -: POWER_BITS] <= lane_dropped[k] ? '0 : west_data[LANE_BITS*k+32 +: POWER_BITS];
        in_data[k][CROSSING_BITS-POWER_BITS-1:0] <= west_data[LANE_BITS*k+1 +: CROSSING_BITS-POWER_BITS];
      end
      dropped_q <= lane_dropped;
      mismatch_q <= lane_close_mismatch;
      lane0_close_q <= west_data[0];
    end
  end

  // Register the beat flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_close <= 1'b0;
      in_last <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      in_valid <= accept;
      in_close <= accept & (west_data[0] | west_last);
      in_last <= beat_last;
      stall_q <= west_valid & ~west_ready & ready_q;
    end
  end

  // Report status events
  assign segment_end = in_valid & in_last;
  assign sweep_busy = sweep_busy_q;
  assign stall_event = stall_q;
  assign close_mismatch_event = in_valid & mismatch_q;
  assign last_without_close_event = in_valid & in_last & ~lane0_close_q;

  always_comb begin
    dropped_lanes_event = 3'd0;
    for (int k = 0; k < 4; k++) begin
      dropped_lanes_event = dropped_lanes_event + 3'(in_valid & dropped_q[k]);
    end
  end

  // Check the free-slot counters outside reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!beat_last || slots_last[k] <= SLOT_WIDE_BITS'(SLOTS))
          else $error("tkx_west_stage: free slots of partition %0d out of range at a segment end", k);
        assert (!beat_close || slots_close[k] <= SLOT_WIDE_BITS'(SLOTS))
          else $error("tkx_west_stage: free slots of partition %0d out of range at a close", k);
        assert (beat_last || beat_close || slots_idle[k] <= SLOT_WIDE_BITS'(SLOTS))
          else $error("tkx_west_stage: free slots of partition %0d above %0d", k, SLOTS);
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
