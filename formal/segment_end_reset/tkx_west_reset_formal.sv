// Segment end in reset

module tkx_west_reset_formal
  import tkx_pkg::*;
(
  input logic clk,
  input logic rst_n,

  input logic                    west_valid,
  input logic [4*LANE_BITS-1:0]  west_data,
  input logic                    west_last,
  input logic                    east_ready,
  input logic [3:0]              stat_sweep,
  input logic [3:0]              stat_slot_free,
  input logic [3:0][ROW_BITS:0]  stat_middle_count,
  input logic                    merge_active,
  input logic                    merge_done
);

  logic                          west_ready;
  logic                          in_valid;
  logic [3:0][CROSSING_BITS-1:0] in_data;
  logic                          in_close;
  logic                          in_last;
  logic                          segment_end;
  logic                          sweep_busy;
  logic                          stall_event;
  logic                          close_mismatch_event;
  logic                          last_without_close_event;
  logic [2:0]                    dropped_lanes_event;

  tkx_west_stage u_west (
    .clk(clk),
    .rst_n(rst_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_last(west_last),
    .west_ready(west_ready),
    .east_ready(east_ready),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .stat_sweep(stat_sweep),
    .stat_slot_free(stat_slot_free),
    .stat_middle_count(stat_middle_count),
    .merge_active(merge_active),
    .merge_done(merge_done),
    .segment_end(segment_end),
    .sweep_busy(sweep_busy),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event)
  );

  // Keep segment_end low in reset
  always_comb begin
    segment_end_in_reset: assert (rst_n || !segment_end);
  end

endmodule
