// Ushuaia-L1D top level
module ushuaia_l1d
  import l1d_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Instruction port
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_store,
  input  logic [ID_BITS-1:0]            in_id,
  input  logic [ADDR_BITS-1:0]          in_base,
  input  logic [NUM_LANES*32-1:0]       in_offset,
  input  logic [NUM_LANES-1:0]          in_mask,
  input  logic [NUM_LANES*32-1:0]       in_data,

  // Result port
  output logic                          out_valid,
  output logic [ID_BITS-1:0]            out_id,
  output logic [NUM_LANES-1:0]          out_mask,
  output logic [NUM_LANES*32-1:0]       out_data,

  // L2 requests
  output logic                          l2_req_valid,
  output logic                          l2_req_write,
  output logic [ADDR_BITS-1:SECTOR_LSB] l2_req_addr,
  output logic [SOURCE_BITS-1:0]        l2_req_source,
  output logic [SECTOR_BITS-1:0]        l2_req_data,
  output logic [SECTOR_BITS/32-1:0]     l2_req_mask,
  input  logic                          l2_req_credit,

  // L2 fills
  input  logic                          l2_fill_valid,
  input  logic [SOURCE_BITS-1:0]        l2_fill_source,
  input  logic [1:0]                    l2_fill_sector,
  input  logic [SECTOR_BITS-1:0]        l2_fill_data,
  output logic                          l2_fill_credit,

  // Configuration ring
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [31:0]                   ring_out_data,

  // Test
  input  logic                          test_mode,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int WORDS = SECTOR_BITS / 32;
  localparam int BANK_CHAIN_BITS = NUM_BANKS * BANK_SCAN_CHAINS;

  // Resets
  logic                                    rst;
  logic                                    ring_rst;
  logic                                    reset_retime;
  logic                                    front_reset;
  logic                                    select_reset;
  logic                                    link_reset;
  logic                                    merge_reset;
  logic [NUM_BANKS-1:0]                    bank_reset;
  logic                                    answer_reset;
  logic [NUM_BANKS-1:0]                    capture_reset;

  // Front stages
  logic                                    stall;
  logic                                    stall_next;
  logic                                    in_stage_valid;
  logic                                    in_stage_store;
  logic [ID_BITS-1:0]                      in_stage_id;
  logic [HIGH_BITS-1:0]                    in_stage_high;
  logic [1:0][31:0]                        in_stage_low;
  logic [NUM_LANES*32-1:0]                 in_stage_offset;
  logic [NUM_LANES-1:0]                    in_stage_mask;
  logic [NUM_LANES*32-1:0]                 in_stage_data;
  logic                                    ag_valid;
  logic                                    ag_store;
  logic [ID_BITS-1:0]                      ag_id;
  logic [NUM_LANES-1:0]                    ag_mask;
  logic [NUM_LANES*32-1:0]                 ag_data;
  logic [HIGH_BITS-1:0]                    ag_high;
  logic [HIGH_BITS-1:0]                    ag_high_next;
  logic [NUM_LANES-1:0]                    ag_carry;
  logic [NUM_LANES-1:0][31:WORD_LSB]       ag_address;
  logic [NUM_LANES-1:0]                    match_column;
  logic [NUM_LANES-1:0][SET_BITS-1:0]      match_set;
  logic [NUM_LANES-1:0][TAG_LOW_BITS-1:0]  match_tag_low;
  logic [NUM_LANES-1:0][LANE_WORD_BITS-1:0] match_word;
  logic [LANE_PAIRS-1:0]                   match_load;
  logic [LANE_PAIRS-1:0]                   match_sector;
  logic [NUM_LANES-1:0]                    match_winner;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]     match_leaders;
  logic [NUM_PAIRS-1:0][NUM_LANES-1:0]     match_first;
  logic [NUM_PAIRS-1:0]                    match_first_column;
  logic [NUM_PAIRS-1:0]                    match_pending;
  logic [NUM_LANES-1:0]                    match_store_pick;
  logic [WORDS-1:0][NUM_LANES-1:0]         match_store_words;

  // Port registers
  logic [NUM_BANKS-1:0]                    issue_valid;
  logic [NUM_BANKS-1:0][1:0]               issue_op;
  logic [NUM_BANKS-1:0][ID_BITS-1:0]       issue_id;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]      issue_set;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]      issue_tag;
  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]   issue_sectors;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]     issue_lanes;
  logic [NUM_BANKS-1:0][NUM_LANES*LANE_WORD_BITS-1:0] issue_words;
  logic [NUM_BANKS-1:0][1:0]               issue_entry;
  logic [NUM_BANKS-1:0][1:0]               issue_sector;
  logic [NUM_BANKS-1:0][SECTOR_BITS-1:0]   issue_wdata;
  logic [NUM_BANKS-1:0][WORDS-1:0]         issue_wmask;
  logic [SECTOR_BITS-1:0]                  store_wdata;
  logic [WORDS-1:0]                        store_wmask;

  // Issue summary
  logic                                    summary_fill_valid;
  logic [2:0]                              summary_fill_bank;
  logic                                    summary_fill_reserved;
  logic [NUM_PAIRS-1:0]                    summary_load_pairs;
  logic [ID_BITS-1:0]                      summary_load_id;
  logic                                    summary_store_valid;
  logic [2:0]                              summary_store_bank;
  logic [TAG_BITS-1:0]                     summary_store_tag;
  logic [SET_BITS-1:0]                     summary_store_set;
  logic [1:0]                              summary_store_sector;

  // Select and link handshakes
  logic                                    queue_popped;
  logic                                    store_slot_freed;
  logic [1:0]                              hold_room;
  logic                                    drain_request;
  logic                                    fill_head_valid;
  logic [2:0]                              fill_head_bank;
  logic [NUM_PAIRS-1:0][1:0]               fill_row_entry;
  logic [NUM_PAIRS-1:0][1:0]               fill_row_sector;
  logic [NUM_PAIRS-1:0][SECTOR_BITS-1:0]   fill_row_data;
  logic                                    invalidate_pending;
  logic                                    invalidate_issued;
  logic                                    parity_enable;

  // Bank outputs
  logic [NUM_BANKS-1:0]                    rsp_valid;
  logic [NUM_BANKS-1:0][ID_BITS-1:0]       rsp_id;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0]     rsp_mask;
  logic [NUM_BANKS-1:0][NUM_LANES*32-1:0]  rsp_data;
  logic [NUM_BANKS-1:0]                    ack_entry_credit;
  logic [NUM_BANKS-1:0]                    ack_record_credit;
  logic [NUM_BANKS-1:0]                    ack_fill_more;
  logic [NUM_BANKS-1:0]                    ack_miss_valid;
  logic [NUM_BANKS-1:0][1:0]               ack_miss_entry;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]      ack_miss_tag;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]      ack_miss_set;
  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]   ack_miss_sectors;
  logic [NUM_BANKS-1:0]                    ack_parity_error;

  // Captured bank answers
  logic [NUM_BANKS-1:0]                    fill_more;
  logic [NUM_BANKS-1:0]                    miss_valid;
  logic [NUM_BANKS-1:0][1:0]               miss_entry;
  logic [NUM_BANKS-1:0][TAG_BITS-1:0]      miss_tag;
  logic [NUM_BANKS-1:0][SET_BITS-1:0]      miss_set;
  logic [NUM_BANKS-1:0][NUM_SECTORS-1:0]   miss_sectors;
  logic [NUM_BANKS-1:0]                    parity_error;
  logic [NUM_BANKS-1:0]                    parity_seen;
  logic [NUM_BANKS-1:0]                    miss_clk;

  // Parity error count
  logic [7:0]                              parity_count;
  logic [3:0]                              parity_errors;
  logic [8:0]                              parity_sum;

  // Reset synchronizers
  l1d_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  l1d_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // Retime the reset at the middle of the west region
  // The synchronizer stands on the north edge, so the reset takes a cycle to
  // the middle and another to each region, where one register per region
  // drives its flops. Every region then enters and leaves reset two edges
  // after the synchronizer. The port registers take this first register, one
  // edge ahead of their regions, so that a port stops and starts with the
  // logic behind it.
  always_ff @(posedge clk) begin
    reset_retime <= rst;
  end

  // Distribute the reset through one register per region
  // keep holds the copies apart, since synthesis merges equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    front_reset <= reset_retime;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    select_reset <= reset_retime;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    link_reset <= reset_retime;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_reset <= reset_retime;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_reset[bank] <= reset_retime;
    end
  end

  // Ignore the bank answers until the banks have cleared their pipelines
  // A bank retimes its reset once more, so after a short reset it can still
  // answer for an operation issued before it. The answer reset therefore
  // stays high one edge longer than merge_reset. Each bank's capture register
  // gets a copy of its own in the bank's row, stretched by the row's own
  // reset register, because the capture registers hold about 2,240 flops.
  (* keep *)
  always_ff @(posedge clk) begin
    answer_reset <= reset_retime || merge_reset;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_capture_reset
    (* keep *)
    always_ff @(posedge clk) begin
      capture_reset[bank] <= reset_retime || bank_reset[bank];
    end
  end

  // Front stages
  l1d_input u_input (
    .clk(clk),
    .rst(front_reset),
    .port_rst(reset_retime),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_store(in_store),
    .in_id(in_id),
    .in_base(in_base),
    .in_offset(in_offset),
    .in_mask(in_mask),
    .in_data(in_data),
    .stall_next(stall_next),
    .stall(stall),
    .in_stage_valid(in_stage_valid),
    .in_stage_store(in_stage_store),
    .in_stage_id(in_stage_id),
    .in_stage_high(in_stage_high),
    .in_stage_low(in_stage_low),
    .in_stage_offset(in_stage_offset),
    .in_stage_mask(in_stage_mask),
    .in_stage_data(in_stage_data)
  );

  l1d_agen u_agen (
    .clk(clk),
    .rst(front_reset),
    .test_mode(test_mode),
    .stall(stall),
    .in_stage_valid(in_stage_valid),
    .in_stage_store(in_stage_store),
    .in_stage_id(in_stage_id),
    .in_stage_high(in_stage_high),
    .in_stage_low(in_stage_low),
    .in_stage_offset(in_stage_offset),
    .in_stage_mask(in_stage_mask),
    .in_stage_data(in_stage_data),
    .ag_valid(ag_valid),
    .ag_store(ag_store),
    .ag_id(ag_id),
    .ag_mask(ag_mask),
    .ag_data(ag_data),
    .ag_high(ag_high),
    .ag_high_next(ag_high_next),
    .ag_carry(ag_carry),
    .ag_address(ag_address)
  );

  l1d_match u_match (
    .ag_store(ag_store),
    .ag_mask(ag_mask),
    .ag_carry(ag_carry),
    .ag_address(ag_address),
    .match_column(match_column),
    .match_set(match_set),
    .match_tag_low(match_tag_low),
    .match_word(match_word),
    .match_load(match_load),
    .match_sector(match_sector),
    .match_winner(match_winner),
    .match_leaders(match_leaders),
    .match_first(match_first),
    .match_first_column(match_first_column),
    .match_pending(match_pending),
    .match_store_pick(match_store_pick),
    .match_store_words(match_store_words)
  );

  // Select and issue
  l1d_select u_select (
    .clk(clk),
    .rst(select_reset),
    .credit_rst(answer_reset),
    .test_mode(test_mode),
    .stall(stall),
    .ag_valid(ag_valid),
    .ag_store(ag_store),
    .ag_id(ag_id),
    .ag_data(ag_data),
    .ag_high(ag_high),
    .ag_high_next(ag_high_next),
    .ag_carry(ag_carry),
    .match_column(match_column),
    .match_set(match_set),
    .match_tag_low(match_tag_low),
    .match_word(match_word),
    .match_load(match_load),
    .match_sector(match_sector),
    .match_winner(match_winner),
    .match_leaders(match_leaders),
    .match_first(match_first),
    .match_first_column(match_first_column),
    .match_pending(match_pending),
    .match_store_pick(match_store_pick),
    .match_store_words(match_store_words),
    .stall_next(stall_next),
    .entry_answer(ack_entry_credit),
    .record_answer(ack_record_credit),
    .miss_return(miss_valid),
    .queue_popped(queue_popped),
    .store_slot_freed(store_slot_freed),
    .hold_room(hold_room),
    .drain_request(drain_request),
    .fill_head_valid(fill_head_valid),
    .fill_head_bank(fill_head_bank),
    .fill_row_entry(fill_row_entry),
    .fill_row_sector(fill_row_sector),
    .fill_row_data(fill_row_data),
    .invalidate_pending(invalidate_pending),
    .invalidate_issued(invalidate_issued),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_id(issue_id),
    .issue_set(issue_set),
    .issue_tag(issue_tag),
    .issue_sectors(issue_sectors),
    .issue_lanes(issue_lanes),
    .issue_words(issue_words),
    .issue_entry(issue_entry),
    .issue_sector(issue_sector),
    .issue_wdata(issue_wdata),
    .issue_wmask(issue_wmask),
    .store_wdata(store_wdata),
    .store_wmask(store_wmask),
    .summary_fill_valid(summary_fill_valid),
    .summary_fill_bank(summary_fill_bank),
    .summary_fill_reserved(summary_fill_reserved),
    .summary_load_pairs(summary_load_pairs),
    .summary_load_id(summary_load_id),
    .summary_store_valid(summary_store_valid),
    .summary_store_bank(summary_store_bank),
    .summary_store_tag(summary_store_tag),
    .summary_store_set(summary_store_set),
    .summary_store_sector(summary_store_sector)
  );

  // Bank partitions
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    l1d_bank u_bank (
      .clk(clk),
      .rst_in(bank_reset[bank]),
      .req_valid(issue_valid[bank]),
      .req_op(issue_op[bank]),
      .req_id(issue_id[bank]),
      .req_set(issue_set[bank]),
      .req_tag(issue_tag[bank]),
      .req_sectors(issue_sectors[bank]),
      .req_lanes(issue_lanes[bank]),
      .req_words(issue_words[bank]),
      .req_entry(issue_entry[bank]),
      .req_sector(issue_sector[bank]),
      .req_wdata(issue_wdata[bank]),
      .req_wmask(issue_wmask[bank]),
      .rsp_valid(rsp_valid[bank]),
      .rsp_id(rsp_id[bank]),
      .rsp_mask(rsp_mask[bank]),
      .rsp_data(rsp_data[bank]),
      .ack_entry_credit(ack_entry_credit[bank]),
      .ack_record_credit(ack_record_credit[bank]),
      .ack_fill_more(ack_fill_more[bank]),
      .ack_miss_valid(ack_miss_valid[bank]),
      .ack_miss_entry(ack_miss_entry[bank]),
      .ack_miss_tag(ack_miss_tag[bank]),
      .ack_miss_set(ack_miss_set[bank]),
      .ack_miss_sectors(ack_miss_sectors[bank]),
      .ack_parity_error(ack_parity_error[bank]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[BANK_SCAN_CHAINS*bank +: BANK_SCAN_CHAINS]),
      .scan_out(scan_out[BANK_SCAN_CHAINS*bank +: BANK_SCAN_CHAINS])
    );
  end

  // Check that every beat stays within one lane group
  // The merge keeps only one group's words of a beat, so a beat with lanes of
  // two groups, or with a word outside its mask, would corrupt another lane.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_beat_check
    logic [LANE_GROUPS-1:0] groups;
    logic [NUM_LANES-1:0]   stray;

    always_comb begin
      groups = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        groups[lane / LANES] = groups[lane / LANES] | rsp_mask[bank][lane];
      end
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign stray[lane] = !rsp_mask[bank][lane] && rsp_data[bank][32*lane +: 32] != '0;
    end

    always_ff @(posedge clk) begin
      if (!rst && !answer_reset) begin
        assert (!rsp_valid[bank] || (groups & (groups - 1'b1)) == '0)
          else $error("bank %0d beat mask %h spans lane groups", bank, rsp_mask[bank]);
        assert (stray == '0)
          else $error("bank %0d word outside the beat's mask %h", bank, rsp_mask[bank]);
      end
    end
  end

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:BANK_CHAIN_BITS] = '0;

  // Capture the bank answers at TC plus one
  // The credit answers are not captured, because SEL counts them in the
  // cycle in which they leave the partitions.
  always_ff @(posedge clk) begin
    if (answer_reset) begin
      fill_more <= '0;
      miss_valid <= '0;
      parity_error <= '0;
    end else begin
      fill_more <= ack_fill_more;
      miss_valid <= ack_miss_valid;
      parity_error <= ack_parity_error;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_miss
    l1d_clock_gate u_miss_gate (
      .clk(clk),
      .enable(ack_miss_valid[bank] || answer_reset),
      .test_enable(test_mode),
      .gated_clk(miss_clk[bank])
    );

    logic [1:0]             entry;
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
    logic [NUM_SECTORS-1:0] sectors;

    always_ff @(posedge miss_clk[bank]) begin
      entry <= ack_miss_entry[bank];
      tag <= ack_miss_tag[bank];
      set <= ack_miss_set[bank];
      sectors <= ack_miss_sectors[bank];
    end

    assign miss_entry[bank] = entry;
    assign miss_tag[bank] = tag;
    assign miss_set[bank] = set;
    assign miss_sectors[bank] = sectors;
  end

  // Count tag parity errors, saturating, while enabled
  // The flags land beside the counter first, because the capture registers
  // stand beside the partitions and the count's adder may not sit at the end
  // of that wire.
  always_ff @(posedge clk) begin
    if (merge_reset) begin
      parity_seen <= '0;
    end else begin
      parity_seen <= parity_error;
    end
  end

  always_comb begin
    parity_errors = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      parity_errors = parity_errors + {3'b000, parity_seen[bank]};
    end
    parity_sum = {1'b0, parity_count} + {5'b00000, parity_errors};
  end

  always_ff @(posedge clk) begin
    if (merge_reset) begin
      parity_count <= '0;
    end else if (parity_enable) begin
      parity_count <= parity_sum[8] ? 8'hFF : parity_sum[7:0];
    end
  end

  // Merge
  l1d_merge u_merge (
    .clk(clk),
    .rst(answer_reset),
    .capture_rst(capture_reset),
    .port_rst(reset_retime),
    .test_mode(test_mode),
    .summary_fill_valid(summary_fill_valid),
    .summary_fill_bank(summary_fill_bank),
    .summary_fill_reserved(summary_fill_reserved),
    .summary_load_valid(summary_load_pairs != '0),
    .summary_load_id(summary_load_id),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_mask(rsp_mask),
    .rsp_data(rsp_data),
    .hold_room(hold_room),
    .drain_request(drain_request),
    .out_valid(out_valid),
    .out_id(out_id),
    .out_mask(out_mask),
    .out_data(out_data)
  );

  // L2 link
  l1d_link u_link (
    .clk(clk),
    .rst(link_reset),
    .port_rst(reset_retime),
    .test_mode(test_mode),
    .summary_store_valid(summary_store_valid),
    .summary_store_bank(summary_store_bank),
    .summary_store_tag(summary_store_tag),
    .summary_store_set(summary_store_set),
    .summary_store_sector(summary_store_sector),
    .summary_fill_valid(summary_fill_valid),
    .store_wdata(store_wdata),
    .store_wmask(store_wmask),
    .miss_valid(miss_valid),
    .miss_entry(miss_entry),
    .miss_tag(miss_tag),
    .miss_set(miss_set),
    .miss_sectors(miss_sectors),
    .fill_more(fill_more),
    .queue_popped(queue_popped),
    .store_slot_freed(store_slot_freed),
    .fill_head_valid(fill_head_valid),
    .fill_head_bank(fill_head_bank),
    .fill_row_entry(fill_row_entry),
    .fill_row_sector(fill_row_sector),
    .fill_row_data(fill_row_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_source(l2_req_source),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_source(l2_fill_source),
    .l2_fill_sector(l2_fill_sector),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit)
  );

  // Configuration ring
  l1d_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst(select_reset),
    .parity_enable(parity_enable),
    .invalidate_pending(invalidate_pending),
    .invalidate_issued(invalidate_issued),
    .parity_count(parity_count)
  );

endmodule
