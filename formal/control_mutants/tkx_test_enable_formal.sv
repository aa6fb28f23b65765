// Partition test enable proof top

module tkx_test_enable_formal
  import tkx_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       scan_en,
  input logic [3:0]                 scan_in,
  input logic                       in_valid,
  input logic [CROSSING_BITS-1:0]   in_data,
  input logic                       in_close,
  input logic                       in_last,
  input logic [2*CROSSING_BITS-1:0] north_row_in,
  input logic [2*CROSSING_BITS-1:0] south_row_in,
  input logic                       ctl_advance,
  input logic                       ctl_column_done,
  input logic                       ctl_drain_ready
);

  logic [3:0]                 original_scan_out;
  logic [2*CROSSING_BITS-1:0] original_north_row_out;
  logic [2*CROSSING_BITS-1:0] original_south_row_out;
  logic                       original_surv_valid;
  logic [CROSSING_BITS-1:0]   original_surv_data;
  logic                       original_surv_more;
  logic                       original_surv_final;
  logic                       original_drain_valid;
  logic [7:0]                 original_drain_data;
  logic                       original_stat_sweep;
  logic                       original_stat_slot_free;
  logic [ROW_BITS:0]          original_stat_middle_count;
  logic                       original_stat_heap_op;

  tkx_part u_original (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(original_scan_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(original_north_row_out),
    .south_row_out(original_south_row_out),
    .north_row_in(north_row_in),
    .south_row_in(south_row_in),
    .surv_valid(original_surv_valid),
    .surv_data(original_surv_data),
    .surv_more(original_surv_more),
    .surv_final(original_surv_final),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(original_drain_valid),
    .drain_data(original_drain_data),
    .ctl_drain_ready(ctl_drain_ready),
    .stat_sweep(original_stat_sweep),
    .stat_slot_free(original_stat_slot_free),
    .stat_middle_count(original_stat_middle_count),
    .stat_heap_op(original_stat_heap_op)
  );

  logic [3:0]                 mutant_scan_out;
  logic [2*CROSSING_BITS-1:0] mutant_north_row_out;
  logic [2*CROSSING_BITS-1:0] mutant_south_row_out;
  logic                       mutant_surv_valid;
  logic [CROSSING_BITS-1:0]   mutant_surv_data;
  logic                       mutant_surv_more;
  logic                       mutant_surv_final;
  logic                       mutant_drain_valid;
  logic [7:0]                 mutant_drain_data;
  logic                       mutant_stat_sweep;
  logic                       mutant_stat_slot_free;
  logic [ROW_BITS:0]          mutant_stat_middle_count;
  logic                       mutant_stat_heap_op;

  tkx_part_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(mutant_scan_out),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_close(in_close),
    .in_last(in_last),
    .north_row_out(mutant_north_row_out),
    .south_row_out(mutant_south_row_out),
    .north_row_in(north_row_in),
    .south_row_in(south_row_in),
    .surv_valid(mutant_surv_valid),
    .surv_data(mutant_surv_data),
    .surv_more(mutant_surv_more),
    .surv_final(mutant_surv_final),
    .ctl_advance(ctl_advance),
    .ctl_column_done(ctl_column_done),
    .drain_valid(mutant_drain_valid),
    .drain_data(mutant_drain_data),
    .ctl_drain_ready(ctl_drain_ready),
    .stat_sweep(mutant_stat_sweep),
    .stat_slot_free(mutant_stat_slot_free),
    .stat_middle_count(mutant_stat_middle_count),
    .stat_heap_op(mutant_stat_heap_op)
  );

  // Raise scan_en only in test mode, as in shift, and never in func or capture
  always_comb begin
    assume (!scan_en || test_mode);
  end

  // Compare the test enable at each of the six clock gates
  always_comb begin
    column_0_equal: assert (u_original.u_tile_store.gen_column[0].u_clock_gate.u_cell.SCE
                            == u_mutant.u_tile_store.gen_column[0].u_clock_gate.u_cell.SCE);
    column_1_equal: assert (u_original.u_tile_store.gen_column[1].u_clock_gate.u_cell.SCE
                            == u_mutant.u_tile_store.gen_column[1].u_clock_gate.u_cell.SCE);
    column_2_equal: assert (u_original.u_tile_store.gen_column[2].u_clock_gate.u_cell.SCE
                            == u_mutant.u_tile_store.gen_column[2].u_clock_gate.u_cell.SCE);
    slot_0_equal: assert (u_original.u_survivor_slots.gen_slot[0].u_clock_gate.u_cell.SCE
                          == u_mutant.u_survivor_slots.gen_slot[0].u_clock_gate.u_cell.SCE);
    slot_1_equal: assert (u_original.u_survivor_slots.gen_slot[1].u_clock_gate.u_cell.SCE
                          == u_mutant.u_survivor_slots.gen_slot[1].u_clock_gate.u_cell.SCE);
    slot_2_equal: assert (u_original.u_survivor_slots.gen_slot[2].u_clock_gate.u_cell.SCE
                          == u_mutant.u_survivor_slots.gen_slot[2].u_clock_gate.u_cell.SCE);
  end

endmodule
