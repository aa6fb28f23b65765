// Segment end since reset

module tkx_segment_seen_formal (
  input  logic clk,
  input  logic rst_n,
  input  logic segment_end,
  output logic started,
  output logic segment_seen
);

  logic started_q = 1'b0;

  // Hold reset until the first clock edge
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // Note a segment end taken since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_seen <= 1'b0;
    end else if (segment_end) begin
      segment_seen <= 1'b1;
    end
  end

  assign started = started_q;

endmodule
