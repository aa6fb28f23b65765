// Split event counter

module tkx_counter #(
  parameter int WIDTH = 32,
  parameter int LOW_BITS = 16,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load,
  input  logic [WIDTH-1:0]     load_value,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     count
);

  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  logic [LOW_BITS-1:0] low_q;
  logic [HIGH_BITS-1:0] high_q;
  logic carry_q;
  logic [LOW_BITS:0] low_sum;

  // Carry into the upper half a cycle late, so that no path runs the whole width. The count adds the
  // waiting carry back, so it is exact in every cycle.
  assign low_sum = {1'b0, low_q} + (LOW_BITS + 1)'(step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
    end else if (load) begin
      low_q <= load_value[LOW_BITS-1:0];
      high_q <= load_value[WIDTH-1:LOW_BITS];
      carry_q <= 1'b0;
    end else begin
      low_q <= low_sum[LOW_BITS-1:0];
      high_q <= high_q + HIGH_BITS'(carry_q);
      carry_q <= low_sum[LOW_BITS];
    end
  end

  assign count = {high_q + HIGH_BITS'(carry_q), low_q};

endmodule
