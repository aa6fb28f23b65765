// Heap unit testbench

module tkx_heap_tb;
  import tkx_pkg::*;

  localparam real PERIOD_NS = 8.474;
  localparam int SWEEP_CYCLES = 384;
  localparam int SLOT_CYCLES = 6;
  localparam int RANDOM_SLOTS = 2500;
  localparam int RESTART_SLOTS = 600;
  localparam int SECOND_INSERTS = 100;
  localparam int FLIGHT_CYCLES = 27;
  localparam int TIMEOUT_CYCLES = 60000;

  typedef logic [RANK_BITS+ENTRY_BITS-1:0] sort_key_t;

  logic   clk;
  logic   rst_n;
  logic   sweep_busy;
  logic   slot;
  logic   op_valid;
  entry_t op_entry;
  logic   draining;
  logic   epoch;
  entry_t root;
  logic   idle;

  entry_t model [HEAP_ENTRIES];
  int     errors;
  int     cycle;
  int     last_slot;
  int     sweep_length;
  int     slot_count;
  int     last_operation;

  tkx_heap dut (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_busy(sweep_busy),
    .slot(slot),
    .op_valid(op_valid),
    .op_entry(op_entry),
    .draining(draining),
    .epoch(epoch),
    .root(root),
    .idle(idle)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Report a mismatch and count it
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [RANK_BITS-1:0] rank(entry_t value);
    return entry_rank(value, draining, epoch);
  endfunction

  // Replace the model's root and sift down, ties to the left
  function automatic void model_replace(entry_t value);
    int node;
    int child;
    node = 0;
    forever begin
      child = 2 * node + 1;
      if (child >= HEAP_ENTRIES) begin
        model[node] = value;
        return;
      end
      if (rank(model[child + 1]) < rank(model[child])) begin
        child = child + 1;
      end
      if (rank(model[child]) < rank(value)) begin
        model[node] = model[child];
        node = child;
      end else begin
        model[node] = value;
        return;
      end
    end
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < HEAP_ENTRIES; i++) begin
      model[i] = '0;
    end
  endfunction

  // Draw a crossing, sometimes from a narrow range to force duplicates
  function automatic entry_t random_crossing(logic allow_empty);
    entry_t value;
    value = '0;
    if ($urandom_range(1) == 0) begin
      value.crossing.power = 16'($urandom_range(6, 1));
      value.crossing.bin = 20'($urandom_range(3));
      value.crossing.drift = 8'($urandom_range(3));
      value.crossing.fold = 3'($urandom_range(1));
    end else begin
      value.crossing.power = 16'($urandom);
      value.crossing.bin = 20'($urandom);
      value.crossing.drift = 8'($urandom);
      value.crossing.fold = 3'($urandom);
    end
    if (allow_empty && $urandom_range(4) == 0) begin
      value.crossing.power = '0;
    end
    if (!allow_empty && value.crossing.power == '0) begin
      value.crossing.power = 16'd1;
    end
    return value;
  endfunction

  // Draw a drained marker for the current epoch
  function automatic entry_t drain_marker();
    entry_t value;
    value = '0;
    value.mark = epoch;
    value.crossing.bin = 20'($urandom);
    value.crossing.drift = 8'($urandom);
    value.crossing.fold = 3'($urandom);
    return value;
  endfunction

  function automatic sort_key_t sort_key(entry_t value);
    return {rank(value), value};
  endfunction

  // Watch the cycle count, the sweep and the slot cadence
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("ERROR watchdog expired at cycle %0d", cycle);
      $display("UNIT FAIL");
      $finish;
    end
    if (rst_n && sweep_busy) begin
      sweep_length <= sweep_length + 1;
      if (slot) begin
        fail("slot during the sweep");
      end
      if (idle) begin
        fail("idle during the sweep");
      end
    end
    if (rst_n && slot) begin
      if (last_slot >= 0 && cycle - last_slot != SLOT_CYCLES) begin
        fail($sformatf("slot after %0d cycles", cycle - last_slot));
      end
      last_slot <= cycle;
      slot_count <= slot_count + 1;
      if (op_valid) begin
        last_operation <= cycle;
      end
    end
    if (rst_n && !sweep_busy && idle != (cycle - last_operation > FLIGHT_CYCLES)) begin
      fail($sformatf("idle is %b %0d cycles after an operation", idle, cycle - last_operation));
    end
  end

  // Reset the heap and wait out the sweep
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    op_valid = 1'b0;
    repeat (3) @(negedge clk);
    sweep_length = 0;
    last_slot = -1;
    last_operation = -100;
    rst_n = 1'b1;
    model_clear();
    @(negedge clk);
    while (sweep_busy) begin
      @(negedge clk);
    end
    if (sweep_length != SWEEP_CYCLES) begin
      fail($sformatf("sweep took %0d cycles", sweep_length));
    end
    $display("cycle %0d: sweep done after %0d cycles", cycle, sweep_length);
  endtask

  // Check the root in the next slot, then issue one operation
  task automatic issue(logic valid, entry_t value, output entry_t seen);
    @(negedge clk);
    while (!slot) begin
      op_valid = 1'($urandom);
      op_entry = entry_t'({$urandom, $urandom});
      @(negedge clk);
    end
    seen = root;
    if (root !== model[0]) begin
      fail($sformatf("root %h, model %h", root, model[0]));
    end
    op_valid = valid;
    op_entry = valid ? value : entry_t'({$urandom, $urandom});
    if (valid) begin
      model_replace(value);
    end
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(negedge clk);
    while (!idle) begin
      waited++;
      @(negedge clk);
    end
    if (waited > FLIGHT_CYCLES + 1) begin
      fail($sformatf("idle came %0d cycles late", waited));
    end
  endtask

  // Run random operations with some empty slots
  task automatic random_phase(int slots);
    entry_t seen;
    for (int i = 0; i < slots; i++) begin
      if ($urandom_range(6) == 0) begin
        issue(1'b0, '0, seen);
      end else begin
        issue(1'b1, random_crossing(1'b1), seen);
      end
      if ((i + 1) % 500 == 0) begin
        $display("cycle %0d: %0d random slots, %0d errors", cycle, i + 1, errors);
      end
    end
  endtask

  // Pop every entry in drain mode and compare against the model
  task automatic drain(string name, output entry_t popped [HEAP_ENTRIES]);
    sort_key_t expected [$];
    sort_key_t actual [$];
    entry_t    seen;
    int        count;

    wait_idle();
    epoch = ~epoch;
    draining = 1'b1;
    for (int i = 0; i < HEAP_ENTRIES; i++) begin
      expected.push_back(sort_key(model[i]));
    end

    count = 0;
    while (count < HEAP_ENTRIES) begin
      if ($urandom_range(9) == 0) begin
        issue(1'b0, '0, seen);
      end else begin
        issue(1'b1, drain_marker(), seen);
        popped[count] = seen;
        actual.push_back(sort_key(seen));
        if (count > 0 && rank(seen) < rank(popped[count - 1])) begin
          fail($sformatf("%s pop %0d ranks below its predecessor", name, count));
        end
        count++;
      end
    end

    expected.sort();
    actual.sort();
    for (int i = 0; i < HEAP_ENTRIES; i++) begin
      if (actual[i] != expected[i]) begin
        fail($sformatf("%s multiset differs at %0d", name, i));
        break;
      end
    end
    $display("cycle %0d: %s popped %0d entries, %0d errors", cycle, name, count, errors);
  endtask

  initial begin
    entry_t first_popped [HEAP_ENTRIES];
    entry_t second_popped [HEAP_ENTRIES];
    entry_t    inserted [$];
    sort_key_t expected [$];
    sort_key_t surfaced [$];
    entry_t seen;
    entry_t value;
    int seed;

    errors = 0;
    cycle = 0;
    last_slot = -1;
    last_operation = -100;
    sweep_length = 0;
    slot_count = 0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_entry = '0;
    draining = 1'b0;
    epoch = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("heap unit bench, seed %0d", seed);

    // Fill with random traffic, then drain everything
    restart();
    random_phase(RANDOM_SLOTS);
    drain("first drain", first_popped);

    // Insert a few crossings among stale markers, then drain again
    wait_idle();
    draining = 1'b0;
    for (int i = 0; i < SECOND_INSERTS; i++) begin
      value = random_crossing(1'b0);
      inserted.push_back(value);
      issue(1'b1, value, seen);
      if ($urandom_range(3) == 0) begin
        issue(1'b0, '0, seen);
      end
    end
    drain("second drain", second_popped);
    for (int i = 0; i < HEAP_ENTRIES - SECOND_INSERTS; i++) begin
      if (rank(second_popped[i]) != '0) begin
        fail($sformatf("second drain pop %0d is not empty", i));
        break;
      end
    end
    for (int i = HEAP_ENTRIES - SECOND_INSERTS; i < HEAP_ENTRIES; i++) begin
      surfaced.push_back({crossing_rank(second_popped[i].crossing), second_popped[i]});
    end
    foreach (inserted[i]) begin
      expected.push_back({crossing_rank(inserted[i].crossing), inserted[i]});
    end
    expected.sort();
    for (int i = 0; i < SECOND_INSERTS; i++) begin
      if (surfaced[i] != expected[i]) begin
        fail($sformatf("second drain crossing %0d out of order or lost", i));
        break;
      end
    end
    $display("cycle %0d: %0d crossings surfaced after the stale markers", cycle, SECOND_INSERTS);

    // Reset with operations in flight and start over
    wait_idle();
    draining = 1'b0;
    for (int i = 0; i < 3; i++) begin
      issue(1'b1, random_crossing(1'b1), seen);
    end
    repeat (4) @(negedge clk);
    restart();
    random_phase(RESTART_SLOTS);
    drain("restart drain", first_popped);

    $display("cycle %0d: %0d slots, %0d errors", cycle, slot_count, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
