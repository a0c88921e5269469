// Lookup select and bank issue
module l1d_select
  import l1d_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                credit_rst,
  input  logic                                                test_mode,

  // AG register and the line-match stage
  input  logic                                                stall,
  input  logic                                                ag_valid,
  input  logic                                                ag_store,
  input  logic [ID_BITS-1:0]                                  ag_id,
  input  logic [NUM_LANES*32-1:0]                             ag_data,
  input  logic [HIGH_BITS-1:0]                                ag_high,
  input  logic [HIGH_BITS-1:0]                                ag_high_next,
  input  logic [NUM_LANES-1:0]                                ag_carry,
  input  logic [NUM_LANES-1:0]                                match_column,
  input  logic [NUM_LANES-1:0][SET_BITS-1:0]                  match_set,
  input  logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]              match_tag_low,
  input  logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0]            match_word,
  input  logic [LANE_PAIRS-1:0]                               match_load,
  input  logic [LANE_PAIRS-1:0]                               match_sector,
  input  logic [NUM_LANES-1:0]                                match_winner,
  input  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]                 match_leaders,
  input  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]                 match_first,
  input  logic [NUM_PAIRS-1:0]                                match_first_column,
  input  logic [NUM_PAIRS-1:0]                                match_pending,
  input  logic [NUM_LANES-1:0]                                match_store_pick,
  input  logic [SECTOR_BITS/32-1:0][NUM_LANES-1:0]            match_store_words,
  output logic                                                stall_next,

  // Credit answers straight from the partitions' TC registers
  input  logic [NUM_BANKS-1:0]                                entry_answer,
  input  logic [NUM_BANKS-1:0]                                record_answer,

  // Miss flags from the capture registers
  input  logic [NUM_BANKS-1:0]                                miss_return,

  // Request queue and store data buffer, from the link's registers
  input  logic                                                queue_popped,
  input  logic                                                store_slot_freed,

  // Hold buffer room, without and with a fill reserved in this cycle
  input  logic [1:0]                                          hold_room,
  input  logic                                                drain_request,

  // Fill head in the link, and the landing register's row copies
  input  logic                                                fill_head_valid,
  input  logic [2:0]                                          fill_head_bank,
  input  logic [NUM_PAIRS-1:0][1:0]                           fill_row_entry,
  input  logic [NUM_PAIRS-1:0][1:0]                           fill_row_sector,
  input  logic [NUM_PAIRS-1:0][SECTOR_BITS-1:0]               fill_row_data,

  // Invalidate command
  input  logic                                                invalidate_pending,
  output logic                                                invalidate_issued,

  // Port registers, driving each bank's requests
  output logic [NUM_BANKS-1:0]                                issue_valid,
  output logic [NUM_BANKS-1:0][1:0]                           issue_op,
  output logic [NUM_BANKS-1:0][ID_BITS-1:0]                   issue_id,
  output logic [NUM_BANKS-1:0][SET_BITS-1:0]                  issue_set,
  output logic [NUM_BANKS-1:0][TAG_BITS-1:0]                  issue_tag,
  output logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]               issue_sectors,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0]                 issue_lanes,
  output logic [NUM_BANKS-1:0][NUM_LANES*LANE_WORD_BITS-1:0]  issue_words,
  output logic [NUM_BANKS-1:0][1:0]                           issue_entry,
  output logic [NUM_BANKS-1:0][1:0]                           issue_sector,
  output logic [NUM_BANKS-1:0][SECTOR_BITS-1:0]               issue_wdata,
  output logic [NUM_BANKS-1:0][SECTOR_BITS/32-1:0]            issue_wmask,

  // Link's copy of the store's write fields
  output logic [SECTOR_BITS-1:0]                              store_wdata,
  output logic [SECTOR_BITS/32-1:0]                           store_wmask,

  // Issue summary for the merge and the link
  output logic                                                summary_fill_valid,
  output logic [2:0]                                          summary_fill_bank,
  output logic                                                summary_fill_reserved,
  output logic [NUM_PAIRS-1:0]                                summary_load_pairs,
  output logic [ID_BITS-1:0]                                  summary_load_id,
  output logic                                                summary_store_valid,
  output logic [2:0]                                          summary_store_bank,
  output logic [TAG_BITS-1:0]                                 summary_store_tag,
  output logic [SET_BITS-1:0]                                 summary_store_set,
  output logic [1:0]                                          summary_store_sector
);

  localparam int WORDS = SECTOR_BITS / 32;

  // Copies of the read pointer, each selecting one group of fields
  localparam int READ_COPIES = 8;

  // Copies of each bank's fill select, each driving a quarter of the write fields
  localparam int FILL_COPIES = 4;
  localparam int QUARTER_BITS = SECTOR_BITS / FILL_COPIES;

  // Cycles from a lookup's issue to the SEL cycle that sees its miss flags
  localparam int ROOM_STAGES = 5;

  // Fill yield period of a pair
  // It is the cycles of a coalesced warp load in one pair, then the six
  // cycles that a declined head takes to come back through the link and the
  // landing register.
  localparam int YIELD_CYCLES = 32 / LANES;
  localparam int RETURN_CYCLES = 6;
  localparam int YIELD_PERIOD = YIELD_CYCLES + RETURN_CYCLES;
  localparam int PHASE_BITS = $clog2(YIELD_PERIOD);

  // Instruction buffer, two entries and a read pointer
  logic                                        arrive;
  logic [READ_COPIES-1:0]                      read_copy;
  logic [1:0]                                  entry_valid;
  logic [1:0]                                  entry_write;
  logic                                        other_valid;
  logic                                        target;
  logic                                        finish;
  logic                                        started;

  // Entry payloads and loop state
  logic [1:0]                                  entry_store;
  logic [1:0][ID_BITS-1:0]                     entry_id;
  logic [1:0][HIGH_BITS-1:0]                   entry_high;
  logic [1:0][HIGH_BITS-1:0]                   entry_high_next;
  logic [1:0][NUM_LANES-1:0]                   entry_column;
  logic [1:0][NUM_LANES-1:0][SET_BITS-1:0]     entry_set;
  logic [1:0][NUM_LANES-1:0][TAG_LOW_BITS-1:0] entry_tag_low;
  logic [1:0][NUM_LANES-1:0]                   entry_carry;
  logic [1:0][NUM_LANES-1:0][LANE_WORD_BITS-1:0] entry_word;
  logic [1:0][LANE_PAIRS-1:0]                  entry_load_match;
  logic [1:0][LANE_PAIRS-1:0]                  entry_sector_match;
  logic [1:0][NUM_LANES-1:0]                   entry_winner;
  logic [1:0][NUM_LANES*32-1:0]                entry_data;
  logic [1:0][NUM_PAIRS-1:0][NUM_LANES-1:0]    entry_leaders;
  logic [1:0][NUM_PAIRS-1:0][NUM_LANES-1:0]    entry_first;
  logic [1:0][NUM_PAIRS-1:0]                   entry_first_column;
  logic [1:0][NUM_PAIRS-1:0]                   entry_pending;
  logic [1:0][NUM_LANES-1:0]                   entry_store_pick;
  logic [1:0][WORDS-1:0][NUM_LANES-1:0]        entry_store_words;

  // Instruction in SEL, read through the pointer
  logic                                        held_valid;
  logic                                        held_store;
  logic [ID_BITS-1:0]                          held_id;
  logic [HIGH_BITS-1:0]                        held_high;
  logic [HIGH_BITS-1:0]                        held_high_next;
  logic [NUM_LANES-1:0]                        held_column;
  logic [NUM_LANES-1:0][SET_BITS-1:0]          held_set;
  logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]      held_tag_low;
  logic [NUM_LANES-1:0]                        held_carry;
  logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0]    held_word;
  logic [LANE_PAIRS-1:0]                       held_load_match;
  logic [LANE_PAIRS-1:0]                       held_sector_match;
  logic [NUM_LANES-1:0]                        held_winner;
  logic [NUM_LANES*32-1:0]                     held_data;
  logic [NUM_LANES-1:0][1:0]                   held_sector;
  logic [NUM_LANES-1:0][2:0]                   held_word_index;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         held_leaders;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         held_first;
  logic [NUM_PAIRS-1:0]                        held_first_column;
  logic [NUM_PAIRS-1:0]                        held_pending;
  logic [NUM_LANES-1:0]                        held_store_pick;
  logic [WORDS-1:0][NUM_LANES-1:0]             held_store_words;

  // Bank state
  logic [NUM_BANKS-1:0][2:0]                   entry_count;
  logic [NUM_BANKS-1:0][3:0]                   record_count;
  logic [NUM_BANKS-1:0]                        entry_ready;
  logic [NUM_BANKS-1:0]                        record_ready;
  logic [NUM_BANKS-1:0][2:0]                   entry_up;
  logic [NUM_BANKS-1:0][2:0]                   entry_down;
  logic [NUM_BANKS-1:0][3:0]                   record_up;
  logic [NUM_BANKS-1:0][3:0]                   record_down;
  logic [NUM_BANKS-1:0]                        entry_ok;
  logic [NUM_BANKS-1:0]                        record_ok;
  logic [NUM_BANKS-1:0]                        gap;
  logic [NUM_BANKS-1:0]                        store_hold;
  logic [ROOM_STAGES-1:0][NUM_PAIRS-1:0]       lookup_stage;
  logic [NUM_BANKS-1:0]                        miss_seen;
  logic [NUM_PAIRS-1:0]                        refused;
  logic [3:0]                                  returned;
  logic [4:0]                                  queue_free;
  logic                                        popped_seen;
  logic [NUM_PAIRS-1:0]                        pair_open;
  logic [2:0]                                  reserved;
  logic [4:0]                                  queue_next;
  logic [2:0]                                  store_free;
  logic                                        store_left;
  logic [1:0][2:0]                             store_keep;
  logic [1:0][2:0]                             store_take;
  logic [NUM_PAIRS:1]                          room_for;
  logic                                        hold_free;

  // Invalidate and fill head
  logic                                        invalidate_block;
  logic                                        invalidate_go;
  logic                                        head_valid;
  logic [2:0]                                  head_bank;
  logic                                        fill_any;
  logic [1:0]                                  head_pair;
  logic [2:0]                                  yield_bank;
  logic [NUM_LANES-1:0]                        head_column_lanes;
  logic                                        yield_other_bank;
  logic [NUM_PAIRS-1:0]                        yield_open;
  logic                                        fill_yield;
  logic [NUM_BANKS-1:0]                        fill_bank_busy;
  logic [NUM_PAIRS-1:0]                        fill_pair_busy;
  logic                                        fill_go;
  logic [NUM_BANKS-1:0]                        fill_bank_hit;

  // Load loop
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         rest;
  logic [NUM_PAIRS-1:0]                        pair_several;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         second;
  logic [NUM_PAIRS-1:0]                        second_column;
  logic                                        load_room;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         served;
  logic [NUM_BANKS-1:0]                        bank_open;
  logic                                        load_ready;
  logic                                        load_go;
  logic [NUM_PAIRS-1:0]                        load_issue;
  logic [NUM_BANKS-1:0]                        load_bank_hit;

  // Store loop
  logic [NUM_PAIRS-1:0]                        store_gap_free;
  logic [NUM_LANES-1:0]                        store_leaders;
  logic [NUM_LANES-1:0]                        store_next_pick;
  logic [NUM_LANES-1:0]                        store_next_served;
  logic [WORDS-1:0][NUM_LANES-1:0]             store_next_words;
  logic [NUM_BANKS-1:0]                        store_bank_hit;
  logic [NUM_PAIRS-1:0]                        store_pair_hit;
  logic [2:0]                                  store_bank_index;
  logic                                        store_go;
  logic [SET_BITS-1:0]                         store_set;
  logic [TAG_BITS-1:0]                         store_tag;
  logic [1:0]                                  store_sector;
  logic [WORDS-1:0]                            store_mask;
  logic [SECTOR_BITS-1:0]                      store_data;

  // Loop result
  logic [NUM_PAIRS-1:0]                        pair_issue;
  logic                                        done;

  // Issue register inputs
  logic [NUM_BANKS-1:0]                        next_valid;
  logic [NUM_BANKS-1:0][1:0]                   next_op;
  logic [NUM_PAIRS-1:0][SET_BITS-1:0]          next_set;
  logic [NUM_PAIRS-1:0][TAG_BITS-1:0]          next_tag;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]       next_sectors;
  logic [NUM_PAIRS-1:0]                        descriptor_load;

  // Issue registers at the middle
  logic [NUM_BANKS-1:0]                        bank_valid;
  logic [NUM_BANKS-1:0][1:0]                   bank_op;
  logic [NUM_BANKS-1:0]                        bank_lookup;
  logic [NUM_BANKS-1:0]                        bank_write;
  logic [NUM_BANKS-1:0][FILL_COPIES-1:0]       bank_fill;
  logic [NUM_PAIRS-1:0][SET_BITS-1:0]          pair_set;
  logic [NUM_PAIRS-1:0][TAG_BITS-1:0]          pair_tag;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]       pair_sectors;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         pair_lanes;
  logic [NUM_PAIRS-1:0][ID_BITS-1:0]          pair_id;
  logic [NUM_PAIRS-1:0][NUM_LANES*LANE_WORD_BITS-1:0] pair_words;
  logic [NUM_PAIRS-1:0][1:0]                   pair_wsector;
  logic [NUM_PAIRS-1:0][SECTOR_BITS-1:0]       pair_wdata;
  logic [NUM_PAIRS-1:0][WORDS-1:0]             pair_wmask;
  logic                                        link_store_clk;
  logic [SECTOR_BITS-1:0]                      link_store_wdata;
  logic [WORDS-1:0]                            link_store_wmask;

  logic                                        summary_clk;

  // Bit of lanes low < high in the triangular match matrices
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
  // Lanes that match are always served together, so every lane of the row is
  // still remaining and the row needs no mask.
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

  // Take an arriving instruction into the free entry
  // The write target comes from registers, so no wide enable waits on the
  // late credit answers. An instruction arrives only while an entry is free.
  assign arrive = ag_valid && !stall;
  assign held_valid = read_copy[0] ? entry_valid[1] : entry_valid[0];
  assign other_valid = read_copy[0] ? entry_valid[0] : entry_valid[1];
  assign target = read_copy[0] ^ held_valid;
  assign entry_write[0] = arrive && !target;
  assign entry_write[1] = arrive && target;

  // Read the instruction in SEL through the pointer copies
  assign held_leaders = read_copy[0] ? entry_leaders[1] : entry_leaders[0];
  assign held_first = read_copy[0] ? entry_first[1] : entry_first[0];
  assign held_first_column = read_copy[0] ? entry_first_column[1] : entry_first_column[0];
  assign held_pending = read_copy[0] ? entry_pending[1] : entry_pending[0];
  assign held_store_pick = read_copy[1] ? entry_store_pick[1] : entry_store_pick[0];
  assign held_store_words = read_copy[1] ? entry_store_words[1] : entry_store_words[0];
  assign held_store = read_copy[1] ? entry_store[1] : entry_store[0];
  assign held_id = read_copy[1] ? entry_id[1] : entry_id[0];
  assign held_column = read_copy[2] ? entry_column[1] : entry_column[0];
  assign held_set = read_copy[2] ? entry_set[1] : entry_set[0];
  assign held_carry = read_copy[2] ? entry_carry[1] : entry_carry[0];
  assign held_high = read_copy[2] ? entry_high[1] : entry_high[0];
  assign held_high_next = read_copy[2] ? entry_high_next[1] : entry_high_next[0];
  assign held_word = read_copy[2] ? entry_word[1] : entry_word[0];
  assign held_tag_low = read_copy[3] ? entry_tag_low[1] : entry_tag_low[0];
  assign held_load_match = read_copy[4] ? entry_load_match[1] : entry_load_match[0];
  assign held_winner = read_copy[4] ? entry_winner[1] : entry_winner[0];
  assign held_sector_match = read_copy[5] ? entry_sector_match[1] : entry_sector_match[0];
  assign held_data[NUM_LANES*16-1:0] = read_copy[6] ? entry_data[1][NUM_LANES*16-1:0] : entry_data[0][NUM_LANES*16-1:0];
  assign held_data[NUM_LANES*32-1:NUM_LANES*16] = read_copy[7] ? entry_data[1][NUM_LANES*32-1:NUM_LANES*16]
      : entry_data[0][NUM_LANES*32-1:NUM_LANES*16];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign held_sector[lane] = held_word[lane][LANE_WORD_BITS-1:3];
    assign held_word_index[lane] = held_word[lane][2:0];
  end

  // Flip the pointer at the end of each instruction
  // The late credit answers reach the pointer, the stall and the counters,
  // which are narrow registers, and never a wide load enable. keep holds the
  // copies apart, since synthesis merges equal registers.
  assign finish = held_valid && done;
  assign stall_next = held_valid && !done && (other_valid || arrive);

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_copy
    logic pointer;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= 1'b0;
      end else begin
        pointer <= pointer ^ finish;
      end
    end

    assign read_copy[copy] = pointer;
  end

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      started <= 1'b0;
    end else begin
      started <= started || pair_issue != '0;
    end
  end

  // Instruction buffer entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic                                     reading;
    logic                                     payload_clk;
    logic                                     data_clk;
    logic                                     state_clk;
    logic                                     valid;
    logic                                     store;
    logic [ID_BITS-1:0]                       id;
    logic [HIGH_BITS-1:0]                     high;
    logic [HIGH_BITS-1:0]                     high_next;
    logic [NUM_LANES-1:0]                     column;
    logic [NUM_LANES-1:0][SET_BITS-1:0]       set;
    logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]   tag_low;
    logic [NUM_LANES-1:0]                     carry;
    logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0] word;
    logic [LANE_PAIRS-1:0]                    load_match;
    logic [LANE_PAIRS-1:0]                    sector_match;
    logic [NUM_LANES-1:0]                     winner;
    logic [NUM_LANES*32-1:0]                  data;
    logic [NUM_PAIRS-1:0][NUM_LANES-1:0]      leaders;
    logic [NUM_PAIRS-1:0][NUM_LANES-1:0]      first;
    logic [NUM_PAIRS-1:0]                     first_column;
    logic [NUM_PAIRS-1:0]                     pending;
    logic [NUM_LANES-1:0]                     store_pick;
    logic [WORDS-1:0][NUM_LANES-1:0]          store_words;
    logic [NUM_BANKS-1:0]                     open;
    logic [NUM_PAIRS-1:0]                     issue;
    logic [NUM_PAIRS-1:0][NUM_LANES-1:0]      leaders_base;
    logic [NUM_PAIRS-1:0][NUM_LANES-1:0]      first_base;
    logic [NUM_PAIRS-1:0]                     first_column_base;
    logic [NUM_PAIRS-1:0]                     pending_base;

    assign reading = read_copy[0] == 1'(index);

    // Load the payload when an instruction arrives in this entry
    l1d_clock_gate u_payload_gate (
      .clk(clk),
      .enable(entry_write[index] || rst),
      .test_enable(test_mode),
      .gated_clk(payload_clk)
    );

    l1d_clock_gate u_data_gate (
      .clk(clk),
      .enable((entry_write[index] && ag_store) || rst),
      .test_enable(test_mode),
      .gated_clk(data_clk)
    );

    always_ff @(posedge payload_clk) begin
      store <= ag_store;
      id <= ag_id;
      high <= ag_high;
      high_next <= ag_high_next;
      column <= match_column;
      set <= match_set;
      tag_low <= match_tag_low;
      carry <= ag_carry;
      word <= match_word;
      load_match <= match_load;
      sector_match <= match_sector;
      winner <= match_winner;
    end

    always_ff @(posedge data_clk) begin
      data <= ag_data;
    end

    // Prepare the loop state of each pair without a lookup issue
    always_comb begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        if (rst) begin
          leaders_base[pair] = '0;
          first_base[pair] = '0;
          first_column_base[pair] = 1'b0;
          pending_base[pair] = 1'b0;
        end else if (reading && store_go && store_pair_hit[pair]) begin
          leaders_base[pair] = rest[pair];
          first_base[pair] = second[pair];
          first_column_base[pair] = second_column[pair];
          pending_base[pair] = pair_several[pair];
        end else if (entry_write[index]) begin
          leaders_base[pair] = match_leaders[pair];
          first_base[pair] = match_first[pair];
          first_column_base[pair] = match_first_column[pair];
          pending_base[pair] = match_pending[pair];
        end else begin
          leaders_base[pair] = leaders[pair];
          first_base[pair] = first[pair];
          first_column_base[pair] = first_column[pair];
          pending_base[pair] = pending[pair];
        end
      end
    end

    // Issue this entry's lookups on the credits, the answers of this cycle included
    // The banks that a lookup may reach are prepared for this entry alone, so
    // that the late answers pass two gates before the select of the state.
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_open
      assign open[bank] = reading && bank_open[bank] && !rst;
    end

    for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_issue
      assign issue[pair] = (open[2*pair] && entry_ok[2*pair] && record_ok[2*pair])
          || (open[2*pair+1] && entry_ok[2*pair+1] && record_ok[2*pair+1]);
    end

    // Update the loop state while SEL reads this entry
    l1d_clock_gate u_state_gate (
      .clk(clk),
      .enable(entry_write[index] || (reading && valid) || rst),
      .test_enable(test_mode),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        leaders[pair] <= issue[pair] ? rest[pair] : leaders_base[pair];
        first[pair] <= issue[pair] ? second[pair] : first_base[pair];
        first_column[pair] <= issue[pair] ? second_column[pair] : first_column_base[pair];
        pending[pair] <= issue[pair] ? pair_several[pair] : pending_base[pair];
      end
    end

    always_ff @(posedge state_clk) begin
      if (rst) begin
        valid <= 1'b0;
        store_pick <= '0;
        store_words <= '0;
      end else begin
        valid <= entry_write[index] || (valid && !(reading && finish));
        if (entry_write[index]) begin
          store_pick <= match_store_pick;
          store_words <= match_store_words;
        end else if (reading && store_go) begin
          store_pick <= store_next_pick;
          store_words <= store_next_words;
        end
      end
    end

    assign entry_valid[index] = valid;
    assign entry_store[index] = store;
    assign entry_id[index] = id;
    assign entry_high[index] = high;
    assign entry_high_next[index] = high_next;
    assign entry_column[index] = column;
    assign entry_set[index] = set;
    assign entry_tag_low[index] = tag_low;
    assign entry_carry[index] = carry;
    assign entry_word[index] = word;
    assign entry_load_match[index] = load_match;
    assign entry_sector_match[index] = sector_match;
    assign entry_winner[index] = winner;
    assign entry_data[index] = data;
    assign entry_leaders[index] = leaders;
    assign entry_first[index] = first;
    assign entry_first_column[index] = first_column;
    assign entry_pending[index] = pending;
    assign entry_store_pick[index] = store_pick;
    assign entry_store_words[index] = store_words;
  end

  // Check the hold slots from registers
  assign hold_free = summary_fill_reserved ? hold_room[1] : hold_room[0];

  // Land the captured miss flags beside SEL
  // The capture registers stand beside the partitions, so the flags take a
  // cycle of their own to reach the loop, and the lookup's queue room returns
  // six cycles after its issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_seen <= '0;
    end else begin
      miss_seen <= miss_return;
    end
  end

  // Count the room that returns now, all from registers
  // It is the room of the lookups that missed nowhere, six cycles after their
  // issue, and the room of the pairs that their credits refused in the last
  // cycle.
  always_comb begin
    returned = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      returned = returned + 4'(lookup_stage[ROOM_STAGES-1][pair] && !miss_seen[2*pair] && !miss_seen[2*pair+1]);
      returned = returned + 4'(refused[pair]);
    end
  end

  // Check queue room for one to four descriptors
  always_comb begin
    for (int need = 1; need <= NUM_PAIRS; need++) begin
      room_for[need] = {1'b0, queue_free} + 6'(returned) >= 6'(need);
    end
  end

  // Land the link's pop beside SEL
  // The link stands at the far side of the die, and the pop feeds the free
  // count's adders, so it takes a cycle of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      popped_seen <= 1'b0;
    end else begin
      popped_seen <= queue_popped;
    end
  end


  // Issue a waiting invalidate between instructions
  assign invalidate_block = invalidate_pending && !started;
  assign invalidate_go = invalidate_block && gap == '0;
  assign invalidate_issued = invalidate_go;

  // Copy the link's fill head valid bit and bank
  // The copy loads from the link's head register at the edge at which the
  // head's data reaches the landing register, so that the loop reads a
  // register beside it and the row copies take the data when the issue
  // register takes the fill. keep holds it apart from the link's landing
  // register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_bank <= '0;
    end else begin
      head_valid <= fill_head_valid;
      head_bank <= fill_head_bank;
    end
  end

  // Yield the head to the held load
  // Only a load that needs just the other bank of the fill's pair takes the
  // yield, because a lookup into the fill's own bank would find the sector
  // pending and cost a second fill pass. The yield reads the registered credit
  // flags, so the late answers stay off it, and a load that takes the head's
  // cycle always issues its lookup.
  assign head_pair = head_bank[2:1];
  assign yield_bank = head_bank ^ 3'b001;
  assign head_column_lanes = head_bank[0] ? held_column : ~held_column;
  assign yield_other_bank = (held_leaders[head_pair] & head_column_lanes) == '0;
  assign fill_yield = head_valid && !gap[head_bank] && yield_open[head_pair] && load_ready
      && held_pending == (NUM_PAIRS'(1) << head_pair) && yield_other_bank
      && entry_ready[yield_bank] && record_ready[yield_bank] && !gap[yield_bank];

  // Count each pair's yield period from its first yield
  // A declined head comes back five cycles later, in the part of the period
  // where the pair's fills have priority, so a load stream alone cannot
  // decline a fill twice.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_yield
    logic                  phase_clk;
    logic                  start;
    logic [PHASE_BITS-1:0] phase;

    assign start = fill_yield && head_pair == 2'(pair);

    l1d_clock_gate u_phase_gate (
      .clk(clk),
      .enable(start || phase != '0 || rst),
      .test_enable(test_mode),
      .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (rst || phase == PHASE_BITS'(YIELD_PERIOD - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + PHASE_BITS'(1);
      end
    end

    assign yield_open[pair] = phase < PHASE_BITS'(YIELD_CYCLES);
  end

  // Take the head unless its bank is in a store gap or it yields
  // The invalidate only blocks the fill at the end, and lookups and stores take
  // the unblocked head, because an invalidate stops them as well. A head that is
  // not issued goes back to the link's waiting slots.
  assign fill_any = head_valid && !gap[head_bank] && !fill_yield;
  assign fill_go = fill_any && !invalidate_go;
  assign fill_bank_busy = fill_any ? NUM_BANKS'(1) << head_bank : '0;
  assign fill_pair_busy = fill_any ? NUM_PAIRS'(1) << head_bank[2:1] : '0;
  assign fill_bank_hit = fill_go ? fill_bank_busy : '0;

  // Find the banks that a lookup may reach this cycle, from registers
  // A fill keeps lookups off both banks of its pair, so that each row of the
  // merge carries one kind of beat and is ORed beside the row.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_open
    localparam int PAIR = bank / 2;
    localparam logic COLUMN = 1'(bank % 2);

    assign bank_open[bank] = load_go && held_pending[PAIR] && held_first_column[PAIR] == COLUMN
        && !gap[bank] && !fill_pair_busy[PAIR];
  end

  // Issue each open bank's lookup on its credits, the answers of this cycle included
  // The answers come straight from the partitions' TC registers and arrive
  // late, so they meet the prepared checks in the last gates.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    assign entry_ok[bank] = entry_ready[bank] || entry_answer[bank];
    assign record_ok[bank] = record_ready[bank] || record_answer[bank];
    assign load_bank_hit[bank] = bank_open[bank] && entry_ok[bank] && record_ok[bank];
  end

  // Issue the lowest remaining leader of each pair
  // The lowest remaining lane of a pair is always a leader, because a class
  // leaves the loop whole. The next leader and its column are prepared beside
  // the issue checks, so that an issue only selects between two ready states.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_loop
    assign rest[pair] = held_leaders[pair] & ~held_first[pair];
    assign pair_several[pair] = rest[pair] != '0;
    assign second[pair] = lowest_lane(rest[pair]);
    assign second_column[pair] = (second[pair] & held_column) != '0;
    assign load_issue[pair] = load_bank_hit[2*pair] || load_bank_hit[2*pair+1];
  end

  // Serve the lanes of each picked leader's line
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_served
    assign served[pair] = match_row(held_first[pair], held_load_match);
  end

  // Reserve room for every pair open for a lookup, before its credits
  // The open pairs come from registers, so the late credit answers stay off
  // the room count. A pair that its credits refuse gets its room back one
  // cycle later through the refused register.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_open_pair
    assign pair_open[pair] = bank_open[2*pair] || bank_open[2*pair+1];
  end

  always_comb begin
    reserved = 3'(store_go);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      reserved = reserved + 3'(pair_open[pair]);
    end
    queue_next = queue_free + 5'(returned) + 5'(popped_seen) - 5'(reserved);
  end

  // Check queue room for every pair with lanes left, without an adder in the loop
  always_comb begin
    logic more_than_one;
    logic more_than_two;
    more_than_one = (held_pending[0] && (held_pending[1] || held_pending[2] || held_pending[3]))
        || (held_pending[1] && (held_pending[2] || held_pending[3]))
        || (held_pending[2] && held_pending[3]);
    more_than_two = (held_pending[0] && held_pending[1] && (held_pending[2] || held_pending[3]))
        || ((held_pending[0] || held_pending[1]) && held_pending[2] && held_pending[3]);
    load_room = room_for[4]
        || (room_for[3] && held_pending != '1)
        || (room_for[2] && !more_than_two)
        || (room_for[1] && !more_than_one);
  end

  // Gate every lookup by the instruction checks
  assign load_ready = held_valid && !held_store && !invalidate_block && !drain_request && load_room;
  assign load_go = load_ready && (!fill_any || hold_free);

  // Find the pair of the store's picked leader
  // The pick is the lowest remaining leader, so it is its pair's first one.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_store
    assign store_pair_hit[pair] = (held_store_pick & held_first[pair]) != '0;
    assign store_bank_hit[2*pair] = store_pair_hit[pair] && !held_first_column[pair];
    assign store_bank_hit[2*pair+1] = store_pair_hit[pair] && held_first_column[pair];
    assign store_gap_free[pair] = store_pair_hit[pair] && (held_first_column[pair]
        ? !gap[2*pair+1] && !store_hold[2*pair+1]
        : !gap[2*pair] && !store_hold[2*pair]);
  end

  assign store_go = held_valid && held_store && store_gap_free != '0 && !invalidate_block && !fill_any
      && room_for[1]
      && store_left;

  // Prepare the next leader and its sector, taken if the store issues
  always_comb begin
    store_leaders = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      store_leaders = store_leaders | held_leaders[pair];
    end
  end

  assign store_next_pick = lowest_lane(store_leaders & ~held_store_pick);
  assign store_next_served = match_row(store_next_pick, held_sector_match);

  // Choose the writing lane of each word of the next sector
  for (genvar index = 0; index < WORDS; index++) begin : g_next_word
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign store_next_words[index][lane] = store_next_served[lane] && held_winner[lane]
          && held_word_index[lane] == 3'(index);
    end
  end

  // Address of the store's line
  always_comb begin
    logic [TAG_LOW_BITS-1:0] tag_low;
    logic                    carry;
    store_set = '0;
    store_sector = '0;
    tag_low = '0;
    carry = 1'b0;
    store_bank_index = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (held_store_pick[lane]) begin
        store_set = store_set | held_set[lane];
        store_sector = store_sector | held_sector[lane];
        tag_low = tag_low | held_tag_low[lane];
        carry = carry | held_carry[lane];
      end
    end
    store_tag = {carry ? held_high_next : held_high, tag_low};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (store_bank_hit[bank]) begin
        store_bank_index = store_bank_index | 3'(bank);
      end
    end
  end

  // Build the sector data from the registered lane of each word
  // A word that any served lane writes has exactly one winning lane among
  // them, so the word mask is the OR of its choice.
  always_comb begin
    logic [NUM_LANES-1:0] choice;
    store_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      choice = held_store_words[word];
      store_mask[word] = choice != '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (choice[lane]) begin
          store_data[32*word +: 32] = store_data[32*word +: 32] | held_data[32*lane +: 32];
        end
      end
    end
  end

  // Move every pair that issues on to its next leader
  // A store issues in one pair, and its lane is that pair's lowest leader.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_next
    assign pair_issue[pair] = load_issue[pair] || (store_go && store_pair_hit[pair]);
  end

  // Finish when no pair keeps a leader
  // Each pair's part is prepared from registers, and its lookup issue, which
  // carries the late credit answers, only completes it.
  always_comb begin
    logic settled;
    logic closing;
    done = 1'b1;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      settled = !held_pending[pair] || (!pair_several[pair] && store_go && store_pair_hit[pair]);
      closing = held_pending[pair] && !pair_several[pair];
      if (!(settled || (closing && load_issue[pair]))) begin
        done = 1'b0;
      end
    end
  end

  // Operation of each bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      next_valid[bank] = invalidate_go || fill_bank_hit[bank] || (store_go && store_bank_hit[bank])
          || load_bank_hit[bank];
      if (invalidate_go) begin
        next_op[bank] = OP_INVALIDATE;
      end else if (fill_bank_hit[bank]) begin
        next_op[bank] = OP_FILL;
      end else if (store_go) begin
        next_op[bank] = OP_STORE;
      end else begin
        next_op[bank] = OP_LOAD;
      end
    end
  end

  // Lookup descriptor of each pair, from the pair's picked lane or the store's lane
  // It loads whenever the pair may issue, whether or not its bank has a
  // credit, so that its enable waits on no credit answer.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair
    logic [SET_BITS-1:0]     load_set;
    logic [TAG_LOW_BITS-1:0] load_tag_low;
    logic                    load_carry;
    logic [NUM_SECTORS-1:0]  load_sectors;

    always_comb begin
      load_set = '0;
      load_tag_low = '0;
      load_carry = 1'b0;
      load_sectors = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (held_first[pair][lane]) begin
          load_set = load_set | held_set[lane];
          load_tag_low = load_tag_low | held_tag_low[lane];
          load_carry = load_carry | held_carry[lane];
        end
        if (served[pair][lane]) begin
          load_sectors[held_sector[lane]] = 1'b1;
        end
      end
    end

    assign next_set[pair] = held_store ? store_set : load_set;
    assign next_tag[pair] = held_store ? store_tag : {load_carry ? held_high_next : held_high, load_tag_low};
    assign next_sectors[pair] = load_sectors;
    assign descriptor_load[pair] = (load_go && held_pending[pair]) || (store_go && store_pair_hit[pair]);
  end

  // Issue registers at the middle of the west region
  // Each bank's operation bits are decoded here, so that a port register
  // takes its enables and its write select straight from a flop. keep holds
  // the fill select copies apart.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_issue
    logic       valid;
    logic [1:0] op;
    logic       lookup;
    logic       write;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        op <= '0;
        lookup <= 1'b0;
        write <= 1'b0;
      end else begin
        valid <= next_valid[bank];
        op <= next_op[bank];
        lookup <= load_bank_hit[bank] || (store_go && store_bank_hit[bank]);
        write <= fill_bank_hit[bank] || (store_go && store_bank_hit[bank]);
      end
    end

    for (genvar copy = 0; copy < FILL_COPIES; copy++) begin : g_fill_copy
      logic fill;

      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          fill <= 1'b0;
        end else begin
          fill <= fill_bank_hit[bank];
        end
      end

      assign bank_fill[bank][copy] = fill;
    end

    assign bank_valid[bank] = valid;
    assign bank_op[bank] = op;
    assign bank_lookup[bank] = lookup;
    assign bank_write[bank] = write;
  end

  // Descriptor and write fields of each pair
  // Every pair keeps its own copy, placed toward its row, so that one bit
  // drives only the two port registers of its row. keep holds the copies
  // apart, since their inputs are equal.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_pair_issue
    logic                                descriptor_clk;
    logic                                write_clk;
    logic [SET_BITS-1:0]                 set;
    logic [TAG_BITS-1:0]                 tag;
    logic [NUM_SECTORS-1:0]              sectors;
    logic [NUM_LANES-1:0]                lanes;
    logic [ID_BITS-1:0]                  id;
    logic [NUM_LANES*LANE_WORD_BITS-1:0] words;
    logic [1:0]                          wsector;
    logic [SECTOR_BITS-1:0]              wdata;
    logic [WORDS-1:0]                    wmask;

    l1d_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(descriptor_load[pair] || rst),
      .test_enable(test_mode),
      .gated_clk(descriptor_clk)
    );

    (* keep *)
    always_ff @(posedge descriptor_clk) begin
      set <= next_set[pair];
      tag <= next_tag[pair];
      sectors <= next_sectors[pair];
      lanes <= served[pair];
      id <= held_id;
      words <= held_word;
    end

    // Load the write fields when the store issues in this pair
    l1d_clock_gate u_write_gate (
      .clk(clk),
      .enable((store_go && store_pair_hit[pair]) || rst),
      .test_enable(test_mode),
      .gated_clk(write_clk)
    );

    (* keep *)
    always_ff @(posedge write_clk) begin
      wsector <= store_sector;
      wdata <= store_data;
      wmask <= store_mask;
    end

    assign pair_set[pair] = set;
    assign pair_tag[pair] = tag;
    assign pair_sectors[pair] = sectors;
    assign pair_lanes[pair] = lanes;
    assign pair_id[pair] = id;
    assign pair_words[pair] = words;
    assign pair_wsector[pair] = wsector;
    assign pair_wdata[pair] = wdata;
    assign pair_wmask[pair] = wmask;
  end

  // Link's copy of the write fields, loaded with every store
  l1d_clock_gate u_link_store_gate (
    .clk(clk),
    .enable(store_go || rst),
    .test_enable(test_mode),
    .gated_clk(link_store_clk)
  );

  (* keep *)
  always_ff @(posedge link_store_clk) begin
    link_store_wdata <= store_data;
    link_store_wmask <= store_mask;
  end

  assign store_wdata = link_store_wdata;
  assign store_wmask = link_store_wmask;

  // Port registers of each bank, placed beside the bank's pins (PT)
  // They take their pair's descriptor and write fields and, for a fill, the
  // landing register's copy in their row. Nothing but the enables and the write select stands between
  // the issue registers and these flops. keep holds the copies apart where
  // their inputs are equal.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_port
    localparam int PAIR = bank / 2;

    logic                                lookup_clk;
    logic                                write_clk;
    logic                                valid;
    logic [1:0]                          op;
    logic [ID_BITS-1:0]                  id;
    logic [SET_BITS-1:0]                 set;
    logic [TAG_BITS-1:0]                 tag;
    logic [NUM_SECTORS-1:0]              sectors;
    logic [NUM_LANES-1:0]                lanes;
    logic [NUM_LANES*LANE_WORD_BITS-1:0] words;
    logic [1:0]                          entry;
    logic [1:0]                          sector;
    logic [SECTOR_BITS-1:0]              wdata;
    logic [WORDS-1:0]                    wmask;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        op <= '0;
      end else begin
        valid <= bank_valid[bank];
        op <= bank_op[bank];
      end
    end

    // Load the lookup fields for a lookup or a store to this bank
    l1d_clock_gate u_lookup_gate (
      .clk(clk),
      .enable(bank_lookup[bank] || rst),
      .test_enable(test_mode),
      .gated_clk(lookup_clk)
    );

    (* keep *)
    always_ff @(posedge lookup_clk) begin
      id <= pair_id[PAIR];
      set <= pair_set[PAIR];
      tag <= pair_tag[PAIR];
      sectors <= pair_sectors[PAIR];
      lanes <= pair_lanes[PAIR];
      words <= pair_words[PAIR];
    end

    // Load the write fields for a fill or a store to this bank
    l1d_clock_gate u_write_gate (
      .clk(clk),
      .enable(bank_write[bank] || rst),
      .test_enable(test_mode),
      .gated_clk(write_clk)
    );

    (* keep *)
    always_ff @(posedge write_clk) begin
      entry <= bank_fill[bank][0] ? fill_row_entry[PAIR] : 2'b00;
      sector <= bank_fill[bank][0] ? fill_row_sector[PAIR] : pair_wsector[PAIR];
      wmask <= bank_fill[bank][0] ? '0 : pair_wmask[PAIR];
      for (int quarter = 0; quarter < FILL_COPIES; quarter++) begin
        wdata[QUARTER_BITS*quarter +: QUARTER_BITS] <= bank_fill[bank][quarter]
            ? fill_row_data[PAIR][QUARTER_BITS*quarter +: QUARTER_BITS]
            : pair_wdata[PAIR][QUARTER_BITS*quarter +: QUARTER_BITS];
      end
    end

    assign issue_valid[bank] = valid;
    assign issue_op[bank] = op;
    assign issue_id[bank] = id;
    assign issue_set[bank] = set;
    assign issue_tag[bank] = tag;
    assign issue_sectors[bank] = sectors;
    assign issue_lanes[bank] = lanes;
    assign issue_words[bank] = words;
    assign issue_entry[bank] = entry;
    assign issue_sector[bank] = sector;
    assign issue_wdata[bank] = wdata;
    assign issue_wmask[bank] = wmask;
  end

  // Count entry and record credits
  // The answers of this cycle and the issue select among counts prepared
  // from the registers, so that no adder follows the late answers.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      entry_up[bank] = entry_count[bank] + 3'd1;
      entry_down[bank] = entry_count[bank] - 3'd1;
      record_up[bank] = record_count[bank] + 4'd1;
      record_down[bank] = record_count[bank] - 4'd1;
    end
    for (int freed = 0; freed < 2; freed++) begin
      store_keep[freed] = store_free + 3'(freed);
      store_take[freed] = store_keep[freed] - 3'd1;
    end
  end

  // The counters take the answer reset, which outlasts the banks' pipelines,
  // because a bank can still answer for an operation issued before a short
  // reset.
  always_ff @(posedge clk) begin
    if (credit_rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        entry_count[bank] <= 3'(ENTRY_CREDITS);
        record_count[bank] <= 4'(RECORD_CREDITS);
      end
      entry_ready <= '1;
      record_ready <= '1;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (entry_answer[bank] && !load_bank_hit[bank]) begin
          entry_count[bank] <= entry_up[bank];
          entry_ready[bank] <= 1'b1;
        end else if (!entry_answer[bank] && load_bank_hit[bank]) begin
          entry_count[bank] <= entry_down[bank];
          entry_ready[bank] <= entry_down[bank] != '0;
        end
        if (record_answer[bank] && !load_bank_hit[bank]) begin
          record_count[bank] <= record_up[bank];
          record_ready[bank] <= 1'b1;
        end else if (!record_answer[bank] && load_bank_hit[bank]) begin
          record_count[bank] <= record_down[bank];
          record_ready[bank] <= record_down[bank] != '0;
        end
      end
    end
  end

  // Store gap, queue room and store data slots
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      lookup_stage <= '0;
      refused <= '0;
      queue_free <= 5'(QUEUE_DEPTH);
      store_free <= 3'(STORE_SLOTS);
      store_left <= 1'b1;
    end else begin
      gap <= store_go ? store_bank_hit : '0;
      lookup_stage <= {lookup_stage[ROOM_STAGES-2:0], summary_load_pairs};
      refused <= pair_open & ~load_issue;
      queue_free <= queue_next;
      if (store_go) begin
        store_free <= store_take[store_slot_freed];
        store_left <= store_take[store_slot_freed] != '0;
      end else begin
        store_free <= store_keep[store_slot_freed];
        store_left <= store_keep[store_slot_freed] != '0;
      end
    end
  end

  // Hold stores behind a declined fill
  // A store stream can renew the bank's gap at the period of the fill's
  // return and decline it every time, so no store issues to the bank until
  // one of its fills issues, and the returning fill finds no gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_hold <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (fill_bank_hit[bank]) begin
          store_hold[bank] <= 1'b0;
        end else if (head_valid && !fill_go && head_bank == 3'(bank)) begin
          store_hold[bank] <= 1'b1;
        end
      end
    end
  end

  // Issue summary
  always_ff @(posedge clk) begin
    if (rst) begin
      summary_fill_valid <= 1'b0;
      summary_fill_reserved <= 1'b0;
      summary_load_pairs <= '0;
      summary_store_valid <= 1'b0;
    end else begin
      summary_fill_valid <= fill_go;
      summary_fill_reserved <= fill_go && load_issue != '0;
      summary_load_pairs <= load_issue;
      summary_store_valid <= store_go;
    end
  end

  l1d_clock_gate u_summary_gate (
    .clk(clk),
    .enable(fill_go || store_go || load_go || rst),
    .test_enable(test_mode),
    .gated_clk(summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_fill_bank <= head_bank;
    summary_load_id <= held_id;
    summary_store_bank <= store_bank_index;
    summary_store_tag <= store_tag;
    summary_store_set <= store_set;
    summary_store_sector <= store_sector;
  end

endmodule
