// Lookup select and bank issue
module l1d_select
  import l1d_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst,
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

  // Credit answers straight from the partitions, and the captured answers
  input  logic [NUM_BANKS-1:0]                                entry_answer,
  input  logic [NUM_BANKS-1:0]                                record_answer,
  input  logic [NUM_BANKS-1:0]                                miss_return,
  input  logic [NUM_BANKS-1:0]                                entry_return,
  input  logic [NUM_BANKS-1:0]                                record_return,

  // Request queue and store data buffer, from the link's registers
  input  logic                                                queue_popped,
  input  logic                                                store_slot_freed,

  // Hold buffer room, without and with a fill reserved in this cycle
  input  logic [1:0]                                          hold_room,
  input  logic                                                drain_request,

  // Fill pick and fill head in the link
  input  logic                                                fill_pick_valid,
  input  logic [2:0]                                          fill_pick_bank,
  input  logic [1:0]                                          fill_head_entry,
  input  logic [1:0]                                          fill_head_sector,
  input  logic [SECTOR_BITS-1:0]                              fill_head_data,

  // Invalidate command
  input  logic                                                invalidate_pending,
  output logic                                                invalidate_issued,

  // Issue registers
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

  // Store data for the link's store buffer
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

  // Skid register, in front of the held register
  logic                                        arrive;
  logic                                        skid_valid;
  logic [3:0]                                  skid_copy;
  logic                                        skid_load;
  logic                                        skid_clk;
  logic                                        skid_data_clk;
  logic                                        skid_store;
  logic [ID_BITS-1:0]                          skid_id;
  logic [HIGH_BITS-1:0]                        skid_high;
  logic [HIGH_BITS-1:0]                        skid_high_next;
  logic [NUM_LANES-1:0]                        skid_column;
  logic [NUM_LANES-1:0][SET_BITS-1:0]          skid_set;
  logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]      skid_tag_low;
  logic [NUM_LANES-1:0]                        skid_carry;
  logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0]    skid_word;
  logic [LANE_PAIRS-1:0]                       skid_load_match;
  logic [LANE_PAIRS-1:0]                       skid_sector_match;
  logic [NUM_LANES-1:0]                        skid_winner;
  logic [NUM_LANES*32-1:0]                     skid_data;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         skid_leaders;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         skid_first;
  logic [NUM_PAIRS-1:0]                        skid_first_column;
  logic [NUM_PAIRS-1:0]                        skid_pending;
  logic [NUM_LANES-1:0]                        skid_store_pick;
  logic [WORDS-1:0][NUM_LANES-1:0]             skid_store_words;

  // Held register, the instruction in SEL
  logic                                        take;
  logic                                        fresh_valid;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         fresh_leaders;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         fresh_first;
  logic [NUM_PAIRS-1:0]                        fresh_first_column;
  logic [NUM_PAIRS-1:0]                        fresh_pending;
  logic [NUM_LANES-1:0]                        fresh_store_pick;
  logic [WORDS-1:0][NUM_LANES-1:0]             fresh_store_words;
  logic                                        held_load;
  logic                                        held_clk;
  logic                                        held_data_clk;
  logic                                        held_valid;
  logic                                        held_started;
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
  logic [NUM_BANKS-1:0][2:0]                   entry_keep;
  logic [NUM_BANKS-1:0][2:0]                   entry_take;
  logic [NUM_BANKS-1:0][3:0]                   record_keep;
  logic [NUM_BANKS-1:0][3:0]                   record_take;
  logic [NUM_BANKS-1:0]                        gap;
  logic [3:0][NUM_PAIRS-1:0]                   lookup_stage;
  logic [NUM_BANKS-1:0]                        miss_seen;
  logic [NUM_PAIRS:0]                          unused_count;
  logic [4:0]                                  queue_free;
  logic                                        popped_seen;
  logic [2*NUM_PAIRS:0][4:0]                   queue_base;
  logic [NUM_PAIRS:0][4:0]                     queue_after;
  logic [NUM_PAIRS:0]                          issued_count;
  logic [4:0]                                  queue_next;
  logic [2:0]                                  store_free;
  logic                                        store_left;
  logic [1:0][2:0]                             store_keep;
  logic [1:0][2:0]                             store_take;
  logic [NUM_BANKS-1:0]                        credit_ok;
  logic [NUM_PAIRS:1]                          room_for;
  logic                                        hold_free;

  // Invalidate and fill head
  logic                                        invalidate_block;
  logic                                        invalidate_go;
  logic                                        head_valid;
  logic [2:0]                                  head_bank;
  logic                                        fill_any;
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
  logic [NUM_BANKS-1:0]                        bank_ok;
  logic [NUM_PAIRS-1:0]                        pair_ok;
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
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         next_remaining;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]         next_first;
  logic [NUM_PAIRS-1:0]                        next_column;
  logic [NUM_PAIRS-1:0]                        next_pending;
  logic                                        done;

  // Issue register inputs
  logic [NUM_BANKS-1:0]                        next_valid;
  logic [NUM_BANKS-1:0][1:0]                   next_op;
  logic [NUM_LANES*LANE_WORD_BITS-1:0]         next_words;
  logic [NUM_PAIRS-1:0][SET_BITS-1:0]          next_set;
  logic [NUM_PAIRS-1:0][TAG_BITS-1:0]          next_tag;
  logic [NUM_PAIRS-1:0][NUM_SECTORS-1:0]       next_sectors;
  logic [1:0]                                  next_entry;
  logic [1:0]                                  next_sector;
  logic [SECTOR_BITS-1:0]                      next_wdata;
  logic [WORDS-1:0]                            next_wmask;
  logic                                        store_copy_clk;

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

  // Take a new instruction when the held one finishes
  // The skid register is full only while AG is stalled, so an arriving
  // instruction never meets a full skid register.
  assign arrive = ag_valid && !stall;
  assign take = done;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign held_sector[lane] = held_word[lane][LANE_WORD_BITS-1:3];
    assign held_word_index[lane] = held_word[lane][2:0];
    assign next_words[LANE_WORD_BITS*lane +: LANE_WORD_BITS] = held_word[lane];
  end

  // Check credits and hold slots from registers
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      credit_ok[bank] = entry_ready[bank] && record_ready[bank];
    end
    hold_free = summary_fill_reserved ? hold_room[1] : hold_room[0];
  end

  // Land the captured miss flags beside SEL
  // The capture registers stand beside the partitions, so the flags take a
  // cycle of their own to reach the loop, and the lookup's queue room returns
  // five cycles after its issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_seen <= '0;
    end else begin
      miss_seen <= miss_return;
    end
  end

  // Count the lookups that missed nowhere, whose queue room returns now
  always_comb begin
    int total;
    total = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      total = total + int'(lookup_stage[3][pair] && !miss_seen[2*pair] && !miss_seen[2*pair+1]);
    end
    for (int count = 0; count <= NUM_PAIRS; count++) begin
      unused_count[count] = total == count;
    end
  end

  // Check queue room for one to four descriptors
  // The returned count only selects among compares of the free count.
  always_comb begin
    room_for = '0;
    for (int unused = 0; unused <= NUM_PAIRS; unused++) begin
      for (int need = 1; need <= NUM_PAIRS; need++) begin
        room_for[need] = room_for[need]
            | (unused_count[unused] && {1'b0, queue_free} + 6'(unused) >= 6'(need));
      end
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

  // Prepare the free count after every net change from -4 to +4
  for (genvar change = 0; change <= 2 * NUM_PAIRS; change++) begin : g_base
    assign queue_base[change] = queue_free + 5'(change) - 5'(NUM_PAIRS) + {4'b0000, popped_seen};
  end

  // Select by the returned count, for every count that this cycle may reserve
  always_comb begin
    queue_after = '0;
    for (int count = 0; count <= NUM_PAIRS; count++) begin
      for (int unused = 0; unused <= NUM_PAIRS; unused++) begin
        if (unused_count[unused]) begin
          queue_after[count] = queue_after[count] | queue_base[NUM_PAIRS + unused - count];
        end
      end
    end
  end

  // Issue a waiting invalidate between instructions
  assign invalidate_block = invalidate_pending && !held_started;
  assign invalidate_go = invalidate_block && gap == '0;
  assign invalidate_issued = invalidate_go;

  // Copy the link's fill head valid bit and bank
  // The copy loads from the link's pick register at the edge that loads the
  // head, so that the loop reads a register beside it. keep holds it apart
  // from the link's equal register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_bank <= '0;
    end else begin
      head_valid <= fill_pick_valid;
      head_bank <= fill_pick_bank;
    end
  end

  // Take the head unless its bank is in a store gap
  // The invalidate only blocks the fill at the end, and lookups and stores take
  // the unblocked head, because an invalidate stops them as well. A head that is
  // not issued goes back to the link's waiting slots.
  assign fill_any = head_valid && !gap[head_bank];
  assign fill_go = fill_any && !invalidate_go;
  assign fill_bank_busy = fill_any ? NUM_BANKS'(1) << head_bank : '0;
  assign fill_pair_busy = fill_any ? NUM_PAIRS'(1) << head_bank[2:1] : '0;
  assign fill_bank_hit = fill_go ? fill_bank_busy : '0;

  // Find the banks that can take a lookup this cycle
  // A fill keeps lookups off both banks of its pair, so that each row of the
  // merge carries one kind of beat and is ORed beside the row.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_ok
    assign bank_ok[bank] = credit_ok[bank] && !gap[bank] && !fill_pair_busy[bank/2];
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
    assign pair_ok[pair] = held_first_column[pair] ? bank_ok[2*pair+1] : bank_ok[2*pair];
    assign load_issue[pair] = held_pending[pair] && pair_ok[pair] && load_go;
    assign load_bank_hit[2*pair] = load_issue[pair] && !held_first_column[pair];
    assign load_bank_hit[2*pair+1] = load_issue[pair] && held_first_column[pair];
  end

  // Serve the lanes of each picked leader's line
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_served
    assign served[pair] = match_row(held_first[pair], held_load_match);
  end

  // Count the descriptors that this cycle reserves, as a one-hot number
  // The count selects one of the free counts prepared beside the loop, so
  // that the adder stays out of it.
  always_comb begin
    int total;
    total = int'(store_go);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      total = total + int'(load_issue[pair]);
    end
    for (int count = 0; count <= NUM_PAIRS; count++) begin
      issued_count[count] = total == count;
    end
    queue_next = '0;
    for (int count = 0; count <= NUM_PAIRS; count++) begin
      if (issued_count[count]) begin
        queue_next = queue_next | queue_after[count];
      end
    end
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
  assign load_go = held_valid && !held_store && !invalidate_block && !drain_request && load_room
      && (!fill_any || hold_free);

  // Find the pair of the store's picked leader
  // The pick is the lowest remaining leader, so it is its pair's first one.
  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : g_store
    assign store_pair_hit[pair] = (held_store_pick & held_first[pair]) != '0;
    assign store_bank_hit[2*pair] = store_pair_hit[pair] && !held_first_column[pair];
    assign store_bank_hit[2*pair+1] = store_pair_hit[pair] && held_first_column[pair];
    assign store_gap_free[pair] = store_pair_hit[pair] && !(held_first_column[pair] ? gap[2*pair+1] : gap[2*pair]);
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
    assign next_remaining[pair] = pair_issue[pair] ? rest[pair] : held_leaders[pair];
    assign next_first[pair] = pair_issue[pair] ? second[pair] : held_first[pair];
    assign next_column[pair] = pair_issue[pair] ? second_column[pair] : held_first_column[pair];
    assign next_pending[pair] = pair_issue[pair] ? pair_several[pair] : held_pending[pair];
  end

  // Finish when no pair keeps a leader, formed beside the update
  always_comb begin
    done = 1'b1;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (held_pending[pair] && !(pair_issue[pair] && !pair_several[pair])) begin
        done = 1'b0;
      end
    end
  end

  assign stall_next = held_valid && !done;
  assign skid_load = arrive && !done;
  assign held_load = take && (skid_valid || arrive);

  // Choose the held register's next instruction, from the skid register first
  assign fresh_valid = skid_valid || arrive;
  assign fresh_leaders = skid_valid ? skid_leaders : (arrive ? match_leaders : '0);
  assign fresh_first = skid_valid ? skid_first : (arrive ? match_first : '0);
  assign fresh_first_column = skid_valid ? skid_first_column : (arrive ? match_first_column : '0);
  assign fresh_pending = skid_valid ? skid_pending : (arrive ? match_pending : '0);
  assign fresh_store_pick = skid_valid ? skid_store_pick : (arrive ? match_store_pick : '0);
  assign fresh_store_words = skid_valid ? skid_store_words : (arrive ? match_store_words : '0);

  // Loop state of the held instruction
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      held_valid <= 1'b0;
      held_started <= 1'b0;
      held_leaders <= '0;
      held_first <= '0;
      held_first_column <= '0;
      held_pending <= '0;
      held_store_pick <= '0;
      held_store_words <= '0;
    end else if (take) begin
      skid_valid <= 1'b0;
      held_valid <= fresh_valid;
      held_started <= 1'b0;
      held_leaders <= fresh_leaders;
      held_first <= fresh_first;
      held_first_column <= fresh_first_column;
      held_pending <= fresh_pending;
      held_store_pick <= fresh_store_pick;
      held_store_words <= fresh_store_words;
    end else begin
      skid_valid <= skid_valid || arrive;
      held_started <= held_started || pair_issue != '0;
      held_leaders <= next_remaining;
      held_first <= next_first;
      held_first_column <= next_column;
      held_pending <= next_pending;
      if (store_go) begin
        held_store_pick <= store_next_pick;
        held_store_words <= store_next_words;
      end
    end
  end

  // Skid payload, loaded when an instruction arrives behind an unfinished one
  l1d_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || rst),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  l1d_clock_gate u_skid_data_gate (
    .clk(clk),
    .enable((skid_load && ag_store) || rst),
    .test_enable(test_mode),
    .gated_clk(skid_data_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_store <= ag_store;
    skid_id <= ag_id;
    skid_high <= ag_high;
    skid_high_next <= ag_high_next;
    skid_column <= match_column;
    skid_set <= match_set;
    skid_tag_low <= match_tag_low;
    skid_carry <= ag_carry;
    skid_word <= match_word;
    skid_load_match <= match_load;
    skid_sector_match <= match_sector;
    skid_winner <= match_winner;
    skid_leaders <= match_leaders;
    skid_first <= match_first;
    skid_first_column <= match_first_column;
    skid_pending <= match_pending;
    skid_store_pick <= match_store_pick;
    skid_store_words <= match_store_words;
  end

  always_ff @(posedge skid_data_clk) begin
    skid_data <= ag_data;
  end

  // Held payload, from the skid register or straight from the match stage
  // The skid_valid select sits before the register, so its fan-out is off
  // every SEL path.
  l1d_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_load || rst),
    .test_enable(test_mode),
    .gated_clk(held_clk)
  );

  l1d_clock_gate u_held_data_gate (
    .clk(clk),
    .enable((held_load && (skid_valid ? skid_store : ag_store)) || rst),
    .test_enable(test_mode),
    .gated_clk(held_data_clk)
  );

  // Copy skid_valid for the payload's selects
  // Each copy selects 250 to 420 bits instead of one flop selecting 1,500.
  // keep holds the copies apart, since synthesis merges equal registers.
  for (genvar copy = 0; copy < 4; copy++) begin : g_skid_copy
    logic valid;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || take) begin
        valid <= 1'b0;
      end else begin
        valid <= valid || arrive;
      end
    end

    assign skid_copy[copy] = valid;
  end

  always_ff @(posedge held_clk) begin
    held_store <= skid_copy[0] ? skid_store : ag_store;
    held_id <= skid_copy[0] ? skid_id : ag_id;
    held_high <= skid_copy[0] ? skid_high : ag_high;
    held_high_next <= skid_copy[0] ? skid_high_next : ag_high_next;
    held_column <= skid_copy[0] ? skid_column : match_column;
    held_set <= skid_copy[0] ? skid_set : match_set;
    held_tag_low <= skid_copy[0] ? skid_tag_low : match_tag_low;
    held_carry <= skid_copy[0] ? skid_carry : ag_carry;
    held_word <= skid_copy[1] ? skid_word : match_word;
    held_load_match <= skid_copy[1] ? skid_load_match : match_load;
    held_sector_match <= skid_copy[1] ? skid_sector_match : match_sector;
    held_winner <= skid_copy[1] ? skid_winner : match_winner;
  end

  always_ff @(posedge held_data_clk) begin
    held_data[NUM_LANES*16-1:0] <= skid_copy[2] ? skid_data[NUM_LANES*16-1:0] : ag_data[NUM_LANES*16-1:0];
    held_data[NUM_LANES*32-1:NUM_LANES*16] <= skid_copy[3] ? skid_data[NUM_LANES*32-1:NUM_LANES*16]
        : ag_data[NUM_LANES*32-1:NUM_LANES*16];
  end

  // Operation of each bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      next_valid[bank] = invalidate_go || fill_bank_hit[bank] || load_bank_hit[bank]
          || (store_go && store_bank_hit[bank]);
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


  // Pair fields, from the pair's picked lane or the store's lane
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
  end

  // Select the fill data by the head, since a bank's write fields load no fill
  // in an invalidate's cycle and no store while the head can issue
  assign next_entry = fill_any ? fill_head_entry : '0;
  assign next_sector = fill_any ? fill_head_sector : store_sector;
  assign next_wdata = fill_any ? fill_head_data : store_data;
  assign next_wmask = fill_any ? '0 : store_mask;

  // Issue registers of each bank, placed beside the bank's pins
  // Every bank has its own copy of the request fields, loaded only for its own
  // operation. keep holds the copies apart where their inputs are equal.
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
        valid <= next_valid[bank];
        op <= next_op[bank];
      end
    end

    // Load the lookup fields for a lookup or a store to this bank
    l1d_clock_gate u_lookup_gate (
      .clk(clk),
      .enable(load_bank_hit[bank] || (store_go && store_bank_hit[bank]) || rst),
      .test_enable(test_mode),
      .gated_clk(lookup_clk)
    );

    (* keep *)
    always_ff @(posedge lookup_clk) begin
      id <= held_id;
      set <= next_set[PAIR];
      tag <= next_tag[PAIR];
      sectors <= next_sectors[PAIR];
      lanes <= served[PAIR];
      words <= next_words;
    end

    // Load the write fields for a fill or a store to this bank
    l1d_clock_gate u_write_gate (
      .clk(clk),
      .enable(fill_bank_hit[bank] || (store_go && store_bank_hit[bank]) || rst),
      .test_enable(test_mode),
      .gated_clk(write_clk)
    );

    (* keep *)
    always_ff @(posedge write_clk) begin
      entry <= next_entry;
      sector <= next_sector;
      wdata <= next_wdata;
      wmask <= next_wmask;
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

  // Store data for the link, loaded with each store
  l1d_clock_gate u_store_copy_gate (
    .clk(clk),
    .enable(store_go || rst),
    .test_enable(test_mode),
    .gated_clk(store_copy_clk)
  );

  always_ff @(posedge store_copy_clk) begin
    store_wdata <= store_data;
    store_wmask <= store_mask;
  end

  // Count credits both ways from registers, so that an issue only selects
  // The ready flags record a nonzero count or a credit that the bank returns
  // in this cycle. They take the raw answer, which the count sees one cycle
  // later through the top's capture, so that no capture register reaches the
  // loop.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      entry_keep[bank] = entry_count[bank] + {2'b00, entry_return[bank]};
      entry_take[bank] = entry_keep[bank] - 3'd1;
      record_keep[bank] = record_count[bank] + {3'b000, record_return[bank]};
      record_take[bank] = record_keep[bank] - 4'd1;
    end
    for (int freed = 0; freed < 2; freed++) begin
      store_keep[freed] = store_free + 3'(freed);
      store_take[freed] = store_keep[freed] - 3'd1;
    end
  end


  // Entry and record credits, queue room and store data slots
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        entry_count[bank] <= 3'(ENTRY_CREDITS);
        record_count[bank] <= 4'(RECORD_CREDITS);
      end
      entry_ready <= '1;
      record_ready <= '1;
      gap <= '0;
      lookup_stage <= '0;
      queue_free <= 5'(QUEUE_DEPTH);
      store_free <= 3'(STORE_SLOTS);
      store_left <= 1'b1;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (load_bank_hit[bank]) begin
          entry_count[bank] <= entry_take[bank];
          entry_ready[bank] <= entry_take[bank] != '0 || entry_answer[bank];
          record_count[bank] <= record_take[bank];
          record_ready[bank] <= record_take[bank] != '0 || record_answer[bank];
        end else begin
          entry_count[bank] <= entry_keep[bank];
          entry_ready[bank] <= entry_keep[bank] != '0 || entry_answer[bank];
          record_count[bank] <= record_keep[bank];
          record_ready[bank] <= record_keep[bank] != '0 || record_answer[bank];
        end
      end
      gap <= store_go ? store_bank_hit : '0;
      lookup_stage <= {lookup_stage[2:0], summary_load_pairs};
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
    .enable(fill_go || store_go || load_issue != '0 || rst),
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
