// Heap storage bank for two tree levels

module tkx_heap_bank
  import tkx_pkg::*;
#(
  parameter int WORDS = 64,
  parameter int UPPER_LEVEL = 3,
  parameter int UPPER_READ_PHASE = 2,
  parameter int LOWER_READ_PHASE = 0,
  parameter int UPPER_WRITE_PHASE = 4,
  parameter int LOWER_WRITE_PHASE = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             phase,
  input  logic                   sweep_busy,
  input  logic [8:0]             sweep_address,
  input  logic                   upper_read_active,
  input  logic [UPPER_LEVEL-2:0] upper_read_parent,
  input  logic                   lower_read_active,
  input  logic [UPPER_LEVEL-1:0] lower_read_parent,
  input  logic                   upper_write_valid,
  input  logic [UPPER_LEVEL-1:0] upper_write_index,
  input  entry_t                 upper_write_value,
  input  logic                   lower_write_valid,
  input  logic [UPPER_LEVEL:0]   lower_write_index,
  input  entry_t                 lower_write_value,
  output entry_t                 left_child,
  output entry_t                 right_child
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int LOWER_BASE = 2 ** UPPER_LEVEL;
  localparam int SWEEP_WORDS = 3 * LOWER_BASE;

  logic                    sweep_write;
  logic                    upper_left;
  logic                    upper_right;
  logic                    lower_left;
  logic                    lower_right;
  logic                    upper_write;
  logic                    lower_write;
  logic                    enable;
  logic                    write;
  logic [ADDRESS_BITS-1:0] address;
  entry_t                  write_entry;
  logic [63:0]             read_data;
  logic                    fetch_left;
  logic                    fetch_right;

  // Decode the access slots
  assign sweep_write = sweep_busy & (sweep_address < 9'(SWEEP_WORDS));
  assign upper_left = ~sweep_busy & upper_read_active & (phase == 3'(UPPER_READ_PHASE));
  assign upper_right = ~sweep_busy & upper_read_active & (phase == 3'((UPPER_READ_PHASE + 1) % 6));
  assign lower_left = ~sweep_busy & lower_read_active & (phase == 3'(LOWER_READ_PHASE));
  assign lower_right = ~sweep_busy & lower_read_active & (phase == 3'((LOWER_READ_PHASE + 1) % 6));
  assign upper_write = ~sweep_busy & upper_write_valid & (phase == 3'(UPPER_WRITE_PHASE));
  assign lower_write = ~sweep_busy & lower_write_valid & (phase == 3'(LOWER_WRITE_PHASE));

  assign enable = sweep_write | upper_left | upper_right | lower_left | lower_right | upper_write | lower_write;
  assign write = sweep_write | upper_write | lower_write;

  // Select the address of the one active access
  always_comb begin
    address = '0;
    if (sweep_write) begin
      address = sweep_address[ADDRESS_BITS-1:0];
    end
    if (upper_left | upper_right) begin
      address = ADDRESS_BITS'({upper_read_parent, upper_right});
    end
    if (lower_left | lower_right) begin
      address = ADDRESS_BITS'(LOWER_BASE) + ADDRESS_BITS'({lower_read_parent, lower_right});
    end
    if (upper_write) begin
      address = ADDRESS_BITS'(upper_write_index);
    end
    if (lower_write) begin
      address = ADDRESS_BITS'(LOWER_BASE) + ADDRESS_BITS'(lower_write_index);
    end
  end

  // Select the write data, zero while sweeping
  always_comb begin
    write_entry = '0;
    if (upper_write) begin
      write_entry = upper_write_value;
    end
    if (lower_write) begin
      write_entry = lower_write_value;
    end
  end

  // Instantiate the macro for this depth
  if (WORDS == 64) begin : g_words_64
    tkx_sram_64x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data({16'b0, write_entry}),
      .read_data(read_data)
    );
  end else if (WORDS == 256) begin : g_words_256
    tkx_sram_256x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data({16'b0, write_entry}),
      .read_data(read_data)
    );
  end else begin : g_words_512
    tkx_sram_512x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data({16'b0, write_entry}),
      .read_data(read_data)
    );
  end

  // Track which child the last read fetched
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= 1'b0;
      fetch_right <= 1'b0;
    end else begin
      fetch_left <= upper_left | lower_left;
      fetch_right <= upper_right | lower_right;
    end
  end

  // Register the read data at the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_child <= '0;
      right_child <= '0;
    end else begin
      if (fetch_left) begin
        left_child <= read_data[ENTRY_BITS-1:0];
      end
      if (fetch_right) begin
        right_child <= read_data[ENTRY_BITS-1:0];
      end
    end
  end

endmodule
