// Window tests of columns m and n

module tkx_part_judgement
  import tkx_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       judge,
  input  crossing_t [TILE_ROWS-1:0]  m_tiles,
  input  crossing_t [TILE_ROWS-1:0]  n_tiles,
  input  logic [2*CROSSING_BITS-1:0] north_row_in,
  input  logic [2*CROSSING_BITS-1:0] south_row_in,
  output logic [TILE_ROWS-1:0]       m_suppressed,
  output logic [TILE_ROWS-1:0]       n_suppressed
);

  // Extend both columns by the neighbours' edge rows
  crossing_t [TILE_ROWS+1:0] m_extended;
  crossing_t [TILE_ROWS+1:0] n_extended;

  assign m_extended = {crossing_t'(north_row_in[CROSSING_BITS-1:0]), m_tiles, crossing_t'(south_row_in[CROSSING_BITS-1:0])};
  assign n_extended = {crossing_t'(north_row_in[2*CROSSING_BITS-1:CROSSING_BITS]), n_tiles, crossing_t'(south_row_in[2*CROSSING_BITS-1:CROSSING_BITS])};

  // Pairs of m with n in rows r-1 to r+1, one-sided where n is a neighbour's tile
  logic [TILE_ROWS-1:0][2:0] m_by_n;
  logic [TILE_ROWS-1:0][2:0] n_by_m;
  logic [TILE_ROWS-1:0] n_by_lower;
  logic [TILE_ROWS-1:0] n_by_upper;
  logic [5:0] neighbour_lost;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_m_pairs
    for (genvar offset = 0; offset < 3; offset++) begin : gen_offset
      if (row + offset == 0) begin : gen_south
        tkx_part_pair_test u_pair (
          .a(m_tiles[row]),
          .b(n_extended[row+offset]),
          .a_lost(m_by_n[row][offset]),
          .b_lost(neighbour_lost[0])
        );
      end else if (row + offset == TILE_ROWS + 1) begin : gen_north
        tkx_part_pair_test u_pair (
          .a(m_tiles[row]),
          .b(n_extended[row+offset]),
          .a_lost(m_by_n[row][offset]),
          .b_lost(neighbour_lost[1])
        );
      end else begin : gen_inner
        tkx_part_pair_test u_pair (
          .a(m_tiles[row]),
          .b(n_extended[row+offset]),
          .a_lost(m_by_n[row][offset]),
          .b_lost(n_by_m[row+offset-1][offset])
        );
      end
    end
  end

  // Edge rows of n against the neighbours' m
  tkx_part_pair_test u_south_m (
    .a(n_tiles[0]),
    .b(m_extended[0]),
    .a_lost(n_by_m[0][2]),
    .b_lost(neighbour_lost[2])
  );

  tkx_part_pair_test u_north_m (
    .a(n_tiles[TILE_ROWS-1]),
    .b(m_extended[TILE_ROWS+1]),
    .a_lost(n_by_m[TILE_ROWS-1][0]),
    .b_lost(neighbour_lost[3])
  );

  // Pairs of n one row apart
  for (genvar row = 0; row < TILE_ROWS - 1; row++) begin : gen_n_pairs
    tkx_part_pair_test u_pair (
      .a(n_tiles[row]),
      .b(n_tiles[row+1]),
      .a_lost(n_by_upper[row]),
      .b_lost(n_by_lower[row+1])
    );
  end

  tkx_part_pair_test u_south_n (
    .a(n_tiles[0]),
    .b(n_extended[0]),
    .a_lost(n_by_lower[0]),
    .b_lost(neighbour_lost[4])
  );

  tkx_part_pair_test u_north_n (
    .a(n_tiles[TILE_ROWS-1]),
    .b(n_extended[TILE_ROWS+1]),
    .a_lost(n_by_upper[TILE_ROWS-1]),
    .b_lost(neighbour_lost[5])
  );

  // Leave the neighbours' own losses to the neighbours
  logic unused;

  assign unused = ^neighbour_lost;

  // Collect the suppressions of each tile
  logic [TILE_ROWS-1:0] m_lost;
  logic [TILE_ROWS-1:0] n_lost;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_lost
    assign m_lost[row] = |m_by_n[row];
    assign n_lost[row] = |n_by_m[row] || n_by_lower[row] || n_by_upper[row];
  end

  // Register the results of a judgement
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_suppressed <= '0;
      n_suppressed <= '0;
    end else if (judge) begin
      m_suppressed <= m_lost;
      n_suppressed <= n_lost;
    end
  end

endmodule
