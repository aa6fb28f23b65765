// East aligner

module tkx_east_aligner
  import tkx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0]                    surv_valid,
  input  logic [3:0][CROSSING_BITS-1:0] surv_data,
  input  logic [3:0]                    surv_more,
  input  logic [3:0]                    surv_final,
  output logic                          ctl_advance,
  output logic                          ctl_column_done,

  output logic                   east_valid,
  output logic [4*LANE_BITS-1:0] east_data,
  output logic                   east_last,
  input  logic                   east_ready
);

  localparam int BEAT_BITS = 4 * LANE_BITS + 1;

  logic column_done;
  logic [BEAT_BITS-1:0] beat;
  logic push;
  logic pop;

  logic head_valid_q;
  logic [BEAT_BITS-1:0] head_q;
  logic spare_valid_q;
  logic [BEAT_BITS-1:0] spare_q;
  logic can_take_q;

  logic head_valid_next;
  logic [BEAT_BITS-1:0] head_next;
  logic spare_valid_next;
  logic [BEAT_BITS-1:0] spare_next;

  // Form the beat from the four tokens
  assign column_done = ~(|surv_more);

  always_comb begin
    beat[BEAT_BITS-1] = column_done & surv_final[0];
    for (int p = 0; p < 4; p++) begin
      beat[LANE_BITS*p +: LANE_BITS] = {surv_data[p], column_done};
    end
  end

  // Advance every partition together when the skid buffer has room
  assign ctl_advance = (&surv_valid) & can_take_q;
  assign ctl_column_done = column_done;

  assign push = ctl_advance;
  assign pop = head_valid_q & east_ready;

  // Move the two-entry skid buffer
  always_comb begin
    head_valid_next = head_valid_q;
    head_next = head_q;
    spare_valid_next = spare_valid_q;
    spare_next = spare_q;
    if (pop) begin
      head_valid_next = spare_valid_q;
      head_next = spare_q;
      spare_valid_next = 1'b0;
    end
    if (push) begin
      if (!head_valid_next) begin
        head_valid_next = 1'b1;
        head_next = beat;
      end else begin
        spare_valid_next = 1'b1;
        spare_next = beat;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
      spare_valid_q <= 1'b0;
      spare_q <= '0;
      can_take_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      head_q <= head_next;
      spare_valid_q <= spare_valid_next;
      spare_q <= spare_next;
      can_take_q <= ~spare_valid_next;
    end
  end

  assign east_valid = head_valid_q;
  assign east_data = head_q[4*LANE_BITS-1:0];
  assign east_last = head_q[BEAT_BITS-1];

  // Check the buffer and the final flags outside reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !(head_valid_q && spare_valid_q && !pop))
        else $error("tkx_east_aligner: skid buffer overflow");
      assert (!ctl_advance || surv_final == 4'b0000 || surv_final == 4'b1111)
        else $error("tkx_east_aligner: partitions disagree on the final column (%b)", surv_final);
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
