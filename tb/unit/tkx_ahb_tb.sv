// AHB slave and handshake unit testbench

module tkx_ahb_tb;

  import tkx_pkg::*;

  localparam realtime CLK_HALF = 4.237ns;
  localparam realtime HCLK_HALF = 6.25ns;

  localparam logic [12:0] ID_ADDRESS = 13'h000;
  localparam logic [12:0] FABRIC_STATUS_ADDRESS = 13'h004;
  localparam logic [12:0] IRQ_ENABLE_ADDRESS = 13'h008;
  localparam logic [12:0] CONTROL_ADDRESS = 13'h010;
  localparam logic [12:0] STATUS_ADDRESS = 13'h014;
  localparam logic [12:0] DROPPED_LANES_ADDRESS = 13'h018;
  localparam logic [12:0] SEGMENTS_ADDRESS = 13'h01C;
  localparam logic [12:0] DRAIN_CYCLES_ADDRESS = 13'h020;
  localparam logic [12:0] SNAP_CYCLES_ADDRESS = 13'h040;
  localparam logic [12:0] SNAP_STALLS_ADDRESS = 13'h044;
  localparam logic [12:0] SNAP_INSERTS_ADDRESS = 13'h048;
  localparam logic [12:0] RESULT_ADDRESS = 13'h1000;

  typedef enum {
    OKAY,
    ERROR,
    ABANDONED
  } outcome_t;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic       results_valid = 1'b0;
  logic       sweep_busy = 1'b1;
  logic       drain_busy = 1'b0;
  logic       stall_event = 1'b0;
  logic       close_mismatch_event = 1'b0;
  logic       last_without_close_event = 1'b0;
  logic [2:0] dropped_lanes_event = '0;
  logic [3:0] heap_op = '0;
  logic       segment_end = 1'b0;
  logic       merge_done = 1'b0;
  logic       release_results;

  logic                     result_read;
  logic [8:0]               result_position;
  logic                     result_valid;
  logic [CROSSING_BITS-1:0] result_crossing;

  logic core_sync_rst_n;
  logic core_pipe_rst_n;
  logic core_rst_n;
  logic fabric_rst_n;

  logic        req;
  logic [12:2] req_address;
  logic        req_write;
  logic [2:0]  req_write_data;
  logic        ack;
  logic [31:0] read_data;

  int errors = 0;
  int read_delay = 1;
  int result_reads = 0;
  int releases = 0;
  int requests_seen = 0;

  // Result indices to read, across both buffers and the ring ends
  int result_checks[6] = '{0, 1, 254, 255, 256, 510};
  int cycle_count = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Build the resets as the top does
  tkx_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_sync_rst_n)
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

  tkx_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .reset_in_n(hresetn),
    .test_mode(test_mode),
    .reset_out_n(fabric_rst_n)
  );

  tkx_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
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

  tkx_core_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(1'b0),
    .req(req),
    .req_address(req_address),
    .req_write(req_write),
    .req_write_data(req_write_data),
    .ack(ack),
    .read_data(read_data),
    .results_valid(results_valid),
    .sweep_busy(sweep_busy),
    .drain_busy(drain_busy),
    .stall_event(stall_event),
    .close_mismatch_event(close_mismatch_event),
    .last_without_close_event(last_without_close_event),
    .dropped_lanes_event(dropped_lanes_event),
    .heap_op(heap_op),
    .segment_end(segment_end),
    .merge_done(merge_done),
    .release_results(release_results),
    .result_read(result_read),
    .result_position(result_position),
    .result_valid(result_valid),
    .result_crossing(result_crossing)
  );

  // Fill ring position p with a crossing derived from p
  function automatic crossing_t ring_entry(logic [8:0] position);
    crossing_t value;
    value.power = 16'h1000 + 16'(position);
    value.bin = 20'hA0000 + 20'(position) * 20'd3;
    value.drift = position[7:0] ^ 8'h5A;
    value.fold = 3'(position % 7);
    return value;
  endfunction

  function automatic logic [31:0] result_word(int n, int word);
    crossing_t value;
    value = ring_entry(9'(510 - n));
    if (word == 0) begin
      return {value.power, value.drift, 5'b0, value.fold};
    end
    return {12'b0, value.bin};
  endfunction

  // Answer result reads like the readout buffers, after read_delay cycles
  int countdown = 0;
  logic [8:0] held_position = '0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      countdown <= 0;
      result_valid <= 1'b0;
      result_crossing <= '0;
    end else begin
      result_valid <= 1'b0;
      if (result_read) begin
        result_reads <= result_reads + 1;
        if (read_delay <= 1) begin
          result_valid <= 1'b1;
          result_crossing <= ring_entry(result_position);
        end else begin
          countdown <= read_delay - 1;
          held_position <= result_position;
        end
      end else if (countdown == 1) begin
        result_valid <= 1'b1;
        result_crossing <= ring_entry(held_position);
        countdown <= 0;
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end
    end
  end

  // Count core-side effects and watch the handshake
  logic req_seen_last = 1'b0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (release_results) begin
      releases <= releases + 1;
    end
    req_seen_last <= u_registers.req_seen;
    if (core_rst_n && u_registers.req_seen && !req_seen_last) begin
      requests_seen <= requests_seen + 1;
      if (ack) begin
        fail("request rose while the acknowledge was still high");
      end
    end
  end

  task automatic fail(string message);
    errors++;
    $display("ahb unit: FAIL at %0t: %s", $time, message);
  endtask

  task automatic expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, value, expected));
    end
  endtask

  // Run one AHB transfer, driving and sampling at the falling edge
  task automatic transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_value, output outcome_t outcome,
                          output int waits);
    logic error_first;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      if (!hresetn) begin
        outcome = ABANDONED;
        read_value = '0;
        return;
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    waits = 0;
    error_first = 1'b0;
    while (!ahb_hreadyout) begin
      if (!hresetn) begin
        outcome = ABANDONED;
        read_value = '0;
        return;
      end
      error_first = ahb_hresp;
      waits++;
      @(negedge hclk);
    end
    read_value = ahb_hrdata;
    if (ahb_hresp) begin
      outcome = ERROR;
      if (!error_first) begin
        fail($sformatf("ERROR response to 0x%03h without its first cycle", address));
      end
    end else begin
      outcome = OKAY;
    end
  endtask

  task automatic read_register(string what, logic [12:0] address, output logic [31:0] value, output int waits);
    outcome_t outcome;
    transfer(1'b0, address, '0, 3'b010, value, outcome, waits);
    if (outcome != OKAY) begin
      fail($sformatf("%s read ended with %s", what, outcome.name()));
    end
  endtask

  task automatic check_read(string what, logic [12:0] address, logic [31:0] expected);
    logic [31:0] value;
    int waits;
    read_register(what, address, value, waits);
    expect_value(what, value, expected);
  endtask

  task automatic write_register(string what, logic [12:0] address, logic [31:0] data);
    logic [31:0] value;
    outcome_t outcome;
    int waits;
    transfer(1'b1, address, data, 3'b010, value, outcome, waits);
    if (outcome != OKAY) begin
      fail($sformatf("%s write ended with %s", what, outcome.name()));
    end
  endtask

  task automatic expect_error(string what, logic write, logic [12:0] address, logic [2:0] size);
    logic [31:0] value;
    outcome_t outcome;
    int waits;
    transfer(write, address, 32'h1, size, value, outcome, waits);
    if (outcome != ERROR) begin
      fail($sformatf("%s ended with %s, expected ERROR", what, outcome.name()));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Pulse a core-side event for one clk cycle
  task automatic pulse_heap_op(int k, int count);
    repeat (count) begin
      @(negedge clk);
      heap_op[k] = 1'b1;
      @(negedge clk);
      heap_op[k] = 1'b0;
    end
  endtask

  task automatic wait_core_running();
    logic [31:0] value;
    int waits;
    int tries;
    tries = 0;
    do begin
      read_register("FABRIC_STATUS", FABRIC_STATUS_ADDRESS, value, waits);
      tries++;
    end while (value[0] && tries < 50);
    if (value[0]) begin
      fail("core never left reset in the fabric's view");
    end
  endtask

  // Directed checks
  initial begin
    logic [31:0] value;
    logic [31:0] first_snapshot;
    outcome_t outcome;
    int waits;
    int count;
    int segment_cycle;
    int done_cycle;

    $display("ahb unit: reset");
    #30ns;
    if (ahb_hreadyout !== 1'b0) begin
      fail("hreadyout high during the fabric reset");
    end
    #100ns;
    hresetn = 1'b1;
    #100ns;

    $display("ahb unit: fabric-side registers with the core in reset");
    read_register("ID", ID_ADDRESS, value, waits);
    expect_value("ID", value, 32'h544B_5801);
    if (waits != 0) begin
      fail($sformatf("ID read took %0d wait states", waits));
    end
    check_read("FABRIC_STATUS in core reset", FABRIC_STATUS_ADDRESS, 32'h1);
    expect_error("STATUS read in core reset", 1'b0, STATUS_ADDRESS, 3'b010);
    expect_error("CONTROL write in core reset", 1'b1, CONTROL_ADDRESS, 3'b010);
    if (requests_seen != 0 || req) begin
      fail("a request was raised while the core was in reset");
    end

    $display("ahb unit: core leaves reset");
    rst_n = 1'b1;
    wait_core_running();
    check_read("STATUS after reset", STATUS_ADDRESS, 32'h2);
    sweep_busy = 1'b0;
    core_cycles(2);
    read_register("STATUS", STATUS_ADDRESS, value, waits);
    expect_value("STATUS after the sweep", value, 32'h0);
    if (waits < 3) begin
      fail($sformatf("core-side read took only %0d wait states", waits));
    end
    $display("ahb unit: core-side read took %0d wait states", waits);

    $display("ahb unit: IRQ_ENABLE and forwarding");
    write_register("IRQ_ENABLE", IRQ_ENABLE_ADDRESS, 32'h1);
    check_read("IRQ_ENABLE", IRQ_ENABLE_ADDRESS, 32'h1);
    back_to_back_irq(1'b0);
    back_to_back_irq(1'b1);

    $display("ahb unit: unmapped addresses and sizes");
    check_read("unmapped 0x00C", 13'h00C, 32'h0);
    check_read("unmapped 0x030", 13'h030, 32'h0);
    check_read("unmapped 0x1FF8", 13'h1FF8, 32'h0);
    write_register("unmapped 0x024", 13'h024, 32'hFFFF_FFFF);
    write_register("read-only STATUS", STATUS_ADDRESS, 32'hFFFF_FFFF);
    check_read("CONTROL reads 0", CONTROL_ADDRESS, 32'h0);
    expect_error("byte read of ID", 1'b0, ID_ADDRESS, 3'b000);
    expect_error("halfword write of IRQ_ENABLE", 1'b1, IRQ_ENABLE_ADDRESS, 3'b001);
    check_read("IRQ_ENABLE after refused write", IRQ_ENABLE_ADDRESS, 32'h1);
    expect_error("doubleword read of STATUS", 1'b0, STATUS_ADDRESS, 3'b011);

    $display("ahb unit: interrupt and results flag");
    results_valid = 1'b1;
    #60ns;
    if (!ahb_irq) begin
      fail("ahb_irq low with RESULTS_VALID and IRQ_ENABLE set");
    end
    check_read("FABRIC_STATUS with results", FABRIC_STATUS_ADDRESS, 32'h2);
    check_read("STATUS with results", STATUS_ADDRESS, 32'h1);
    write_register("IRQ_ENABLE off", IRQ_ENABLE_ADDRESS, 32'h0);
    #40ns;
    if (ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE clear");
    end
    results_valid = 1'b0;

    $display("ahb unit: release");
    count = releases;
    write_register("CONTROL release", CONTROL_ADDRESS, 32'h1);
    core_cycles(4);
    if (releases != count + 1) begin
      fail($sformatf("RELEASE gave %0d pulses", releases - count));
    end

    $display("ahb unit: snapshot counters");
    for (int k = 0; k < 4; k++) begin
      pulse_heap_op(k, 3 * (k + 1));
    end
    repeat (5) begin
      @(negedge clk);
      stall_event = 1'b1;
      @(negedge clk);
      stall_event = 1'b0;
    end
    check_read("SNAP_CYCLES before snapshot", SNAP_CYCLES_ADDRESS, 32'h0);
    write_register("CONTROL snapshot", CONTROL_ADDRESS, 32'h2);
    for (int k = 0; k < 4; k++) begin
      check_read($sformatf("SNAP_INSERTS%0d", k), SNAP_INSERTS_ADDRESS + 13'(4 * k), 32'(3 * (k + 1)));
    end
    check_read("SNAP_STALLS", SNAP_STALLS_ADDRESS, 32'd5);
    read_register("SNAP_CYCLES", SNAP_CYCLES_ADDRESS, first_snapshot, waits);
    if (first_snapshot == 0) begin
      fail("SNAP_CYCLES still zero after a snapshot");
    end
    pulse_heap_op(2, 1);
    check_read("SNAP_INSERTS2 holds", SNAP_INSERTS_ADDRESS + 13'h8, 32'd9);

    $display("ahb unit: sticky bits and lane drops");
    @(negedge clk);
    close_mismatch_event = 1'b1;
    dropped_lanes_event = 3'd3;
    @(negedge clk);
    close_mismatch_event = 1'b0;
    last_without_close_event = 1'b1;
    dropped_lanes_event = 3'd1;
    @(negedge clk);
    last_without_close_event = 1'b0;
    dropped_lanes_event = 3'd0;
    check_read("STATUS sticky", STATUS_ADDRESS, 32'h38);
    check_read("DROPPED_LANES", DROPPED_LANES_ADDRESS, 32'd4);
    fork
      write_register("CONTROL clear during an event", CONTROL_ADDRESS, 32'h4);
      begin
        // Raise the event in exactly the cycle the clear takes effect
        do begin
          @(negedge clk);
        end while (u_registers.clear_q !== 1'b1);
        close_mismatch_event = 1'b1;
        @(negedge clk);
        close_mismatch_event = 1'b0;
      end
    join
    check_read("STATUS after clear", STATUS_ADDRESS, 32'h08);
    write_register("CONTROL clear", CONTROL_ADDRESS, 32'h4);
    check_read("STATUS cleared", STATUS_ADDRESS, 32'h00);

    $display("ahb unit: drain cycles and segments");
    @(negedge clk);
    segment_end = 1'b1;
    segment_cycle = cycle_count;
    @(negedge clk);
    segment_end = 1'b0;
    drain_busy = 1'b1;
    check_read("STATUS during the drain", STATUS_ADDRESS, 32'h4);
    core_cycles(20);
    @(negedge clk);
    merge_done = 1'b1;
    done_cycle = cycle_count;
    @(negedge clk);
    merge_done = 1'b0;
    drain_busy = 1'b0;
    check_read("DRAIN_CYCLES", DRAIN_CYCLES_ADDRESS, 32'(done_cycle - segment_cycle + 1));
    check_read("SEGMENTS", SEGMENTS_ADDRESS, 32'd1);

    $display("ahb unit: result reads");
    count = result_reads;
    foreach (result_checks[i]) begin
      check_read($sformatf("RESULT%0d word 0", result_checks[i]), RESULT_ADDRESS + 13'(8 * result_checks[i]),
                 result_word(result_checks[i], 0));
      check_read($sformatf("RESULT%0d word 1", result_checks[i]), RESULT_ADDRESS + 13'(8 * result_checks[i] + 4),
                 result_word(result_checks[i], 1));
    end
    if (result_reads != count + 2 * $size(result_checks)) begin
      fail($sformatf("%0d buffer reads for %0d result reads", result_reads - count, 2 * $size(result_checks)));
    end

    $display("ahb unit: fabric reset during a core-side write");
    check_read("SNAP_STALLS before", SNAP_STALLS_ADDRESS, 32'd5);
    repeat (2) begin
      @(negedge clk);
      stall_event = 1'b1;
      @(negedge clk);
      stall_event = 1'b0;
    end
    fork
      begin
        transfer(1'b1, CONTROL_ADDRESS, 32'h2, 3'b010, value, outcome, waits);
      end
      begin
        @(posedge req);
        wait (u_registers.req_seen === 1'b1);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    if (outcome != ABANDONED) begin
      fail($sformatf("transfer cut by the fabric reset ended with %s", outcome.name()));
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #20ns;
    if (ahb_hreadyout !== 1'b0) begin
      fail("hreadyout high during the fabric reset");
    end
    if (u_ahb.ack_seen !== 1'b1) begin
      fail("fabric copy of the acknowledge not busy during the fabric reset");
    end
    #80ns;
    hresetn = 1'b1;
    check_read("IRQ_ENABLE after fabric reset", IRQ_ENABLE_ADDRESS, 32'h0);
    check_read("SNAP_STALLS after the cut write", SNAP_STALLS_ADDRESS, 32'd7);

    $display("ahb unit: fabric reset during a result read, next access right after");
    fork
      begin
        transfer(1'b0, RESULT_ADDRESS + 13'(8 * 7), '0, 3'b010, value, outcome, waits);
      end
      begin
        @(posedge req);
        wait (u_registers.req_seen === 1'b1);
        hresetn = 1'b0;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #100ns;
    hresetn = 1'b1;
    count = requests_seen;
    check_read("DROPPED_LANES right after fabric reset", DROPPED_LANES_ADDRESS, 32'd4);
    check_read("RESULT3 word 1 after fabric reset", RESULT_ADDRESS + 13'(8 * 3 + 4), result_word(3, 1));
    if (requests_seen != count + 2) begin
      fail($sformatf("core saw %0d requests for 2 accesses", requests_seen - count));
    end

    $display("ahb unit: core reset with a request pending");
    read_delay = 60;
    fork
      begin
        transfer(1'b0, RESULT_ADDRESS, '0, 3'b010, value, outcome, waits);
      end
      begin
        @(posedge req);
        wait (u_registers.req_seen === 1'b1);
        core_cycles(3);
        rst_n = 1'b0;
      end
    join
    if (outcome != ERROR) begin
      fail($sformatf("transfer pending at the core reset ended with %s", outcome.name()));
    end
    if (req) begin
      fail("request still raised after the abandoned transfer");
    end
    check_read("ID during core reset", ID_ADDRESS, 32'h544B_5801);
    expect_error("SEGMENTS read in core reset", 1'b0, SEGMENTS_ADDRESS, 3'b010);
    #100ns;
    read_delay = 1;
    rst_n = 1'b1;
    wait_core_running();
    check_read("SEGMENTS after core reset", SEGMENTS_ADDRESS, 32'd0);
    check_read("RESULT510 word 0", RESULT_ADDRESS + 13'(8 * 510), result_word(510, 0));

    $display("ahb unit: core reset right as a request is raised");
    fork
      begin
        transfer(1'b0, STATUS_ADDRESS, '0, 3'b010, value, outcome, waits);
      end
      begin
        @(posedge req);
        rst_n = 1'b0;
      end
    join
    if (outcome != ERROR) begin
      fail($sformatf("transfer at the core reset ended with %s", outcome.name()));
    end
    #100ns;
    rst_n = 1'b1;
    wait_core_running();
    check_read("STATUS after second core reset", STATUS_ADDRESS, 32'h0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("ahb unit: %0d failures", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // Write IRQ_ENABLE and read it in the very next address phase
  task automatic back_to_back_irq(logic bit_value);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = IRQ_ENABLE_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hwdata = {31'b0, bit_value};
    ahb_hwrite = 1'b0;
    if (!ahb_hreadyout) begin
      fail("IRQ_ENABLE write took a wait state");
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("IRQ_ENABLE read took a wait state or failed");
    end
    expect_value("IRQ_ENABLE read behind its write", ahb_hrdata, {31'b0, bit_value});
  endtask

  // Stop a hung run
  initial begin
    #2ms;
    $display("ahb unit: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
