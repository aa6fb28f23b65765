// Reset synchronizer and pipeline

module tkx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

  // Assert asynchronously, release after STAGES edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // In test mode the reset port drives the logic directly, so that shifting through these flops cannot clear the chains
  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];

endmodule
