// Line and sector match
module l1d_match
  import l1d_pkg::*;
(
  // AG register
  input  logic                                        ag_store,
  input  logic [NUM_LANES-1:0]                        ag_mask,
  input  logic [NUM_LANES-1:0]                        ag_carry,
  input  logic [NUM_LANES-1:0][31:WORD_LSB]           ag_address,

  // Lane fields and match matrices for the held register
  output logic [NUM_LANES-1:0]                        match_column,
  output logic [NUM_LANES-1:0][SET_BITS-1:0]          match_set,
  output logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]      match_tag_low,
  output logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0]    match_word,
  output logic [LANE_PAIRS-1:0]                       match_load,
  output logic [LANE_PAIRS-1:0]                       match_sector,
  output logic [NUM_LANES-1:0]                        match_winner,
  output logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         match_leaders,
  output logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         match_first,
  output logic [NUM_PAIRS-1:0]                        match_first_column,
  output logic [NUM_PAIRS-1:0]                        match_pending,
  output logic [NUM_LANES-1:0]                        match_store_pick,
  output logic [SECTOR_BITS/32-1:0][NUM_LANES-1:0]   match_store_words
);

  localparam int WORDS = SECTOR_BITS / 32;

  logic [NUM_LANES-1:0][LINE_BITS-HIGH_BITS:0] line_key;
  logic [LANE_PAIRS-1:0]                  line_equal;
  logic [LANE_PAIRS-1:0]                  both_active;
  logic [LANE_PAIRS-1:0]                  load_match;
  logic [LANE_PAIRS-1:0]                  sector_match;
  logic [LANE_PAIRS-1:0]                  word_match;
  logic [NUM_LANES-1:0]                   winner;
  logic [NUM_LANES-1:0]                   load_leader;
  logic [NUM_LANES-1:0]                   sector_leader;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]    leaders;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]    first;
  logic [NUM_PAIRS-1:0]                   first_column;
  logic [NUM_PAIRS-1:0]                   pending;
  logic [NUM_LANES-1:0]                   store_pick;
  logic [NUM_LANES-1:0]                   store_served;
  logic [WORDS-1:0][NUM_LANES-1:0]        store_words;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]    pair_lanes;
  logic [NUM_LANES-1:0]                   column;
  logic [NUM_LANES-1:0][SET_BITS-1:0]     set;
  logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0] tag_low;
  logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0] word;

  // Bit of lanes low < high in the triangular matrices
  function automatic int pair_index(input int low, input int high);
    return low * (2 * NUM_LANES - low - 1) / 2 + high - low - 1;
  endfunction

  // Lowest set bit, with a logarithmic prefix OR
  function automatic logic [NUM_LANES-1:0] lowest_lane(input logic [NUM_LANES-1:0] lanes);
    logic [NUM_LANES-1:0] below;
    below = lanes << 1;
    for (int shift = 1; shift < NUM_LANES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return lanes & ~below;
  endfunction

  // Row of a triangular matrix, lanes that match the picked one
  function automatic logic [NUM_LANES-1:0] match_row(
    input logic [NUM_LANES-1:0]  pick,
    input logic [LANE_PAIRS-1:0] matrix
  );
    logic [NUM_LANES-1:0] row;
    row = pick;
    for (int low = 0; low < NUM_LANES; low++) begin
      for (int high = low + 1; high < NUM_LANES; high++) begin
        row[high] = row[high] | (pick[low] & matrix[pair_index(low, high)]);
        row[low] = row[low] | (pick[high] & matrix[pair_index(low, high)]);
      end
    end
    return row;
  endfunction

  // Split each lane address into its fields
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign line_key[lane] = {ag_carry[lane], ag_address[lane][31:PAIR_LSB]};
    assign column[lane] = ag_address[lane][COLUMN_BIT];
    assign set[lane] = ag_address[lane][TAG_LSB-1:SET_LSB];
    assign tag_low[lane] = ag_address[lane][31:TAG_LSB];
    assign word[lane] = ag_address[lane][PAIR_LSB-1:WORD_LSB];

    for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
      assign pair_lanes[pair][lane] = ag_address[lane][COLUMN_BIT-1:PAIR_LSB] == pair;
    end
  end

  // Compare every pair of active lanes, line by carry and address bits 31:7
  // Inactive lanes match nothing, so that a matrix row is exactly the set of
  // lanes that SEL serves together and the loop needs no mask after the row.
  for (genvar low = 0; low < NUM_LANES; low++) begin : g_low
    for (genvar high = low + 1; high < NUM_LANES; high++) begin : g_high
      localparam int INDEX = pair_index(low, high);

      assign line_equal[INDEX] = line_key[low] == line_key[high];
      assign load_match[INDEX] = line_equal[INDEX] && both_active[INDEX] && (low / LANES == high / LANES);
      assign sector_match[INDEX] = line_equal[INDEX] && both_active[INDEX] && word[low][4:3] == word[high][4:3];
      assign word_match[INDEX] = sector_match[INDEX] && word[low][2:0] == word[high][2:0];
      assign both_active[INDEX] = ag_mask[low] && ag_mask[high];
    end
  end

  // Mark the lane whose data a store writes, the highest on each word
  for (genvar low = 0; low < NUM_LANES; low++) begin : g_winner
    logic [NUM_LANES-1:0] overwritten;

    for (genvar high = 0; high < NUM_LANES; high++) begin : g_high
      if (high > low) begin : g_above
        assign overwritten[high] = word_match[pair_index(low, high)];
      end else begin : g_below
        assign overwritten[high] = 1'b0;
      end
    end

    assign winner[low] = overwritten == '0;
  end

  // Mark the lowest active lane of each line and of each sector
  for (genvar high = 0; high < NUM_LANES; high++) begin : g_leader
    logic [NUM_LANES-1:0] load_below;
    logic [NUM_LANES-1:0] sector_below;

    for (genvar low = 0; low < NUM_LANES; low++) begin : g_low
      if (low < high) begin : g_lower
        assign load_below[low] = load_match[pair_index(low, high)];
        assign sector_below[low] = sector_match[pair_index(low, high)];
      end else begin : g_upper
        assign load_below[low] = 1'b0;
        assign sector_below[low] = 1'b0;
      end
    end

    assign load_leader[high] = ag_mask[high] && load_below == '0;
    assign sector_leader[high] = ag_mask[high] && sector_below == '0;
  end

  // Split the leaders of the instruction's kind by pair
  // SEL keeps only these lanes in its loop. A store serves one sector at a
  // time, so its classes are the sector-match ones.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_leaders
    assign leaders[pair] = (ag_store ? sector_leader : load_leader) & pair_lanes[pair];
  end

  // Find the first leader of each pair, the pair's lowest active lane
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_first
    assign first[pair] = lowest_lane(ag_mask & pair_lanes[pair]);
    assign first_column[pair] = (first[pair] & column) != '0;
    assign pending[pair] = (ag_mask & pair_lanes[pair]) != '0;
  end

  // Pick a store's first sector, from its lowest active lane
  // SEL then serves one sector per cycle from registers, and prepares the next
  // one beside the issue.
  assign store_pick = ag_store ? lowest_lane(ag_mask) : '0;
  assign store_served = match_row(store_pick, sector_match);

  // Choose the lane that writes each word of that sector
  // SEL then builds the store data with one AND-OR per bit from registers.
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign store_words[index][lane] = store_served[lane] && winner[lane] && word[lane][2:0] == 3'(index);
    end
  end

  // Drive the held register's inputs
  assign match_column = column;
  assign match_set = set;
  assign match_tag_low = tag_low;
  assign match_word = word;
  assign match_load = load_match;
  assign match_sector = sector_match;
  assign match_winner = winner;
  assign match_leaders = leaders;
  assign match_first = first;
  assign match_first_column = first_column;
  assign match_pending = pending;
  assign match_store_pick = store_pick;
  assign match_store_words = store_words;

endmodule
