// Delaine-TKX top

module tkx_top
  import tkx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                   west_valid,
  input  logic [4*LANE_BITS-1:0] west_data,
  input  logic                   west_last,
  output logic                   west_ready,

  output logic                   east_valid,
  output logic [4*LANE_BITS-1:0] east_data,
  output logic                   east_last,
  input  logic                   east_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Ignore burst and protection, every transfer is a single word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // Leave the top's own chain inputs to the flow's stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  localparam int EDGE_BITS = 2 * CROSSING_BITS;

  // Feed the synchronizer output to the fabric as data as well as to the reset pipes
  /* verilator lint_off SYNCASYNCNET */
  logic core_sync_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic part_rst_n;
  logic core_pipe_rst_n;
  logic core_rst_n;
  logic fabric_rst_n;
  logic test_enable;

  logic                          in_valid;
  logic [3:0][CROSSING_BITS-1:0] in_data;
  logic                          in_close;
  logic                          in_last;

  // Drop the outer edge rows, there are no tiles beyond drift rows 0 and 255
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][EDGE_BITS-1:0] north_row_out;
  logic [3:0][EDGE_BITS-1:0] south_row_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][EDGE_BITS-1:0] north_row_in;
  logic [3:0][EDGE_BITS-1:0] south_row_in;

  logic [3:0]                    surv_valid;
  logic [3:0][CROSSING_BITS-1:0] surv_data;
  logic [3:0]                    surv_more;
  logic [3:0]                    surv_final;
  logic                          ctl_advance;
  logic                          ctl_column_done;

  logic [3:0]      drain_valid;
  logic [3:0][7:0] drain_data;
  logic [3:0]      ctl_drain_ready;

  logic [3:0]             stat_sweep;
  logic [3:0]             stat_slot_free;
  logic [3:0][ROW_BITS:0] stat_middle_count;
  logic [3:0]             stat_heap_op;

  logic segment_end;
  logic merge_active;
  logic merge_done;
  logic results_valid;
  logic release_results;
  logic sweep_busy;
  logic stall_event;
  logic close_mismatch_event;
  logic last_without_close_event;
  logic [2:0] dropped_lanes_event;

  logic                     result_read;
  logic [8:0]               result_position;
  logic                     result_valid;
  logic [CROSSING_BITS-1:0] result_crossing;

  logic        req;
  logic [12:2] req_address;
  logic        req_write;
  logic [2:0]  req_write_data;
  logic        ack;
  logic [31:0] read_data;

  // Synchronize the core reset and pipe it to equal depth for partitions and top
  tkx_reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_sync_rst_n)
  );

  tkx_reset_pipe u_part_reset_pipe (
    .clk(clk),
    .reset_in_n(core_sync_rst_n),
    .test_mode(test_mode),
    .reset_out_n(part_rst_n)
  );

  tkx_reset_pipe u_core_reset_pipe0 (
    .clk(clk),
    .reset_in_n(core_sync_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_pipe_rst_n)
  );

  tkx_reset_pipe u_core_reset_pipe1 (
    .clk(clk),
    .reset_in_n(core_pipe_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_rst_n)
  );

  // Synchronize the fabric reset
  tkx_reset_sync #(
    .STAGES(2)
  ) u_fabric_reset_sync (
    .clk(hclk),
    .reset_in_n(hresetn),
    .test_mode(test_mode),
    .reset_out_n(fabric_rst_n)
  );

  assign test_enable = test_mode | scan_en;

  // Relay the edge rows between neighbours
  assign south_row_in[0] = '0;
  assign south_row_in[1] = north_row_out[0];
  assign south_row_in[2] = north_row_out[1];
  assign south_row_in[3] = north_row_out[2];
  assign north_row_in[0] = south_row_out[1];
  assign north_row_in[1] = south_row_out[2];
  assign north_row_in[2] = south_row_out[3];
  assign north_row_in[3] = '0;

  // Tie off the top's own chains until the flow stitches them
  assign scan_out[17:16] = 2'b00;

  // Place the four partitions
  tkx_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0+:4]),
    .scan_out(scan_out[0+:4]),
    .in_valid(in_valid),
    .in_data(in_data[0]),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(north_row_out[0]),
    .south_row_out(south_row_out[0]),
    .north_row_in(north_row_in[0]),
    .south_row_in(south_row_in[0]),
    .surv_valid(surv_valid[0]),
    .surv_data(surv_data[0]),
    .surv_more(surv_more[0]),
    .surv_final(surv_final[0]),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(drain_valid[0]),
    .drain_data(drain_data[0]),
    .ctl_drain_ready(ctl_drain_ready[0]),
    .stat_sweep(stat_sweep[0]),
    .stat_slot_free(stat_slot_free[0]),
    .stat_middle_count(stat_middle_count[0]),
    .stat_heap_op(stat_heap_op[0])
  );

  tkx_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4+:4]),
    .scan_out(scan_out[4+:4]),
    .in_valid(in_valid),
    .in_data(in_data[1]),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(north_row_out[1]),
    .south_row_out(south_row_out[1]),
    .north_row_in(north_row_in[1]),
    .south_row_in(south_row_in[1]),
    .surv_valid(surv_valid[1]),
    .surv_data(surv_data[1]),
    .surv_more(surv_more[1]),
    .surv_final(surv_final[1]),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(drain_valid[1]),
    .drain_data(drain_data[1]),
    .ctl_drain_ready(ctl_drain_ready[1]),
    .stat_sweep(stat_sweep[1]),
    .stat_slot_free(stat_slot_free[1]),
    .stat_middle_count(stat_middle_count[1]),
    .stat_heap_op(stat_heap_op[1])
  );

  tkx_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8+:4]),
    .scan_out(scan_out[8+:4]),
    .in_valid(in_valid),
    .in_data(in_data[2]),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(north_row_out[2]),
    .south_row_out(south_row_out[2]),
    .north_row_in(north_row_in[2]),
    .south_row_in(south_row_in[2]),
    .surv_valid(surv_valid[2]),
    .surv_data(surv_data[2]),
    .surv_more(surv_more[2]),
    .surv_final(surv_final[2]),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(drain_valid[2]),
    .drain_data(drain_data[2]),
    .ctl_drain_ready(ctl_drain_ready[2]),
    .stat_sweep(stat_sweep[2]),
    .stat_slot_free(stat_slot_free[2]),
    .stat_middle_count(stat_middle_count[2]),
    .stat_heap_op(stat_heap_op[2])
  );

  tkx_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[12+:4]),
    .scan_out(scan_out[12+:4]),
    .in_valid(in_valid),
    .in_data(in_data[3]),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(north_row_out[3]),
    .south_row_out(south_row_out[3]),
    .north_row_in(north_row_in[3]),
    .south_row_in(south_row_in[3]),
    .surv_valid(surv_valid[3]),
    .surv_data(surv_data[3]),
    .surv_more(surv_more[3]),
    .surv_final(surv_final[3]),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(drain_valid[3]),
    .drain_data(drain_data[3]),
    .ctl_drain_ready(ctl_drain_ready[3]),
    .stat_sweep(stat_sweep[3]),
    .stat_slot_free(stat_slot_free[3]),
    .stat_middle_count(stat_middle_count[3]),
    .stat_heap_op(stat_heap_op[3])
  );

  // Register east_ready before it crosses the die to the acceptance rule.
  // F then falls one cycle late, which only overstates the east port's backlog.
  logic east_ready_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_ready_q <= 1'b0;
    end else begin
      east_ready_q <= east_ready;
    end
  end

  // Register the merge's end before it crosses from the north strip to the west stage.
  // The merge's active flag falls in the same cycle, so the link opens one cycle later and never early.
  logic merge_done_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_done_q <= 1'b0;
    end else begin
      merge_done_q <= merge_done;
    end
  end

  // Register the dropped-lane count before it crosses to the register block in the north strip
  logic [2:0] dropped_lanes_event_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_lanes_event_q <= '0;
    end else begin
      dropped_lanes_event_q <= dropped_lanes_event;
    end
  end

  // Take beats from the west
  tkx_west_stage u_west (
    .clk(clk),
    .rst_n(core_rst_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_last(west_last),
    .west_ready(west_ready),
    .east_ready(east_ready_q),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .stat_sweep(stat_sweep),
    .stat_slot_free(stat_slot_free),
    .stat_middle_count(stat_middle_count),
    .merge_active(merge_active),
    .merge_done(merge_done_q),
    .segment_end(segment_end),
    .sweep_busy(sweep_busy),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event)
  );

  // Send survivors east
  tkx_east_aligner u_east (
    .clk(clk),
    .rst_n(core_rst_n),
    .surv_valid(surv_valid),
    .surv_data(surv_data),
    .surv_more(surv_more),
    .surv_final(surv_final),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_last(east_last),
    .east_ready(east_ready)
  );

  // Merge the drained heaps into the readout buffers
  tkx_drain_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .drain_valid(drain_valid),
    .drain_data(drain_data),
    .ctl_drain_ready(ctl_drain_ready),
    .segment_end(segment_end),
    .release_results(release_results),
    .merge_active(merge_active),
    .merge_done(merge_done),
    .results_valid(results_valid),
    .result_read(result_read),
    .result_position(result_position),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  // Serve core-side registers
  tkx_core_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .req(req),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .ack(ack),
    .read_data(read_data),
    .results_valid(results_valid),
    .sweep_busy(sweep_busy),
    .drain_busy(merge_active),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event_q),
    .heap_op(stat_heap_op),
    .segment_end(segment_end),
    .merge_done(merge_done),
    .release_results(release_results),
    .result_read(result_read),
    .result_position(result_position),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  // Answer the fabric
  tkx_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .core_reset_n(core_sync_rst_n),
    .results_valid(results_valid),
    .req(req),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .ack(ack),
    .read_data(read_data)
  );

endmodule
