// Partition unit testbench

`timescale 1ns / 1ps

module tkx_part_tb;
  import tkx_pkg::*;

  localparam int LANE = 1;
  localparam int BASE_DRIFT = 64 * LANE;
  localparam int TIMEOUT_EDGES = 200000;

  // Rising edges at 5 + 10k ns, so edge k is easy to name
  logic clk = 1'b0;
  always #5 clk = ~clk;

  function automatic int edge_now();
    edge_now = int'(($time - 5) / 10);
  endfunction

  // Device under test
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic in_valid;
  logic [CROSSING_BITS-1:0] in_data;
  logic in_close;
  logic in_last;
  logic [2*CROSSING_BITS-1:0] north_row_out;
  logic [2*CROSSING_BITS-1:0] south_row_out;
  logic [2*CROSSING_BITS-1:0] north_row_in;
  logic [2*CROSSING_BITS-1:0] south_row_in;
  logic surv_valid;
  logic [CROSSING_BITS-1:0] surv_data;
  logic surv_more;
  logic surv_final;
  logic ctl_advance;
  logic ctl_column_done;
  logic drain_valid;
  logic [7:0] drain_data;
  logic ctl_drain_ready;
  logic stat_sweep;
  logic stat_slot_free;
  logic [ROW_BITS:0] stat_middle_count;
  logic stat_heap_op;

  tkx_part u_part (.*);

  // Act as the aligner of a single partition, advancing every cycle
  assign ctl_advance = surv_valid;
  assign ctl_column_done = surv_valid && !surv_more;

  // Scoreboard
  int passed = 0;
  int failed = 0;

  task automatic check(logic condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_now(), what);
    end
  endtask

  // Record every east token the aligner takes after the reset
  typedef struct {
    crossing_t data;
    logic more;
    logic final_column;
    logic done;
    int shown;
  } token_t;

  token_t east_log[$];
  int slots_freed = 0;
  int heap_ops = 0;

  always @(posedge clk) begin
    if (rst_n && surv_valid && ctl_advance) begin
      east_log.push_back('{crossing_t'(surv_data), surv_more, surv_final, ctl_column_done, edge_now() - 1});
    end
    if (stat_slot_free && rst_n) begin
      slots_freed++;
    end
    if (stat_heap_op && rst_n) begin
      heap_ops++;
    end
  end

  // Assemble drained entries from six beats each
  logic [ENTRY_BITS-1:0] drain_log[$];
  logic [ENTRY_BITS-1:0] drain_word;
  int drain_beat = 0;

  always @(posedge clk) begin
    if (drain_valid && rst_n) begin
      drain_word[8*drain_beat +: 8] = drain_data;
      if (drain_beat == 5) begin
        drain_log.push_back(drain_word);
        drain_beat = 0;
      end else begin
        drain_beat++;
      end
    end
  end

  // Hold back pops for part of every 17 cycles when asked
  logic throttle_drain = 1'b0;

  always @(posedge clk) begin
    ctl_drain_ready <= !throttle_drain || edge_now() % 17 < 9;
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (edge_now() > TIMEOUT_EDGES) begin
      $display("FAIL: timeout");
      $display("part_unit: %0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // Crossing helpers
  function automatic crossing_t make(int power, int bin, int drift, int fold = 0);
    crossing_t value;
    value.power = POWER_BITS'(power);
    value.bin = BIN_BITS'(bin);
    value.drift = DRIFT_BITS'(drift);
    value.fold = FOLD_BITS'(fold);
    make = value;
  endfunction

  function automatic int row_drift(int row, int offset = 3);
    row_drift = BASE_DRIFT + row * TILE_HEIGHT + offset;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] as_entry(crossing_t value);
    as_entry = {1'b0, value};
  endfunction

  // Queue the beats. The driver sends one per cycle and holds a close until the top would have room.
  typedef struct {
    logic valid;
    crossing_t crossing;
    logic close;
    logic last;
  } beat_t;

  beat_t beat_queue[$];
  int accepted_edges[$];
  int beats_queued = 0;
  int close_edges[$];
  int slots_taken = 0;
  logic segment_open = 1'b0;

  function automatic int slots_needed(beat_t value);
    slots_needed = value.close ? (segment_open ? 1 : 0) + (value.last ? 1 : 0) : 0;
  endfunction

  always @(posedge clk) begin
    if (beat_queue.size() > 0 && SLOTS - slots_taken + slots_freed >= slots_needed(beat_queue[0])) begin
      automatic beat_t value = beat_queue.pop_front();
      in_valid <= value.valid;
      in_data <= value.crossing;
      in_close <= value.close;
      in_last <= value.last;
      accepted_edges.push_back(edge_now());
      if (value.close) begin
        close_edges.push_back(edge_now());
        slots_taken += slots_needed(value);
        segment_open = !value.last;
      end
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_close <= 1'b0;
      in_last <= 1'b0;
      if (beat_queue.size() > 0 && !beat_queue[0].valid) begin
        void'(beat_queue.pop_front());
        accepted_edges.push_back(edge_now());
      end
    end
  end

  task automatic send(crossing_t crossing, logic close = 1'b0, logic last = 1'b0);
    beat_queue.push_back('{1'b1, crossing, close, last});
    beats_queued++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      beat_queue.push_back('{1'b0, crossing_t'('0), 1'b0, 1'b0});
      beats_queued++;
    end
  endtask

  // Wait until the last queued beat has been sent and return its edge
  task automatic flush(output int accepted);
    while (accepted_edges.size() < beats_queued) begin
      @(posedge clk);
    end
    accepted = accepted_edges[beats_queued - 1];
  endtask

  function automatic logic same(crossing_t a[$], crossing_t b[$]);
    same = a.size() == b.size();
    foreach (a[index]) begin
      if (same && a[index] != b[index]) begin
        same = 1'b0;
      end
    end
  endfunction

  // Compare one east column with its expected survivors
  int east_read = 0;

  task automatic expect_column(crossing_t expected[$], logic final_column, string name);
    crossing_t seen[$];
    logic finals_ok;
    logic zeros_ok;
    logic done;
    finals_ok = 1'b1;
    zeros_ok = 1'b1;
    done = 1'b0;
    while (!done) begin
      while (east_read >= east_log.size()) begin
        @(posedge clk);
      end
      if (east_log[east_read].data.power != '0) begin
        seen.push_back(east_log[east_read].data);
      end else begin
        zeros_ok = zeros_ok && east_log[east_read].data == '0;
      end
      finals_ok = finals_ok && east_log[east_read].final_column == final_column;
      done = east_log[east_read].done;
      east_read++;
    end
    check(same(seen, expected), $sformatf("column %s: %0d survivors, expected %0d", name, seen.size(), expected.size()));
    check(finals_ok, $sformatf("column %s: final flag", name));
    check(zeros_ok, $sformatf("column %s: empty tokens all zero", name));
  endtask

  // Compare a drain with the best 511 survivors in ascending order
  task automatic expect_drain(logic [ENTRY_BITS-1:0] offered[$], string name);
    logic [RANK_BITS-1:0] ranks[$];
    logic [RANK_BITS-1:0] expected[$];
    logic [RANK_BITS-1:0] drained[$];
    logic ascending;
    logic matched;
    int skip;
    foreach (offered[index]) begin
      ranks.push_back(crossing_rank(crossing_t'(offered[index][CROSSING_BITS-1:0])));
    end
    ranks.sort();
    skip = (ranks.size() > HEAP_ENTRIES) ? ranks.size() - HEAP_ENTRIES : 0;
    while (ranks.size() + expected.size() < HEAP_ENTRIES) begin
      expected.push_back('0);
    end
    foreach (ranks[index]) begin
      if (index >= skip) begin
        expected.push_back(ranks[index]);
      end
    end
    while (drain_log.size() < HEAP_ENTRIES) begin
      @(posedge clk);
    end
    ascending = 1'b1;
    foreach (drain_log[index]) begin
      drained.push_back(crossing_rank(crossing_t'(drain_log[index][CROSSING_BITS-1:0])));
      if (drain_log[index][ENTRY_BITS-1]) begin
        ascending = 1'b0;
      end
      if (index > 0 && drained[index] < drained[index-1]) begin
        ascending = 1'b0;
      end
    end
    check(ascending, $sformatf("drain %s: ascending with bit 47 clear", name));
    matched = drained.size() == expected.size();
    foreach (drained[index]) begin
      if (matched && drained[index] != expected[index]) begin
        matched = 1'b0;
        $display("  drain entry %0d: rank %h, expected %h", index, drained[index], expected[index]);
      end
    end
    check(matched, $sformatf("drain %s: best %0d of %0d survivors", name, HEAP_ENTRIES, offered.size()));
    repeat (20) @(posedge clk);
    check(drain_log.size() == HEAP_ENTRIES, $sformatf("drain %s: %0d entries", name, drain_log.size()));
    drain_log.delete();
  endtask

  // Sample the edge rows in a judgement cycle
  task automatic expect_rows(int accepted, crossing_t north_n, crossing_t north_m, crossing_t south_n, crossing_t south_m, string name);
    while (edge_now() < accepted + 2) begin
      @(posedge clk);
    end
    #1;
    check(north_row_out == {north_n, north_m}, $sformatf("%s: north_row_out", name));
    check(south_row_out == {south_n, south_m}, $sformatf("%s: south_row_out", name));
  endtask

  // Wait until the partition is back in RUN after a drain
  task automatic wait_drain_end();
    while (u_part.draining || u_part.u_drain_control.pending) begin
      @(posedge clk);
    end
    idle(2);
  endtask

  // Rows of the heap fill segment
  function automatic int fill_rows(int column);
    if (column == 0) begin
      fill_rows = 2;
    end else if (column < 3) begin
      fill_rows = 1;
    end else begin
      fill_rows = (column * 5 + 3) % (TILE_ROWS + 1);
    end
  endfunction

  function automatic crossing_t fill_tile(int column, int row);
    fill_tile = make(1 + ((column * 7919 + row * 104729) % 65521), 1000 * column + 100 * row, row_drift(row, column % TILE_HEIGHT), row % 8);
  endfunction

  initial begin
    crossing_t column_a[$];
    logic [ENTRY_BITS-1:0] offered[$];
    int accepted;
    int shown;
    crossing_t c_row2;
    crossing_t d_row0;
    crossing_t d_row2;
    crossing_t e_row0;
    crossing_t e_row2;
    crossing_t f_row1;
    crossing_t f_row2;
    crossing_t f_row3;
    crossing_t k_row0;
    crossing_t k_row2;
    crossing_t k_row3;
    crossing_t g_row0;
    crossing_t g_top;
    crossing_t h_row0;
    crossing_t h_top;
    crossing_t j_middle;
    crossing_t south_n;
    crossing_t south_m;
    crossing_t north_n;
    crossing_t north_m;
    crossing_t none[$];
    int columns;
    int first_close;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_close = 1'b0;
    in_last = 1'b0;
    north_row_in = '0;
    south_row_in = '0;

    // Reset and sweep
    $display("part_unit: reset and heap sweep, TILE_ROWS = %0d", TILE_ROWS);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    check(stat_sweep == 1'b1, "sweep reported after reset");
    while (stat_sweep) begin
      @(posedge clk);
    end
    $display("part_unit: sweep ended at edge %0d", edge_now());

    // Latency of a full column of separated crossings
    $display("part_unit: full column latency");
    for (int row = 0; row < TILE_ROWS; row++) begin
      column_a.push_back(make(1000 + row, 10000 + 200 * row, row_drift(row), row % 8));
    end
    send(make(900, 10000 + 200, row_drift(1, 1)));
    send('0);
    send(make(5, 10000 + 200 * (TILE_ROWS - 1), row_drift(TILE_ROWS - 1, 6)));
    foreach (column_a[row]) begin
      send(column_a[row], row == TILE_ROWS - 1);
    end
    send(make(950, 10000 + 200 * 2, row_drift(2, 7)));
    flush(accepted);
    repeat (5) @(posedge clk);
    #1;
    check(stat_middle_count == ($bits(stat_middle_count))'(TILE_ROWS), $sformatf("middle count %0d after the first close", stat_middle_count));
    repeat (12) @(posedge clk);
    check(east_log.size() == 0 && !surv_valid, "first close of a segment sends nothing east");
    send(make(0, 1, BASE_DRIFT), 1'b1);
    flush(accepted);
    for (int index = 0; index < TILE_ROWS; index++) begin
      while (east_log.size() <= index) begin
        @(posedge clk);
      end
      shown = east_log[index].shown - accepted;
      check(shown == 5 + index, $sformatf("survivor %0d shown at edge %0d, expected %0d", index, shown, 5 + index));
      check(east_log[index].more == (index < TILE_ROWS - 1), $sformatf("survivor %0d surv_more", index));
    end
    expect_column(column_a, 1'b0, "A");
    #1;
    check(stat_middle_count == ($bits(stat_middle_count))'(1), $sformatf("middle count %0d after a one-tile column", stat_middle_count));
    foreach (column_a[index]) begin
      offered.push_back(as_entry(column_a[index]));
    end

    // Windows that touch and windows that intersect
    $display("part_unit: touching and intersecting windows");
    c_row2 = make(500, 20000, row_drift(2));
    d_row0 = make(900, 30000, row_drift(0));
    d_row2 = make(900, 20048, row_drift(2));
    e_row0 = make(950, 30047, row_drift(0, 7));
    e_row2 = make(300, 20048 + 47, row_drift(2, 4));
    f_row1 = make(50, 50000, row_drift(1, TILE_HEIGHT - 1));
    f_row2 = make(60, 50000, row_drift(2, TILE_HEIGHT - 1));
    f_row3 = make(40, 60048, row_drift(3, TILE_HEIGHT - 1));
    k_row0 = make(90, 50000, row_drift(0, TILE_HEIGHT - 1));
    k_row2 = make(70, 60000, row_drift(2, TILE_HEIGHT - 1));
    k_row3 = make(80, 60000, row_drift(3, TILE_HEIGHT - 2));
    send(c_row2, 1'b1);
    send(d_row0);
    send(d_row2, 1'b1);
    send(e_row0);
    send(e_row2, 1'b1);
    send(f_row1);
    send(f_row3);
    send(f_row2, 1'b1);
    send(k_row2);
    send(k_row0);
    send(k_row3, 1'b1);
    send('0, 1'b1);
    expect_column(none, 1'b0, "B (row 2 under A)");
    expect_column('{c_row2}, 1'b0, "C (bins 48 apart)");
    expect_column('{d_row2}, 1'b0, "D (row 2 over E at 47 bins, row 0 under E)");
    expect_column('{e_row0}, 1'b0, "E (row 2 under D)");
    expect_column('{f_row1, f_row2, f_row3}, 1'b0, "F (drift rows h apart, rows 1 and 3 touching K from above)");
    expect_column('{k_row0, k_row3}, 1'b0, "K (drift rows h-1 apart)");
    offered.push_back(as_entry(c_row2));
    offered.push_back(as_entry(d_row2));
    offered.push_back(as_entry(e_row0));
    offered.push_back(as_entry(f_row1));
    offered.push_back(as_entry(f_row2));
    offered.push_back(as_entry(f_row3));
    offered.push_back(as_entry(k_row0));
    offered.push_back(as_entry(k_row3));

    // Edge rows from the neighbours
    $display("part_unit: edge rows");
    g_row0 = make(200, 70000, row_drift(0, 1));
    g_top = make(200, 80000, row_drift(TILE_ROWS - 1, 6));
    h_row0 = make(100, 90000, row_drift(0, 2));
    h_top = make(100, 95000, row_drift(TILE_ROWS - 1, 5));
    south_n = make(1000, 70010, BASE_DRIFT - 2);
    south_m = make(1000, 90020, BASE_DRIFT - 4);
    north_n = make(1000, 80048, BASE_DRIFT + 65);
    north_m = make(1000, 95047, BASE_DRIFT + 66);
    send(g_row0);
    send(g_top, 1'b1);
    flush(accepted);
    expect_rows(accepted, g_top, '0, g_row0, '0, "G closed");
    @(posedge clk);
    #1;
    north_row_in = {north_n, north_m};
    south_row_in = {south_n, south_m};
    send(h_row0);
    send(h_top, 1'b1);
    flush(accepted);
    expect_rows(accepted, h_top, g_top, h_row0, g_row0, "H closed");
    @(posedge clk);
    #1;
    north_row_in = '0;
    south_row_in = '0;
    expect_column(none, 1'b0, "empty column before G");
    expect_column('{g_top}, 1'b0, "G (row 0 under south n, top row touching north n)");
    offered.push_back(as_entry(g_top));

    // Segment end and drain
    $display("part_unit: segment end and drain");
    j_middle = make(400, 99000, row_drift(TILE_ROWS / 2));
    send(j_middle, 1'b1, 1'b1);
    expect_column(none, 1'b0, "H (both edge rows under the neighbours' m)");
    expect_column('{j_middle}, 1'b1, "J (final column)");
    check(east_log[east_read - 1].shown == east_log[east_read - 2].shown + 1, "final column follows without a bubble");
    offered.push_back(as_entry(j_middle));
    expect_drain(offered, "segment 1");
    check(heap_ops == offered.size(), $sformatf("%0d heap offers, expected %0d", heap_ops, offered.size()));
    wait_drain_end();
    check(slots_freed == slots_taken, $sformatf("%0d slots freed, %0d taken", slots_freed, slots_taken));
    check(u_part.epoch == 1'b1, "epoch toggled by the first drain");

    // Fill the heap past 511 with separated crossings, starting with closes on consecutive edges
    $display("part_unit: heap fill and second drain");
    offered.delete();
    heap_ops = 0;
    columns = 150;
    first_close = close_edges.size();
    for (int column = 0; column < columns; column++) begin
      int rows;
      rows = fill_rows(column);
      if (rows == 0) begin
        send('0, 1'b1, column == columns - 1);
      end
      for (int row = 0; row < rows; row++) begin
        send(fill_tile(column, row), row == rows - 1, column == columns - 1 && row == rows - 1);
        offered.push_back(as_entry(fill_tile(column, row)));
      end
      if (column % 3 == 0) begin
        idle(column % 5);
      end
    end
    flush(accepted);
    check(close_edges[first_close + 1] == close_edges[first_close] + 1 && close_edges[first_close + 2] == close_edges[first_close] + 2, "three closes on consecutive edges");
    for (int column = 0; column < columns; column++) begin
      crossing_t tiles[$];
      tiles.delete();
      for (int row = 0; row < fill_rows(column); row++) begin
        tiles.push_back(fill_tile(column, row));
      end
      expect_column(tiles, column == columns - 1, $sformatf("fill %0d", column));
    end
    throttle_drain = 1'b1;
    expect_drain(offered, "segment 2 with ctl_drain_ready toggling");
    throttle_drain = 1'b0;
    check(heap_ops == offered.size(), $sformatf("%0d heap offers, expected %0d", heap_ops, offered.size()));
    wait_drain_end();
    check(slots_freed == slots_taken, $sformatf("%0d slots freed, %0d taken", slots_freed, slots_taken));
    check(u_part.epoch == 1'b0, "epoch toggled by the second drain");
    check(east_read == east_log.size(), "no stray east tokens");

    $display("part_unit: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
