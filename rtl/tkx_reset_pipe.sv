// One-stage reset pipeline

module tkx_reset_pipe (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : stage;

endmodule
