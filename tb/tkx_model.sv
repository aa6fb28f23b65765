// Delaine-TKX reference model

package tkx_model;

  import tkx_pkg::TILE_ROWS;

  localparam int PARTITIONS = 4;
  localparam int GRID_ROWS = PARTITIONS * TILE_ROWS;
  localparam int TILE_HEIGHT = 64 / TILE_ROWS;
  localparam int BIN_SPAN = 48;
  localparam int RESULT_COUNT = 511;
  localparam int MERGE_COUNT = PARTITIONS * RESULT_COUNT;

  // Drain bound: the fixed part of a balanced drain (3,174 - 6 * 511) and one heap slot per entry
  localparam int DRAIN_FIXED_CYCLES = 108;
  localparam int DRAIN_SLOT_CYCLES = 6;

  // Crossing without the close bit: power 46:31, bin 30:11, drift 10:3, fold 2:0
  typedef logic [46:0] crossing_t;
  typedef logic [191:0] beat_t;

  typedef struct {
    beat_t   data;
    bit      last;
    longint  close_edge;
    int      column;
    bit      final_column;
    bit      follows_column;
    bit      first_beat;
  } east_beat_t;

  // Field access
  function automatic logic [15:0] power_of(crossing_t value);
    return value[46:31];
  endfunction

  function automatic logic [19:0] bin_of(crossing_t value);
    return value[30:11];
  endfunction

  function automatic logic [7:0] drift_of(crossing_t value);
    return value[10:3];
  endfunction

  function automatic logic [2:0] fold_of(crossing_t value);
    return value[2:0];
  endfunction

  function automatic crossing_t make_crossing(logic [15:0] power, logic [19:0] bin, logic [7:0] drift,
                                              logic [2:0] fold);
    return {power, bin, drift, fold};
  endfunction

  function automatic logic [47:0] make_lane(crossing_t value, bit close);
    return {value, close};
  endfunction

  function automatic crossing_t lane_crossing(beat_t data, int lane);
    return data[48*lane+1 +: 47];
  endfunction

  // Strength order
  function automatic logic [46:0] rank_of(crossing_t value);
    if (power_of(value) == '0) return '0;
    return {power_of(value), ~bin_of(value), ~drift_of(value), ~fold_of(value)};
  endfunction

  function automatic crossing_t crossing_of_rank(logic [46:0] rank);
    if (rank[46:31] == '0) return '0;
    return {rank[46:31], ~rank[30:0]};
  endfunction

  function automatic bit stronger(crossing_t a, crossing_t b);
    return rank_of(a) > rank_of(b);
  endfunction

  // Half-open windows meet when both gaps are below the window size
  function automatic bit windows_meet(crossing_t a, crossing_t b);
    int bin_gap;
    int drift_gap;
    bin_gap = int'(bin_of(a)) - int'(bin_of(b));
    drift_gap = int'(drift_of(a)) - int'(drift_of(b));
    if (bin_gap < 0) bin_gap = -bin_gap;
    if (drift_gap < 0) drift_gap = -drift_gap;
    return bin_gap < BIN_SPAN && drift_gap < TILE_HEIGHT;
  endfunction

  function automatic bit suppresses(crossing_t victim, crossing_t other);
    return power_of(victim) != '0 && power_of(other) != '0 && stronger(other, victim) &&
           windows_meet(victim, other);
  endfunction

  // Register images of a result
  function automatic logic [31:0] result_word(crossing_t value, int word);
    if (word == 0) return {power_of(value), drift_of(value), 5'b0, fold_of(value)};
    return {12'b0, bin_of(value)};
  endfunction

  // Results of one segment
  class tkx_segment;
    int unsigned number;
    tkx_segment  earlier;
    crossing_t   merged[MERGE_COUNT];
    crossing_t   ring[RESULT_COUNT];
    int          survivors[PARTITIONS];

    function crossing_t result(int n);
      return ring[RESULT_COUNT - 1 - n];
    endfunction

    // Any value the ring can hold at a position while this segment merges
    function bit merge_candidate(int position, crossing_t value);
      for (int pass = 0; pass < PARTITIONS; pass++) begin
        if (merged[position + pass * RESULT_COUNT] == value) return 1;
      end
      return 0;
    endfunction

    function int count_nonempty();
      int count = 0;
      foreach (ring[p]) if (power_of(ring[p]) != '0) count++;
      return count;
    endfunction

    // Entries of partition k's heap when the drain starts: every survivor offered to it is a crossing and
    // beats an empty entry at the root, so the heap holds min(survivors, 511) crossings and the rest empty
    function int nonempty_entries(int k);
      return survivors[k] < RESULT_COUNT ? survivors[k] : RESULT_COUNT;
    endfunction

    function int empty_entries(int k);
      return RESULT_COUNT - nonempty_entries(k);
    endfunction

    // DRAIN_CYCLES <= 108 + 6 * (max_k e_k + sum_k n_k): the empty entries of all partitions leave together,
    // the crossings at worst one partition at a time
    // (Verilator 5.046 miscompiles this loop when it also calls empty_entries, so the count is taken once.)
    function int drain_bound();
      int most_empty;
      int crossings;
      most_empty = 0;
      crossings = 0;
      for (int k = 0; k < PARTITIONS; k++) begin
        int entries;
        entries = nonempty_entries(k);
        crossings = crossings + entries;
        if (RESULT_COUNT - entries > most_empty) most_empty = RESULT_COUNT - entries;
      end
      return DRAIN_FIXED_CYCLES + DRAIN_SLOT_CYCLES * (most_empty + crossings);
    endfunction

    function string heap_text();
      return $sformatf("empty entries %0d %0d %0d %0d, crossings %0d %0d %0d %0d", empty_entries(0), empty_entries(1),
                       empty_entries(2), empty_entries(3), nonempty_entries(0), nonempty_entries(1),
                       nonempty_entries(2), nonempty_entries(3));
    endfunction
  endclass

  class tkx_reference;
    crossing_t open_column[GRID_ROWS];
    crossing_t middle_column[GRID_ROWS];
    crossing_t left_column[GRID_ROWS];
    int        closes;
    int        columns;

    logic [46:0] survivor_ranks[PARTITIONS][$];
    crossing_t   segment_survivors[$];
    crossing_t   segment_suppressed[$];

    east_beat_t  east_queue[$];
    tkx_segment  pending[$];
    tkx_segment  last_segment;

    int unsigned dropped_lanes;
    int unsigned segments;
    int unsigned inserts[PARTITIONS];
    int unsigned accepted_beats;
    int unsigned accepted_closes;
    bit          close_mismatch;
    bit          last_without_close;
    bit          lane_dropped;

    function new();
      reset();
    endfunction

    // Return to the core reset state
    function void reset();
      clear_columns();
      columns = 0;
      foreach (survivor_ranks[k]) survivor_ranks[k].delete();
      segment_survivors.delete();
      segment_suppressed.delete();
      east_queue.delete();
      pending.delete();
      last_segment = null;
      dropped_lanes = 0;
      segments = 0;
      foreach (inserts[k]) inserts[k] = 0;
      accepted_beats = 0;
      accepted_closes = 0;
      clear_sticky();
    endfunction

    function void clear_columns();
      foreach (open_column[g]) begin
        open_column[g] = '0;
        middle_column[g] = '0;
        left_column[g] = '0;
      end
      closes = 0;
    endfunction

    function void clear_sticky();
      close_mismatch = 0;
      last_without_close = 0;
      lane_dropped = 0;
    endfunction

    function logic [2:0] sticky();
      return {lane_dropped, last_without_close, close_mismatch};
    endfunction

    // Take one accepted west beat
    function void accept(beat_t data, bit last, longint edge_number);
      bit close;
      crossing_t empty[GRID_ROWS];
      bit judged_middle;

      accepted_beats++;
      close = data[0] | last;
      for (int k = 1; k < PARTITIONS; k++) begin
        if (data[48*k] != data[0]) close_mismatch = 1;
      end
      if (last && !data[0]) last_without_close = 1;

      // Update tile maxima of the open column
      for (int k = 0; k < PARTITIONS; k++) begin
        crossing_t value = lane_crossing(data, k);
        int row;
        if (power_of(value) == '0) continue;
        if (int'(drift_of(value) >> 6) != k) begin
          dropped_lanes++;
          lane_dropped = 1;
          continue;
        end
        row = k * TILE_ROWS + int'(drift_of(value) & 8'h3f) / TILE_HEIGHT;
        if (stronger(value, open_column[row])) open_column[row] = value;
      end

      if (!close) return;
      accepted_closes++;

      // Judge the middle column against both sides
      judged_middle = closes > 0;
      if (judged_middle) judge(middle_column, left_column, open_column, edge_number, 0, 0);
      left_column = middle_column;
      middle_column = open_column;
      foreach (open_column[g]) open_column[g] = '0;
      closes++;

      // Virtual close of the final column at west_last
      if (last) begin
        foreach (empty[g]) empty[g] = '0;
        judge(middle_column, left_column, empty, edge_number, 1, judged_middle);
        finish_segment();
        clear_columns();
      end
    endfunction

    function void judge(crossing_t column[GRID_ROWS], crossing_t left[GRID_ROWS], crossing_t right[GRID_ROWS],
                        longint edge_number, bit final_column, bit follows_column);
      crossing_t kept[PARTITIONS][$];
      int beats;
      beats = 1;
      for (int g = 0; g < GRID_ROWS; g++) begin
        bit suppressed = 0;
        if (power_of(column[g]) == '0) continue;
        for (int other = g - 1; other <= g + 1; other++) begin
          if (other < 0 || other >= GRID_ROWS) continue;
          if (suppresses(column[g], left[other]) || suppresses(column[g], right[other])) suppressed = 1;
          if (other != g && suppresses(column[g], column[other])) suppressed = 1;
        end
        if (suppressed) begin
          segment_suppressed.push_back(column[g]);
        end else begin
          kept[g / TILE_ROWS].push_back(column[g]);
          segment_survivors.push_back(column[g]);
        end
      end

      for (int k = 0; k < PARTITIONS; k++) begin
        if (kept[k].size() > beats) beats = kept[k].size();
        foreach (kept[k][i]) survivor_ranks[k].push_back(rank_of(kept[k][i]));
        inserts[k] += kept[k].size();
      end

      // Aligned east beats, close bits on the last one
      for (int i = 0; i < beats; i++) begin
        east_beat_t beat;
        bit final_beat = i == beats - 1;
        beat.data = '0;
        for (int k = 0; k < PARTITIONS; k++) begin
          crossing_t value = i < kept[k].size() ? kept[k][i] : '0;
          beat.data[48*k +: 48] = make_lane(value, final_beat);
        end
        beat.last = final_column && final_beat;
        beat.close_edge = edge_number;
        beat.column = columns;
        beat.final_column = final_column;
        beat.follows_column = follows_column;
        beat.first_beat = i == 0;
        east_queue.push_back(beat);
      end
      columns++;
    endfunction

    // Best entries of every heap, merged in ascending order
    function void finish_segment();
      tkx_segment segment = new;
      logic [46:0] ranks[$];
      for (int k = 0; k < PARTITIONS; k++) begin
        survivor_ranks[k].rsort();
        segment.survivors[k] = survivor_ranks[k].size();
        for (int i = 0; i < RESULT_COUNT; i++) begin
          ranks.push_back(i < survivor_ranks[k].size() ? survivor_ranks[k][i] : '0);
        end
        survivor_ranks[k].delete();
      end
      ranks.sort();
      foreach (ranks[i]) segment.merged[i] = crossing_of_rank(ranks[i]);
      foreach (segment.ring[p]) segment.ring[p] = segment.merged[MERGE_COUNT - RESULT_COUNT + p];
      segments++;
      segment.number = segments;
      segment.earlier = last_segment;
      pending.push_back(segment);
      last_segment = segment;
    endfunction

    // Outcome of one crossing in the running or last segment
    function bit survived(crossing_t value);
      foreach (segment_survivors[i]) if (segment_survivors[i] == value) return 1;
      return 0;
    endfunction

    function bit was_suppressed(crossing_t value);
      foreach (segment_suppressed[i]) if (segment_suppressed[i] == value) return 1;
      return 0;
    endfunction

    function void forget_outcomes();
      segment_survivors.delete();
      segment_suppressed.delete();
    endfunction
  endclass

endpackage
