// Delaine-TKX top-level testbench

`timescale 1ns / 1ps

module tkx_tb;

  import tkx_pkg::TILE_ROWS;
  import tkx_pkg::SLOTS;
  import tkx_model::*;

  // Register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_FABRIC_STATUS = 13'h004;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h008;
  localparam logic [12:0] REG_CONTROL = 13'h010;
  localparam logic [12:0] REG_STATUS = 13'h014;
  localparam logic [12:0] REG_DROPPED_LANES = 13'h018;
  localparam logic [12:0] REG_SEGMENTS = 13'h01C;
  localparam logic [12:0] REG_DRAIN_CYCLES = 13'h020;
  localparam logic [12:0] REG_SNAP_CYCLES = 13'h040;
  localparam logic [12:0] REG_SNAP_STALLS = 13'h044;
  localparam logic [12:0] REG_SNAP_INSERTS = 13'h048;
  localparam logic [12:0] REG_RESULT = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h544B_5801;
  localparam logic [31:0] CONTROL_RELEASE = 32'h1;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR = 32'h4;

  // Latency and drain limits
  localparam int LATENCY_LIMIT = 14;
  localparam int EAST_DELAY = 6;
  localparam int HEAP_SLOT = 6;
  localparam int DRAIN_TOLERANCE = 4;

  // The previous column ends by edge 14, so the final column starts by 15 and its virtual close by 9
  localparam int FINAL_CLOSE_LIMIT = LATENCY_LIMIT + 1 - EAST_DELAY;

  // Drains are about 3,100 cycles for balanced heaps, given some margin here. Every drain is held to the bound of
  // its segment, DRAIN_CYCLES <= 108 + 6 * (max_k e_k + sum_k n_k) (tkx_segment::drain_bound). Where DRAIN_CYCLES
  // is not read, the bound holds the cycles with west_ready low less DRAIN_PORT_LAG, the two cycles by which the
  // port's count exceeds the register on every drain whose register is read.
  localparam int BALANCED_DRAIN_LIMIT = 3400;
  localparam int DRAIN_PORT_LAG = 2;

  // Bench timing
  localparam int RESULT_WAIT_EDGES = 80000;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam real HCLK_PERIOD_NS = 12.5;
  localparam real HCLK_PHASE_NS = 3.1;
  localparam real AHB_DRIVE_NS = 1.0;
  localparam real RESET_NS = 100.0;

  // Scan chains, with the top's own clk and hclk chains last. A stitched chain must pass a marker within the
  // limit, which is about twice the top's clk chain.
  localparam int SCAN_CHAINS = 18;
  localparam int CLK_CHAIN = 16;
  localparam int HCLK_CHAIN = 17;
  localparam int SCAN_CHAIN_LIMIT = 4096;
  localparam int SCAN_EN_EDGES = 64;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;

  typedef enum {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_status_t;

  typedef struct {
    beat_t data;
    bit    last;
    int    gap;
  } west_item_t;

  typedef struct {
    logic [31:0] cycles;
    logic [31:0] stalls;
    logic [31:0] inserts[PARTITIONS];
  } snapshot_t;

  // Clocks
  real  period_ns = 8.474;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clocks_running = 1;

  // Stop the clocks at the end, so the simulation ends without a $finish message after the verdict
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.474;
    while (clocks_running) #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE_NS);
    while (clocks_running) #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Ports of the block
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         west_valid = 1'b0;
  logic [191:0] west_data = '0;
  logic         west_last = 1'b0;
  logic         west_ready;
  logic         east_valid;
  logic [191:0] east_data;
  logic         east_last;
  logic         east_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  // Bench procedures set these and trigger pins_changed. Verilator can miss a write to a
  // module signal made inside a class method, so only module code drives the ports.
  logic        drive_rst_n = 1'b0;
  logic        drive_hresetn = 1'b0;
  logic        drive_hsel = 1'b0;
  logic [1:0]  drive_htrans = 2'b00;
  logic [12:0] drive_haddr = '0;
  logic        drive_hwrite = 1'b0;
  logic [2:0]  drive_hsize = 3'd2;
  logic [31:0] drive_hwdata = '0;
  logic        drive_test_mode = 1'b0;
  logic        drive_scan_en = 1'b0;
  logic [17:0] drive_scan_in = '0;
  bit          drive_shared_bus = 0;
  event        pins_changed;

  logic        sampled_hready = 1'b0;
  logic        sampled_request = 1'b0;
  logic        sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = '0;

  // The block is the only slave on its bus unless drive_shared_bus is set. On a shared bus the block owns the data
  // phase only after an edge with ahb_hready high took an address phase to it, and another slave or none
  // holds ahb_hready high otherwise. The bus logic works on the values sampled before the edge, so that a
  // netlist's outputs changing at the edge cannot race it.
  bit          shared_bus = 0;
  logic        bus_data_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) bus_data_phase <= 1'b0;
    else if (sampled_hready) bus_data_phase <= sampled_request;
  end

  assign ahb_hready = (shared_bus && !bus_data_phase) ? 1'b1 : ahb_hreadyout;

  // Start the resets high and drop them at 1 ns, so that the asynchronous resets see an edge even where a
  // netlist's flops start at ones
  initial begin
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Hold the design's assertions off for the first eight clk edges of the power-up reset. A netlist's
  // reset synchronizer can start at 0, and then the resets behind it see no edge until the first clk edge
  // clears its pipeline, so that edge can find a partition in a state that no reset has cleared.
  initial begin
    $assertoff;
    repeat (8) @(posedge clk);
    $asserton;
  end

  initial begin
    forever begin
      @(pins_changed);
      rst_n = drive_rst_n;
      hresetn = drive_hresetn;
      ahb_hsel = drive_hsel;
      ahb_htrans = drive_htrans;
      ahb_haddr = drive_haddr;
      ahb_hwrite = drive_hwrite;
      ahb_hsize = drive_hsize;
      ahb_hwdata = drive_hwdata;
      test_mode = drive_test_mode;
      scan_en = drive_scan_en;
      scan_in = drive_scan_in;
      shared_bus = drive_shared_bus;
    end
  end

  tkx_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .west_valid    (west_valid),
    .west_data     (west_data),
    .west_last     (west_last),
    .west_ready    (west_ready),
    .east_valid    (east_valid),
    .east_data     (east_data),
    .east_last     (east_last),
    .east_ready    (east_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  tkx_reference model = new;
  string        test_name = "random";
  int unsigned  seed = 1;
  int unsigned  stimulus_state = 1;
  int unsigned  ready_state = 1;
  int unsigned  bin_serial = 0;
  longint       watchdog_edges = 1500000;
  bit           failed = 0;
  bit           links_checked = 1;

  longint       edge_count = 0;
  longint       release_edge = 0;
  int           reset_epoch = 0;

  west_item_t   west_queue[$];
  west_item_t   west_current;
  bit           west_offering = 0;
  bit           west_taken = 0;
  bit           west_idle_random = 0;

  bit           blocked = 1;
  bit           drain_open = 0;
  longint       last_accept_edge = 0;
  longint       drain_length[int unsigned];
  bit           drain_waited[int unsigned];
  tkx_segment   drain_segment[int unsigned];
  longint       release_done_edge = -1;
  int           drains_bounded = 0;
  longint       drain_peak = 0;
  longint       drain_peak_bound = 0;
  longint       drain_margin_min = -1;
  int unsigned  drain_margin_segment = 0;
  longint       drain_margin_cycles = 0;
  int unsigned  released_segments = 0;
  longint       stalls_total = 0;
  int           blocked_phases = 0;

  int           east_ready_mode = READY_HIGH;
  int           east_ready_percent = 100;
  int           ready_burst_left = 0;
  longint       ready_low_edge = -1;
  bit           east_stalled = 0;
  int           east_stalled_epoch = 0;
  beat_t        east_held_data;
  bit           east_held_last;
  longint       last_east_edge = -100;
  longint       final_virtual_edge = 0;
  int           east_seen = 0;
  int           latency_checked = 0;
  int           latency_max = 0;
  longint       ready_low_total = 0;
  longint       lows_at_close[longint];
  longint       final_first_lows = 0;
  int           slipped_checked = 0;
  int           slipped_max = -1;
  int           phase_latency_max = -1;

  bit           window_open = 0;
  longint       window_start_edge = 0;
  longint       window_stalls = 0;
  longint       window_refusals = 0;
  int           window_segment_ends = 0;
  int           window_latency_max = -1;

  bit           hold_open = 0;
  int           hold_closes = 0;
  int           hold_judged = 0;
  int           hold_refusals = 0;
  int           hold_east_beats = 0;

  bit           readout_auto = 1;
  bit           readout_active = 0;
  int           results_read = 0;
  bit           ahb_busy = 0;
  int           hclk_edges_since_core_reset = -1;

  // Bench procedures live in a class because Verilator inlines module tasks at every call,
  // which made the generated code too large to compile in reasonable time.
  class bench_steps;

    crossing_t case_values[$];
    bit        case_survives[$];
    string     case_names[$];
    int        marker_ones[SCAN_CHAINS];
    int        marker_edge[SCAN_CHAINS];

    // Reporting
    function automatic void note(string text);
      $display("[%t] %s", $realtime, text);
    endfunction

    function automatic void fail(string reason);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL: %s (clk edge %0d, %0.1f ns)", reason, edge_count, $realtime);
      $fatal(1, "bench failed");
    endfunction

    function automatic string lanes_text(beat_t data);
      string text = "";
      for (int k = PARTITIONS - 1; k >= 0; k--) begin
        text = {text, $sformatf("%012h", data[48*k +: 48]), (k == 0) ? "" : "_"};
      end
      return text;
    endfunction

    // Stimulus random numbers, independent of the east_ready stream
    function automatic int unsigned random_word();
      stimulus_state ^= stimulus_state << 13;
      stimulus_state ^= stimulus_state >> 17;
      stimulus_state ^= stimulus_state << 5;
      return stimulus_state;
    endfunction

    function automatic int random_below(int limit);
      return int'(random_word() % $unsigned(limit));
    endfunction

    function automatic int ready_below(int limit);
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      return int'(ready_state % $unsigned(limit));
    endfunction

    function automatic void sample_core();
      if (edge_count > watchdog_edges) fail($sformatf("watchdog: run still going after %0d clk edges", watchdog_edges));
      if (!links_checked) return;
      if (!rst_n) begin
        if (west_ready) fail("west_ready high during the core reset");
        if (east_valid) fail("east_valid high during the core reset");
        blocked = 1;
        east_stalled = 0;
        return;
      end

      // West link
      if (west_ready) begin
        if (blocked && drain_open) begin
          drain_length[model.segments] = edge_count - last_accept_edge;
          drain_open = 0;
          check_drain_port(model.segments);
        end
        blocked = 0;
      end
      if (west_valid && !west_ready && window_open) window_refusals++;
      if (hold_open && west_valid && !west_ready && !blocked && (west_data[0] || west_last)) hold_refusals++;
      if (hold_open && west_valid && west_ready && (west_data[0] || west_last)) begin
        hold_closes++;
        if (model.closes > 0) hold_judged++;
      end
      if (west_valid && !west_ready && !blocked) begin
        stalls_total++;
        if (window_open) window_stalls++;
        if (!west_data[0] && !west_last) begin
          fail($sformatf("a beat that does not close was refused outside reset, sweep and drain (lanes %s)",
                         lanes_text(west_data)));
        end
      end
      if (west_valid && west_ready) begin
        model.accept(west_data, west_last, edge_count);
        west_taken = 1;
        if (west_data[0] || west_last) lows_at_close[edge_count] = ready_low_total;
        if (west_last) begin
          if (window_open) window_segment_ends++;
          blocked = 1;
          blocked_phases++;
          drain_open = 1;
          drain_waited[model.segments] = released_segments + 1 < model.segments;
          drain_segment[model.segments] = model.last_segment;
          last_accept_edge = edge_count;
          note($sformatf("segment %0d ends (%0d beats, %0d closes)", model.segments, model.accepted_beats,
                         model.accepted_closes));
        end
      end

      // East link
      if (!east_ready) begin
        ready_low_edge = edge_count;
        ready_low_total++;
      end
      if (east_stalled && east_stalled_epoch == reset_epoch) begin
        if (!east_valid || east_data != east_held_data || east_last != east_held_last) begin
          fail("east beat changed or withdrawn while east_ready was low");
        end
      end
      east_stalled = east_valid && !east_ready;
      east_stalled_epoch = reset_epoch;
      east_held_data = east_data;
      east_held_last = east_last;
      if (east_valid && east_ready) check_east();
      if (hold_open && east_valid && east_ready) hold_east_beats++;
    endfunction

    // Hold a drain to the bound of its segment. A drain that waited for the release is counted from the end of
    // the release write, after the core has taken it, so the count is short of the drain by the write's tail.
    function automatic void note_drain(int unsigned number, longint cycles, string what);
      tkx_segment segment = drain_segment[number];
      longint bound = segment.drain_bound();
      if (cycles > bound) begin
        fail($sformatf("segment %0d drain over its bound: %s %0d > 108 + 6 * (max e + sum n) = %0d (%s)", number,
                       what, cycles, bound, segment.heap_text()));
      end
      if (drain_margin_min < 0 || bound - cycles < drain_margin_min) begin
        drain_margin_min = bound - cycles;
        drain_margin_segment = number;
        drain_margin_cycles = cycles;
      end
    endfunction

    function automatic void check_drain_port(int unsigned number);
      longint start;
      longint cycles;
      string text;
      if (!drain_segment.exists(number)) return;
      if (!drain_waited[number]) begin
        cycles = drain_length[number] - DRAIN_PORT_LAG;
        note_drain(number, cycles, "west_ready low less 2,");
        text = "";
      end else begin
        start = release_done_edge > last_accept_edge ? release_done_edge : last_accept_edge;
        cycles = edge_count - start - DRAIN_PORT_LAG;
        note_drain(number, cycles, "from its release, west_ready low less 2,");
        text = " from the release";
      end
      note($sformatf("segment %0d: west_ready low %0d cycles, drain %0d cycles%s, bound %0d (%s)", number,
                     drain_length[number], cycles, text, drain_segment[number].drain_bound(),
                     drain_segment[number].heap_text()));
      drains_bounded++;
      if (!drain_waited[number] && drain_length[number] > drain_peak) begin
        drain_peak = drain_length[number];
        drain_peak_bound = drain_segment[number].drain_bound();
      end
    endfunction

    function automatic void check_east();
      east_beat_t expected;
      bit ready_held;
      longint lows;
      int latency;
      if (model.east_queue.size() == 0) begin
        fail($sformatf("unexpected east beat %s last %0b", lanes_text(east_data), east_last));
        return;
      end
      expected = model.east_queue.pop_front();
      if (east_data != expected.data || east_last != expected.last) begin
        fail($sformatf("east beat %0d of column %0d: expected %s last %0b, seen %s last %0b", east_seen,
                       expected.column, lanes_text(expected.data), expected.last, lanes_text(east_data), east_last));
      end
      east_seen++;

      // Latency counts from the edge that loaded the east register, one before the transfer. Where east_ready
      // fell after the close, every cycle it was low is taken off, because the backlog holds in those cycles.
      if (!lows_at_close.exists(expected.close_edge)) begin
        fail($sformatf("east beat of column %0d has no close at edge %0d", expected.column, expected.close_edge));
      end
      lows = ready_low_total - lows_at_close[expected.close_edge];
      ready_held = lows == 0;
      if (!expected.final_column) begin
        latency = int'(edge_count - 1 - expected.close_edge);
        if (ready_held) note_latency(latency, expected);
        else note_slipped(latency, int'(lows), expected);
      end else begin
        if (expected.first_beat) begin
          final_virtual_edge = edge_count - 1 - EAST_DELAY;
          final_first_lows = ready_low_total;
          if (final_virtual_edge - expected.close_edge - lows > FINAL_CLOSE_LIMIT) begin
            fail($sformatf("final column's virtual close %0d edges after west_last, %0d with east_ready low, limit %0d",
                           final_virtual_edge - expected.close_edge, lows, FINAL_CLOSE_LIMIT));
          end
          if (ready_held && expected.follows_column && last_east_edge != edge_count - 1) begin
            fail($sformatf("final column starts %0d edges after the previous column's last beat",
                           edge_count - last_east_edge));
          end
        end
        latency = int'(edge_count - 1 - final_virtual_edge);
        if (ready_held) note_latency(latency, expected);
        else note_slipped(latency, int'(ready_low_total - final_first_lows), expected);
      end
      last_east_edge = edge_count;
    endfunction

    function automatic void note_latency(int latency, east_beat_t expected);
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency > phase_latency_max) phase_latency_max = latency;
      if (window_open && expected.close_edge >= window_start_edge && latency > window_latency_max) begin
        window_latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("survivor latency %0d > %0d: column %0d closed at edge %0d, beat driven at edge %0d",
                       latency, LATENCY_LIMIT, expected.column, expected.close_edge, edge_count - 1));
      end
    endfunction

    function automatic void note_slipped(int latency, int lows, east_beat_t expected);
      slipped_checked++;
      if (latency - lows > slipped_max) slipped_max = latency - lows;
      if (latency - lows > LATENCY_LIMIT) begin
        fail($sformatf("survivor latency %0d with east_ready low for %0d of it > %0d: column %0d closed at edge %0d",
                       latency, lows, LATENCY_LIMIT, expected.column, expected.close_edge));
      end
    endfunction

    // Resets
    task automatic core_reset_assert();
      drive_rst_n = 1'b0;
      -> pins_changed;
      links_checked = 1;
      model.reset();
      lows_at_close.delete();
      reset_epoch++;
      stalls_total = 0;
      blocked_phases = 0;
      blocked = 1;
      drain_open = 0;
      drain_length.delete();
      drain_waited.delete();
      drain_segment.delete();
      released_segments = 0;
    endtask

    task automatic core_reset_release();
      drive_rst_n = 1'b1;
      -> pins_changed;
      release_edge = edge_count;
    endtask

    task automatic fabric_reset_assert();
      drive_hresetn = 1'b0;
      drive_hsel = 1'b0;
      drive_htrans = 2'b00;
      -> pins_changed;
    endtask

    task automatic core_reset(real length_ns);
      note($sformatf("rst_n asserted for %0.1f ns", length_ns));
      core_reset_assert();
      #(length_ns);
      core_reset_release();
    endtask

    task automatic fabric_reset(real length_ns);
      note($sformatf("hresetn asserted for %0.1f ns", length_ns));
      fabric_reset_assert();
      #(length_ns);
      drive_hresetn = 1'b1;
      -> pins_changed;
    endtask

    task automatic both_resets(real length_ns);
      note($sformatf("rst_n and hresetn asserted together for %0.1f ns", length_ns));
      core_reset_assert();
      fabric_reset_assert();
      #(length_ns);
      core_reset_release();
      drive_hresetn = 1'b1;
      -> pins_changed;
    endtask

    // AHB-Lite master, one single transfer at a time
    task automatic ahb_transfer(input logic [12:0] address, input bit write, input logic [31:0] wdata,
                                input logic [2:0] size, input bit immediate, output logic [31:0] rdata,
                                output ahb_status_t status, output int waits);
      bit error_first = 0;
      status = AHB_OKAY;
      waits = 0;
      rdata = '0;
      while (ahb_busy) @(posedge hclk);
      ahb_busy = 1;
      if (!immediate) begin
        @(posedge hclk);
        #(AHB_DRIVE_NS);
      end

      // Address phase
      drive_hsel = 1'b1;
      drive_htrans = 2'b10;
      drive_haddr = address;
      drive_hwrite = write;
      drive_hsize = size;
      -> pins_changed;
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          status = AHB_ABORTED;
          break;
        end
        if (sampled_hready) break;
      end
      #(AHB_DRIVE_NS);
      drive_hsel = 1'b0;
      drive_htrans = 2'b00;
      -> pins_changed;
      if (status == AHB_ABORTED) begin
        ahb_busy = 0;
        return;
      end
      drive_hwdata = write ? wdata : 32'hDEAD_BEEF;
      -> pins_changed;

      // Data phase
      forever begin
        @(posedge hclk);
        if (!hresetn) begin
          status = AHB_ABORTED;
          break;
        end
        if (!sampled_hready) begin
          waits++;
          if (sampled_hresp) error_first = 1;
          if (waits > AHB_WAIT_LIMIT) fail($sformatf("AHB transfer to 0x%03h never completes", address));
          continue;
        end
        if (sampled_hresp) begin
          if (!error_first) fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
          status = AHB_ERROR;
        end else begin
          if (error_first) fail($sformatf("ERROR first cycle to 0x%03h followed by OKAY", address));
          rdata = sampled_hrdata;
        end
        break;
      end
      ahb_busy = 0;
    endtask

    // Back-to-back transfers, each address phase in the data phase of the one before
    task automatic ahb_pipelined(input logic [12:0] addresses[$], input bit writes[$], input logic [31:0] wdata[$],
                                 output logic [31:0] rdata[$]);
      int count = addresses.size();
      rdata.delete();
      while (ahb_busy) @(posedge hclk);
      ahb_busy = 1;
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      for (int i = 0; i <= count; i++) begin
        if (i < count) begin
          drive_hsel = 1'b1;
          drive_htrans = 2'b10;
          drive_haddr = addresses[i];
          drive_hwrite = writes[i];
          drive_hsize = 3'd2;
        end else begin
          drive_hsel = 1'b0;
          drive_htrans = 2'b00;
        end
        if (i > 0) drive_hwdata = writes[i - 1] ? wdata[i - 1] : 32'hDEAD_BEEF;
        -> pins_changed;

        // This edge ends the data phase before and takes the address phase now driven
        forever begin
          @(posedge hclk);
          if (sampled_hresp) fail($sformatf("ERROR response in a pipelined sequence at transfer %0d", i - 1));
          if (sampled_hready) break;
        end
        if (i > 0) rdata.push_back(sampled_hrdata);
        #(AHB_DRIVE_NS);
      end
      ahb_busy = 0;
    endtask

    function automatic bit fabric_address(logic [12:0] address);
      return address == REG_ID || address == REG_FABRIC_STATUS || address == REG_IRQ_ENABLE;
    endfunction

    function automatic bit core_address(logic [12:0] address);
      if (address >= REG_RESULT && address <= REG_RESULT + 13'(8 * RESULT_COUNT - 4)) return 1;
      return address inside {REG_CONTROL, REG_STATUS, REG_DROPPED_LANES, REG_SEGMENTS, REG_DRAIN_CYCLES,
                             REG_SNAP_CYCLES, REG_SNAP_STALLS, 13'h048, 13'h04C, 13'h050, 13'h054};
    endfunction

    function automatic void check_waits(logic [12:0] address, int waits);
      if (fabric_address(address) && waits != 0) begin
        fail($sformatf("fabric register 0x%03h took %0d wait states", address, waits));
      end
      if (core_address(address) && waits == 0) begin
        fail($sformatf("core register 0x%03h answered without wait states", address));
      end
    endfunction

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
      ahb_status_t status;
      int waits;
      ahb_transfer(address, 0, '0, 3'd2, 0, data, status, waits);
      if (status != AHB_OKAY) fail($sformatf("read of 0x%03h ended with %s", address, status.name()));
      check_waits(address, waits);
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
      ahb_status_t status;
      logic [31:0] unused;
      int waits;
      ahb_transfer(address, 1, data, 3'd2, 0, unused, status, waits);
      if (status != AHB_OKAY) fail($sformatf("write of 0x%03h ended with %s", address, status.name()));
      check_waits(address, waits);
      if (address == REG_CONTROL && data[2]) model.clear_sticky();
      if (address == REG_CONTROL && data[0]) release_done_edge = edge_count;
    endtask

    task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      ahb_read(address, value);
      if (value != expected) begin
        fail($sformatf("%s at 0x%03h: expected 0x%08h, read 0x%08h", what, address, expected, value));
      end
    endtask

    task automatic expect_error(input logic [12:0] address, input bit write, input logic [31:0] data,
                                input logic [2:0] size, input string what);
      ahb_status_t status;
      logic [31:0] unused;
      int waits;
      ahb_transfer(address, write, data, size, 0, unused, status, waits);
      if (status != AHB_ERROR) fail($sformatf("%s: expected ERROR, got %s", what, status.name()));
    endtask

    function automatic logic [12:0] result_address(int n, int word);
      return REG_RESULT + 13'(8 * n + 4 * word);
    endfunction

    // Snapshots
    task automatic take_snapshot(output snapshot_t snapshot, input int window = -1);
      ahb_write(REG_CONTROL, CONTROL_SNAPSHOT);
      if (window == 1) begin
        window_open = 1;
        window_start_edge = edge_count;
        window_stalls = 0;
        window_refusals = 0;
        window_segment_ends = 0;
        window_latency_max = -1;
      end else if (window == 0) begin
        window_open = 0;
      end
      ahb_read(REG_SNAP_CYCLES, snapshot.cycles);
      ahb_read(REG_SNAP_STALLS, snapshot.stalls);
      for (int k = 0; k < PARTITIONS; k++) ahb_read(REG_SNAP_INSERTS + 13'(4 * k), snapshot.inserts[k]);
    endtask

    // Results of a segment
    task automatic wait_results_valid(tkx_segment segment);
      logic [31:0] value;
      longint start = edge_count;
      forever begin
        ahb_read(REG_STATUS, value);
        if (value[0]) break;
        if (edge_count - start > RESULT_WAIT_EDGES) begin
          fail($sformatf("RESULTS_VALID not set for segment %0d", segment.number));
        end
      end
    endtask

    task automatic check_drain_cycles(tkx_segment segment);
      logic [31:0] value;
      longint start = edge_count;
      if (model.segments != segment.number) return;
      while (!drain_length.exists(segment.number)) begin
        @(posedge clk);
        if (edge_count - start > 200) fail("west_ready did not rise after the merge");
      end
      ahb_read(REG_DRAIN_CYCLES, value);
      if (model.segments != segment.number) return;
      if (longint'(value) > drain_length[segment.number] + DRAIN_TOLERANCE ||
          longint'(value) + DRAIN_TOLERANCE < drain_length[segment.number]) begin
        fail($sformatf("DRAIN_CYCLES %0d, west_ready was low for %0d cycles after west_last", value,
                       drain_length[segment.number]));
      end
      if (!drain_waited[segment.number]) note_drain(segment.number, value, "DRAIN_CYCLES");
      note($sformatf("segment %0d: DRAIN_CYCLES %0d, west_ready low for %0d cycles", segment.number, value,
                     drain_length[segment.number]));
    endtask

    task automatic compare_results(tkx_segment segment);
      logic [31:0] value;
      for (int n = 0; n < RESULT_COUNT; n++) begin
        for (int word = 0; word < 2; word++) begin
          ahb_read(result_address(n, word), value);
          if (value != result_word(segment.result(n), word)) begin
            fail($sformatf("segment %0d result %0d word %0d: expected 0x%08h, read 0x%08h (crossing %012h)",
                           segment.number, n, word, result_word(segment.result(n), word), value,
                           segment.result(n)));
          end
        end
      end
      results_read++;
      note($sformatf("segment %0d: 511 results match (%0d crossings, survivors per partition %0d %0d %0d %0d)",
                     segment.number, segment.count_nonempty(), segment.survivors[0], segment.survivors[1],
                     segment.survivors[2], segment.survivors[3]));
    endtask

    task automatic release_results();
      logic [31:0] value;
      ahb_write(REG_CONTROL, CONTROL_RELEASE);
      released_segments++;
      ahb_read(REG_STATUS, value);
      if (value[0]) fail("RESULTS_VALID still set after RELEASE");
    endtask

    task automatic read_segment(tkx_segment segment);
      note($sformatf("segment %0d: waiting for RESULTS_VALID", segment.number));
      wait_results_valid(segment);
      check_drain_cycles(segment);
      compare_results(segment);
      expect_read(REG_SEGMENTS, segment.number, "SEGMENTS");
      release_results();
    endtask

    // Waiting
    task automatic wait_accepted(int unsigned beats);
      while (model.accepted_beats < beats) @(posedge clk);
    endtask

    task automatic wait_west_idle();
      while (west_queue.size() > 0 || west_offering) @(posedge clk);
    endtask

    task automatic wait_east_idle();
      wait_west_idle();
      while (model.east_queue.size() > 0) @(posedge clk);
    endtask

    task automatic wait_readouts();
      while (model.pending.size() > 0 || readout_active) @(posedge hclk);
    endtask

    task automatic wait_segment_done();
      wait_east_idle();
      wait_readouts();
    endtask

    task automatic wait_quiet();
      wait_east_idle();
      wait_readouts();
      repeat (300) @(posedge clk);
    endtask

    task automatic wait_sweep();
      logic [31:0] value;
      ahb_status_t status;
      int waits;
      longint start = edge_count;
      forever begin
        ahb_transfer(REG_STATUS, 0, '0, 3'd2, 0, value, status, waits);
        if (status == AHB_OKAY && !value[1]) break;
        if (edge_count - start > 2000) fail("sweep does not end");
      end
    endtask

    // Counters and sticky bits against the model
    task automatic check_counters();
      snapshot_t snapshot;
      logic [31:0] value;
      longint issued;
      wait_quiet();
      issued = edge_count - release_edge;
      take_snapshot(snapshot);
      for (int k = 0; k < PARTITIONS; k++) begin
        if (snapshot.inserts[k] != model.inserts[k]) begin
          fail($sformatf("SNAP_INSERTS%0d is %0d, %0d survivors were judged", k, snapshot.inserts[k],
                         model.inserts[k]));
        end
      end
      if (longint'(snapshot.stalls) < stalls_total ||
          longint'(snapshot.stalls) > stalls_total + 2 * blocked_phases + 2) begin
        fail($sformatf("SNAP_STALLS is %0d, the ports saw %0d stalls", snapshot.stalls, stalls_total));
      end
      if (longint'(snapshot.cycles) + 16 < issued || longint'(snapshot.cycles) > edge_count - release_edge) begin
        fail($sformatf("SNAP_CYCLES is %0d, %0d cycles since reset when the snapshot was written", snapshot.cycles,
                       issued));
      end
      expect_read(REG_DROPPED_LANES, model.dropped_lanes, "DROPPED_LANES");
      expect_read(REG_SEGMENTS, model.segments, "SEGMENTS");
      ahb_read(REG_STATUS, value);
      if (value[5:3] != model.sticky()) begin
        fail($sformatf("sticky bits 0x%0h, expected 0x%0h", value[5:3], model.sticky()));
      end
      if (value[2:0] != 3'b000) fail($sformatf("STATUS 0x%02h when idle and released", value));
      note($sformatf("counters match: inserts %0d %0d %0d %0d, stalls %0d, dropped %0d, segments %0d",
                     snapshot.inserts[0], snapshot.inserts[1], snapshot.inserts[2], snapshot.inserts[3],
                     snapshot.stalls, model.dropped_lanes, model.segments));
    endtask

    // Stimulus building
    function automatic int partition_of(crossing_t value);
      return int'(drift_of(value) >> 6);
    endfunction

    function automatic crossing_t tile_crossing(int partition, int row, int offset, int power, int bin, int fold = 0);
      if (row >= TILE_ROWS || offset >= TILE_HEIGHT) begin
        fail($sformatf("stimulus names tile row %0d offset %0d", row, offset));
      end
      return make_crossing(16'(power), 20'(bin), 8'(64 * partition + row * TILE_HEIGHT + offset), 3'(fold));
    endfunction

    function automatic int next_bin();
      bin_serial++;
      return int'((bin_serial * BIN_SPAN) % (1 << 20));
    endfunction

    function automatic int strong_power();
      return 16'h8000 | random_below(16'h8000);
    endfunction

    function automatic beat_t put_lane(beat_t beat, int lane, crossing_t value);
      beat[48*lane+1 +: 47] = value;
      return beat;
    endfunction

    function automatic beat_t set_close(beat_t beat, bit close);
      for (int k = 0; k < PARTITIONS; k++) beat[48*k] = close;
      return beat;
    endfunction

    task automatic send(beat_t data, bit last = 0, int gap = 0);
      west_item_t item;
      item.data = data;
      item.last = last;
      item.gap = gap;
      west_queue.push_back(item);
    endtask

    // Place each partition's crossings on every spacing-th beat of one column
    task automatic send_column(crossing_t items[$], int beats = 1, int spacing = 1, bit last = 0, bit filler = 0,
                               int gap = 0);
      beat_t column[$];
      int count[PARTITIONS];
      int length = beats;
      foreach (count[k]) count[k] = 0;
      foreach (items[i]) begin
        int k = partition_of(items[i]);
        if (count[k] * spacing + 1 > length) length = count[k] * spacing + 1;
        count[k]++;
      end
      for (int b = 0; b < length; b++) column.push_back('0);
      foreach (count[k]) count[k] = 0;
      foreach (items[i]) begin
        int k = partition_of(items[i]);
        column[count[k] * spacing] = put_lane(column[count[k] * spacing], k, items[i]);
        count[k]++;
      end

      // Weaker crossings fill the free lanes without changing any tile maximum
      if (filler) begin
        foreach (column[b]) begin
          for (int k = 0; k < PARTITIONS; k++) begin
            if (column[b][48*k+32 +: 16] == '0) begin
              column[b] = put_lane(column[b], k, make_crossing(16'(1 + random_below(16'h7FFF)), 20'(random_word()),
                                                               8'(64 * k + random_below(64)), 3'(random_below(8))));
            end
          end
        end
      end

      foreach (column[b]) send(set_close(column[b], b == length - 1), last && b == length - 1, gap);
    endtask

    // One surviving crossing in every tile of the chosen partitions
    function automatic void full_column(ref crossing_t items[$], input bit [PARTITIONS-1:0] partitions = '1);
      for (int k = 0; k < PARTITIONS; k++) begin
        if (!partitions[k]) continue;
        for (int r = 0; r < TILE_ROWS; r++) begin
          items.push_back(tile_crossing(k, r, random_below(TILE_HEIGHT), strong_power(), next_bin(), random_below(8)));
        end
      end
    endfunction

    function automatic crossing_t random_crossing(int partition, int bin_base);
      int power = (random_below(4) == 0) ? 1 + random_below(8) : 1 + random_below(16'hFFFF);
      return make_crossing(16'(power), 20'(bin_base + random_below(400)), 8'(64 * partition + random_below(64)),
                           3'(random_below(8)));
    endfunction

    // Ordinary random traffic: crowded bins, some ties, a few lanes outside their quarter
    task automatic random_segment(int columns, int max_beats, int gap_percent);
      int bin_base = random_below(1 << 20);
      for (int c = 0; c < columns; c++) begin
        int beats = 1 + random_below(max_beats);
        bin_base = (bin_base + random_below(200)) % ((1 << 20) - 500);
        for (int b = 0; b < beats; b++) begin
          beat_t beat = '0;
          bit close = b == beats - 1;
          for (int k = 0; k < PARTITIONS; k++) begin
            if (random_below(100) < 55) begin
              crossing_t value = random_crossing(k, bin_base);
              if (random_below(100) < 2) value[10:3] = 8'(random_below(256));
              beat = put_lane(beat, k, value);
            end
          end
          send(set_close(beat, close), close && c == columns - 1,
               (random_below(100) < gap_percent) ? 1 + random_below(4) : 0);
        end
      end
    endtask

    function automatic void expect_outcome(crossing_t value, bit survive, string what);
      if (survive && !model.survived(value)) fail($sformatf("model check: %s should survive", what));
      if (!survive && !model.was_suppressed(value)) fail($sformatf("model check: %s should be suppressed", what));
    endfunction

    function automatic void require_all_checked(string what);
      if (latency_checked != east_seen || east_seen == 0) begin
        fail($sformatf("%s: latency checked on %0d of %0d east beats", what, latency_checked, east_seen));
      end
      note($sformatf("%s: latency checked on all %0d east beats, largest %0d", what, east_seen, latency_max));
    endfunction

    // Start of every run
    task automatic power_up();
      #(120.0);
      drive_hresetn = 1'b1;
      -> pins_changed;
      #(37.3);
      core_reset_release();
      wait_sweep();
      note("out of reset, sweep done");
    endtask

    // Runs

    task automatic run_workload();
      localparam int WARM = 8;
      localparam int WINDOW = 64;
      localparam int TAIL = 64;
      int length = HEAP_SLOT * TILE_ROWS;
      int columns = WARM + WINDOW + TAIL;
      snapshot_t first;
      snapshot_t second;
      int unsigned lowest;
      int unsigned inserts;
      real interval;

      power_up();
      note($sformatf("workload: %0d columns of %0d beats, %0d survivors per partition each", columns, length,
                     TILE_ROWS));

      // More survivors than a heap holds, so later ones are both inserted and dropped
      for (int c = 0; c < columns; c++) begin
        crossing_t items[$];
        full_column(items);
        send_column(items, length, HEAP_SLOT, c == columns - 1, 1);
      end

      wait_accepted(WARM * length);
      take_snapshot(first, 1);
      note("workload: window opens");
      wait_accepted((WARM + WINDOW) * length);
      take_snapshot(second, 0);
      note("workload: window closes");
      if (window_segment_ends != 0) fail("the sustained window spans a segment end");

      lowest = '1;
      for (int k = 0; k < PARTITIONS; k++) begin
        inserts = second.inserts[k] - first.inserts[k];
        if (inserts < lowest) lowest = inserts;
      end
      if (lowest == 0) fail("no survivor reached a heap in the window");
      if (window_latency_max < 0) fail("no survivor latency measured in the window");
      interval = real'(second.cycles - first.cycles) / real'(lowest);
      note($sformatf("workload window: %0d cycles, fewest inserts %0d, SNAP_STALLS %0d", second.cycles - first.cycles,
                     lowest, second.stalls - first.stalls));
      $display("FIGURE insert_interval_cycles %0.2f", interval);
      $display("FIGURE survivor_latency_cycles %0d", window_latency_max);
      $display("FIGURE west_stall_cycles %0d", window_stalls);
      if (window_stalls != 0) fail($sformatf("sustained workload stalled the west link for %0d cycles", window_stalls));
      if (second.stalls != first.stalls) begin
        fail($sformatf("SNAP_STALLS grew by %0d in the window", second.stalls - first.stalls));
      end

      check_counters();
      require_all_checked("workload");
    endtask

    task automatic run_random();
      power_up();
      east_ready_mode = READY_RANDOM;
      east_ready_percent = 70;
      west_idle_random = 1;
      note("random: two segments, random east_ready and west gaps");
      random_segment(28, 20, 30);
      random_segment(28, 20, 30);
      check_counters();
      note($sformatf("random: %0d east beats, latency checked on %0d", east_seen, latency_checked));
    endtask

    task automatic run_latency();
      power_up();
      note("latency: pairs of full columns, then a one-beat column");
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        crossing_t first[$];
        crossing_t second[$];
        crossing_t single[$];
        full_column(first);
        full_column(second);
        for (int k = 0; k < PARTITIONS; k++) begin
          single.push_back(tile_crossing(k, random_below(TILE_ROWS), 0, strong_power(), next_bin()));
        end
        send_column(first, TILE_ROWS);
        send_column(second, TILE_ROWS);
        send_column(single, 1);
      end
      begin
        crossing_t final_items[$];
        full_column(final_items);
        send_column(final_items, TILE_ROWS, 1, 1);
      end
      wait_quiet();
      require_all_checked("latency");
      bound_backlog();
      check_counters();
      require_all_checked("latency");
    endtask

    // Two full columns, then one-beat closes back to back. The second full column is owed behind the first when
    // the closes come, so its last survivor leaves TILE_ROWS - 1 cycles later than alone, which is the deepest
    // backlog that traffic can build with east_ready high. The rule takes every close as TILE_ROWS beats until
    // the counts are current, and the slots hold each full column for its heap offers, so closes are refused.
    task automatic bound_backlog();
      localparam int ROUNDS = 4;
      localparam int SINGLES = 4;
      localparam int DEEPEST = EAST_DELAY + 2 * TILE_ROWS - 2;
      int reachable = DEEPEST < LATENCY_LIMIT ? DEEPEST : LATENCY_LIMIT;
      longint stalls_before = stalls_total;
      phase_latency_max = -1;
      note("latency: backlog at the acceptance rule's bound, east_ready high");
      for (int round = 0; round < ROUNDS; round++) begin
        crossing_t first[$];
        crossing_t second[$];
        full_column(first);
        full_column(second);
        send_column(first, TILE_ROWS);
        send_column(second, TILE_ROWS);
        for (int c = 0; c < SINGLES; c++) begin
          crossing_t single[$];
          for (int k = 0; k < PARTITIONS; k++) begin
            single.push_back(tile_crossing(k, random_below(TILE_ROWS), 0, strong_power(), next_bin()));
          end
          send_column(single, 1);
        end
      end
      begin
        crossing_t final_items[$];
        full_column(final_items);
        send_column(final_items, TILE_ROWS, 1, 1);
      end
      wait_quiet();
      note($sformatf("latency: at the bound, largest latency %0d of %0d, closes refused for %0d cycles",
                     phase_latency_max, LATENCY_LIMIT, stalls_total - stalls_before));
      $display("FIGURE bound_latency_cycles %0d", phase_latency_max);
      $display("FIGURE bound_stall_cycles %0d", stalls_total - stalls_before);
      if (phase_latency_max < reachable) begin
        fail($sformatf("backlog reached a latency of %0d, the rule should let it reach %0d", phase_latency_max,
                       reachable));
      end
    endtask

    task automatic run_segments();
      localparam int SPAN_COLUMNS = 2;

      // A snapshot is taken some clk cycles before its AHB write ends, at each end of the window
      localparam int SNAPSHOT_SLACK = 16;
      crossing_t items[$];
      snapshot_t first;
      snapshot_t second;
      int unsigned balanced_number;
      int balanced_beats;
      int unsigned start_beats;
      power_up();

      // Under-filled segment, then a second one offered straight behind it
      note("segments: under-filled segment followed back to back by a random one");
      items.push_back(tile_crossing(0, 2, 1, 500, next_bin()));
      items.push_back(tile_crossing(2, TILE_ROWS - 1, 3, 700, next_bin()));
      send_column(items, 3);
      items.delete();
      items.push_back(tile_crossing(3, TILE_ROWS - 1, 7, 900, next_bin()));
      send_column(items, 2);
      items.delete();
      items.push_back(tile_crossing(1, 0, 0, 300, next_bin()));
      items.push_back(tile_crossing(1, TILE_ROWS - 1, 2, 301, next_bin()));
      send_column(items, 1, 1, 1);
      random_segment(20, 12, 0);
      wait_quiet();

      // About 100 survivors per partition after fully drained heaps
      note("segments: 100 survivors per partition after a full drain");
      for (int c = 0; c * TILE_ROWS < 100; c++) begin
        crossing_t column_items[$];
        for (int k = 0; k < PARTITIONS; k++) begin
          for (int r = 0; r < TILE_ROWS && c * TILE_ROWS + r < 100; r++) begin
            column_items.push_back(tile_crossing(k, r, random_below(TILE_HEIGHT), 1 + random_below(16'hFFFE),
                                                 next_bin()));
          end
        end
        send_column(column_items, 1, 1, (c + 1) * TILE_ROWS >= 100);
      end
      wait_quiet();
      for (int k = 0; k < PARTITIONS; k++) begin
        if (model.last_segment.survivors[k] != 100) fail($sformatf("model check: partition %0d has %0d survivors", k,
                                                                   model.last_segment.survivors[k]));
      end

      // One column closed by west_last alone
      note("segments: one-column segment");
      items.delete();
      items.push_back(tile_crossing(0, 1, 0, 1234, next_bin()));
      items.push_back(tile_crossing(3, TILE_ROWS - 2, 5, 4321, next_bin()));
      send_column(items, 2, 1, 1);
      wait_quiet();

      // Rising powers that alternate between partitions leave balanced heaps. A second segment follows straight
      // behind, so west_valid stays high through the drain, and a snapshot window spans the segment end.
      note("segments: balanced heaps, a window across the segment end");
      readout_auto = 0;
      balanced_number = model.segments + 1;
      balanced_beats = (RESULT_COUNT / TILE_ROWS + 2) * TILE_ROWS;
      start_beats = model.accepted_beats;
      for (int c = 0; c < RESULT_COUNT / TILE_ROWS + 2; c++) begin
        crossing_t column_items[$];
        for (int k = 0; k < PARTITIONS; k++) begin
          for (int r = 0; r < TILE_ROWS; r++) begin
            column_items.push_back(tile_crossing(k, r, random_below(TILE_HEIGHT),
                                                 16'hC000 + 4 * (c * TILE_ROWS + r) + k, next_bin(), random_below(8)));
          end
        end
        send_column(column_items, TILE_ROWS, 1, c == RESULT_COUNT / TILE_ROWS + 1);
      end
      for (int c = 0; c < 3 * SPAN_COLUMNS; c++) begin
        crossing_t column_items[$];
        full_column(column_items);
        send_column(column_items, HEAP_SLOT * TILE_ROWS, HEAP_SLOT, c == 3 * SPAN_COLUMNS - 1, 1);
      end
      wait_accepted(start_beats + balanced_beats - SPAN_COLUMNS * TILE_ROWS);
      take_snapshot(first, 1);
      wait_accepted(start_beats + balanced_beats + SPAN_COLUMNS * HEAP_SLOT * TILE_ROWS);
      take_snapshot(second, 0);
      read_segment(model.pending.pop_front());
      readout_auto = 1;
      wait_quiet();
      if (drain_length[balanced_number] > BALANCED_DRAIN_LIMIT) begin
        fail($sformatf("drain of balanced heaps took %0d cycles, limit %0d", drain_length[balanced_number],
                       BALANCED_DRAIN_LIMIT));
      end

      // Check that the window saw the drain and SNAP_STALLS left it out
      if (window_segment_ends != 1) fail($sformatf("window spans %0d segment ends", window_segment_ends));
      if (window_refusals < drain_length[balanced_number]) begin
        fail($sformatf("window saw west_ready low for %0d cycles with west_valid high, the drain took %0d",
                       window_refusals, drain_length[balanced_number]));
      end
      if (longint'(second.stalls - first.stalls) + SNAPSHOT_SLACK < window_stalls ||
          longint'(second.stalls - first.stalls) > window_stalls + SNAPSHOT_SLACK) begin
        fail($sformatf("SNAP_STALLS grew by %0d across the segment end, the bench counted %0d stalls besides the drain",
                       second.stalls - first.stalls, window_stalls));
      end
      note($sformatf("segments: window across the segment end refused beats for %0d cycles, drain %0d, SNAP_STALLS %0d",
                     window_refusals, drain_length[balanced_number], second.stalls - first.stalls));
      $display("FIGURE balanced_drain_cycles %0d", drain_length[balanced_number]);
      empty_drains();
      check_counters();
      require_all_checked("segments");
    endtask

    // Check that a directed segment's drain was measured and held to its bound, and return its cycles
    function automatic longint phase_drain(tkx_segment segment, string what);
      longint cycles;
      if (!drain_length.exists(segment.number) || drain_waited[segment.number]) begin
        fail($sformatf("%s: drain of segment %0d not measured", what, segment.number));
      end
      cycles = drain_length[segment.number] - DRAIN_PORT_LAG;
      note($sformatf("%s: drain %0d cycles, bound %0d (%s)", what, cycles, segment.drain_bound(), segment.heap_text()));
      return cycles;
    endfunction

    // Drains of empty entries. A segment without crossings drains 511 empty entries from every heap, bound
    // 108 + 6 * 511 = 3,174, the balanced figure. A sparse segment has a few crossings in one partition and every
    // other heap empty, bound 108 + 6 * (511 + n). Each readout is compared with the model, and each drain held to
    // its bound, as in every segment; a merge that lets one partition's empty entries out at a time takes about
    // four times as long.
    task automatic empty_drains();
      localparam int SPARSE = 5;
      localparam int SPARSE_PARTITIONS[2] = '{3, 0};
      crossing_t items[$];
      tkx_segment segment;
      longint sparse_peak = 0;
      note("segments: a segment without crossings");
      send_column(items, 3);
      send_column(items, 2, 1, 1);
      wait_quiet();
      segment = model.last_segment;
      if (segment.count_nonempty() != 0 || segment.drain_bound() != 3174) begin
        fail($sformatf("model check: segment without crossings holds %0d, bound %0d", segment.count_nonempty(),
                       segment.drain_bound()));
      end
      $display("FIGURE empty_drain_cycles %0d", phase_drain(segment, "segments: no crossings"));

      foreach (SPARSE_PARTITIONS[i]) begin
        int lone = SPARSE_PARTITIONS[i];
        longint cycles;
        note($sformatf("segments: sparse segment, %0d crossings in partition %0d alone", SPARSE, lone));
        items.delete();
        for (int n = 0; n < SPARSE; n++) begin
          items.push_back(tile_crossing(lone, n % TILE_ROWS, random_below(TILE_HEIGHT), 1 + random_below(16'hFFFE),
                                        next_bin(), random_below(8)));
          if (n % TILE_ROWS == TILE_ROWS - 1 || n == SPARSE - 1) begin
            send_column(items, 2, 1, n == SPARSE - 1);
            items.delete();
          end
        end
        wait_quiet();
        segment = model.last_segment;
        for (int k = 0; k < PARTITIONS; k++) begin
          if (segment.survivors[k] != (k == lone ? SPARSE : 0)) begin
            fail($sformatf("model check: partition %0d has %0d survivors", k, segment.survivors[k]));
          end
        end
        cycles = phase_drain(segment, $sformatf("segments: sparse in partition %0d", lone));
        if (cycles > sparse_peak) sparse_peak = cycles;
      end
      $display("FIGURE sparse_drain_cycles %0d", sparse_peak);
    endtask

    // One crossing in every tile for a while, then closes on every beat
    task automatic burst_pattern(int rounds);
      for (int round = 0; round < rounds; round++) begin
        for (int c = 0; c < 6; c++) begin
          crossing_t items[$];
          full_column(items);
          send_column(items, TILE_ROWS);
        end
        for (int c = 0; c < 16; c++) begin
          crossing_t items[$];
          for (int k = 0; k < PARTITIONS; k++) begin
            items.push_back(tile_crossing(k, random_below(TILE_ROWS), random_below(TILE_HEIGHT),
                                          1 + random_below(16'hFFFE), next_bin()));
          end
          send_column(items, 1);
        end
      end
    endtask

    task automatic run_burst();
      crossing_t items[$];
      power_up();
      note("burst: full density with east_ready high");
      burst_pattern(10);
      full_column(items);
      send_column(items, TILE_ROWS, 1, 1);
      wait_quiet();
      require_all_checked("burst");

      note("burst: full density with east_ready low for long stretches");
      east_ready_mode = READY_BURSTS;
      burst_pattern(4);
      items.delete();
      full_column(items);
      send_column(items, TILE_ROWS, 1, 1);
      wait_quiet();
      east_ready_mode = READY_HIGH;
      backlog_held();
      owed_survivors_kept();
      check_counters();
    endtask

    // Hold east_ready low for a number of cycles from the next drive, counting the closes taken and refused
    task automatic hold_east(int cycles);
      @(posedge clk);
      east_ready_mode = READY_LOW;
      hold_closes = 0;
      hold_judged = 0;
      hold_refusals = 0;
      hold_east_beats = 0;
      hold_open = 1;
      repeat (cycles) @(posedge clk);
      hold_open = 0;
      east_ready_mode = READY_HIGH;
    endtask

    // One surviving crossing in a random tile of every partition
    function automatic void single_survivors(ref crossing_t items[$]);
      for (int k = 0; k < PARTITIONS; k++) begin
        items.push_back(tile_crossing(k, random_below(TILE_ROWS), random_below(TILE_HEIGHT), strong_power(),
                                      next_bin(), random_below(8)));
      end
    endfunction

    // One survivor per partition in each column of the given beats
    task automatic single_columns(int columns, int beats);
      for (int c = 0; c < columns; c++) begin
        crossing_t items[$];
        single_survivors(items);
        send_column(items, beats, 1, c == columns - 1);
      end
    endtask

    // Wait for the phase's segment to leave, and check that each of its columns gave its east beat
    task automatic expect_columns(int east_before, int beats, string what);
      wait_quiet();
      if (model.east_queue.size() != 0 || east_seen - east_before != beats) begin
        fail($sformatf("%s: %0d east beats, the model expects %0d", what, east_seen - east_before, beats));
      end
      if (latency_checked + slipped_checked != east_seen) begin
        fail($sformatf("%s: latency checked on %0d of %0d east beats", what, latency_checked + slipped_checked,
                       east_seen));
      end
    endtask

    // DR-03: east_ready low while closes keep coming must lose no column. Each phase is a segment of its own, so the
    // first close judges nothing and F starts at 0. Every east beat is compared with the model and held to the
    // latency limit less its cycles with east_ready low, and each phase checks that all its columns arrived.
    task automatic backlog_held();
      localparam int COLUMN_BEATS = 8;
      localparam int SHORT_HOLD = 24;
      localparam int SHORT_COLUMNS = 10;
      localparam int LONG_HOLD = 240;
      localparam int LONG_COLUMNS = 36;
      localparam int FULL_HOLD = 64;
      localparam int FULL_COLUMNS = 6;
      // With east_ready low, one-beat columns fill the east stage's two-entry skid buffer and then every survivor
      // slot, since a slot is held until its survivors have been sent east, so room admits this many judged closes.
      // The latency rule, with F held, would admit 14 - 6 + 1 of them, so room is what refuses the next.
      localparam int EAST_SKID = 2;
      localparam int HELD_ONE = SLOTS + EAST_SKID;
      // With F held, max(6, F) + B - 1 <= 14 admits this many judged closes of B = TILE_ROWS beats
      localparam int HELD_FULL = (LATENCY_LIMIT - EAST_DELAY + 1) / TILE_ROWS;
      // A one-survivor column judged first leaves F at 6 + 1, and each full column judged after it adds TILE_ROWS.
      // The last of them is judged at max(6, F) + B - 1 = 14 exactly, because TILE_ROWS divides 14 - 6.
      localparam int BOUND_HOLD = 64;
      localparam int BOUND_FULL = (LATENCY_LIMIT - EAST_DELAY) / TILE_ROWS;
      localparam int HELD_BOUND = 1 + BOUND_FULL;
      localparam int BOUND_COLUMNS = HELD_BOUND + 3;
      int east_before;
      int closes_before;
      crossing_t items[$];

      // The review's case: 8-beat columns, one survivor per partition, east_ready low for 24 cycles from the
      // first close, so the closes of the next columns come while it is low
      wait_quiet();
      note($sformatf("burst: DR-03, %0d-beat columns with one survivor per partition, east_ready low for %0d cycles",
                     COLUMN_BEATS, SHORT_HOLD));
      east_before = east_seen;
      closes_before = model.accepted_closes;
      single_columns(SHORT_COLUMNS, COLUMN_BEATS);
      while (model.accepted_closes == closes_before) @(posedge clk);
      hold_east(SHORT_HOLD);
      note($sformatf("burst: DR-03, %0d closes judged and %0d close cycles refused with east_ready low", hold_judged,
                     hold_refusals));
      if (hold_judged < SHORT_HOLD / COLUMN_BEATS - 1 || hold_east_beats != 0) begin
        fail($sformatf("DR-03: %0d closes judged and %0d east beats taken in %0d cycles with east_ready low",
                       hold_judged, hold_east_beats, SHORT_HOLD));
      end
      expect_columns(east_before, SHORT_COLUMNS, "DR-03, 24 cycles low");
      $display("FIGURE dr03_short_hold_judged %0d", hold_judged);

      // Long enough to fill the backlog: closes must then be refused once the slots are full, and every column must
      // still arrive
      note($sformatf("burst: DR-03, the same columns with east_ready low for %0d cycles", LONG_HOLD));
      east_before = east_seen;
      single_columns(LONG_COLUMNS, COLUMN_BEATS);
      hold_east(LONG_HOLD);
      note($sformatf("burst: DR-03, %0d closes judged and %0d close cycles refused with east_ready low", hold_judged,
                     hold_refusals));
      if (hold_judged != HELD_ONE || hold_refusals == 0 || hold_east_beats != 0) begin
        fail($sformatf("DR-03: %0d closes judged (room for %0d) and %0d close cycles refused in %0d cycles with east_ready low",
                       hold_judged, HELD_ONE, hold_refusals, LONG_HOLD));
      end
      expect_columns(east_before, LONG_COLUMNS, "DR-03, backlog full");
      $display("FIGURE dr03_long_hold_judged %0d", hold_judged);
      $display("FIGURE dr03_long_hold_refused_cycles %0d", hold_refusals);

      // Full columns: the slots have room for a third judged column, so only F, held while east_ready is low, can
      // refuse it. A rule whose F fell in these cycles would take it.
      note($sformatf("burst: DR-03, full columns with east_ready low for %0d cycles", FULL_HOLD));
      east_before = east_seen;
      for (int c = 0; c < FULL_COLUMNS; c++) begin
        items.delete();
        full_column(items);
        send_column(items, TILE_ROWS, 1, c == FULL_COLUMNS - 1);
      end
      hold_east(FULL_HOLD);
      note($sformatf("burst: DR-03, %0d full columns judged and %0d close cycles refused with east_ready low",
                     hold_judged, hold_refusals));
      if (hold_judged != HELD_FULL || hold_refusals == 0 || hold_east_beats != 0) begin
        fail($sformatf("DR-03: %0d full columns judged with east_ready low for %0d cycles, the rule with F held allows %0d",
                       hold_judged, FULL_HOLD, HELD_FULL));
      end
      expect_columns(east_before, FULL_COLUMNS * TILE_ROWS, "DR-03, full columns");
      $display("FIGURE dr03_full_hold_judged %0d", hold_judged);

      // The latency limit at its exact bound, with east_ready low from before the first close. The first judged
      // column gives one east beat, which the skid buffer takes, so its slot is free again when the one-survivor
      // close after the full columns comes at max(6, F) + B - 1 = 15. Only the latency rule refuses that close, and
      // a rule one cycle tighter refuses the last full column instead.
      note($sformatf("burst: DR-03, one-survivor columns around %0d full columns, east_ready low for %0d cycles",
                     BOUND_FULL, BOUND_HOLD));
      east_before = east_seen;
      for (int c = 0; c < BOUND_COLUMNS; c++) begin
        items.delete();
        if (c >= 1 && c <= BOUND_FULL) full_column(items);
        else single_survivors(items);
        send_column(items, COLUMN_BEATS, 1, c == BOUND_COLUMNS - 1);
      end
      hold_east(BOUND_HOLD);
      note($sformatf("burst: DR-03, %0d of %0d closes judged and %0d close cycles refused with east_ready low",
                     hold_judged, hold_closes, hold_refusals));
      if (hold_judged != HELD_BOUND || hold_closes != HELD_BOUND + 1 || hold_refusals == 0
          || hold_east_beats != 0) begin
        fail($sformatf("DR-03: %0d of %0d closes judged and %0d close cycles refused with east_ready low for %0d cycles, the latency limit of %0d with F held allows %0d judged",
                       hold_judged, hold_closes, hold_refusals, BOUND_HOLD, LATENCY_LIMIT, HELD_BOUND));
      end
      expect_columns(east_before, BOUND_COLUMNS - BOUND_FULL + BOUND_FULL * TILE_ROWS, "DR-03, latency bound");
      $display("FIGURE dr03_bound_hold_judged %0d", hold_judged);
    endtask

    // Owed survivors across later judgements
    // A full column waits in its slot with east_ready low while the next column is judged with its top tile
    // suppressed, so a slot that took that judgement as well would lose its own top survivor. Each round judges
    // four columns, which moves the full column through all three slots. The phase is a segment of its own.
    task automatic owed_survivors_kept();
      crossing_t kept[$];
      crossing_t lost[$];
      crossing_t none[$];
      int east_before;
      wait_quiet();
      note("burst: full columns owed east while the next column loses its top tile");
      east_before = east_seen;
      send_column(none);
      for (int round = 0; round < SLOTS; round++) begin
        crossing_t owed[$];
        crossing_t loser[$];
        crossing_t winner[$];
        int unsigned closes;
        int held_east;
        full_column(owed);
        kept = {kept, owed};

        // Pair the tiles of the top row one bin apart, with a free bin span after the pair
        for (int k = 0; k < PARTITIONS; k++) begin
          int bin = next_bin();
          void'(next_bin());
          loser.push_back(tile_crossing(k, TILE_ROWS - 1, random_below(TILE_HEIGHT), 1 + random_below(16'h7FFF), bin));
          winner.push_back(tile_crossing(k, TILE_ROWS - 1, random_below(TILE_HEIGHT), strong_power(), bin + 1));
        end
        kept = {kept, winner};
        lost = {lost, loser};

        // Hold the east port until the column after the full one is judged
        wait_east_idle();
        east_ready_mode = READY_LOW;
        held_east = east_seen;
        closes = model.accepted_closes + 3;
        send_column(owed, TILE_ROWS);
        send_column(loser);
        send_column(winner);
        send_column(none);
        while (model.accepted_closes < closes) @(posedge clk);
        repeat (8) @(posedge clk);
        if (east_seen != held_east) begin
          fail($sformatf("owed survivors: %0d east beats moved while east_ready was held low", east_seen - held_east));
        end
        east_ready_mode = READY_HIGH;
      end
      send_column(none, 1, 1, 1);

      // Check the outcomes and that every column arrived, the opening and the final column with a beat each
      expect_columns(east_before, SLOTS * (TILE_ROWS + 3) + 2, "owed survivors");
      foreach (kept[i]) expect_outcome(kept[i], 1, $sformatf("owed phase crossing %0d", i));
      foreach (lost[i]) expect_outcome(lost[i], 0, $sformatf("owed phase top tile %0d", i));
      note($sformatf("burst: %0d owed columns kept every survivor, %0d top tiles suppressed behind them", SLOTS,
                     lost.size()));
    endtask

    task automatic expect_sticky(logic [2:0] expected, string what);
      logic [31:0] value;
      wait_east_idle();
      repeat (20) @(posedge clk);
      ahb_read(REG_STATUS, value);
      if (value[5:3] != expected || model.sticky() != expected) begin
        fail($sformatf("%s: sticky bits 0x%0h, model 0x%0h, expected 0x%0h", what, value[5:3], model.sticky(),
                       expected));
      end
      expect_read(REG_DROPPED_LANES, model.dropped_lanes, $sformatf("DROPPED_LANES after %s", what));
      note($sformatf("malformed: %s gives sticky bits 0x%0h, DROPPED_LANES %0d", what, expected, model.dropped_lanes));
    endtask

    task automatic run_malformed();
      beat_t beat;
      crossing_t items[$];
      power_up();
      expect_sticky(3'b000, "reset");

      // Drift rows outside the quarter
      beat = '0;
      beat = put_lane(beat, 0, make_crossing(16'd50, 20'd1000, 8'd70, 3'd1));
      beat = put_lane(beat, 1, make_crossing(16'd60, 20'd1100, 8'd200, 3'd2));
      beat = put_lane(beat, 2, make_crossing(16'd70, 20'd1200, 8'd10, 3'd3));
      beat = put_lane(beat, 3, make_crossing(16'd80, 20'd1300, 8'd5, 3'd4));
      send(beat);
      beat = '0;
      beat = put_lane(beat, 1, make_crossing(16'd0, 20'd1400, 8'd200, 3'd5));
      beat = put_lane(beat, 2, make_crossing(16'd95, 20'd1450, 8'd150, 3'd5));
      beat = put_lane(beat, 3, make_crossing(16'd90, 20'd1500, 8'd130, 3'd6));
      send(set_close(beat, 1));
      beat = '0;
      beat = put_lane(beat, 2, make_crossing(16'd99, 20'd1600, 8'd0, 3'd0));
      beat = put_lane(beat, 3, make_crossing(16'd98, 20'd1700, 8'd250, 3'd0));
      send(set_close(beat, 1));
      expect_sticky(3'b100, "lanes outside their quarter");
      if (model.dropped_lanes != 6) fail($sformatf("model check: %0d lanes dropped", model.dropped_lanes));
      ahb_write(REG_CONTROL, CONTROL_CLEAR);
      expect_sticky(3'b000, "CLEAR");

      // Close bits that differ between lanes
      beat = '0;
      beat = put_lane(beat, 0, tile_crossing(0, 3, 1, 400, next_bin()));
      beat[0] = 1'b1;
      send(beat);
      beat = '0;
      beat = put_lane(beat, 1, tile_crossing(1, 2, 1, 410, next_bin()));
      beat[48*2] = 1'b1;
      beat[48*3] = 1'b1;
      send(beat);
      beat = '0;
      beat = put_lane(beat, 2, tile_crossing(2, TILE_ROWS - 1, 1, 420, next_bin()));
      send(set_close(beat, 1));
      expect_sticky(3'b001, "close bits that differ");
      ahb_write(REG_CONTROL, CONTROL_CLEAR);
      expect_sticky(3'b000, "CLEAR");

      // Power 0 with every other field set, closes still counted
      for (int b = 0; b < 4; b++) begin
        beat = '0;
        for (int k = 0; k < PARTITIONS; k++) begin
          beat = put_lane(beat, k, make_crossing(16'd0, 20'(next_bin()), 8'(64 * k + 9 * b), 3'd7));
        end
        if (b == 1) beat = put_lane(beat, 2, tile_crossing(2, 1, 0, 5, next_bin()));
        send(set_close(beat, b != 0));
      end
      expect_sticky(3'b000, "power 0 with fields set");

      // west_last with lane 0's close clear ends the segment
      items.push_back(tile_crossing(3, TILE_ROWS - 1, 4, 777, next_bin()));
      send_column(items, 2);
      beat = '0;
      beat = put_lane(beat, 0, tile_crossing(0, 0, 0, 888, next_bin()));
      send(beat, 1);
      wait_segment_done();
      expect_sticky(3'b010, "west_last without lane 0's close");
      ahb_write(REG_CONTROL, CONTROL_CLEAR);
      expect_sticky(3'b000, "CLEAR");

      // All three together in a second segment
      beat = '0;
      beat = put_lane(beat, 1, make_crossing(16'd1, 20'd7, 8'd3, 3'd0));
      beat[48*3] = 1'b1;
      send(beat);
      items.delete();
      full_column(items);
      send_column(items, TILE_ROWS);
      send('0, 1);
      wait_segment_done();
      expect_sticky(3'b111, "all three");
      check_counters();
    endtask

    // One column holding the given crossings, or an empty one
    task automatic send_crossings(crossing_t a = '0, crossing_t b = '0, crossing_t c = '0, crossing_t d = '0);
      crossing_t items[$];
      if (power_of(a) != '0) items.push_back(a);
      if (power_of(b) != '0) items.push_back(b);
      if (power_of(c) != '0) items.push_back(c);
      if (power_of(d) != '0) items.push_back(d);
      send_column(items);
    endtask

    function automatic void expect_case(crossing_t value, bit survive, string name);
      case_values.push_back(value);
      case_survives.push_back(survive);
      case_names.push_back(name);
    endfunction

    function automatic crossing_t grid_crossing(int grid_row, int offset, int power, int bin, int fold = 0);
      return tile_crossing(grid_row / TILE_ROWS, grid_row % TILE_ROWS, offset, power, bin, fold);
    endfunction

    function automatic void expect_tie(crossing_t ahead, crossing_t behind, string where);
      expect_case(ahead, 1, $sformatf("tie %s, ahead", where));
      expect_case(behind, 0, $sformatf("tie %s, behind", where));
    endfunction

    // Equal power and bin in every pair position of the judgement, each pair on its own bin
    task automatic send_drift_ties();
      int h = TILE_HEIGHT;
      int pair = 0;

      // Rows g and g+1 of one column, pairs starting on even rows, then on odd rows
      for (int first = 0; first < 2; first++) begin
        crossing_t items[$];
        for (int g = first; g + 1 < GRID_ROWS; g += 2) begin
          int power = 1 + random_below(16'hFFFE);
          int bin = 40000 + BIN_SPAN * pair++;
          int lower_offset = 1 + random_below(h - 1);
          crossing_t lower = grid_crossing(g, lower_offset, power, bin, random_below(8));
          crossing_t upper = grid_crossing(g + 1, random_below(lower_offset), power, bin, random_below(8));
          items.push_back(lower);
          items.push_back(upper);
          expect_tie(lower, upper, $sformatf("in rows %0d and %0d of one column", g, g + 1));
        end
        send_column(items);
      end

      // Same row of adjacent columns, the lower drift row first on the left, then on the right
      for (int order = 0; order < 2; order++) begin
        crossing_t left[$];
        crossing_t right[$];
        for (int g = 0; g < GRID_ROWS; g++) begin
          int power = 1 + random_below(16'hFFFE);
          int bin = 40000 + BIN_SPAN * pair++;
          int low = random_below(h - 1);
          crossing_t ahead = grid_crossing(g, low, power, bin, random_below(8));
          crossing_t behind = grid_crossing(g, low + 1 + random_below(h - 1 - low), power, bin, random_below(8));
          left.push_back(order == 0 ? ahead : behind);
          right.push_back(order == 0 ? behind : ahead);
          expect_tie(ahead, behind, $sformatf("in row %0d of adjacent columns, order %0d", g, order));
        end
        send_column(left);
        send_column(right);
      end

      // Diagonal neighbours, rows g and g+1, the lower row on the left, then on the right
      for (int order = 0; order < 2; order++) begin
        crossing_t left[$];
        crossing_t right[$];
        for (int g = 0; g + 1 < GRID_ROWS; g++) begin
          int power = 1 + random_below(16'hFFFE);
          int bin = 40000 + BIN_SPAN * pair++;
          int lower_offset = 1 + random_below(h - 1);
          crossing_t lower = grid_crossing(g, lower_offset, power, bin, random_below(8));
          crossing_t upper = grid_crossing(g + 1, random_below(lower_offset), power, bin, random_below(8));
          left.push_back(order == 0 ? lower : upper);
          right.push_back(order == 0 ? upper : lower);
          expect_tie(lower, upper, $sformatf("in rows %0d and %0d of adjacent columns, order %0d", g, g + 1, order));
        end
        send_column(left);
        send_column(right);
      end

      // Same row and drift row of adjacent columns, the lower fold first on the left, then on the right
      for (int order = 0; order < 2; order++) begin
        crossing_t left[$];
        crossing_t right[$];
        for (int g = 0; g < GRID_ROWS; g++) begin
          int power = 1 + random_below(16'hFFFE);
          int bin = 40000 + BIN_SPAN * pair++;
          int offset = random_below(h);
          int fold = random_below(7);
          crossing_t ahead = grid_crossing(g, offset, power, bin, fold);
          crossing_t behind = grid_crossing(g, offset, power, bin, fold + 1 + random_below(7 - fold));
          left.push_back(order == 0 ? ahead : behind);
          right.push_back(order == 0 ? behind : ahead);
          expect_tie(ahead, behind, $sformatf("on drift row %0d of adjacent columns, order %0d", drift_of(ahead),
                                              order));
        end
        send_column(left);
        send_column(right);
      end
      send_crossings();
      note($sformatf("edges: %0d pairs tied in power and bin", pair));
    endtask

    task automatic run_edges();
      crossing_t a, b, c, d;
      int h = TILE_HEIGHT;
      power_up();
      note("edges: window boundaries, partition edges, extreme bins and ties");
      model.forget_outcomes();
      case_values.delete();
      case_survives.delete();
      case_names.delete();
      send_crossings();

      // Bins 48 apart in the same tile row of adjacent columns
      a = tile_crossing(1, 2, 3, 100, 1000);
      b = tile_crossing(1, 2, 3, 200, 1048);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 1, "bins 48 apart, weaker");
      expect_case(b, 1, "bins 48 apart, stronger");

      // Bins 47 apart
      a = tile_crossing(1, 2, 3, 100, 3000);
      b = tile_crossing(1, 2, 3, 200, 3047);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 0, "bins 47 apart, weaker");
      expect_case(b, 1, "bins 47 apart, stronger");

      // Drift rows h and h-1 apart in one column
      a = tile_crossing(2, 0, 5, 100, 5000);
      b = tile_crossing(2, 1, 5, 200, 5000);
      c = tile_crossing(2, 2, 5, 100, 5200);
      d = tile_crossing(2, 3, 4, 200, 5200);
      send_crossings(a, b, c, d);
      send_crossings();
      expect_case(a, 1, "drift h apart, weaker");
      expect_case(b, 1, "drift h apart, stronger");
      expect_case(c, 0, "drift h-1 apart, weaker");
      expect_case(d, 1, "drift h-1 apart, stronger");

      // Partition edges: rows 63 and 64 in one column, 127 and 128 diagonally, then windows that touch
      a = make_crossing(16'd100, 20'd9000, 8'd63, 3'd0);
      b = make_crossing(16'd200, 20'd9000, 8'd64, 3'd0);
      c = make_crossing(16'd300, 20'd9500, 8'd127, 3'd0);
      d = make_crossing(16'd50, 20'd9530, 8'd128, 3'd0);
      send_crossings(a, b, c);
      expect_case(a, 0, "drift 63 under a stronger 64");
      expect_case(b, 1, "drift 64 over a weaker 63");
      expect_case(c, 1, "drift 127, stronger");
      send_crossings(d);
      expect_case(d, 0, "drift 128 next to a stronger 127");
      a = make_crossing(16'd100, 20'd9800, 8'(192 - h), 3'd0);
      b = make_crossing(16'd200, 20'd9800, 8'd192, 3'd0);
      c = make_crossing(16'd100, 20'd9900, 8'd191, 3'd0);
      d = make_crossing(16'd200, 20'd9900, 8'(191 + h), 3'd0);
      send_crossings(a, b);
      send_crossings();
      send_crossings(c, d);
      send_crossings();
      expect_case(a, 1, "drift 192-h under 192");
      expect_case(b, 1, "drift 192 over 192-h");
      expect_case(c, 1, "drift 191 under 191+h");
      expect_case(d, 1, "drift 191+h over 191");

      // Drift rows 0 and 255 have no neighbours beyond them
      a = make_crossing(16'd100, 20'd11000, 8'd0, 3'd0);
      b = make_crossing(16'd200, 20'd11000, 8'd255, 3'd0);
      c = make_crossing(16'd100, 20'd11020, 8'd250, 3'd0);
      d = make_crossing(16'd500, 20'd11030, 8'd255, 3'd0);
      send_crossings(a, b);
      send_crossings();
      send_crossings(c);
      send_crossings(d);
      send_crossings();
      expect_case(a, 1, "drift 0 beside drift 255");
      expect_case(b, 1, "drift 255 beside drift 0");
      expect_case(c, 0, "drift 250 next to a stronger 255");
      expect_case(d, 1, "drift 255, stronger");

      // Bin 0 and the largest bin do not wrap
      a = tile_crossing(1, TILE_ROWS - 1, 1, 100, 0);
      b = tile_crossing(1, TILE_ROWS - 1, 1, 200, 20'hFFFFF);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 1, "bin 0 beside bin 2^20-1");
      expect_case(b, 1, "bin 2^20-1 beside bin 0");
      a = tile_crossing(1, TILE_ROWS - 1, 1, 101, 0);
      b = tile_crossing(1, TILE_ROWS - 1, 1, 201, 47);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 0, "bin 0 under bin 47");
      a = tile_crossing(0, 1, 2, 100, 20'hFFFFF);
      b = tile_crossing(0, 1, 2, 200, 20'hFFFFF - 47);
      c = tile_crossing(3, 1, 2, 100, 20'hFFFFF);
      d = tile_crossing(3, 1, 2, 200, 20'hFFFFF - 48);
      send_crossings(a, c);
      send_crossings(b, d);
      send_crossings();
      expect_case(a, 0, "largest bin, 47 below a stronger one");
      expect_case(c, 1, "largest bin, 48 below a stronger one");

      // Equal power: bin, then drift, then fold decide
      a = tile_crossing(2, 1, 4, 777, 20010);
      b = tile_crossing(2, 1, 4, 777, 20000);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 0, "equal power, higher bin");
      expect_case(b, 1, "equal power, lower bin");
      a = tile_crossing(2, 0, h - 1, 888, 21000);
      b = tile_crossing(2, 1, 1, 888, 21000);
      send_crossings(a, b);
      send_crossings();
      expect_case(a, 1, "equal power and bin, lower drift");
      expect_case(b, 0, "equal power and bin, higher drift");
      a = tile_crossing(3, 2, 0, 999, 22000, 5);
      b = tile_crossing(3, 2, 0, 999, 22000, 2);
      send_crossings(a);
      send_crossings(b);
      send_crossings();
      expect_case(a, 0, "equal power, bin and drift, higher fold");
      expect_case(b, 1, "equal power, bin and drift, lower fold");

      // Equal power within one tile: the lower bin is the maximum
      a = tile_crossing(0, 3, 2, 600, 23010);
      b = tile_crossing(0, 3, 3, 600, 23000);
      send_crossings(a, b);
      send_crossings();
      expect_case(b, 1, "tile maximum by bin at equal power");

      // Drift and fold ties in every pair position
      send_drift_ties();

      // Equal-power survivors far apart set the result order
      send_crossings(tile_crossing(0, 0, 5, 4444, 30000, 3), tile_crossing(1, 0, 6, 4444, 30000, 3),
                     tile_crossing(3, TILE_ROWS - 1, 2, 4444, 29000), tile_crossing(2, TILE_ROWS - 1, 0, 4444, 31000, 6));
      send_crossings();
      send_crossings(tile_crossing(2, TILE_ROWS - 1, 0, 4444, 31000, 1), tile_crossing(1, TILE_ROWS - 1, 0, 4444, 31000, 1));
      send(set_close('0, 1), 1);

      wait_quiet();
      foreach (case_values[i]) expect_outcome(case_values[i], case_survives[i], case_names[i]);
      note($sformatf("edges: %0d outcomes agree with the model", case_values.size()));
      check_counters();
      require_all_checked("edges");
    endtask

    task automatic expect_irq(bit expected, string what);
      repeat (12) @(posedge hclk);
      if (ahb_irq != expected) fail($sformatf("ahb_irq is %0b %s", ahb_irq, what));
    endtask

    task automatic run_registers();
      logic [31:0] value;
      ahb_status_t status;
      int waits;
      tkx_segment first;
      tkx_segment second;
      int merge_reads;
      logic [12:0] read_only[$];
      logic [12:0] unmapped[$];

      // Fabric registers while the core is still in reset
      readout_auto = 0;
      #(120.0);
      drive_hresetn = 1'b1;
      -> pins_changed;
      repeat (4) @(posedge hclk);
      expect_read(REG_ID, ID_VALUE, "ID");
      expect_read(REG_FABRIC_STATUS, 32'h1, "FABRIC_STATUS in core reset");
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
      expect_error(REG_STATUS, 0, '0, 3'd2, "STATUS read in core reset");
      expect_error(REG_CONTROL, 1, CONTROL_SNAPSHOT, 3'd2, "CONTROL write in core reset");
      core_reset_release();
      note("registers: core reset released");

      // Core registers from their reset values
      forever begin
        ahb_transfer(REG_STATUS, 0, '0, 3'd2, 0, value, status, waits);
        if (status == AHB_OKAY) break;
      end
      if (value != 32'h2) fail($sformatf("first STATUS after reset is 0x%08h, expected 0x2", value));
      wait_sweep();
      expect_read(REG_FABRIC_STATUS, 32'h0, "FABRIC_STATUS out of reset");
      expect_read(REG_STATUS, 32'h0, "STATUS after the sweep");
      expect_read(REG_CONTROL, 32'h0, "CONTROL");
      expect_read(REG_DROPPED_LANES, 32'h0, "DROPPED_LANES reset value");
      expect_read(REG_SEGMENTS, 32'h0, "SEGMENTS reset value");
      expect_read(REG_DRAIN_CYCLES, 32'h0, "DRAIN_CYCLES reset value");
      expect_read(REG_SNAP_CYCLES, 32'h0, "SNAP_CYCLES reset value");
      expect_read(REG_SNAP_STALLS, 32'h0, "SNAP_STALLS reset value");
      for (int k = 0; k < PARTITIONS; k++) begin
        expect_read(REG_SNAP_INSERTS + 13'(4 * k), 32'h0, "SNAP_INSERTS reset value");
      end

      // Read-only registers ignore writes
      read_only = '{REG_ID, REG_FABRIC_STATUS, REG_STATUS, REG_DROPPED_LANES, REG_SEGMENTS, REG_DRAIN_CYCLES,
                    REG_SNAP_CYCLES, REG_SNAP_STALLS, 13'h048, 13'h04C, 13'h050, 13'h054, result_address(0, 0),
                    result_address(510, 1)};
      foreach (read_only[i]) ahb_write(read_only[i], 32'hFFFF_FFFF);
      expect_read(REG_ID, ID_VALUE, "ID after a write");
      expect_read(REG_FABRIC_STATUS, 32'h0, "FABRIC_STATUS after a write");
      expect_read(REG_STATUS, 32'h0, "STATUS after a write");
      expect_read(REG_DROPPED_LANES, 32'h0, "DROPPED_LANES after a write");
      expect_read(REG_SEGMENTS, 32'h0, "SEGMENTS after a write");
      expect_read(REG_DRAIN_CYCLES, 32'h0, "DRAIN_CYCLES after a write");
      expect_read(REG_SNAP_CYCLES, 32'h0, "SNAP_CYCLES after a write");
      note("registers: reset values and read-only registers done");

      // IRQ_ENABLE holds bit 0 only
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
      ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reserved bits");
      ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE reserved bits");
      expect_irq(0, "with no results");
      ahb_write(REG_IRQ_ENABLE, 32'h0);

      // Transfers other than words end with ERROR and have no effect
      expect_error(REG_ID, 0, '0, 3'd0, "byte read of ID");
      expect_error(REG_IRQ_ENABLE, 1, 32'h1, 3'd1, "halfword write of IRQ_ENABLE");
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a halfword write");
      expect_error(REG_CONTROL, 1, CONTROL_SNAPSHOT, 3'd0, "byte write of CONTROL");
      expect_read(REG_SNAP_CYCLES, 32'h0, "SNAP_CYCLES after a byte write of CONTROL");
      expect_error(REG_STATUS, 0, '0, 3'd3, "doubleword read of STATUS");
      expect_error(result_address(3, 1), 0, '0, 3'd1, "halfword read of a result");
      expect_read(REG_ID, ID_VALUE, "ID after ERROR responses");
      note("registers: ERROR on sizes other than a word done");

      // Unmapped addresses read 0 and ignore writes
      unmapped = '{13'h00C, 13'h024, 13'h03C, 13'h058, 13'h05C, 13'h100, 13'h800, 13'hFFC, result_address(511, 0),
                   result_address(511, 1)};
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hA5A5_5A5A);
        expect_read(unmapped[i], 32'h0, "unmapped address");
      end
      note("registers: unmapped addresses done");

      // Pipelined transfers, then a write to another slave that must be ignored
      begin
        logic [12:0] addresses[$] = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_ID, REG_STATUS, REG_IRQ_ENABLE,
                                      REG_IRQ_ENABLE, REG_DROPPED_LANES, REG_FABRIC_STATUS, REG_ID};
        bit writes[$] = '{1, 0, 0, 0, 1, 0, 0, 0, 0};
        logic [31:0] wdata[$] = '{32'h1, 0, 0, 0, 32'h0, 0, 0, 0, 0};
        logic [31:0] expected[$] = '{32'h0, 32'h1, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, ID_VALUE};
        logic [31:0] rdata[$];
        ahb_pipelined(addresses, writes, wdata, rdata);
        foreach (addresses[i]) begin
          if (!writes[i] && rdata[i] != expected[i]) begin
            fail($sformatf("pipelined read %0d of 0x%03h: expected 0x%08h, read 0x%08h", i, addresses[i], expected[i],
                           rdata[i]));
          end
        end
      end
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      drive_hsel = 1'b0;
      drive_htrans = 2'b10;
      drive_haddr = REG_IRQ_ENABLE;
      drive_hwrite = 1'b1;
      -> pins_changed;
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      drive_htrans = 2'b00;
      drive_hwdata = 32'h1;
      -> pins_changed;
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write with ahb_hsel low");
      note("registers: pipelined transfers and unselected transfers done");

      // SNAPSHOT copies the cycle count
      ahb_write(REG_CONTROL, CONTROL_SNAPSHOT);
      ahb_read(REG_SNAP_CYCLES, value);
      if (value == 0 || longint'(value) > edge_count - release_edge) begin
        fail($sformatf("SNAP_CYCLES 0x%08h after SNAPSHOT", value));
      end

      // First segment: RELEASE during its drain has no effect
      note("registers: first segment, RELEASE during the drain");
      random_segment(10, 8, 0);
      wait_west_idle();
      first = model.pending.pop_front();
      forever begin
        ahb_read(REG_STATUS, value);
        if (value[2] || value[0]) break;
      end
      if (value[0]) fail("RESULTS_VALID before the drain was seen");
      ahb_write(REG_CONTROL, CONTROL_RELEASE);
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq(0, "during the drain");
      wait_results_valid(first);
      repeat (2000) @(posedge clk);
      ahb_read(REG_STATUS, value);
      if (!value[0]) fail("RELEASE written during the drain cleared the results");
      expect_read(REG_FABRIC_STATUS, 32'h2, "FABRIC_STATUS with results");
      expect_irq(1, "with results and IRQ_ENABLE set");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      expect_irq(0, "with IRQ_ENABLE clear");
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      expect_irq(1, "with IRQ_ENABLE set again");
      check_drain_cycles(first);
      compare_results(first);

      // Second segment ends before the release, so its drain waits
      note("registers: second segment ends before the first is released");
      random_segment(10, 8, 0);
      wait_west_idle();
      second = model.pending.pop_front();
      repeat (6000) @(posedge clk);
      ahb_read(REG_STATUS, value);
      if (value[2:0] != 3'b101) fail($sformatf("STATUS 0x%02h while a drain waits for the release", value));
      for (int n = 0; n < 8; n++) begin
        ahb_read(result_address(n * 73, 0), value);
        if (value != result_word(first.result(n * 73), 0)) begin
          fail($sformatf("result %0d changed before the release", n * 73));
        end
      end
      if (west_ready) fail("west_ready high while the drain waits for the release");

      // Result reads during the merge see old or new ring contents
      ahb_write(REG_CONTROL, CONTROL_RELEASE);
      expect_irq(0, "after the release");
      merge_reads = 0;
      forever begin
        int n = random_below(RESULT_COUNT);
        int word = random_below(2);
        int position = RESULT_COUNT - 1 - n;
        ahb_read(result_address(n, word), value);
        if (value != result_word(first.ring[position], word)) begin
          bit found = 0;
          for (int pass = 0; pass < PARTITIONS; pass++) begin
            if (value == result_word(second.merged[position + pass * RESULT_COUNT], word)) found = 1;
          end
          if (!found) begin
            fail($sformatf("result %0d word %0d read during the merge is 0x%08h, neither old nor new", n, word, value));
          end
        end
        merge_reads++;
        ahb_read(REG_STATUS, value);
        if (value[0]) break;
      end
      note($sformatf("registers: %0d result reads during the merge", merge_reads));
      expect_irq(1, "after the second merge");
      check_drain_cycles(second);
      compare_results(second);
      expect_read(REG_SEGMENTS, 32'd2, "SEGMENTS");
      release_results();
      expect_irq(0, "after the second release");
      expect_read(REG_FABRIC_STATUS, 32'h0, "FABRIC_STATUS after the release");

      // Results stay readable after the release
      for (int n = 0; n < 6; n++) begin
        expect_read(result_address(n * 100, 1), result_word(second.result(n * 100), 1), "result after the release");
      end
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      readout_auto = 1;
      check_counters();
    endtask

    // Access with hresetn asserted a chosen number of hclk cycles into it
    task automatic access_under_fabric_reset(input logic [12:0] address, input bit write, input logic [31:0] data,
                                             input int delay, output ahb_status_t status, output logic [31:0] rdata);
      int waits;
      fork
        ahb_transfer(address, write, data, 3'd2, 0, rdata, status, waits);
        begin
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(1.5);
          fabric_reset(RESET_NS);
        end
      join
    endtask

    // Access with rst_n asserted a chosen number of hclk cycles into it. An access that ends more than
    // CORE_SEEN_EDGES hclk edges after rst_n falls must end with ERROR, because by then the fabric sees the reset.
    task automatic access_under_core_reset(input logic [12:0] address, input bit write, input logic [31:0] data,
                                           input int delay, output ahb_status_t status, output logic [31:0] rdata);
      localparam int CORE_SEEN_EDGES = 4;
      int waits;
      int edges_after = -1;
      fork
        begin
          ahb_transfer(address, write, data, 3'd2, 0, rdata, status, waits);
          edges_after = hclk_edges_since_core_reset;
        end
        begin
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(1.5);
          hclk_edges_since_core_reset = 0;
          core_reset(RESET_NS);
        end
      join
      if (edges_after > CORE_SEEN_EDGES && status != AHB_ERROR) begin
        fail($sformatf("access ended with %s %0d hclk edges after rst_n (%0d cycles in)", status.name(), edges_after,
                       delay));
      end
      hclk_edges_since_core_reset = -1;
    endtask

    // Release rst_n in mid-cycle and count clk cycles until west_ready rises
    task automatic timed_core_release(output int cycles);
      @(posedge clk);
      #(period_ns * 0.5);
      core_reset_release();
      cycles = 0;
      forever begin
        @(posedge clk);
        #(period_ns * 0.5);
        cycles++;
        if (west_ready) break;
        if (cycles > 2000) fail("west_ready does not rise after rst_n");
      end
    endtask

    // Release hresetn in mid-cycle and count hclk cycles until ahb_hreadyout rises
    task automatic timed_fabric_release(output int cycles);
      @(posedge hclk);
      #(HCLK_PERIOD_NS * 0.5);
      drive_hresetn = 1'b1;
      -> pins_changed;
      cycles = 0;
      forever begin
        @(posedge hclk);
        #(HCLK_PERIOD_NS * 0.5);
        cycles++;
        if (ahb_hreadyout) break;
        if (cycles > 50) fail("ahb_hreadyout does not rise after hresetn");
      end
    endtask

    // Offsets fall from row to row, so each row of the column is suppressed by the one above
    function automatic void suppressed_chain(ref crossing_t items[$]);
      int bin = next_bin();
      for (int g = 0; g < GRID_ROWS; g++) begin
        items.push_back(grid_crossing(g, TILE_HEIGHT - 1 - g % TILE_HEIGHT, 1000 + 100 * g, bin));
      end
    endfunction

    task automatic snapshot_follows(string mode);
      logic [31:0] first;
      logic [31:0] second;
      ahb_read(REG_SNAP_CYCLES, first);
      ahb_read(REG_SNAP_CYCLES, second);
      if (first == second) fail($sformatf("SNAP_CYCLES reads 0x%08h twice with %s", first, mode));
      note($sformatf("resets: SNAP_CYCLES follows the counter with %s (0x%08h, then 0x%08h)", mode, first, second));
    endtask

    // Drive a one into the top's chain of one clock after its next edge, zeros after that, and note where each
    // chain of that clock shows a one
    task automatic walk_marker(bit on_hclk);
      real period = on_hclk ? HCLK_PERIOD_NS : period_ns;
      for (int index = 0; index <= SCAN_CHAIN_LIMIT; index++) begin
        if (on_hclk) @(posedge hclk);
        else @(posedge clk);
        #(period * 0.15);
        drive_scan_in[on_hclk ? HCLK_CHAIN : CLK_CHAIN] = index == 0;
        -> pins_changed;
        #(period * 0.8);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
          if ((chain == HCLK_CHAIN) == on_hclk && scan_out[chain] !== 1'b0) begin
            marker_ones[chain]++;
            marker_edge[chain] = index;
          end
        end
      end
    endtask

    // Shift with test_mode high, as a tester does. The top's scan outputs must either stay tied low, as in the RTL,
    // or return the marker alone, which shows that the chain shifts through every gated flop. The partitions' chains
    // get no marker, because a partition netlist under the RTL top would send it to the top's checks as false slot
    // and drain events. Ends with scan_en still high.
    task automatic scan_marker(output int passed);
      string lengths = "";

      // Flush under both resets. They hold the flops that have a reset at zero, and the others shift out their data.
      note("resets: scan shift under both resets, scan_in low");
      drive_test_mode = 1'b1;
      drive_scan_in = '0;
      core_reset_assert();
      fabric_reset_assert();
      links_checked = 0;
      drive_scan_en = 1'b1;
      -> pins_changed;
      repeat (SCAN_CHAIN_LIMIT) @(posedge hclk);

      // Release in mid-cycle, then walk the marker
      @(posedge clk);
      #(period_ns * 0.25);
      core_reset_release();
      drive_hresetn = 1'b1;
      -> pins_changed;
      note("resets: scan shift of a marker through the top's chains");
      foreach (marker_ones[chain]) begin
        marker_ones[chain] = 0;
        marker_edge[chain] = -1;
      end
      fork
        walk_marker(0);
        walk_marker(1);
      join

      passed = 0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (marker_ones[chain] == 0) continue;
        if (chain < CLK_CHAIN) begin
          fail($sformatf("scan_out[%0d] rose after the flush with scan_in low (%0d edges high)", chain,
                         marker_ones[chain]));
        end
        if (marker_ones[chain] > 1 || marker_edge[chain] < 1) begin
          fail($sformatf("scan_out[%0d] is neither tied low nor the marker alone (%0d edges high, last at %0d)",
                         chain, marker_ones[chain], marker_edge[chain]));
        end
        passed++;
        lengths = {lengths, $sformatf(", chain %0d of %0d flops", chain, marker_edge[chain])};
      end
      note($sformatf("resets: %0d of the top's scan outputs pass the marker%s", passed, lengths));
    endtask

    // One transfer on a shared bus in the first cycles after hresetn. The address phase is driven 1 ns after the
    // edge that starts cycle delay. Cycle 0 is the release cycle when hresetn rises 1 ns after an edge, as an AHB
    // reset controller releases it, and the first full cycle when hresetn rises in mid-cycle.
    task automatic early_transfer(input bit mid_cycle, input int delay, input logic [12:0] address, input bit write,
                                  output ahb_status_t status, output logic [31:0] rdata, output int waits);
      localparam real MID_CYCLE_NS = 6.0;
      fabric_reset_assert();
      #(RESET_NS);
      @(posedge hclk);
      #(mid_cycle ? MID_CYCLE_NS : AHB_DRIVE_NS);
      drive_hresetn = 1'b1;
      -> pins_changed;
      if (mid_cycle) begin
        @(posedge hclk);
        #(AHB_DRIVE_NS);
      end
      repeat (delay) begin
        @(posedge hclk);
        #(AHB_DRIVE_NS);
      end
      ahb_transfer(address, write, 32'h1, 3'd2, 1, rdata, status, waits);
    endtask

    // Count wrong cases instead of failing at the first, so that the whole sweep is printed
    task automatic early_transfers(output int wrong);
      localparam int LAST_DELAY = 6;
      logic [12:0] addresses[4] = '{REG_ID, REG_FABRIC_STATUS, REG_STATUS, REG_IRQ_ENABLE};
      string names[4] = '{"read ID", "read FABRIC_STATUS", "read STATUS", "write IRQ_ENABLE = 1"};
      logic [31:0] expected[4];
      logic [31:0] value;
      ahb_status_t status;
      beat_t beat;
      int waits;
      wrong = 0;
      note("resets: transfers in the first cycles after hresetn on a shared bus");

      // Set CLOSE_MISMATCH, so that STATUS differs from the slave's reset read data
      beat = '0;
      beat[48] = 1'b1;
      send(beat);
      wait_west_idle();
      repeat (8) @(posedge clk);

      // Expected values
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      expected[0] = ID_VALUE;
      expected[1] = 32'h0;
      ahb_read(REG_STATUS, expected[2]);
      expected[3] = 32'h1;
      if (expected[2] == 32'h0 || expected[2][5:3] != model.sticky()) begin
        fail($sformatf("STATUS 0x%02h with CLOSE_MISMATCH set, model's sticky bits 0x%0h", expected[2],
                       model.sticky()));
      end

      drive_shared_bus = 1;
      -> pins_changed;
      for (int mid_cycle = 0; mid_cycle < 2; mid_cycle++) begin
        string alignment = mid_cycle ? "in mid-cycle" : "1 ns after an edge";
        for (int delay = 0; delay <= LAST_DELAY; delay++) begin
          foreach (addresses[i]) begin
            bit write = addresses[i] == REG_IRQ_ENABLE;
            string outcome;
            early_transfer(mid_cycle, delay, addresses[i], write, status, value, waits);
            outcome = $sformatf("%s 0x%08h after %0d wait states", status.name(), value, waits);

            // Read the write back
            if (write) begin
              ahb_read(REG_IRQ_ENABLE, value);
              outcome = $sformatf("%s after %0d wait states, IRQ_ENABLE reads 0x%08h", status.name(), waits, value);
            end
            if (status != AHB_OKAY || value != expected[i]) begin
              wrong++;
              outcome = $sformatf("%s, WRONG, expected AHB_OKAY 0x%08h", outcome, expected[i]);
            end
            note($sformatf("resets: hresetn released %s, address phase %0d cycles on, %s: %s", alignment, delay,
                           names[i], outcome));
            if (ahb_irq) fail("ahb_irq high without results");

            // Settled slave, no wait states
            expect_read(REG_ID, ID_VALUE, "ID after a transfer in the first cycles after hresetn");
          end
        end
      end
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      drive_shared_bus = 0;
      -> pins_changed;
    endtask

    // Drop one crossing in the west stage
    task automatic drop_one_lane();
      send(put_lane('0, 0, make_crossing(16'd50, 20'(next_bin()), 8'd70, 3'd1)));
      wait_west_idle();
      repeat (8) @(posedge clk);
      if (model.dropped_lanes != 1) fail($sformatf("model check: %0d lanes dropped", model.dropped_lanes));
      expect_read(REG_DROPPED_LANES, 32'h1, "DROPPED_LANES before a read cut by rst_n");
    endtask

    // Read driven 1 ns after an edge, with the times of its address-phase edge and of its last edge
    task automatic timed_read(input logic [12:0] address, output ahb_status_t status, output logic [31:0] rdata,
                              output realtime address_edge, output realtime end_time);
      int waits;
      @(posedge hclk);
      #(AHB_DRIVE_NS);
      if (!ahb_hready) fail("ahb_hready low with the bus idle");
      address_edge = $realtime + HCLK_PERIOD_NS - AHB_DRIVE_NS;
      ahb_transfer(address, 0, '0, 3'd2, 1, rdata, status, waits);
      end_time = $realtime;
    endtask

    // A cut read ends with ERROR or with the value the core read. An OKAY more than four hclk cycles after rst_n
    // is wrong as well, because by then the fabric sees the reset and has dropped the request.
    task automatic reads_cut_by_core_reset(output int wrong);
      localparam real OFFSET_STEP_NS = 2.5;
      localparam real CORE_SEEN_NS = 4 * HCLK_PERIOD_NS;
      logic [31:0] value;
      ahb_status_t status;
      realtime address_edge;
      realtime end_time;
      realtime reset_time;
      realtime span_ns;
      bit cut = 0;
      int kept = 0;
      int errors = 0;
      wrong = 0;
      note("resets: rst_n at every point of a core read's crossing");

      // Undisturbed read
      drop_one_lane();
      timed_read(REG_DROPPED_LANES, status, value, address_edge, end_time);
      if (status != AHB_OKAY || value != 32'h1) begin
        fail($sformatf("undisturbed read of DROPPED_LANES: %s 0x%08h", status.name(), value));
      end
      span_ns = end_time - address_edge;
      note($sformatf("resets: read of DROPPED_LANES takes %0.1f ns from its address phase", span_ns));

      // The crossing can take a cycle longer with another phase of the two clocks, so the sweep goes on past the
      // measured span until a read ends before rst_n.
      for (int step = 0; step * OFFSET_STEP_NS < span_ns || cut; step++) begin
        realtime offset = step * OFFSET_STEP_NS;
        string outcome;
        bit right;
        if (step > 0) drop_one_lane();
        fork
          timed_read(REG_DROPPED_LANES, status, value, address_edge, end_time);
          begin
            @(posedge hclk);
            #(HCLK_PERIOD_NS + offset);
            reset_time = $realtime;
            core_reset(RESET_NS);
          end
        join

        // Classify the outcome
        cut = reset_time < end_time;
        outcome = $sformatf("%s 0x%08h", status.name(), value);
        if (cut) begin
          outcome = $sformatf("%s, data phase ends %0.1f ns after rst_n", outcome, end_time - reset_time);
          if (status == AHB_ERROR) begin
            errors++;
            right = 1;
          end else begin
            right = status == AHB_OKAY && value == 32'h1 && end_time - reset_time <= CORE_SEEN_NS;
            if (right) kept++;
          end
        end else begin
          outcome = {outcome, ", data phase ended before rst_n"};
          right = status == AHB_OKAY && value == 32'h1;
        end
        if (!right) begin
          wrong++;
          outcome = {outcome, ", WRONG"};
        end
        note($sformatf("resets: rst_n %0.1f ns after the address phase, read DROPPED_LANES: %s", offset, outcome));
        wait_sweep();
      end

      // Both outcomes seen
      note($sformatf("resets: %0d reads cut by rst_n ended with ERROR, %0d with OKAY and 1", errors, kept));
      if (errors == 0 || kept == 0) begin
        wrong++;
        note("resets: WRONG, the cut reads need both ERROR and OKAY with 1, or the sweep missed the crossing");
      end
    endtask

    task automatic run_resets();
      logic [31:0] value;
      logic [31:0] known;
      logic [31:0] previous;
      ahb_status_t status;
      int waits;
      int span;
      int completed;
      int core_cycles;
      int fabric_cycles;
      int test_core_cycles;
      int test_fabric_cycles;
      int scan_chains;
      int early_wrong;
      int cut_wrong;
      longint issued;
      beat_t beat;
      crossing_t items[$];
      tkx_segment segment;

      power_up();
      ahb_write(REG_IRQ_ENABLE, 32'h1);

      // rst_n alone in mid-traffic at its minimum length
      note("resets: rst_n in mid-traffic");
      random_segment(40, 16, 10);
      wait_accepted(150);
      fork
        core_reset(RESET_NS);
        begin
          repeat (3) @(posedge hclk);
          expect_read(REG_FABRIC_STATUS, 32'h1, "FABRIC_STATUS in core reset");
        end
      join
      ahb_transfer(REG_STATUS, 0, '0, 3'd2, 1, value, status, waits);
      if (status == AHB_ABORTED || (status == AHB_OKAY && value != 32'h2 && value != 32'h0)) begin
        fail($sformatf("access in the first cycle after rst_n: %s 0x%08h", status.name(), value));
      end
      note($sformatf("resets: first access after rst_n ended with %s", status.name()));
      wait_quiet();

      // Suppressions found at a close must not outlive rst_n, in a two-column and a one-column segment.
      // The east beats are the check here, so the segments are not read out and the next reset ends them.
      readout_auto = 0;
      for (int columns = 2; columns >= 1; columns--) begin
        note($sformatf("resets: rst_n with suppressions pending, then a %0d-column segment", columns));
        core_reset(RESET_NS);
        wait_sweep();
        items.delete();
        full_column(items);
        send_column(items, TILE_ROWS);
        items.delete();
        suppressed_chain(items);
        send_column(items);
        wait_east_idle();
        repeat (20) @(posedge clk);
        core_reset(RESET_NS);
        wait_sweep();
        for (int c = 0; c < columns; c++) begin
          items.delete();
          full_column(items);
          send_column(items, 1, 1, c == columns - 1);
        end
        wait_east_idle();
      end
      core_reset(RESET_NS);
      wait_sweep();
      readout_auto = 1;
      items.delete();

      // Fabric registers stay and core accesses fail while rst_n is held
      note("resets: register accesses during a longer rst_n");
      core_reset_assert();
      repeat (4) @(posedge hclk);
      expect_read(REG_FABRIC_STATUS, 32'h1, "FABRIC_STATUS in core reset");
      expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE in core reset");
      expect_read(REG_ID, ID_VALUE, "ID in core reset");
      expect_error(REG_DROPPED_LANES, 0, '0, 3'd2, "core read in core reset");
      expect_error(REG_CONTROL, 1, CONTROL_CLEAR, 3'd2, "core write in core reset");
      core_reset_release();
      ahb_transfer(REG_FABRIC_STATUS, 0, '0, 3'd2, 1, value, status, waits);
      if (status != AHB_OKAY || value[31:1] != 0) begin
        fail($sformatf("FABRIC_STATUS in the first cycle after rst_n: %s 0x%08h", status.name(), value));
      end
      wait_sweep();
      if (ahb_irq) fail("ahb_irq high without results");

      // hresetn alone in mid-traffic
      note("resets: hresetn in mid-traffic");
      random_segment(24, 16, 10);
      wait_accepted(100);
      fabric_reset(RESET_NS);
      ahb_transfer(REG_ID, 0, '0, 3'd2, 1, value, status, waits);
      if (status != AHB_OKAY || value != ID_VALUE) begin
        fail($sformatf("access in the first cycle after hresetn: %s 0x%08h", status.name(), value));
      end
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
      wait_quiet();

      // Both resets together at their minimum length
      note("resets: both resets together");
      both_resets(RESET_NS);
      ahb_transfer(REG_ID, 0, '0, 3'd2, 1, value, status, waits);
      if (status != AHB_OKAY || value != ID_VALUE) begin
        fail($sformatf("access in the first cycle after both resets: %s 0x%08h", status.name(), value));
      end
      wait_sweep();
      full_column(items);
      send_column(items, TILE_ROWS);
      send_column(items, 1, 1, 1);
      wait_quiet();
      items.delete();

      // Hold results and a sticky bit, so a stray RELEASE or CLEAR shows
      note("resets: hresetn in every cycle of a core access");
      readout_auto = 0;
      beat = put_lane('0, 2, tile_crossing(2, 2, 2, 1000, next_bin()));
      beat[0] = 1'b1;
      send(beat);
      full_column(items);
      send_column(items, TILE_ROWS, 1, 1);
      wait_west_idle();
      segment = model.pending.pop_front();
      wait_results_valid(segment);
      compare_results(segment);
      if (!model.sticky()[0]) fail("model check: CLOSE_MISMATCH not set");

      // Measure an undisturbed core write
      ahb_transfer(REG_CONTROL, 1, CONTROL_SNAPSHOT, 3'd2, 0, value, status, waits);
      span = waits + 2;

      // Writes complete as issued or not at all
      completed = 0;
      for (int delay = 0; delay <= span + 1; delay++) begin
        ahb_read(REG_SNAP_CYCLES, previous);
        access_under_fabric_reset(REG_CONTROL, 1, CONTROL_SNAPSHOT, delay, status, value);
        ahb_read(REG_SNAP_CYCLES, value);
        if (status == AHB_OKAY && value == previous) begin
          fail($sformatf("write completed on the bus but no snapshot was taken (hresetn %0d cycles in)", delay));
        end
        if (value != previous) completed++;
        ahb_read(REG_STATUS, value);
        if (value[5:3] != model.sticky() || !value[0]) begin
          fail($sformatf("STATUS 0x%02h after a write cut by hresetn %0d cycles in", value, delay));
        end
        expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
      end
      note($sformatf("resets: %0d of %0d writes cut by hresetn took effect", completed, span + 2));

      // Reads leave the next access working
      ahb_read(REG_SNAP_CYCLES, known);
      for (int delay = 0; delay <= span + 1; delay++) begin
        access_under_fabric_reset(REG_SNAP_CYCLES, 0, '0, delay, status, value);
        if (status == AHB_OKAY && value != known) begin
          fail($sformatf("read cut by hresetn %0d cycles in returned 0x%08h", delay, value));
        end
        expect_read(REG_SNAP_CYCLES, known, "SNAP_CYCLES after a read cut by hresetn");
        expect_read(REG_DROPPED_LANES, model.dropped_lanes, "DROPPED_LANES after a read cut by hresetn");
      end
      release_results();
      readout_auto = 1;

      // Release timing in func mode, for comparison
      note("resets: release timing with test_mode low");
      wait_quiet();
      core_reset_assert();
      #(RESET_NS);
      timed_core_release(core_cycles);
      fabric_reset_assert();
      #(RESET_NS);
      timed_fabric_release(fabric_cycles);

      // Hold survivors at the east port, then rst_n with test_mode high
      note("resets: rst_n with test_mode high");
      east_ready_mode = READY_LOW;
      full_column(items);
      send_column(items, TILE_ROWS);
      send_column(items, 1);
      items.delete();
      wait_west_idle();
      forever begin
        @(posedge clk);
        #(period_ns * 0.5);
        if (east_valid && west_ready) break;
      end
      drive_test_mode = 1'b1;
      core_reset_assert();
      #(1.0);
      if (west_ready || east_valid) begin
        fail($sformatf("rst_n low with test_mode high left west_ready %0b, east_valid %0b", west_ready, east_valid));
      end
      east_ready_mode = READY_HIGH;
      repeat (4) @(posedge hclk);
      expect_read(REG_FABRIC_STATUS, 32'h1, "FABRIC_STATUS in core reset with test_mode high");
      expect_error(REG_STATUS, 0, '0, 3'd2, "core read in core reset with test_mode high");
      timed_core_release(test_core_cycles);
      note($sformatf("resets: west_ready rises %0d cycles after rst_n with test_mode high, %0d with it low",
                     test_core_cycles, core_cycles));
      if (test_core_cycles + 2 > core_cycles) fail("rst_n release with test_mode high still waits for the synchronizer");

      // Compare the release depth with and without test_mode
      // Every part leaves reset in the same cycle, after the two-flop synchronizer and two reset pipeline flops with
      // test_mode low and with rst_n itself with it high. A part that keeps one flop in test_mode, or loses one
      // without it, moves west_ready by a cycle only on the side where it leaves reset last.
      begin : release_depth
        localparam int SYNC_FLOPS = 2;
        localparam int PIPE_FLOPS = 2;
        if (core_cycles - test_core_cycles != SYNC_FLOPS + PIPE_FLOPS) begin
          fail($sformatf("west_ready rises %0d cycles sooner after rst_n with test_mode high, not %0d (%0d, %0d)",
                         core_cycles - test_core_cycles, SYNC_FLOPS + PIPE_FLOPS, test_core_cycles, core_cycles));
        end
        note($sformatf("resets: test_mode takes %0d cycles off the release, the synchronizer and reset pipelines",
                       core_cycles - test_core_cycles));
      end

      // hresetn with test_mode high
      note("resets: hresetn with test_mode high");
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      @(posedge hclk);
      #(HCLK_PERIOD_NS * 0.5);
      fabric_reset_assert();
      #(1.0);
      if (ahb_hreadyout) fail("ahb_hreadyout high with hresetn low and test_mode high");
      #(RESET_NS);
      timed_fabric_release(test_fabric_cycles);
      note($sformatf("resets: ahb_hreadyout rises %0d hclk cycles after hresetn with test_mode high, %0d with it low",
                     test_fabric_cycles, fabric_cycles));
      if (test_fabric_cycles + 2 > fabric_cycles) begin
        fail("hresetn release with test_mode high still waits for the synchronizer");
      end
      expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn with test_mode high");

      // Clock gates pass the clock with test_mode high, and gate again with it low
      snapshot_follows("test_mode high");
      drive_test_mode = 1'b0;
      -> pins_changed;
      ahb_read(REG_SNAP_CYCLES, known);
      expect_read(REG_SNAP_CYCLES, known, "SNAP_CYCLES with test_mode and scan_en low");

      // Shift the top's chains, or find them tied low
      scan_marker(scan_chains);

      // Where the top's scan outputs are tied low, scan_en reaches nothing of the top but its clock gates. Keep
      // shifting with test_mode low, then read the snapshot. A stitched partition holds zeros from the flush, its
      // reset pipeline flop included, so it stays in reset once test_mode falls.
      if (scan_chains == 0) begin
        drive_test_mode = 1'b0;
        -> pins_changed;
        repeat (SCAN_EN_EDGES) @(posedge clk);
        #(period_ns * 0.25);
        drive_scan_en = 1'b0;
        -> pins_changed;
        issued = edge_count - release_edge;
        ahb_read(REG_SNAP_CYCLES, value);
        if (longint'(value) + 8 < issued || longint'(value) > issued + 8) begin
          fail($sformatf("SNAP_CYCLES is %0d after %0d cycles with scan_en alone high, %0d cycles since reset",
                         value, SCAN_EN_EDGES, issued));
        end
        expect_read(REG_SNAP_CYCLES, value, "SNAP_CYCLES after scan_en falls");
        note($sformatf("resets: SNAP_CYCLES follows the counter with scan_en alone high (%0d, %0d cycles)", value,
                       issued));
      end else begin
        drive_scan_en = 1'b0;
        -> pins_changed;
        note("resets: the top's chains are stitched, so no access until both resets");
      end

      // Back to func mode through both resets
      note("resets: func mode again after both resets");
      drive_test_mode = 1'b0;
      -> pins_changed;
      both_resets(RESET_NS);
      wait_sweep();
      full_column(items);
      send_column(items, TILE_ROWS);
      send_column(items, 1, 1, 1);
      items.delete();
      wait_quiet();

      // rst_n in every cycle of a core access. Each access ends with ERROR or OKAY, a read that ends with OKAY
      // returns the value read, and the fabric keeps its registers while the core comes back from reset.
      note("resets: rst_n in every cycle of a core access");
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      ahb_write(REG_CONTROL, CONTROL_SNAPSHOT);
      ahb_transfer(REG_SNAP_CYCLES, 0, '0, 3'd2, 0, value, status, waits);
      span = waits + 2;
      for (int write = 1; write >= 0; write--) begin
        int errors = 0;
        for (int delay = 0; delay <= span + 1; delay++) begin
          ahb_write(REG_CONTROL, CONTROL_SNAPSHOT);
          ahb_read(REG_SNAP_CYCLES, known);
          access_under_core_reset(write ? REG_CONTROL : REG_SNAP_CYCLES, write, CONTROL_SNAPSHOT, delay, status,
                                  value);
          if (status == AHB_ABORTED) fail($sformatf("access cut by rst_n %0d cycles in was abandoned", delay));
          if (status == AHB_ERROR) errors++;
          if (!write && status == AHB_OKAY && value != known) begin
            fail($sformatf("read cut by rst_n %0d cycles in returned 0x%08h, SNAP_CYCLES was 0x%08h", delay, value,
                           known));
          end
          expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after rst_n");
          expect_read(REG_ID, ID_VALUE, "ID after rst_n");
          wait_sweep();
          expect_read(REG_STATUS, 32'h0, "STATUS after rst_n");
          expect_read(REG_SNAP_CYCLES, 32'h0, "SNAP_CYCLES after rst_n");
          expect_read(REG_SEGMENTS, 32'h0, "SEGMENTS after rst_n");
        end
        if (write) begin
          note($sformatf("resets: %0d of %0d writes cut by rst_n ended with ERROR, the others with OKAY", errors,
                         span + 2));
        end else begin
          note($sformatf("resets: %0d of %0d reads cut by rst_n ended with ERROR, the others with OKAY", errors,
                         span + 2));
        end
      end
      $display("FIGURE rst_n_sweep_cycles %0d", span + 2);
      ahb_write(REG_IRQ_ENABLE, 32'h0);

      // Transfers in the first cycles after hresetn, then core reads cut by rst_n. Both sweeps run before the
      // verdict, so that every wrong case of either is printed.
      early_transfers(early_wrong);
      reads_cut_by_core_reset(cut_wrong);
      if (early_wrong + cut_wrong > 0) begin
        fail($sformatf("%0d transfers in the first cycles after hresetn and %0d reads cut by rst_n went wrong",
                       early_wrong, cut_wrong));
      end

      // A full segment after the last reset
      note("resets: full segment after the resets");
      random_segment(12, 12, 10);
      check_counters();
    endtask

    task automatic run_unbalanced();
      longint stalls_before;
      power_up();

      // Survivors move between partitions from one column to the next
      note("unbalanced: full columns alternating between partitions");
      model.forget_outcomes();
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        crossing_t items[$];
        full_column(items, 4'b0101);
        send_column(items, TILE_ROWS);
        items.delete();
        full_column(items, 4'b1010);
        send_column(items, TILE_ROWS);
        items.delete();
        items.push_back(tile_crossing(1, random_below(TILE_ROWS), 0, strong_power(), next_bin()));
        send_column(items, 1);
      end
      wait_east_idle();
      repeat (400) @(posedge clk);
      require_all_checked("unbalanced, alternating partitions");

      // Windows that only touch: drift rows h apart, bins 48 apart
      note("unbalanced: touching windows, one survivor every six beats");
      stalls_before = stalls_total;
      for (int c = 0; c < 24; c++) begin
        crossing_t items[$];
        for (int k = 0; k < PARTITIONS; k++) begin
          for (int r = 0; r < TILE_ROWS; r++) begin
            items.push_back(tile_crossing(k, r, 0, strong_power(), 100000 + BIN_SPAN * c));
          end
        end
        send_column(items, HEAP_SLOT * TILE_ROWS, HEAP_SLOT);
      end
      wait_west_idle();
      if (stalls_total != stalls_before) begin
        fail($sformatf("touching windows stalled the west link for %0d cycles", stalls_total - stalls_before));
      end
      if (model.segment_suppressed.size() != 0) fail("model check: touching windows suppressed a crossing");
      send(set_close('0, 1), 1);
      uneven_drain();
      check_counters();
      require_all_checked("unbalanced");
    endtask

    // Heaps filled unevenly: partition 1 holds WEAK crossings, every one weaker than any other partition's, and the
    // others STRONG each. Partitions 0, 2 and 3 have the most empty entries, partition 1 the weakest crossings, so
    // the drain is the others' empty entries side by side and then partition 1's crossings one heap slot apart.
    task automatic uneven_drain();
      localparam int WEAK = 400;
      localparam int STRONG = 40;
      localparam int COLUMNS = WEAK / TILE_ROWS;
      localparam int STRONG_EVERY = COLUMNS / (STRONG / TILE_ROWS);
      tkx_segment segment;
      int from_weak = 0;
      wait_quiet();
      note($sformatf("unbalanced: uneven heaps, %0d weak crossings in partition 1, %0d strong in each other", WEAK,
                     STRONG));
      for (int c = 0; c < COLUMNS; c++) begin
        crossing_t items[$];
        for (int r = 0; r < TILE_ROWS; r++) begin
          items.push_back(tile_crossing(1, r, random_below(TILE_HEIGHT), 1 + random_below(1000), next_bin(),
                                        random_below(8)));
        end
        if (c % STRONG_EVERY == 0) begin
          for (int k = 0; k < PARTITIONS; k += (k == 0) ? 2 : 1) begin
            for (int r = 0; r < TILE_ROWS; r++) begin
              items.push_back(tile_crossing(k, r, random_below(TILE_HEIGHT), strong_power(), next_bin(),
                                            random_below(8)));
            end
          end
        end
        send_column(items, 1, 1, c == COLUMNS - 1);
      end
      wait_quiet();
      segment = model.last_segment;
      for (int k = 0; k < PARTITIONS; k++) begin
        if (segment.survivors[k] != (k == 1 ? WEAK : STRONG)) begin
          fail($sformatf("model check: partition %0d has %0d survivors", k, segment.survivors[k]));
        end
      end
      foreach (segment.ring[p]) if (partition_of(segment.ring[p]) == 1) from_weak++;
      if (from_weak != RESULT_COUNT - 3 * STRONG) begin
        fail($sformatf("model check: %0d results from partition 1", from_weak));
      end
      $display("FIGURE uneven_drain_cycles %0d", phase_drain(segment, "unbalanced: uneven heaps"));
    endtask

    // One column of the lead partition in a heavy segment, at the given power or, when mixed, mostly at 17 to 31
    function automatic void lead_column(ref crossing_t items[$], input int lead, int bin, int power, bit mixed = 0);
      int offsets[TILE_ROWS];
      foreach (offsets[r]) offsets[r] = random_below(TILE_HEIGHT);
      offsets.sort();
      for (int r = 0; r < TILE_ROWS; r++) begin
        int row_power = power;
        if (mixed && random_below(4) != 0) row_power = 17 + random_below(15);
        items.push_back(tile_crossing(lead, r, offsets[r], row_power, bin, random_below(8)));
      end
    endfunction

    // The lead partition's survivors come in four phases, each weaker than the one before:
    //   deep: 448 entries of power 16 to 31 on low bins, so they settle in heap levels 5 to 8
    //   tied: 32 entries of power 16 on one bin, in random order
    //   falling: 32 entries of power 15 down to 8, strongest first, each stopping where the heap is full below it
    //   weak: 128 entries of power 1 to 7, all dropped at the root
    // The heap never evicts a kept crossing, so a misplaced entry is still misplaced when the drain reads it out.
    // Every tile survives: offsets rise with the row, and neighbouring columns use bins at least BIN_SPAN apart.
    // The other partitions hold power 1 only, spread over bands of bins far from the lead.
    task automatic heavy_segment(int lead);
      localparam int DEEP = 112;
      localparam int TIED = 8;
      localparam int FALLING = 8;
      localparam int WEAK = 32;
      int columns = DEEP + TIED + FALLING + WEAK;
      for (int c = 0; c < columns; c++) begin
        crossing_t items[$];
        for (int k = 0; k < PARTITIONS; k++) begin
          int offsets[TILE_ROWS];
          int band = 200000 + 4 * BIN_SPAN * ((c + 2 * k) % 4);
          if (k == lead) continue;
          foreach (offsets[r]) offsets[r] = random_below(TILE_HEIGHT);
          offsets.sort();
          for (int r = 0; r < TILE_ROWS; r++) begin
            items.push_back(tile_crossing(k, r, offsets[r], 1, band + random_below(3 * BIN_SPAN), random_below(8)));
          end
        end
        if (c < DEEP) begin
          lead_column(items, lead, 99000 + 4 * BIN_SPAN * (c % 2), 16, 1);
        end else if (c < DEEP + TIED) begin
          lead_column(items, lead, 100000 + 2 * BIN_SPAN * (c % 2), 16);
        end else if (c < DEEP + TIED + FALLING) begin
          lead_column(items, lead, 100200 + 2 * BIN_SPAN * (c % 2), 15 - (c - DEEP - TIED));
        end else begin
          lead_column(items, lead, 100400 + 2 * BIN_SPAN * (c % 2), 1 + random_below(7));
        end
        send_column(items, 1, 1, c == columns - 1);
      end
    endtask

    task automatic run_heavy();
      localparam int SURVIVORS = 160 * TILE_ROWS;
      int leads[2 * PARTITIONS] = '{0, 1, 2, 3, 1, 0, 3, 2};
      power_up();

      // The lead partition holds every result, so its heap alone decides the ring. A drain ranks an entry by
      // its mark against the drain epoch, which alternates, so every partition leads once in each epoch.
      foreach (leads[index]) begin
        int lead = leads[index];
        tkx_segment segment;
        int sixteens = 0;
        note($sformatf("heavy: %0d survivors per partition, partition %0d ahead with small powers", SURVIVORS, lead));
        heavy_segment(lead);
        wait_west_idle();
        segment = model.last_segment;

        // Check that the weak survivors are dropped and the lead fills the ring
        foreach (segment.survivors[k]) begin
          if (segment.survivors[k] != SURVIVORS) begin
            fail($sformatf("model check: partition %0d has %0d survivors", k, segment.survivors[k]));
          end
        end
        foreach (segment.ring[p]) begin
          if (partition_of(segment.ring[p]) != lead || power_of(segment.ring[p]) < 8) begin
            fail($sformatf("model check: ring position %0d holds %012h", p, segment.ring[p]));
          end
          if (power_of(segment.ring[p]) == 16) sixteens++;
        end
        note($sformatf("heavy: segment %0d ring holds %0d crossings of power 16", segment.number, sixteens));
      end
      wait_quiet();
      check_counters();
      require_all_checked("heavy");
    endtask

  endclass

  bench_steps bench = new;

  function automatic void drive_core();
    if (west_taken) begin
      west_offering = 0;
      west_taken = 0;
    end
    if (!west_offering && west_queue.size() > 0) begin
      if (west_queue[0].gap > 0) begin
        west_queue[0].gap = west_queue[0].gap - 1;
      end else begin
        west_current = west_queue.pop_front();
        west_offering = 1;
      end
    end
    west_valid = west_offering;
    if (west_offering) begin
      west_data = west_current.data;
      west_last = west_current.last;
    end else begin
      west_data = '0;
      west_last = 1'b0;
      if (west_idle_random) begin
        for (int k = 0; k < PARTITIONS; k++) begin
          west_data[48*k+1 +: 47] = {16'(bench.ready_below(65536)), 20'(bench.ready_below(1 << 20)),
                                     8'(bench.ready_below(256)), 3'd0};
        end
      end
    end

    case (east_ready_mode)
      READY_RANDOM: east_ready = bench.ready_below(100) < east_ready_percent;
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          east_ready = !east_ready;
          ready_burst_left = east_ready ? 5 + bench.ready_below(30) : 20 + bench.ready_below(60);
        end else begin
          ready_burst_left--;
        end
      end
      READY_LOW: east_ready = 1'b0;
      default: east_ready = 1'b1;
    endcase
  endfunction

  // Core side: drive after every clk edge and sample just before the next one, which stays
  // correct when the design is a netlist whose flops do not update in the NBA region
  initial begin
    @(posedge clk);
    forever begin
      #(period_ns * 0.15);
      drive_core();
      #(period_ns * 0.8);
      edge_count++;
      bench.sample_core();
      @(posedge clk);
    end
  end

  // AHB outputs as they stand just before each hclk edge
  initial begin
    forever begin
      @(posedge hclk);
      if (hclk_edges_since_core_reset >= 0) hclk_edges_since_core_reset++;
      #(HCLK_PERIOD_NS - 0.5);
      sampled_hready = ahb_hready;
      sampled_request = ahb_hsel && ahb_htrans[1];
      sampled_hresp = ahb_hresp;
      sampled_hrdata = ahb_hrdata;
    end
  end

  // Read every segment as soon as it ends
  initial begin
    forever begin
      @(posedge hclk);
      if (readout_auto && model.pending.size() > 0) begin
        tkx_segment segment;
        readout_active = 1;
        segment = model.pending.pop_front();
        bench.read_segment(segment);
        readout_active = 0;
      end
    end
  end

  // Run selection
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    void'($value$plusargs("period_ns=%f", period_ns));
    stimulus_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (stimulus_state == 0) stimulus_state = 1;
    ready_state = 32'h7F4A_7C15 ^ seed;
    bench.note($sformatf("run %s, seed %0d, clk period %0.3f ns, TILE_ROWS %0d", test_name, seed, period_ns,
                         TILE_ROWS));
    case (test_name)
      "workload": bench.run_workload();
      "random": bench.run_random();
      "latency": bench.run_latency();
      "segments": bench.run_segments();
      "burst": bench.run_burst();
      "malformed": bench.run_malformed();
      "edges": bench.run_edges();
      "registers": bench.run_registers();
      "resets": bench.run_resets();
      "unbalanced": bench.run_unbalanced();
      "heavy": bench.run_heavy();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    if (model.east_queue.size() != 0) bench.fail($sformatf("%0d east beats never came", model.east_queue.size()));
    if (latency_checked + slipped_checked != east_seen) begin
      bench.fail($sformatf("latency checked on %0d of %0d east beats", latency_checked + slipped_checked, east_seen));
    end
    if (slipped_checked > 0) begin
      bench.note($sformatf("latency: %0d east beats with east_ready high since their close, largest %0d; %0d after it fell, largest %0d less its low cycles",
                           latency_checked, latency_max, slipped_checked, slipped_max));
    end else begin
      bench.note($sformatf("latency: %0d east beats, all with east_ready high since their close, largest %0d",
                           latency_checked, latency_max));
    end
    $display("FIGURE survivor_latency_peak_cycles %0d", latency_max);
    if (drain_open) bench.fail("run ends during a drain");
    if (drain_peak > 0) begin
      $display("FIGURE drain_peak_cycles %0d", drain_peak);
      $display("FIGURE drain_peak_bound_cycles %0d", drain_peak_bound);
    end
    if (drains_bounded > 0) begin
      bench.note($sformatf("drain bound met on %0d drains, smallest margin %0d cycles (segment %0d, %0d cycles)",
                           drains_bounded, drain_margin_min, drain_margin_segment, drain_margin_cycles));
      $display("FIGURE drain_margin_min_cycles %0d", drain_margin_min);
    end
    if (west_queue.size() != 0 || west_offering) bench.fail("west beats left over");
    bench.note($sformatf("%0d east beats compared, %0d segments read out", east_seen, results_read));
    $display("BENCH PASS");
    clocks_running = 0;
  end

endmodule
