// Delaine-TKX shared definitions

package tkx_pkg;

  // Sizing
  localparam int TILE_ROWS = 4;
  localparam int TILE_HEIGHT = 64 / TILE_ROWS;
  localparam int ROW_BITS = $clog2(TILE_ROWS);
  localparam int SLOTS = 3;
  localparam int HEAP_ENTRIES = 511;

  // Lane fields
  localparam int LANE_BITS = 48;
  localparam int CROSSING_BITS = 47;
  localparam int POWER_BITS = 16;
  localparam int BIN_BITS = 20;
  localparam int DRIFT_BITS = 8;
  localparam int FOLD_BITS = 3;

  // Window half-widths
  localparam int WINDOW_BINS = 48;

  typedef struct packed {
    logic [POWER_BITS-1:0] power;
    logic [BIN_BITS-1:0]   bin;
    logic [DRIFT_BITS-1:0] drift;
    logic [FOLD_BITS-1:0]  fold;
  } crossing_t;

  // Heap entry: the mark bit sits above the crossing
  typedef struct packed {
    logic      mark;
    crossing_t crossing;
  } entry_t;

  localparam int ENTRY_BITS = 48;
  localparam int RANK_BITS = 48;

  function automatic logic [RANK_BITS-1:0] crossing_rank(crossing_t value);
    if (value.power == '0) begin
      crossing_rank = '0;
    end else begin
      crossing_rank = {1'b0, value.power, ~value.bin, ~value.drift, ~value.fold};
    end
  endfunction

  // Entries drained in the running drain rank above every crossing
  function automatic logic [RANK_BITS-1:0] entry_rank(entry_t value, logic draining, logic epoch);
    if (draining && value.crossing.power == '0 && value.mark == epoch) begin
      entry_rank = '1;
    end else begin
      entry_rank = crossing_rank(value.crossing);
    end
  endfunction

  function automatic logic stronger(crossing_t a, crossing_t b);
    stronger = crossing_rank(a) > crossing_rank(b);
  endfunction

  // Half-open windows intersect when bins differ by less than 48 and rows by less than one tile height
  function automatic logic windows_intersect(crossing_t a, crossing_t b);
    logic [BIN_BITS-1:0] bin_gap;
    logic [DRIFT_BITS-1:0] drift_gap;
    bin_gap = (a.bin > b.bin) ? a.bin - b.bin : b.bin - a.bin;
    drift_gap = (a.drift > b.drift) ? a.drift - b.drift : b.drift - a.drift;
    windows_intersect = (bin_gap < BIN_BITS'(WINDOW_BINS)) && (drift_gap < DRIFT_BITS'(TILE_HEIGHT));
  endfunction

  // True when b is a crossing that suppresses a
  function automatic logic suppresses(crossing_t a, crossing_t b);
    suppresses = (a.power != '0) && (b.power != '0) && stronger(b, a) && windows_intersect(a, b);
  endfunction

endpackage
