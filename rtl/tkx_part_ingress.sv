// Partition ingress register

module tkx_part_ingress
  import tkx_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     in_valid,
  input  logic [CROSSING_BITS-1:0] in_data,
  input  logic                     in_close,
  input  logic                     in_last,
  output logic                     beat_valid,
  output crossing_t                beat_crossing,
  output logic                     beat_close,
  output logic                     beat_last
);

  // Register the beat flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_close <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_close <= in_valid && (in_close || in_last);
      beat_last <= in_valid && in_last;
    end
  end

  // Register the crossing
  always_ff @(posedge clk) begin
    beat_crossing <= crossing_t'(in_data);
  end

endmodule
