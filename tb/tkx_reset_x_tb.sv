// Delaine-TKX reset X testbench

`timescale 1ns / 1ps

module tkx_reset_x_tb;

  localparam real CLK_PERIOD_NS = 8.474;
  localparam real HCLK_PERIOD_NS = 12.5;
  localparam real HCLK_PHASE_NS = 3.1;
  localparam real AHB_DRIVE_NS = 1.0;
  localparam real START_PROBE_NS = 1.0;
  localparam real RESET_NS = 200.0;
  localparam real HRESETN_LAG_NS = 7.3;
  localparam int SETTLE_EDGES = 3;
  localparam int IDLE_CYCLES = 64;
  localparam int TAIL_CYCLES = 16;
  localparam int AHB_WAIT_LIMIT = 400;

  // Checked outputs
  localparam int WEST_READY = 0;
  localparam int EAST_VALID = 1;
  localparam int EAST_LAST = 2;
  localparam int EAST_DATA = 3;
  localparam int HREADYOUT = 4;
  localparam int HRESP = 5;
  localparam int IRQ = 6;
  localparam int HRDATA = 7;
  localparam int OUTPUTS = 8;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit   clocks_running = 1;

  initial begin
    while (clocks_running) #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE_NS);
    while (clocks_running) #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // Ports of the block, every input known from time zero
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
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

  // The block is the only slave on its bus. Outside the bench's own transfers HREADY is held
  // high, so that the input stays known even before the slave has been reset.
  logic bus_owned = 1'b0;

  assign ahb_hready = bus_owned ? ahb_hreadyout : 1'b1;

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
  bit     checking = 0;
  bit     read_data_phase = 0;
  int     unknown_count = 0;
  longint clk_checks = 0;
  longint hclk_checks = 0;
  int     reads_checked = 0;
  string  output_name[OUTPUTS];
  int     unknown_edges[OUTPUTS];
  real    first_unknown_ns[OUTPUTS];
  real    last_unknown_ns[OUTPUTS];

  // Count an unknown value, printing only the first one of each output
  task automatic report_unknown(input int index, input string name, input string value);
    unknown_count++;
    if (unknown_edges[index] == 0) begin
      output_name[index] = name;
      first_unknown_ns[index] = $realtime;
      $display("reset_x: %0.3f ns: %s is unknown (%s)", $realtime, name, value);
    end
    unknown_edges[index]++;
    last_unknown_ns[index] = $realtime;
  endtask

  // Check the core-side outputs
  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(west_ready)) report_unknown(WEST_READY, "west_ready", $sformatf("%b", west_ready));
      if ($isunknown(east_valid)) report_unknown(EAST_VALID, "east_valid", $sformatf("%b", east_valid));
      if ($isunknown(east_last)) report_unknown(EAST_LAST, "east_last", $sformatf("%b", east_last));
      if ($isunknown(east_data)) report_unknown(EAST_DATA, "east_data", $sformatf("%h", east_data));
    end
  end

  // Check the fabric-side outputs, and the read data where a read completes with OKAY
  always @(posedge hclk) begin
    if (checking) begin
      hclk_checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown(HREADYOUT, "ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown(HRESP, "ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(ahb_irq)) report_unknown(IRQ, "ahb_irq", $sformatf("%b", ahb_irq));
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        reads_checked++;
        if ($isunknown(ahb_hrdata)) report_unknown(HRDATA, "ahb_hrdata", $sformatf("%h", ahb_hrdata));
      end
    end
  end

  // Wait for the slave to be ready, at most AHB_WAIT_LIMIT edges
  task automatic wait_hreadyout(input logic [12:0] address, output int waits);
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
    if (ahb_hreadyout !== 1'b1) begin
      $display("RESET X FAIL: AHB read of 0x%h never completes", address);
      $fatal(1, "reset_x: AHB read of 0x%h never completes", address);
    end
  endtask

  // Read one word as a single-transfer AHB-Lite master
  task automatic ahb_read(input logic [12:0] address);
    int waits;
    string response;

    @(posedge hclk);
    #(AHB_DRIVE_NS);
    bus_owned = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    wait_hreadyout(address, waits);

    #(AHB_DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    read_data_phase = 1'b1;
    wait_hreadyout(address, waits);
    response = ahb_hresp === 1'b0 ? "OKAY" : "ERROR";
    $display("reset_x: read 0x%h -> %h %s after %0d wait states", address, ahb_hrdata, response, waits - 1);

    #(AHB_DRIVE_NS);
    read_data_phase = 1'b0;
    bus_owned = 1'b0;
  endtask

  // Sequence
  initial begin
    $display("reset_x: rst_n and hresetn low from time 0 for %0.1f ns, scan_en = test_mode = 0", RESET_NS);

    // Confirm that the flops start unknown, as a two-state simulator would hide every fault here
    #(START_PROBE_NS);
    if (!$isunknown(east_valid) || !$isunknown(ahb_hreadyout)) begin
      $display("RESET X FAIL: outputs known before the first clock edge, the simulation is not four-state");
      $fatal(1, "reset_x: east_valid = %b, ahb_hreadyout = %b at %0.3f ns", east_valid, ahb_hreadyout, $realtime);
    end
    $display("reset_x: %0.3f ns: east_valid = %b, ahb_hreadyout = %b before the first clock edge", $realtime,
             east_valid, ahb_hreadyout);

    repeat (SETTLE_EDGES) @(posedge clk);
    repeat (SETTLE_EDGES) @(posedge hclk);
    checking = 1;
    $display("reset_x: %0.3f ns: checking outputs from here on", $realtime);

    // Release the resets apart and off the clock edges
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    $display("reset_x: %0.3f ns: rst_n released", $realtime);
    #(HRESETN_LAG_NS);
    hresetn = 1'b1;
    $display("reset_x: %0.3f ns: hresetn released", $realtime);

    // Idle both links and the bus
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset_x: %0.3f ns: %0d idle clk cycles done, unknown values so far %0d", $realtime, IDLE_CYCLES,
             unknown_count);

    // Read registers with a defined reset value on both sides
    ahb_read(13'h000);
    ahb_read(13'h004);
    ahb_read(13'h008);
    ahb_read(13'h00C);
    ahb_read(13'h014);
    ahb_read(13'h018);
    ahb_read(13'h01C);
    ahb_read(13'h040);
    repeat (TAIL_CYCLES) @(posedge clk);

    // Report the verdict
    checking = 0;
    $display("reset_x: checked %0d clk edges, %0d hclk edges, %0d read data phases", clk_checks, hclk_checks,
             reads_checked);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] != 0) begin
        $display("reset_x: %s unknown at %0d edges, from %0.3f ns to %0.3f ns", output_name[index],
                 unknown_edges[index], first_unknown_ns[index], last_unknown_ns[index]);
      end
    end
    if (unknown_count != 0) begin
      $display("RESET X FAIL: %0d unknown output values", unknown_count);
      $fatal(1, "reset_x: control outputs unknown after reset");
    end
    $display("RESET X PASS");
    clocks_running = 0;
    $finish;
  end

endmodule
