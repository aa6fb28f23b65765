// Scan shift testbench

`timescale 1ns / 1ps

module tkx_scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 40.0;
  localparam int CYCLES = 3 * PHASE;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Run both clocks in phase at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0] state [CHAINS];

  // Step a chain's own xorshift generator
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Zeros, then a single one, then the pseudo-random stream
  function automatic logic next_bit(int chain, int cycle);
    if (cycle < 2 * PHASE) begin
      return cycle == PHASE;
    end
    state[chain] = xorshift(state[chain]);
    return state[chain][31];
  endfunction

  int passed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    // Pulse both resets for three cycles, longer than their 100 ns minimum
    $display("scan shift: resetting in test mode");
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Shift: drive on the falling edge, sample just before the next rising edge
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns", CHAINS, CYCLES, PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle == 0) begin
        $display("scan shift: flushing zeros for %0d cycles", PHASE);
      end else if (cycle == PHASE) begin
        $display("scan shift: walking one marker");
      end else if (cycle == 2 * PHASE) begin
        $display("scan shift: pseudo-random stream for %0d cycles", PHASE);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // Compare every output with its own input, delayed by the chain length
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int marker;
      int mismatches;
      int unknown;
      int first;
      logic inverted;
      logic expected;
      logic observed;
      inverted = chain_inverted(chain);
      length = chain_length(chain);

      // Time the marker
      marker = -1;
      for (int cycle = PHASE; cycle < 2 * PHASE; cycle++) begin
        observed = seen[chain][cycle];
        if (marker < 0 && observed === ~inverted) begin
          marker = cycle - PHASE;
        end
      end

      // Check the whole stream, using the marker's delay when the netlist gave no length
      if (length < 0) begin
        length = marker;
      end
      mismatches = 0;
      unknown = 0;
      first = -1;
      if (length >= 0) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          // Copy the bit first, since Icarus reports every bit-select of an array word as unknown
          expected = sent[chain][cycle - length] ^ inverted;
          observed = seen[chain][cycle];
          if ($isunknown(observed)) begin
            unknown++;
          end else if (observed !== expected) begin
            mismatches++;
          end
          if (first < 0 && observed !== expected) begin
            first = cycle;
          end
        end
      end

      if (chain_length(chain) >= 0 && marker == chain_length(chain) && mismatches == 0 && unknown == 0) begin
        passed++;
        $display("scan shift: chain %0d length %0d marker %0d mismatches 0 unknown 0 first -1 PASS", chain, length,
                 marker);
      end else begin
        $display("scan shift: chain %0d length %0d marker %0d mismatches %0d unknown %0d first %0d FAIL", chain,
                 chain_length(chain), marker, mismatches, unknown, first);
      end
    end
    $display("scan shift: done, %0d of %0d chains passed", passed, CHAINS);
    $finish;
  end

endmodule
