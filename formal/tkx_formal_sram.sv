// Single-port SRAM model for proofs

module tkx_formal_sram #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data
);

  logic [ADDRESS_BITS-1:0] tracked_address;
  logic [WIDTH-1:0]        tracked_word;

  // Leave it undriven, so reads of untracked words return any value
  logic [WIDTH-1:0]        other_word;

  // Store one word only, at an address the solver picks at start
  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
  end

  always_ff @(posedge clk) begin
    if (enable && write && address == tracked_address) begin
      tracked_word <= write_data;
    end
  end

  // Read like the kit model, writes win over reads
  always_ff @(posedge clk) begin
    if (enable && write) begin
      if (read) begin
        read_data <= write_data;
      end
    end else if (enable && read) begin
      read_data <= (address == tracked_address) ? tracked_word : other_word;
    end
  end

endmodule
