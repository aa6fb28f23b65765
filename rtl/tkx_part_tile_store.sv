// Tile store

module tkx_part_tile_store
  import tkx_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_enable,
  input  logic                           beat_valid,
  input  crossing_t                      beat_crossing,
  input  logic                           beat_close,
  input  logic                           beat_last,
  output logic                           judge,
  output logic                           judge_last,
  output logic                           m_present,
  output crossing_t [TILE_ROWS-1:0]      m_tiles,
  output logic [TILE_ROWS-1:0]           m_valid,
  output crossing_t [TILE_ROWS-1:0]      n_tiles,
  output logic [TILE_ROWS-1:0]           n_valid,
  output logic [2*CROSSING_BITS-1:0]     north_row_out,
  output logic [2*CROSSING_BITS-1:0]     south_row_out,
  output logic [ROW_BITS:0]              middle_count
);

  localparam int COLUMNS = 3;

  crossing_t [TILE_ROWS-1:0] tiles [COLUMNS];
  logic [TILE_ROWS-1:0] tile_valid [COLUMNS];
  logic [COLUMNS-1:0] fresh;
  logic [1:0] open_column;
  logic [1:0] n_column;
  logic [1:0] m_column;
  logic n_present;

  // Locate the beat's tile
  logic [ROW_BITS-1:0] beat_row;
  crossing_t open_tile;
  logic open_tile_valid;
  logic take;

  assign beat_row = ROW_BITS'(beat_crossing.drift[5:0] / 6'(TILE_HEIGHT));
  assign open_tile = tiles[open_column][beat_row];
  assign open_tile_valid = tile_valid[open_column][beat_row] && !fresh[open_column];
  assign take = beat_valid && beat_crossing.power != '0 && (!open_tile_valid || stronger(beat_crossing, open_tile));

  // Write the open column's maximum
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic write;
    logic column_clk;
    crossing_t [TILE_ROWS-1:0] data;

    assign write = take && open_column == 2'(column);

    tkx_clock_gate u_clock_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      data[beat_row] <= beat_crossing;
    end

    assign tiles[column] = data;
  end

  // Merge the beat and rotate the roles on a close
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int column = 0; column < COLUMNS; column++) begin
        tile_valid[column] <= '0;
      end
      fresh <= '1;
      open_column <= 2'd0;
      n_column <= 2'd1;
      m_column <= 2'd2;
      n_present <= 1'b0;
      m_present <= 1'b0;
      judge <= 1'b0;
      judge_last <= 1'b0;
    end else begin
      // Clear a fresh column with its first beat
      if (beat_valid) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          if (fresh[open_column]) begin
            tile_valid[open_column][row] <= take && beat_row == ROW_BITS'(row);
          end else if (take && beat_row == ROW_BITS'(row)) begin
            tile_valid[open_column][row] <= 1'b1;
          end
        end
        fresh[open_column] <= 1'b0;
      end

      // Leave m and n intact for the judgement and mark the new open column instead
      if (beat_close) begin
        open_column <= m_column;
        n_column <= open_column;
        m_column <= n_column;
        fresh[m_column] <= 1'b1;
      end

      // Empty every column lazily for the next segment
      if (beat_last) begin
        fresh <= '1;
      end

      // Track which roles hold columns of the running segment
      if (beat_close) begin
        n_present <= 1'b1;
        m_present <= n_present && !judge_last;
      end else if (judge_last) begin
        n_present <= 1'b0;
        m_present <= 1'b0;
      end

      judge <= beat_close;
      judge_last <= beat_last;
    end
  end

  // Show m and n with empty tiles as zero
  assign m_valid = m_present ? tile_valid[m_column] : '0;
  assign n_valid = n_present ? tile_valid[n_column] : '0;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_view
    assign m_tiles[row] = m_valid[row] ? tiles[m_column][row] : '0;
    assign n_tiles[row] = n_valid[row] ? tiles[n_column][row] : '0;
  end

  // Drive the edge rows to the neighbours
  assign north_row_out = {n_tiles[TILE_ROWS-1], m_tiles[TILE_ROWS-1]};
  assign south_row_out = {n_tiles[0], m_tiles[0]};

  // Count the tiles of column n, which the next close judges as m
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      middle_count <= '0;
    end else begin
      middle_count <= ($bits(middle_count))'($countones(n_valid));
    end
  end

endmodule
