// Split counter unit testbench

module tkx_counter_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load_one = 1'b0;
  logic load_three = 1'b0;
  logic [31:0] load_value = '0;
  logic step_one = 1'b0;
  logic [2:0] step_three = '0;
  logic [31:0] count_one;
  logic [31:0] count_three;
  logic [31:0] expected_one = '0;
  logic [31:0] expected_three = '0;
  int errors = 0;
  int wraps = 0;

  tkx_counter u_one (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_one),
    .load_value(load_value),
    .step(step_one),
    .count(count_one)
  );

  tkx_counter #(.STEP_BITS(3)) u_three (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_three),
    .load_value(load_value),
    .step(step_three),
    .count(count_three)
  );

  always #4.237ns clk = ~clk;

  // Pick a load value near a carry of either half
  function automatic logic [31:0] near_carry();
    case ($urandom_range(3))
      0: return 32'h0000_FFF0 + 32'($urandom_range(15));
      1: return 32'hFFFF_FFE0 + 32'($urandom_range(31));
      2: return {16'($urandom), 16'hFFF8};
      default: return $urandom;
    endcase
  endfunction

  initial begin
    $display("counter unit: %0d cycles of random steps and loads", CYCLES);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next cycle's inputs
      @(negedge clk);
      if (count_one !== expected_one) begin
        errors++;
        if (errors <= 10) $display("counter unit: step 1 count %h, expected %h at cycle %0d", count_one, expected_one, cycle);
      end
      if (count_three !== expected_three) begin
        errors++;
        if (errors <= 10) $display("counter unit: step 3 count %h, expected %h at cycle %0d", count_three, expected_three, cycle);
      end
      load_value = near_carry();
      load_one = $urandom_range(999) < 2;
      load_three = $urandom_range(999) < 2;
      step_one = $urandom_range(3) != 0;
      step_three = 3'($urandom_range(7));

      // Step the references on the coming edge
      @(posedge clk);
      if (expected_one[15:0] == 16'hFFFF && step_one && !load_one) wraps++;
      expected_one = load_one ? load_value : expected_one + 32'(step_one);
      expected_three = load_three ? load_value : expected_three + 32'(step_three);
    end

    $display("counter unit: %0d carries into the upper half of the single-step counter", wraps);
    if (wraps < 100) begin
      $display("counter unit: too few carries to test the upper half");
      errors++;
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
